#!/usr/bin/env python3
"""Pin table of the abstract"""

import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
EDGES = ("north", "south", "west", "east")

# Clock of each port group, first match wins
# Budgets of timed ports come from the sign-off limits, so that the table
# follows them. Clocks, resets and static controls have no port budget.
RULES = [
    ("core_clk", "clock", "clock, 12.5 ns", "none, see Clocks"),
    ("lane_clk[0-9]", "clock", "clock, 12.5 ns nominal", "none, see Clocks"),
    ("apb_clk", "clock", "clock, 20 ns", "none, see Clocks"),
    ("scan_clk", "clock", "clock, 40 ns, shift mode", "none, see Clocks"),
    ("rst_*_n", "fixed", "asynchronous", "10 ns maximum delay (40 ns in shift mode)"),
    ("scan_mode", "fixed", "static", "none, static for a test program"),
    ("scan_en", "fixed", "static", "none, static in each mode"),
    ("host_*", "timed", "core_clk", None),
    ("phy_*", "timed", "core_clk", None),
    ("lane0_*", "timed", "lane_clk0 at its pin", None),
    ("lane1_*", "timed", "lane_clk1 at its pin", None),
    ("lane2_*", "timed", "lane_clk2 at its pin", None),
    ("apb_*", "timed", "apb_clk", None),
    ("scan_in*", "timed", "scan_clk, shift mode", None),
    ("scan_out*", "timed", "scan_clk, shift mode", None),
]

# A bus is split where more than this many other pins lie between two of its
# bits, so that interleaved pairs (scan_in and scan_out) stay on one row.
SPLIT_AFTER = 4


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path, macro_name):
    if not pathlib.Path(path).is_file():
        fail(f"cannot read {path}")
    size = None
    pins = {}
    macro = pin = layer = None
    with open(path) as abstract:
        for line in abstract:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != macro_name:
                continue
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
            elif pin is None:
                continue
            elif words[0] == "END" and words[1:] == [pin]:
                pin = layer = None
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer is not None:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                pins[pin]["rects"].append((layer, x0, y0, x1, y1))
    if size is None:
        fail(f"{path} has no macro {macro_name} with a SIZE")
    if not pins:
        fail(f"{path} has no pins in macro {macro_name}")
    return size, pins


def read_budgets(paths):
    entries = []
    for path in paths:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
        for entry in limits.get("timing", {}).get("port", []):
            if "input_ns" in entry or "output_ns" in entry:
                entries.append(entry)
    if not entries:
        fail("no port budgets in " + ", ".join(str(path) for path in paths))
    return entries


def edge_of(name, rect, size):
    layer, x0, y0, x1, y1 = rect
    width, height = size
    touches = {
        "west": x0 <= 0.0,
        "east": x1 >= width,
        "south": y0 <= 0.0,
        "north": y1 >= height,
    }
    edges = [edge for edge, hit in touches.items() if hit]
    if len(edges) != 1:
        fail(f"pin {name} touches {len(edges)} die edges")
    edge = edges[0]
    along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
    return edge, layer, along


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def rule_of(name):
    for pattern, kind, clock, note in RULES:
        if fnmatch.fnmatchcase(name, pattern):
            return kind, clock, note
    fail(f"port {name} matches no clock rule")


def budget_of(name, direction, entries):
    key = "input_ns" if direction == "INPUT" else "output_ns"
    for entry in entries:
        if key in entry and fnmatch.fnmatchcase(name, entry["name"]):
            return entry[key][1]
    fail(f"{direction.lower()} {name} has no budget in the sign-off limits")


