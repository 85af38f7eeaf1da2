#!/usr/bin/env python3
"""Metal-only change of release 1.2

Finds the endpoints whose function the patched RTL changes, builds the fix of
the implementation plan (Change of release 1.2) from spare cells of the routed
layout, joins the spares to the layout's nets of the functions that the fix
needs, checks the result against the patched netlist on random vectors, and
writes the joins as a Tcl script for the routed database.
"""

import argparse
import re
import sys
from collections import defaultdict

from eco_patch import (CLOCK_PINS, FUNCTIONAL_MODE, ROUNDS, Netlist, Signatures, read_functions,
                       read_lef_pins)

# Registers and ports that the fix reads
OWN_STATUS = ("u_read_path.u_return.head_own_status_q[0]", "u_read_path.u_return.head_own_status_q[1]")
HOST_VALID = "u_read_path.u_return.host_rd_valid"
HOST_READY = "host_rd_ready"

# The endpoints that the fix drives, and the gate that drives each
ENDPOINTS = {
    ("u_apb_regs.u_core_end.count_event_q[2]", "D"): "corr_take",
    ("u_apb_regs.u_core_end.count_event_q[3]", "D"): "uncorr_take",
    ("u_scheduler.cg_en_q", "D"): "wake",
}

# The fix as gates: name, spare kind, and the source of each input pin. A
# source is another gate, a function of the layout's nets, or the net that
# drives an endpoint before the change.
GATES = [
    ("not_s1", "inv_2", {"A": "s1"}),
    ("uncorr", "nor2_1", {"A": "s0", "B": "not_s1"}),
    ("corr_n", "nand2_1", {"A": "error_take", "B": "not_s1"}),
    ("uncorr_n", "nand2_1", {"A": "error_take", "B": "uncorr"}),
    ("corr_take", "inv_2", {"A": "corr_n"}),
    ("uncorr_take", "inv_2", {"A": "uncorr_n"}),
    ("own_ok", "nor2_1", {"A": "s0", "B": "s1"}),
    ("own_error", "inv_2", {"A": "own_ok"}),
    ("wake_n", "nor2_1", {"A": "wake_before", "B": "own_error"}),
    ("wake", "inv_2", {"A": "wake_n"}),
]
OUTPUT_PIN = {"inv_2": "Y", "nor2_1": "Y", "nand2_1": "Y"}
GATE_FUNCTION = {
    "inv_2": lambda v, m: ~v["A"] & m,
    "nor2_1": lambda v, m: ~(v["A"] | v["B"]) & m,
    "nand2_1": lambda v, m: ~(v["A"] & v["B"]) & m,
}
WAKE_BEFORE = ("u_scheduler.cg_en_q", "D")
PREFIX = "eco2"

# Rounds in which only the fix's own registers and port move and every other
# leaf is 0. Random leaves almost always set a wide OR, such as the
# scheduler's wake, so only these rounds see a term added to one.
QUIET_ROUNDS = 4


class QuietSignatures(Signatures):
    """Random values for the given leaves only, 0 for every other."""

    def __init__(self, functions, width, seed, moving):
        super().__init__(functions, width, seed, 0.5)
        self.moving = moving

    def leaf(self, key):
        if key not in self.leaves and key not in self.moving:
            self.leaves[key] = 0
        return super().leaf(key)


def read_placement(path):
    """Lower left corner of every component and the place of every pin, in um."""
    places = {}
    section = None
    units = 1000
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    pin_name = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section == "components":
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
            elif section == "pins":
                words = line.split()
                if words[:1] == ["-"]:
                    pin_name = words[1].replace("\\", "")
                match = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and pin_name:
                    places[("port", pin_name)] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places


def register(netlist, prefix):
    """The one register whose name begins with the RTL name."""
    names = [name for name in netlist.cells
             if name.startswith(prefix + "$") and netlist.kind(name) == "register"]
    if len(names) != 1:
        sys.exit(f"eco_metal: {len(names)} registers named {prefix}")
    return names[0]


