#!/usr/bin/env python3
"""Placed cells by the stage that inserted them, by region and by the limit they serve."""

import argparse
import collections
import re
import sys

# Masters that no step inserts for the netlist's function
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|fakediode)_")
BUFFERS = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)")

# A repair tree with this many loads or more is a broadcast net
BROADCAST_LOADS = 32

# A repair tree whose loads span this half perimeter or more is a long wire
LONG_WIRE_UM = 400.0

# Wire capacitance per um of half perimeter, the mean of met1 to met4 in the
# platform's layer values
WIRE_FF_PER_UM = 0.168


def fail(message):
    print(f"FAIL {message}")
    sys.exit(2)


def read_inventory(path, with_nets):
    """Read one stage's listing: instances, regions, core and, if asked, nets."""
    insts = {}
    regions = []
    nets = []
    core = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "inst" and len(fields) == 8:
                name, master, mtype = fields[1:4]
                box = tuple(float(value) for value in fields[4:8])
                insts[name] = (master, mtype, box)
            elif kind == "region" and len(fields) == 6:
                regions.append((fields[1], tuple(float(value) for value in fields[2:6])))
            elif kind == "core" and len(fields) == 5:
                core = tuple(float(value) for value in fields[1:5])
            elif kind == "net" and len(fields) >= 3:
                if with_nets:
                    drivers = int(fields[2])
                    pins = fields[3:]
                    nets.append((fields[1], pins[:drivers], pins[drivers:]))
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if core is None or not insts:
        fail(f"{path}: no core or no instances")
    if with_nets and not nets:
        fail(f"{path}: no nets listed")
    return insts, regions, core, nets


def read_liberty(path):
    """Input pin capacitance and output max_capacitance of every cell."""
    pin_cap = {}
    max_cap = {}
    cell = None
    pin = None
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
        if match and cell and pin:
            pin_cap.setdefault((cell, pin), float(match.group(1)))
            continue
        match = re.match(r"\s*max_capacitance\s*:\s*([0-9.eE+-]+)", line)
        if match and cell and pin:
            max_cap[(cell, pin)] = float(match.group(1))
    if not pin_cap or not max_cap:
        fail(f"{path}: no pin capacitances read")
    return pin_cap, max_cap


def unit_of(pin):
    """Name the unit of a load pin, its instance path without the last level."""
    inst = pin.rsplit("/", 1)[0].replace("\\", "")
    inst = re.sub(r"\[[0-9]+\]", "[]", inst)
    parts = inst.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "top"


