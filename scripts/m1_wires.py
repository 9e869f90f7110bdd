#!/usr/bin/env python3
"""Counts the signal shapes on M1 in a DEF's NETS section, and fails if there are any."""
import re
import sys

# a routed point on M1 that only carries a via is a cell pin's connection, and anything more is M1 metal:
# a wire to a second point, or a patch
via_only = re.compile(r'^\s*(\+ ROUTED|NEW) M1 (TAPER )?\( [-\d]+ [-\d]+ (?:[-\d]+ )?\) [A-Za-z]\S*\s*;?\s*$')
on_m1 = re.compile(r'^\s*(\+ ROUTED|NEW) M1 ')


def count(path):
    shapes = []
    vias = 0
    in_nets = False
    net = None
    with open(path) as design:
        for line in design:
            if line.startswith('NETS '):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                in_nets = False
                continue
            if not in_nets:
                continue
            if line.lstrip().startswith('- '):
                net = line.split()[1]
            if not on_m1.match(line):
                continue
            if via_only.match(line):
                vias += 1
            else:
                shapes.append((net, line.strip()))
    return vias, shapes


failed = False
for path in sys.argv[1:]:
    try:
        vias, shapes = count(path)
    except OSError as error:
        print(f'm1: FAIL, {error}')
        sys.exit(1)
    if vias == 0:
        print(f'm1: FAIL, {path} has no M1 via points in its nets, so it is not a routed DEF')
        failed = True
        continue
    print(f'm1: {path}: {vias} via points on cell pins, {len(shapes)} signal wires or patches on M1')
    for net, line in shapes[:10]:
        print(f'm1:   {net}: {line}')
    failed = failed or bool(shapes)
print('m1: FAIL' if failed else 'm1: PASS, no signal wire or patch on M1')
sys.exit(1 if failed else 0)
