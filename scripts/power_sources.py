#!/usr/bin/env python3
"""Feed points of the met5 supply straps"""

import re
import sys
from collections import defaultdict

NETS = ("VDD", "VSS")
LAYER = "met5"


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_straps(path):
    units = None
    straps = {net: defaultdict(list) for net in NETS}
    net = None
    in_special = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1] if words[1] in NETS else None
            elif in_special and net and LAYER in words and "STRIPE" in words:
                width = int(words[words.index(LAYER) + 1])
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", line)
                if len(points) != 2:
                    fail(f"cannot read the stripe '{line.strip()}'")
                (x1, y1), (x2, y2) = points
                y2 = y1 if y2 == "*" else y2
                if y1 != y2:
                    continue
                straps[net][(int(y1), width)].append((int(x1), int(x2)))
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    return units, straps


def main():
    if len(sys.argv) != 2:
        fail("usage: power_sources.py ROUTED.def")
    units, straps = read_straps(sys.argv[1])

    # Feed each horizontal strap at both of its ends, where the SoC's straps
    # continue past the block's edges
    for net in NETS:
        if not straps[net]:
            fail(f"no horizontal {LAYER} stripe on {net}")
        points = []
        for (y, width), spans in sorted(straps[net].items()):
            west = min(min(span) for span in spans)
            east = max(max(span) for span in spans)
            inset = width / 2
            points.append((west + inset, y))
            points.append((east - inset, y))
        print(f"# {net}: {len(points)} points on {len(straps[net])} straps", file=sys.stderr)
        cells = [f'["{LAYER}", {x / units:.3f}, {y / units:.3f}]' for x, y in points]
        print(f"sources.{net} = [")
        for start in range(0, len(cells), 2):
            print("  " + ", ".join(cells[start:start + 2]) + ",")
        print("]")


if __name__ == "__main__":
    main()