def classify_region(box, macros, regions):
    """Name the floorplan region of a cell's centre."""
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    for name, (x0, y0, x1, y1) in regions:
        if x0 <= x <= x1 and y0 <= y <= y1:
            if name.startswith("lane"):
                return "lane fences"
            if name.startswith("read_capture"):
                return "capture fences"
            return "clock root"
    block_x0 = min(m[0] for m in macros)
    block_x1 = max(m[2] for m in macros)
    rows = sorted({(m[1], m[3]) for m in macros})
    if x < block_x0:
        return "west band"
    if len(rows) >= 2 and block_x0 <= x <= block_x1 and rows[0][1] <= y <= rows[-1][0]:
        return "inner channel"
    return "elsewhere"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", required=True,
                        help="STAGE=LISTING, in flow order; the last must list the nets")
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--timing-stages", default="",
                        help="stages whose new cells, but for load buffers, serve setup repair")
    parser.add_argument("--top", type=int, default=12, help="broadcast trees to print")
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        if "=" not in item:
            fail(f"stage {item} is not STAGE=LISTING")
        stages.append(item.split("=", 1))
    listings = []
    for index, (stage, path) in enumerate(stages):
        print(f"inventory: reading {stage} from {path}")
        listings.append(read_inventory(path, index == len(stages) - 1))
    final_insts, regions, core, nets = listings[-1]
    pin_cap, max_cap = read_liberty(args.liberty)

    # Find the stage that inserted each final cell
    origin = {}
    for (stage, _), (insts, _, _, _) in zip(stages, listings):
        for name in insts:
            origin.setdefault(name, stage)
    logic = {name: value for name, value in final_insts.items()
             if value[1] != "BLOCK" and not PHYSICAL.search(value[0])}
    missing = [name for name in logic if name not in origin]
    if missing:
        fail(f"{len(missing)} final cells in no stage, such as {missing[0]}")
    macros = [value[2] for value in final_insts.values() if value[1] == "BLOCK"]
    if not macros:
        fail("no macros in the final layout")

    # Name what each inserted cell serves
    first = stages[0][0]
    timing_stages = {stage for stage in args.timing_stages.split(",") if stage}
    unknown = timing_stages - {stage for stage, _ in stages}
    if unknown:
        fail(f"timing stages {sorted(unknown)} are not among the stages")
    driver_of = {}
    loads_of = {}
    for net, drivers, loads in nets:
        if len(drivers) == 1:
            driver_of[net] = drivers[0]
            loads_of[net] = loads
    input_net = {}
    output_net = {}
    for net, drivers, loads in nets:
        for pin in drivers:
            output_net.setdefault(pin.rsplit("/", 1)[0], net)
        for pin in loads:
            inst = pin.rsplit("/", 1)[0]
            if inst in logic and BUFFERS.search(logic[inst][0]):
                input_net.setdefault(inst, net)

    def inserted_buffer(name):
        return name in logic and origin[name] != first and BUFFERS.search(logic[name][0]) is not None

    # Walk each repair tree from its root driver to its loads
    trees = {}
    for name in logic:
        if not inserted_buffer(name) or name not in input_net:
            continue
        net = input_net[name]
        seen = set()
        while net in driver_of:
            driver = driver_of[net].rsplit("/", 1)[0]
            if not inserted_buffer(driver) or driver not in input_net or driver in seen:
                break
            seen.add(driver)
            net = input_net[driver]
        trees.setdefault(net, set()).add(name)

    purpose = {}
    tree_rows = []
    for root, buffers in trees.items():
        sinks = []
        stack = [root]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for pin in loads_of.get(net, []):
                inst = pin.rsplit("/", 1)[0]
                if inst in buffers and inst in output_net:
                    stack.append(output_net[inst])
                else:
                    sinks.append(pin)
        driver = driver_of.get(root, "?/?")
        points = []
        load_ff = 0.0
        for pin in sinks + [driver]:
            inst, _, port = pin.rpartition("/")
            if inst in final_insts:
                box = final_insts[inst][2]
                points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
                if pin != driver:
                    load_ff += 1000.0 * pin_cap.get((final_insts[inst][0], port), 0.0)
        span = 0.0
        if points:
            span = (max(p[0] for p in points) - min(p[0] for p in points)
                    + max(p[1] for p in points) - min(p[1] for p in points))
        load_ff += WIRE_FF_PER_UM * span
        driver_inst, _, driver_port = driver.rpartition("/")
        limit_ff = 1000.0 * max_cap.get((final_insts.get(driver_inst, ("?",))[0], driver_port), 0.0)
        if len(sinks) >= BROADCAST_LOADS:
            served = "fan-out"
        elif span >= LONG_WIRE_UM:
            served = "long wire"
        elif limit_ff and load_ff > limit_ff:
            served = "capacitance"
        else:
            served = "slew"
        for name in buffers:
            purpose[name] = served
        units = collections.Counter()
        for pin in sinks:
            unit = unit_of(pin)
            hops = 0
            while unit == "top" and hops < 3 and pin.rsplit("/", 1)[0] in output_net:
                onward = loads_of.get(output_net[pin.rsplit("/", 1)[0]], [])
                if not onward:
                    break
                pin = onward[0]
                unit = unit_of(pin)
                hops += 1
            units[unit] += 1
        where = ", ".join(unit for unit, _ in units.most_common(2))
        tree_rows.append((len(buffers), len(sinks), span, root, driver, served, where))

    def served_by(name):
        master = logic[name][0]
        lowered = name.lower()
        if origin[name] == first:
            return "function"
        if "clkbuf" in lowered or "clkinv" in lowered or "clock" in lowered:
            return "clock tree"
        if lowered.startswith(("hold", "dly")) or "dlygate" in master:
            return "hold"
        if lowered.startswith(("ant", "antenna")):
            return "antenna"
        if lowered.startswith(("input", "output")):
            return "port"
        if "tie" in lowered or "__conb" in master:
            return "tie"
        if origin[name] in timing_stages and not lowered.startswith("load"):
            return "setup"
        if name in purpose:
            return purpose[name]
        return "setup"

    # Count by stage and region
    region_names = ["west band", "inner channel", "lane fences", "capture fences", "clock root", "elsewhere"]
    by_stage = collections.OrderedDict((stage, collections.Counter()) for stage, _ in stages)
    by_served = collections.Counter()
    by_served_stage = collections.defaultdict(collections.Counter)
    for name, (master, _, box) in logic.items():
        region = classify_region(box, macros, regions)
        by_stage[origin[name]][region] += 1
        served = served_by(name)
        by_served[served] += 1
        by_served_stage[served][origin[name]] += 1

    total = len(logic)
    print()
    print(f"Placed cells of the final layout: {total} (taps, fill and macros left out)")
    print()
    header = f"{'stage':<22}" + "".join(f"{name:>15}" for name in region_names) + f"{'all':>9}"
    print(header)
    for stage, counts in by_stage.items():
        print(f"{stage:<22}" + "".join(f"{counts[name]:>15}" for name in region_names)
              + f"{sum(counts.values()):>9}")
    columns = collections.Counter()
    for counts in by_stage.values():
        columns.update(counts)
    print(f"{'all':<22}" + "".join(f"{columns[name]:>15}" for name in region_names) + f"{total:>9}")
    print()
    print(f"{'serves':<18}{'cells':>8}  by stage")
    for served, count in by_served.most_common():
        stages_text = ", ".join(f"{stage} {n}" for stage, n in by_served_stage[served].most_common())
        print(f"{served:<18}{count:>8}  {stages_text}")
    print()
    print(f"Largest repair trees (broadcast at {BROADCAST_LOADS} loads, long wire at {LONG_WIRE_UM:.0f} um)")
    print(f"{'buffers':>8}{'loads':>7}{'span um':>9}  serves        root net (driver): loads in")
    for buffers, sinks, span, root, driver, served, where in sorted(tree_rows, reverse=True)[:args.top]:
        print(f"{buffers:>8}{sinks:>7}{span:>9.0f}  {served:<13} {root} ({driver}): {where}")
    print()
    print(f"FIGURE placed_cells {total}")
    print(f"FIGURE repair_trees {len(tree_rows)}")
    print("INVENTORY DONE")


if __name__ == "__main__":
    main()
