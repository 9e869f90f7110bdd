#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

BLOCK_WORDS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS")
PIN_IGNORED = ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")
SUPPLY_USES = ("POWER", "GROUND")
LISTED = 5


class LefError(Exception):
    pass


def statements(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read: {error}")

    pending = []
    start = 0
    for number, line in enumerate(lines, start=1):
        tokens = line.split("#", 1)[0].replace(";", " ; ").split()
        if not tokens:
            continue
        if not pending and tokens[0] in BLOCK_WORDS and ";" not in tokens:
            yield number, tokens
            continue
        for token in tokens:
            if not pending:
                start = number
            if token == ";":
                yield start, pending
                pending = []
            else:
                pending.append(token)
    if pending:
        raise LefError(f"line {start}: statement '{' '.join(pending)}' has no closing ';'")


def numbers(values, number):
    try:
        return tuple(Decimal(value) for value in values)
    except InvalidOperation:
        raise LefError(f"line {number}: '{' '.join(values)}' is not a list of numbers")


# rect corners are sorted, so that the same rectangle written either way compares equal
def shape(tokens, layer, number):
    kind = tokens[0]
    rest = tokens[1:]
    mask = None
    if rest[:1] == ["MASK"]:
        if len(rest) < 2:
            raise LefError(f"line {number}: MASK without a number")
        mask = rest[1]
        rest = rest[2:]
    if kind == "VIA":
        if len(rest) != 3:
            raise LefError(f"line {number}: VIA needs x, y and a via name")
        return (rest[2], kind, mask, numbers(rest[:2], number))
    if layer is None:
        raise LefError(f"line {number}: {kind} before any LAYER")
    if kind == "RECT":
        if len(rest) != 4:
            raise LefError(f"line {number}: RECT needs 4 numbers, has {len(rest)}")
        x1, y1, x2, y2 = numbers(rest, number)
        coordinates = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    else:
        if len(rest) < 6 or len(rest) % 2:
            raise LefError(f"line {number}: POLYGON needs an even count of at least 6 numbers, has {len(rest)}")
        coordinates = numbers(rest, number)
    return (layer, kind, mask, coordinates)


def read_lef(path):
    macro = None
    pins = {}
    obstructions = Counter()
    state = "top"
    pin = None
    layer = None

    for number, tokens in statements(path):
        keyword = tokens[0]

        if state == "done" and keyword == "MACRO":
            raise LefError(f"line {number}: a second MACRO, only one is compared")

        if state == "top":
            if keyword == "MACRO":
                if len(tokens) != 2:
                    raise LefError(f"line {number}: cannot parse '{' '.join(tokens)}'")
                macro = {"name": tokens[1], "CLASS": None, "SIZE": None, "ORIGIN": (Decimal(0), Decimal(0))}
                state = "macro"

        elif state == "macro":
            if keyword == "CLASS":
                macro["CLASS"] = " ".join(tokens[1:])
            elif keyword == "SIZE":
                if len(tokens) != 4 or tokens[2] != "BY":
                    raise LefError(f"line {number}: cannot parse '{' '.join(tokens)}'")
                macro["SIZE"] = numbers([tokens[1], tokens[3]], number)
            elif keyword == "ORIGIN":
                if len(tokens) != 3:
                    raise LefError(f"line {number}: cannot parse '{' '.join(tokens)}'")
                macro["ORIGIN"] = numbers(tokens[1:], number)
            elif keyword == "PIN":
                if len(tokens) != 2:
                    raise LefError(f"line {number}: cannot parse '{' '.join(tokens)}'")
                if tokens[1] in pins:
                    raise LefError(f"line {number}: PIN {tokens[1]} appears twice")
                pin = {"DIRECTION": None, "USE": "SIGNAL", "shapes": Counter(), "line": number}
                pins[tokens[1]] = pin
                pin_name = tokens[1]
                state = "pin"
            elif keyword == "OBS":
                layer = None
                state = "obs"
            elif keyword == "END":
                if tokens[1:] != [macro["name"]]:
                    raise LefError(f"line {number}: '{' '.join(tokens)}' inside MACRO {macro['name']}")
                state = "done"

        elif state == "pin":
            if keyword in ("DIRECTION", "USE"):
                if len(tokens) < 2:
                    raise LefError(f"line {number}: {keyword} without a value in PIN {pin_name}")
                pin[keyword] = " ".join(tokens[1:])
            elif keyword == "PORT" and len(tokens) == 1:
                layer = None
                state = "port"
            elif keyword == "END":
                if tokens[1:] != [pin_name]:
                    raise LefError(f"line {number}: '{' '.join(tokens)}' inside PIN {pin_name}")
                state = "macro"
            elif keyword in PIN_IGNORED or keyword.startswith("ANTENNA"):
                pass
            else:
                raise LefError(f"line {number}: cannot parse '{' '.join(tokens)}' inside PIN {pin_name}")

        elif state == "port":
            if keyword == "LAYER" and len(tokens) >= 2:
                layer = tokens[1]
            elif keyword in ("RECT", "POLYGON", "VIA"):
                pin["shapes"][shape(tokens, layer, number)] += 1
            elif keyword == "CLASS":
                pass
            elif keyword == "END" and len(tokens) == 1:
                state = "pin"
            else:
                raise LefError(f"line {number}: cannot parse '{' '.join(tokens)}' inside a PORT of PIN {pin_name}")

        elif state == "obs":
            if keyword == "LAYER" and len(tokens) >= 2:
                layer = tokens[1]
            elif keyword in ("RECT", "POLYGON", "VIA"):
                obstructions[shape(tokens, layer, number)] += 1
            elif keyword == "END" and len(tokens) == 1:
                state = "macro"

    if macro is None:
        raise LefError("no MACRO")
    if state != "done":
        where = {"macro": f"MACRO {macro['name']}", "obs": "OBS", "pin": f"PIN {pin_name}",
                 "port": f"a PORT of PIN {pin_name}"}[state]
        raise LefError(f"file ends inside {where}, as if cut short")
    if macro["SIZE"] is None:
        raise LefError(f"MACRO {macro['name']} has no SIZE")
    if not pins:
        raise LefError(f"MACRO {macro['name']} has no pins")
    for name, entry in pins.items():
        if not entry["shapes"]:
            raise LefError(f"line {entry['line']}: PIN {name} has no shapes")
    return macro, pins, obstructions


def text(item):
    layer, kind, mask, coordinates = item
    words = [kind] + (["MASK", mask] if mask else []) + [str(value) for value in coordinates]
    return f"{layer} {' '.join(words)}"


def listing(names):
    shown = ", ".join(names[:LISTED])
    return shown + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


def compare(reference, candidate):
    reference_macro, reference_pins, reference_obs = reference
    candidate_macro, candidate_pins, candidate_obs = candidate
    findings = []

    # macro
    for field in ("name", "CLASS", "SIZE", "ORIGIN"):
        ours = reference_macro[field]
        theirs = candidate_macro[field]
        if ours != theirs:
            shown = [" ".join(str(value) for value in side) if isinstance(side, tuple) else str(side)
                     for side in (ours, theirs)]
            findings.append(f"macro {field}: reference {shown[0]}, candidate {shown[1]}")

    # pin sets
    missing = [name for name in reference_pins if name not in candidate_pins]
    extra = [name for name in candidate_pins if name not in reference_pins]
    if missing:
        findings.extend(f"pin {name} missing in candidate" for name in missing)
    if extra:
        findings.extend(f"pin {name} missing in reference" for name in extra)

    # pins on both sides
    shapes_compared = 0
    attribute_pins = []
    layer_pins = []
    shape_pins = []
    pins_compared = 0
    for name, ours in reference_pins.items():
        theirs = candidate_pins.get(name)
        if theirs is None:
            continue
        pins_compared += 1
        for field in ("DIRECTION", "USE"):
            if ours[field] != theirs[field]:
                attribute_pins.append(name)
                findings.append(f"pin {name} {field}: reference {ours[field]}, candidate {theirs[field]}")
        our_layers = sorted({item[0] for item in ours["shapes"]})
        their_layers = sorted({item[0] for item in theirs["shapes"]})
        if our_layers != their_layers:
            layer_pins.append(name)
            findings.append(f"pin {name} layers: reference {' '.join(our_layers)}, candidate {' '.join(their_layers)}")
            continue

        # supply pins carry the routed grid, so only their layers are held
        if ours["USE"] in SUPPLY_USES or theirs["USE"] in SUPPLY_USES:
            continue
        shapes_compared += sum(ours["shapes"].values())
        if ours["shapes"] != theirs["shapes"]:
            shape_pins.append(name)
            only_ours = sorted((ours["shapes"] - theirs["shapes"]).elements())
            only_theirs = sorted((theirs["shapes"] - ours["shapes"]).elements())
            detail = [f"reference {text(item)}" for item in only_ours[:2]]
            detail += [f"candidate {text(item)}" for item in only_theirs[:2]]
            findings.append(f"pin {name} shapes: {', '.join(detail)}")

    obs_differ = sum(((reference_obs - candidate_obs) + (candidate_obs - reference_obs)).values())
    counts = {
        "missing": missing, "extra": extra, "attributes": attribute_pins, "layers": layer_pins, "shapes": shape_pins,
    }
    return findings, counts, pins_compared, shapes_compared, obs_differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    arguments = parser.parse_args()

    sides = {}
    for role, path in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        try:
            sides[role] = read_lef(path)
        except LefError as error:
            print(f"compare_abstract: FAIL {role} {path}: {error} (not compared)")
            return 1
        macro, pins, obstructions = sides[role]
        print(f"{role}: {path}, MACRO {macro['name']}, {len(pins)} pins, {sum(obstructions.values())} OBS shapes")

    findings, counts, pins_compared, shapes_compared, obs_differ = compare(sides["reference"], sides["candidate"])

    print(f"pins missing in candidate: {len(counts['missing'])}" +
          (f" ({listing(counts['missing'])})" if counts["missing"] else ""))
    print(f"pins missing in reference: {len(counts['extra'])}" +
          (f" ({listing(counts['extra'])})" if counts["extra"] else ""))
    print(f"pins with another direction or use: {len(counts['attributes'])}")
    print(f"pins with other layers: {len(counts['layers'])}" +
          (f" ({listing(counts['layers'])})" if counts["layers"] else ""))
    print(f"pins with other shapes: {len(counts['shapes'])}" +
          (f" ({listing(counts['shapes'])})" if counts["shapes"] else ""))
    print(f"OBS shapes differing: {obs_differ} (reported, not held)")
    for finding in findings[:3 * LISTED]:
        print(f"  {finding}")
    if len(findings) > 3 * LISTED:
        print(f"  and {len(findings) - 3 * LISTED} more")

    verdict = "FAIL" if findings else "PASS"
    print(f"compare_abstract: {verdict} {pins_compared} pins compared, {shapes_compared} shapes compared, "
          f"{len(findings)} differences")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