def bus_label(base, bits):
    if bits == [None]:
        return base
    low, high = min(bits), max(bits)
    if sorted(bits) != list(range(low, high + 1)):
        fail(f"bus {base} has a row with bits out of order: {bits}")
    return f"{base}[{high}:{low}]" if high != low else f"{base}[{high}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default=ROOT / "build/views/dmc.lef")
    parser.add_argument("--macro", default="dmc")
    parser.add_argument("--limits", action="append", help="sign-off file with [[timing.port]] budgets")
    args = parser.parse_args()
    limits = args.limits or [ROOT / "signoff/dmc.limits.toml", ROOT / "signoff/dmc.toml"]

    # Read the abstract and the budgets
    size, pins = read_lef(args.lef, args.macro)
    entries = read_budgets(limits)
    print(f"pin table: {len(pins)} pins of {args.macro} ({size[0]} x {size[1]} um) from {args.lef}",
          file=sys.stderr)

    # Place every signal pin on its edge
    placed = {edge: [] for edge in EDGES}
    supplies = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((name, pin))
            continue
        if len(pin["rects"]) != 1:
            fail(f"pin {name} has {len(pin['rects'])} shapes, expected one")
        edge, layer, along = edge_of(name, pin["rects"][0], size)
        placed[edge].append((along, name, layer, pin["direction"]))
    if not supplies:
        fail(f"{args.lef} has no supply pins")

    # Cut each edge into rows of one bus
    rows = []
    for edge in EDGES:
        ordered = sorted(placed[edge])
        runs = {}
        for index, (along, name, layer, direction) in enumerate(ordered):
            base, bit = split_name(name)
            key = (base, layer, direction)
            run_list = runs.setdefault(key, [])
            if run_list and index - run_list[-1]["last"] - 1 <= SPLIT_AFTER:
                run = run_list[-1]
            else:
                run = {"bits": [], "along": []}
                run_list.append(run)
            run["bits"].append(bit)
            run["along"].append(along)
            run["last"] = index
        for (base, layer, direction), run_list in runs.items():
            for run in run_list:
                rows.append((EDGES.index(edge), min(run["along"]), edge, base, layer, direction, run))

    # Print the table
    lines = [
        ".. list-table:: Signal pins",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Dir",
        "     - Edge",
        "     - Layer",
        "     - Position (um)",
        "     - Clock",
        "     - Budget",
    ]
    for _, _, edge, base, layer, direction, run in sorted(rows, key=lambda row: row[:2]):
        label = bus_label(base, run["bits"])
        axis = "x" if edge in ("north", "south") else "y"
        if len(run["bits"]) == 1:
            position = f"{axis} {run['along'][0]:.3f}"
        else:
            low = run["along"][run["bits"].index(min(run["bits"]))]
            high = run["along"][run["bits"].index(max(run["bits"]))]
            position = f"{axis} {low:.3f} (bit {min(run['bits'])}) to {high:.3f} (bit {max(run['bits'])})"
        kind, clock, note = rule_of(base if run["bits"] == [None] else f"{base}[{run['bits'][0]}]")
        if kind == "timed":
            budgets = {budget_of(f"{base}[{bit}]" if bit is not None else base, direction, entries)
                       for bit in run["bits"]}
            if len(budgets) != 1:
                fail(f"{label} has budgets {sorted(budgets)}")
            budget = f"{budgets.pop():.1f} ns"
        else:
            budget = note
        lines += [
            f"   * - ``{label}``",
            f"     - {'in' if direction == 'INPUT' else 'out'}",
            f"     - {edge}",
            f"     - {layer}",
            f"     - {position}",
            f"     - {clock}",
            f"     - {budget}",
        ]
    print("\n".join(lines))

    # Print the supply straps
    print()
    print(".. list-table:: Supply pins")
    print("   :header-rows: 1")
    print()
    print("   * - Net\n     - Layer\n     - Straps\n     - Strap centers (um)\n     - Strap extent (um)")
    for name, pin in sorted(supplies):
        layers = sorted({rect[0] for rect in pin["rects"]})
        centers = sorted((rect[2] + rect[4]) / 2 for rect in pin["rects"])
        x0 = min(rect[1] for rect in pin["rects"])
        x1 = max(rect[3] for rect in pin["rects"])
        print(f"   * - ``{name}``\n     - {', '.join(layers)}\n     - {len(centers)}\n"
              f"     - y {centers[0]:.3f} to {centers[-1]:.3f}\n     - x {x0:.3f} to {x1:.3f}")
    print(f"pin table: {len(rows)} signal rows, {len(supplies)} supply pins", file=sys.stderr)


if __name__ == "__main__":
    main()
