#!/usr/bin/env python3
"""Writes fp_corners.hex and ecc_patterns.hex beside this file.

Both are read by the testbench with $readmemh. Run it again after changing
a case, and commit the script and its output together.
"""

import random
import struct
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
CANONICAL_NAN = 0x7FC00000
FADD, FMIN, FMAX = 0x0C, 0x0D, 0x0E


def is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def flush(x):
    return x & 0x80000000 if (x >> 23) & 0xFF == 0 else x


def to_float(x):
    return np.frombuffer(struct.pack("<I", x), dtype=np.float32)[0]


def to_bits(f):
    return struct.unpack("<I", np.float32(f).tobytes())[0]


def order_key(x):
    return (~x) & 0xFFFFFFFF if x >> 31 else x | 0x80000000


def expected(opcode, a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    a = flush(a)
    b = flush(b)
    if opcode == FADD:
        with np.errstate(all="ignore"):
            result = to_bits(to_float(a) + to_float(b))
        if is_nan(result):
            return CANONICAL_NAN
        return flush(result)
    if opcode == FMIN:
        return a if order_key(a) <= order_key(b) else b
    return a if order_key(a) >= order_key(b) else b


def fp_cases(rng):
    specials = [
        0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
        0x00400000, 0x00800000, 0x80800000, 0x00800001, 0x3F800000, 0xBF800000,
        0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
        0x7F800001, 0x7FBFFFFF, 0x33800000, 0x33800001, 0xB3800000, 0x73000000,
        0x3F800001, 0x4B7FFFFF, 0x34000000,
    ]
    pairs = [(a, b) for a in specials for b in specials]

    # ties, cancellation and results at the normal limit
    pairs += [
        (0x3F800000, 0x33800000), (0x3F800001, 0x33800000), (0x3F800000, 0x33800001),
        (0x3F800003, 0xB3800000), (0x4B800000, 0x3F000000), (0x4B800001, 0x3F000000),
        (0x7F7FFFFF, 0x73000000), (0x7F7FFFFF, 0x72FFFFFF), (0x7F000000, 0x7F000000),
        (0x00C00000, 0x80800000), (0x00800001, 0x80800000), (0x80800001, 0x00800000),
        (0x01000000, 0x80FFFFFF), (0x3F800000, 0xBF7FFFFF), (0x40490FDB, 0xC0490FDB),
        (0x00800000, 0x00800000), (0x00FFFFFF, 0x80800001), (0x3F7FFFFF, 0x33000000),
    ]

    # random normals with exponent gaps up to 50
    for _ in range(120):
        exponent = rng.randrange(1, 254)
        gap = rng.randrange(0, 51)
        a = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
        b_exponent = min(max(exponent - gap if rng.getrandbits(1) else exponent + gap, 1), 254)
        b = (rng.getrandbits(1) << 31) | (b_exponent << 23) | rng.getrandbits(23)
        pairs.append((a, b))

    cases = [(FADD, a, b) for a, b in pairs]
    for a, b in pairs[::4]:
        cases.append((FMIN, a, b))
        cases.append((FMAX, a, b))
    return cases


def gf_mul(a, b):
    product = 0
    for i in range(8):
        if (b >> i) & 1:
            product ^= a
        a = ((a << 1) ^ (0x11D if a & 0x80 else 0)) & 0xFF
    return product


def gf_pow(n):
    value = 1
    for _ in range(n % 255):
        value = gf_mul(value, 2)
    return value


def gf_inv(a):
    return next(x for x in range(1, 256) if gf_mul(a, x) == 1)


def error_syndromes(errors):
    s = []
    for j in range(4):
        total = 0
        for position, value in errors:
            total ^= gf_mul(value, gf_pow(j * position))
        s.append(total)
    return s


def decode_outcome(errors):
    """Returns (outcome, position, value): 1 corrected, 2 uncorrectable."""
    s0, s1, s2, s3 = error_syndromes(errors)
    if s0 and gf_mul(s1, s1) == gf_mul(s0, s2) and gf_mul(s2, s2) == gf_mul(s1, s3):
        for k in range(36):
            if gf_mul(s0, gf_pow(k)) == s1:
                return 1, k, s0
    return 2, 0, 0


def solve(matrix, right):
    """Gaussian elimination over GF(2^8)."""
    n = len(right)
    rows = [list(matrix[i]) + [right[i]] for i in range(n)]
    for column in range(n):
        pivot = next((r for r in range(column, n) if rows[r][column]), None)
        if pivot is None:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        inverse = gf_inv(rows[column][column])
        rows[column] = [gf_mul(v, inverse) for v in rows[column]]
        for r in range(n):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [v ^ gf_mul(factor, p) for v, p in zip(rows[r], rows[column])]
    return [rows[i][n] for i in range(n)]


def miscorrecting_four(rng):
    """Four errors whose syndromes equal those of one error at another symbol."""
    while True:
        positions = rng.sample(range(36), 5)
        target, value = positions[4], rng.randrange(1, 256)
        matrix = [[gf_pow(j * p) for p in positions[:4]] for j in range(4)]
        right = [gf_mul(value, gf_pow(j * target)) for j in range(4)]
        values = solve(matrix, right)
        if values and all(values):
            return list(zip(positions[:4], values))


def ecc_cases(rng):
    cases = []
    for position in (0, 1, 2, 3, 4, 5, 19, 20, 34, 35):
        cases.append([(position, rng.randrange(1, 256))])
    cases.append([(35, 0xFF)])
    for pair in ((0, 1), (3, 4), (0, 35), (17, 18)):
        cases.append([(p, rng.randrange(1, 256)) for p in pair])
    for _ in range(6):
        cases.append([(p, rng.randrange(1, 256)) for p in rng.sample(range(36), 2)])
    for _ in range(8):
        cases.append([(p, rng.randrange(1, 256)) for p in rng.sample(range(36), 3)])
    for _ in range(4):
        cases.append([(p, rng.randrange(1, 256)) for p in rng.sample(range(36), 4)])
    for _ in range(4):
        cases.append(miscorrecting_four(rng))
    return cases


def main():
    rng = random.Random(7)

    lines = ["// generated by bench_cases.py: opcode, a, b, expected result"]
    for opcode, a, b in fp_cases(rng):
        lines.append(f"{opcode:08x} {a:08x} {b:08x} {expected(opcode, a, b):08x}")
    lines.append("ffffffff 00000000 00000000 00000000")
    (HERE / "fp_corners.hex").write_text("\n".join(lines) + "\n")

    lines = ["// generated by bench_cases.py: count, four {symbol, value} errors, outcome, {symbol, value} corrected"]
    for errors in ecc_cases(rng):
        outcome, position, value = decode_outcome(errors)
        padded = errors + [(0, 0)] * (4 - len(errors))
        words = [len(errors)] + [(p << 8) | v for p, v in padded] + [outcome, (position << 8) | value]
        lines.append(" ".join(f"{w:04x}" for w in words))
    lines.append(" ".join(["ffff"] + ["0000"] * 6))
    (HERE / "ecc_patterns.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
