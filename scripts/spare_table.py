#!/usr/bin/env python3
"""Spare cell table of a routed layout"""

import argparse
import collections
import re
import sys

BANDS = {"west": "west band", "host": "host band", "phy": "PHY band", "channel": "inner channel"}
OUTPUTS = {"X", "Y", "Q", "HI", "LO"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    args = parser.parse_args()

    units = None
    groups = collections.OrderedDict()
    pattern = re.compile(r"^\s*-\s+(spare_(\w+?_\d+)_(\w+)_(\d+))\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    connection = re.compile(r"\(\s*(spare_\S+)\s+(\w+)\s*\)")
    used = set()
    in_nets = False
    with open(args.def_file) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                in_nets = line.startswith("NETS")
            if in_nets:
                for name, pin in connection.findall(line):
                    if pin in OUTPUTS and "_conb_" not in name:
                        used.add(name)
                continue
            match = pattern.match(line)
            if match:
                name, group, kind, _, master, x, y = match.groups()
                groups.setdefault(group, []).append((name, master, int(x), int(y)))
    if units is None or not groups:
        sys.exit(f"spare_table: no units or no spare cells in {args.def_file}")

    print(".. list-table:: Spare cells, written by ``scripts/spare_table.py``")
    print("   :header-rows: 1")
    print()
    print("   * - Group")
    print("     - Band")
    print("     - Cells")
    print("     - Lower left of the group (um)")
    print("     - Upper right (um)")
    print("     - In use")
    total = 0
    for group, cells in groups.items():
        kinds = collections.Counter(re.sub(r"^sky130_fd_sc_hd__", "", master) for _, master, _, _ in cells)
        xs = [x / units for _, _, x, _ in cells]
        ys = [y / units for _, _, _, y in cells]
        band = BANDS.get(group.split("_")[0], group)
        listed = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        print(f"   * - ``spare_{group}_*``")
        print(f"     - {band}")
        print(f"     - {listed}")
        print(f"     - {min(xs):.1f}, {min(ys):.1f}")
        print(f"     - {max(xs):.1f}, {max(ys):.1f}")
        in_use = sorted(name for name, _, _, _ in cells if name in used)
        print("     - " + (", ".join(f"``{name}``" for name in in_use) if in_use else "none"))
        total += len(cells)
    print()
    print(f"{total} spare cells in {len(groups)} groups, {len(used)} in use.", file=sys.stderr)


if __name__ == "__main__":
    main()
