#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

GRADES = ("nma", "nma_fast")
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold")


def read_slacks(path):
    if not path.is_file():
        raise ValueError(f"{path} not found")
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("# ") or not lines[-1].endswith(" ports"):
        raise ValueError(f"{path} has no closing count, so it was cut short")
    slacks = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        port, direction, setup, hold = fields
        slacks[port] = (direction, {
            "setup": None if setup == "-" else float(setup),
            "hold": None if hold == "-" else float(hold),
        })
    count = int(lines[-1].split()[1])
    if count != len(slacks):
        raise ValueError(f"{path} holds {len(slacks)} ports but its count says {count}")
    return slacks


def compare(signoff, handoff):
    problems = []
    for port in sorted(signoff.keys() - handoff.keys()):
        problems.append(f"{port} has a path under the sign-off constraints only")
    for port in sorted(handoff.keys() - signoff.keys()):
        problems.append(f"{port} has a path under the hand-off constraints only")

    rows = {}
    for port in sorted(signoff.keys() & handoff.keys()):
        direction, before = signoff[port]
        if handoff[port][0] != direction:
            problems.append(f"{port} is an {direction} under one set and not the other")
            continue
        after = handoff[port][1]
        for check in CHECKS:
            if (before[check] is None) != (after[check] is None):
                problems.append(f"{port} has a {check} path under one set only")
                continue
            if before[check] is None:
                continue
            row = rows.setdefault((check, direction), {
                "difference": None, "port": "", "signoff": before[check], "handoff": after[check]})
            difference = after[check] - before[check]
            if row["difference"] is None or abs(difference) > abs(row["difference"]):
                row["difference"] = difference
                row["port"] = port
            row["signoff"] = min(row["signoff"], before[check])
            row["handoff"] = min(row["handoff"], after[check])
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description="largest slack difference between the hand-off and sign-off constraints")
    parser.add_argument("directory", type=Path)
    arguments = parser.parse_args()

    failed = False
    print("difference is hand-off less sign-off slack at the port where it is largest; worst is over every port, in ps")
    print(f"{'grade':9} {'mode':6} {'corner':6} {'check':6} {'ports':7} {'difference':>10}  {'port':22} "
          f"{'worst sign-off':>14} {'worst hand-off':>14}")
    for grade in GRADES:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{grade}_{mode}_{corner}"
                try:
                    signoff = read_slacks(arguments.directory / f"{name}_signoff.txt")
                    handoff = read_slacks(arguments.directory / f"{name}_handoff.txt")
                except ValueError as error:
                    print(f"handoff-compare: {error}")
                    failed = True
                    continue
                rows, problems = compare(signoff, handoff)
                for problem in problems[:10]:
                    print(f"handoff-compare: {name}: {problem}")
                if problems:
                    print(f"handoff-compare: {name}: {len(problems)} ports differ in their paths")
                    failed = True
                for check in CHECKS:
                    for direction in ("input", "output"):
                        row = rows.get((check, direction))
                        if row is None:
                            print(f"handoff-compare: {name}: no {check} path at any {direction}")
                            failed = True
                            continue
                        print(f"{grade:9} {mode:6} {corner:6} {check:6} {direction + 's':7} {row['difference']:10.2f}  "
                              f"{row['port']:22} {row['signoff']:14.2f} {row['handoff']:14.2f}")
    if failed:
        print("handoff-compare: FAILED")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