def drive_strength(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 0


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-netlist", required=True, help="netlist of the routed layout of 1.1")
    parser.add_argument("--layout-def", required=True, help="routed DEF of 1.1, for the places")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="cell functions")
    parser.add_argument("--vectors", type=int, default=16384, help="random leaf values per net")
    parser.add_argument("--tcl", required=True, help="join script to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    print(f"eco_metal: reading {args.layout_netlist}")
    layout = Netlist(args.layout_netlist, directions)
    print(f"eco_metal: reading {args.patched}")
    patched = Netlist(args.patched, directions)
    print(f"eco_metal: reading the places in {args.layout_def}")
    places = read_placement(args.layout_def)

    # name the endpoints and the registers in the layout's netlist
    endpoints = {}
    for (prefix, pin), gate in ENDPOINTS.items():
        endpoints[(register(layout, prefix), pin)] = gate
    own = [register(layout, name) for name in OWN_STATUS]
    valid = register(layout, HOST_VALID)
    wake_cell = register(layout, WAKE_BEFORE[0])
    wake_before = layout.cells[wake_cell][1][WAKE_BEFORE[1]]

    # compare every endpoint and keep each net's values, round by round
    functions = read_functions(args.liberty)
    layout_values = []
    patched_values = []
    leaf_values = []
    moving = {("cell", own[0], "Q"), ("cell", own[1], "Q"), ("cell", valid, "Q"), ("port", HOST_READY)}
    rounds = list(ROUNDS) + [None] * QUIET_ROUNDS
    for round_number, ones in enumerate(rounds):
        if ones is None:
            signatures = QuietSignatures(functions, args.vectors, round_number + 1, moving)
        else:
            signatures = Signatures(functions, args.vectors, round_number + 1, ones)
        for port in FUNCTIONAL_MODE:
            signatures.leaves[("port", port)] = 0
        layout_values.append(signatures.of_all(layout))
        patched_values.append(signatures.of_all(patched))
        s0 = signatures.leaf(("cell", own[0], "Q"))
        s1 = signatures.leaf(("cell", own[1], "Q"))
        take = signatures.leaf(("cell", valid, "Q")) & signatures.leaf(("port", HOST_READY))
        leaf_values.append({"s0": s0, "s1": s1, "error_take": take & (s0 | s1), "mask": signatures.mask})
        share = "only the fix's leaves moving" if ones is None else f"{ones:.3f} ones"
        print(f"eco_metal: round {round_number + 1} of {len(rounds)}, {args.vectors} vectors, {share}")

    def digest(values, net):
        return tuple(hash(round_values.get(net)) for round_values in values)

    layout_points = layout.endpoints()
    patched_points = patched.endpoints()
    changed = []
    for key, net in sorted(patched_points.items()):
        cell, pin = key
        if pin in CLOCK_PINS or (cell == "port" and pin.startswith("scan_out")):
            continue
        if key not in layout_points:
            if cell != "port" and cell not in layout.cells:
                sys.exit(f"eco_metal: the patched netlist has a new cell {cell}, which spares can't give")
            sys.exit(f"eco_metal: endpoint {cell}/{pin} is not in the layout")
        if digest(patched_values, net) != digest(layout_values, layout_points[key]):
            changed.append(key)
    for key in layout_points:
        if key[0] != "port" and key[0] not in patched.cells and layout.kind(key[0]) == "register" \
                and not key[0].startswith("spare_"):
            sys.exit(f"eco_metal: register {key[0]} is not in the patched netlist")
    print(f"eco_metal: {len(changed)} changed endpoints: " + ", ".join(f"{c}/{p}" for c, p in changed))
    unplanned = [key for key in changed if key not in endpoints]
    if unplanned:
        sys.exit("eco_metal: endpoints changed that the fix does not drive: "
                 + ", ".join(f"{c}/{p}" for c, p in unplanned))
    unseen = [key for key in endpoints if key not in changed]
    if unseen:
        sys.exit("eco_metal: no vector shows the change at "
                 + ", ".join(f"{c}/{p}" for c, p in unseen) + ", so the fix there can't be checked")

    # the layout's nets of each function that the fix reads
    by_value = defaultdict(list)
    for net in layout.driver:
        by_value[digest(layout_values, net)].append(net)
    sources = {}
    for name in ("s0", "s1", "error_take"):
        wanted = tuple(hash(round_values[name]) for round_values in leaf_values)
        candidates = []
        for net in by_value.get(wanted, []):
            cell, pin = layout.driver[net]
            master = layout.cells[cell][0]
            if cell.startswith("spare_"):
                continue
            if layout.kind(cell) != "register" and drive_strength(master) < 2:
                continue
            candidates.append(net)
        if not candidates:
            sys.exit(f"eco_metal: no net of the layout carries {name} from a driver of size 2 or more")
        sources[name] = candidates
    sources["wake_before"] = [wake_before]

    def net_place(net):
        """The places of a net's driver and loads."""
        points = []
        cell, _ = layout.driver.get(net, (None, None))
        if cell in places:
            points.append(places[cell])
        for load, _ in layout.loads.get(net, []):
            if load in places:
                points.append(places[load])
        return points

    # the free spares of each group, by kind
    spares = defaultdict(list)
    group_place = defaultdict(list)
    for name, (master, connections) in layout.cells.items():
        match = re.match(r"spare_(\w+?_\d+)_(\w+?_\d+)_(\d+)$", name)
        if not match:
            continue
        group, kind, _ = match.groups()
        group_place[group].append(places[name])
        outputs = [pin for pin in connections if directions[master].get(pin) == "OUTPUT"]
        if kind in ("conb_1",) or outputs:
            continue
        spares[(group, kind)].append(name)
    for key in spares:
        spares[key].sort(key=lambda name: int(name.rsplit("_", 1)[1]))
    centre = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
              for group, points in group_place.items()}
    print(f"eco_metal: {sum(len(names) for names in spares.values())} free spare gates in {len(centre)} groups")

    # place each gate at the middle of what it joins, nearest source nets first
    gate_names = [name for name, _, _ in GATES]
    estimate = {name: None for name in gate_names}
    chosen = {}
    loads_of = defaultdict(list)
    for name, kind, pins in GATES:
        for pin, source in pins.items():
            if source in estimate:
                loads_of[source].append(name)
    endpoint_of = {gate: key for key, gate in endpoints.items()}
    for _ in range(40):
        for name, kind, pins in GATES:
            points = []
            for pin, source in pins.items():
                if source in estimate:
                    if estimate[source]:
                        points.append(estimate[source])
                    continue
                here = estimate[name]
                nets = sources[source]
                if here:
                    nets = sorted(nets, key=lambda net: min(distance(here, p) for p in net_place(net)))
                chosen[(name, pin)] = nets[0]
                points.extend(net_place(nets[0])[:1])
            for load in loads_of[name]:
                if estimate[load]:
                    points.append(estimate[load])
            if name in endpoint_of:
                points.append(places[endpoint_of[name][0]])
            if points:
                estimate[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # take the spare of the nearest group that still has one of the kind
    group_of = {}
    free = {key: len(names) for key, names in spares.items()}
    for name, kind, _ in GATES:
        groups = sorted((group for group in centre if free.get((group, kind), 0) > 0),
                        key=lambda group: distance(centre[group], estimate[name]))
        if not groups:
            sys.exit(f"eco_metal: no spare {kind} is left for {name}")
        group_of[name] = groups[0]
        free[(groups[0], kind)] -= 1

    # Move gates between groups while that shortens the wires, each net
    # measured as the half perimeter of its pins' box. A net driven by a spare
    # of size 1 counts twice, so that the inverters drive the long wires.
    kind_of = {name: kind for name, kind, _ in GATES}

    def half_perimeter(points):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def wire_cost():
        cost = 0.0
        for name, kind, _ in GATES:
            points = [centre[group_of[name]]]
            points += [centre[group_of[load]] for load in loads_of[name]]
            if name in endpoint_of:
                points.append(places[endpoint_of[name][0]])
            cost += (2 if kind.endswith("_1") else 1) * half_perimeter(points)
        taps = defaultdict(list)
        for name, _, pins in GATES:
            for pin, source in pins.items():
                if source not in kind_of:
                    taps[chosen[(name, pin)]].append(centre[group_of[name]])
        for net, points in taps.items():
            existing = net_place(net)
            cost += half_perimeter(existing + points) - half_perimeter(existing)
        return cost

    improved = True
    while improved:
        improved = False
        for name, kind, _ in GATES:
            current = group_of[name]
            best_group, best_cost = current, wire_cost()
            for group in sorted(centre):
                if group == current or free.get((group, kind), 0) <= 0:
                    continue
                group_of[name] = group
                cost = wire_cost()
                if cost < best_cost - 1e-6:
                    best_group, best_cost = group, cost
            group_of[name] = best_group
            if best_group != current:
                free[(current, kind)] += 1
                free[(best_group, kind)] -= 1
                improved = True
        # join each gate to the source net nearest its group
        for name, kind, pins in GATES:
            here = centre[group_of[name]]
            for pin, source in pins.items():
                if source in kind_of:
                    continue
                nearest = min(sources[source], key=lambda net: min(distance(here, p) for p in net_place(net)))
                if nearest != chosen[(name, pin)]:
                    chosen[(name, pin)] = nearest
                    improved = True
    print(f"eco_metal: wires of the fix about {wire_cost():.0f} um, counting nets of size-1 drivers twice")
    assigned = {}
    for name, kind, _ in GATES:
        assigned[name] = spares[(group_of[name], kind)].pop(0)

    # check the fix against the patched netlist, round by round
    for index, values in enumerate(layout_values):
        mask = leaf_values[index]["mask"]
        gate_values = {}
        for name, kind, pins in GATES:
            inputs = {}
            for pin, source in pins.items():
                inputs[pin] = gate_values[source] if source in gate_values else values[chosen[(name, pin)]]
            gate_values[name] = GATE_FUNCTION[kind](inputs, mask)
        for (cell, pin), gate in endpoints.items():
            expected = patched_values[index][patched_points[(cell, pin)]]
            if gate_values[gate] != expected:
                sys.exit(f"eco_metal: the fix at {cell}/{pin} differs from the patched netlist in round {index + 1}")
    print(f"eco_metal: the fix equals the patched netlist at every changed endpoint in {len(rounds)} rounds")

    # write the joins
    def net_of(gate):
        return f"{PREFIX}_{gate}"

    report = ["Spare cells of the change, by gate", ""]
    lines = ["# Joins of the metal-only change of release 1.2", "# generated by scripts/eco_metal.py", "",
             "set ::metal_joins {"]
    for name, kind, pins in GATES:
        spare = assigned[name]
        group = re.match(r"spare_(\w+?_\d+)_", spare).group(1)
        inputs = []
        for pin, source in pins.items():
            net = net_of(source) if source in estimate else chosen[(name, pin)]
            lines.append(f"  {{{spare} {pin} {{{net}}}}}")
            inputs.append(f"{pin}={net}")
        lines.append(f"  {{{spare} {OUTPUT_PIN[kind]} {{{net_of(name)}}}}}")
        report.append(f"{name:12} {spare:28} group {group:10} {' '.join(inputs)} -> {net_of(name)}"
                      f"  ({distance(places[spare], estimate[name]):.0f} um from the middle of its pins)")
    lines.append("}")
    lines.append("")
    lines.append("set ::metal_cuts {")
    report.append("")
    report.append("Endpoints")
    for (cell, pin), gate in sorted(endpoints.items()):
        lines.append(f"  {{{{{cell}}} {pin} {{{net_of(gate)}}}}}")
        report.append(f"{cell}/{pin}: {layout.cells[cell][1][pin]} -> {net_of(gate)}")
    lines.append("}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"eco_metal: wrote {args.tcl}")


if __name__ == "__main__":
    main()
