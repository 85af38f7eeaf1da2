#!/usr/bin/env python3
"""Functional patch of the routed layout

Compares the netlist of the routed database with the one synthesized from the
patched RTL, finds every endpoint whose function changed, and writes a Tcl
script that copies the cones of those endpoints from the patched netlist into
the database, joining them to its nets of equal function.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?df|s?edf|dlx|dlr|dll)")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp")
CLOCK_PINS = {"CLK", "CLK_N", "GATE_N"}
ASYNC_PINS = {"RESET_B", "SET_B"}
FUNCTIONAL_MODE = ("scan_en", "scan_mode")
ROUNDS = (0.5, 0.5, 0.5, 0.5, 0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.125, 0.875, 0.5, 0.5, 0.25, 0.75)


def read_lef_pins(paths):
    """Pin directions of every master in the LEF files."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def split_connection(text):
    """Net names of one pin connection, most significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    names = []
    for part in re.findall(r"\\\S+\s|[^,\s][^,]*", text + " "):
        part = part.strip()
        if part:
            names.append(part.lstrip("\\").strip())
    return names


class Netlist:
    """A flat gate-level netlist."""

    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        body = text[text.index(");") + 2:]
        port_width = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
                port_width[name] = width
        cell_pattern = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        pin_pattern = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
        for master, name, pins in cell_pattern.findall(body):
            name = name.lstrip("\\")
            if master not in directions:
                sys.exit(f"eco_patch: no LEF for {master} ({name})")
            connections = {}
            for pin, expression in pin_pattern.findall(pins):
                nets = split_connection(expression)
                if not nets:
                    continue
                if len(nets) == 1 and pin in directions[master]:
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{index}]"] = net
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                base = pin.split("[")[0]
                direction = directions[master].get(base, directions[master].get(pin))
                if direction is None:
                    sys.exit(f"eco_patch: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith("sky130_sram"):
            return "macro"
        if CLOCK_GATE.match(master):
            return "gate"
        if SEQUENTIAL.match(master):
            return "register"
        return "logic"

    def endpoints(self):
        """Every register, gate and macro input pin, and every output port."""
        points = {}
        for name, (master, connections) in self.cells.items():
            if self.kind(name) == "logic":
                continue
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if self.directions[master].get(base, "INPUT") != "OUTPUT":
                    points[(name, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points


def read_functions(path):
    """Output functions of the combinational cells in a Liberty file."""
    functions = defaultdict(dict)
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\("?([\w]+)"?\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\("?([\w]+)"?\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("+", "|").replace("*", "&")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


class Signatures:
    """Values of every net under the same random leaf values in both netlists."""

    def __init__(self, functions, width, seed, ones):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.ones = ones
        self.leaves = {}
        self.compiled = {}

    def leaf(self, key):
        """A random leaf value with about the given share of ones."""
        if key not in self.leaves:
            draw = self.random.getrandbits
            value = {0.5: lambda: draw(self.width),
                     0.25: lambda: draw(self.width) & draw(self.width),
                     0.75: lambda: draw(self.width) | draw(self.width),
                     0.125: lambda: draw(self.width) & draw(self.width) & draw(self.width),
                     0.875: lambda: draw(self.width) | draw(self.width) | draw(self.width)}[self.ones]()
            self.leaves[key] = value
        return self.leaves[key]

    def evaluate(self, master, pin, values):
        key = (master, pin)
        if key not in self.compiled:
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"eco_patch: no function for {master}/{pin}")
            if function.strip() in ("0", "1"):
                self.compiled[key] = int(function.strip())
            else:
                self.compiled[key] = compile(python_expression(function), master, "eval")
        code = self.compiled[key]
        if isinstance(code, int):
            return self.mask if code else 0
        return eval(code, {}, {"v": values}) & self.mask

    def of_all(self, netlist):
        values = {}
        for net in list(netlist.driver) + list(netlist.inputs):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in netlist.driver:
                    values[current] = self.leaf(("port", current)) if current in netlist.inputs else 0
                    stack.pop()
                    continue
                cell, pin = netlist.driver[current]
                if netlist.kind(cell) != "logic":
                    values[current] = self.leaf(("cell", cell, pin))
                    stack.pop()
                    continue
                master, connections = netlist.cells[cell]
                inputs = [(p, n) for p, n in connections.items()
                          if netlist.directions[master].get(p) != "OUTPUT"]
                waiting = [n for _, n in inputs if n not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                values[current] = self.evaluate(master, pin, {p: values[n] for p, n in inputs})
                stack.pop()
        return values


def scan_twin(master):
    match = re.match(r"sky130_fd_sc_hd__df(xtp|rtp|rtn|stp|xbp|rbp|sbp)_(\d+)$", master)
    if not match:
        sys.exit(f"eco_patch: no scan twin for {master}")
    kind, size = match.groups()
    return f"sky130_fd_sc_hd__sdf{kind}_{max(int(size), 1)}"


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-netlist", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="cell functions")
    parser.add_argument("--vectors", type=int, default=16384, help="random leaf values per net")
    parser.add_argument("--tcl", required=True, help="patch script to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    print(f"eco_patch: reading {args.layout_netlist}")
    frozen = Netlist(args.layout_netlist, directions)
    print(f"eco_patch: reading {args.patched}")
    patched = Netlist(args.patched, directions)

    # Compare the function of every endpoint under random leaf values, in
    # functional mode. The layout's own netlist is the reference, because its
    # repairs can move the polarity of a net behind a gate of the same name.
    # Rare terms, such as one register address, need many vectors: they are
    # drawn in rounds with different shares of ones, and each net keeps a
    # digest of its values over all rounds.
    functions = read_functions(args.liberty)
    frozen_values = defaultdict(tuple)
    patched_values = defaultdict(tuple)
    for round_number, ones in enumerate(ROUNDS):
        signatures = Signatures(functions, args.vectors, round_number + 1, ones)
        for port in FUNCTIONAL_MODE:
            signatures.leaves[("port", port)] = 0
        for netlist, digests in ((frozen, frozen_values), (patched, patched_values)):
            values = signatures.of_all(netlist)
            for net, value in values.items():
                digests[net] += (hash(value),)
        print(f"eco_patch: round {round_number + 1} of {len(ROUNDS)}, {args.vectors} vectors, {ones:.3f} ones")
    frozen_points = frozen.endpoints()
    patched_points = patched.endpoints()
    changed = []
    new_cells = []
    for key, net in sorted(patched_points.items()):
        cell, pin = key
        if cell != "port" and cell not in frozen.cells:
            if cell not in new_cells:
                new_cells.append(cell)
            continue
        if pin in CLOCK_PINS or (cell == "port" and pin.startswith("scan_out")):
            continue
        if key not in frozen_points:
            sys.exit(f"eco_patch: endpoint {cell}/{pin} is not in the layout")
        if patched_values.get(net) != frozen_values.get(frozen_points[key]):
            changed.append(key)

    # nets of the layout, by their function
    available = {}
    for net, (cell, pin) in sorted(frozen.driver.items()):
        if frozen.kind(cell) == "logic":
            available.setdefault(frozen_values[net], (cell, pin))
    removed = sorted(name for name in frozen.cells
                     if frozen.kind(name) == "register" and name not in patched.cells)
    for name in new_cells:
        if patched.kind(name) != "register":
            sys.exit(f"eco_patch: new {patched.kind(name)} {name} can't be added by this patch")
    for cell, pin in changed:
        if cell == "port":
            sys.exit(f"eco_patch: the cone of output {pin} changed, which this patch does not handle")
        if pin in ASYNC_PINS:
            sys.exit(f"eco_patch: the reset of {cell} changed, which this patch does not handle")
    print(f"eco_patch: {len(changed)} changed endpoints, {len(new_cells)} new registers, {len(removed)} removed")

    # collect the cones to copy
    targets = [(cell, pin, patched_points[(cell, pin)]) for cell, pin in changed]
    for name in new_cells:
        master, connections = patched.cells[name]
        for pin, net in connections.items():
            if pin not in CLOCK_PINS and pin not in ASYNC_PINS and directions[master].get(pin) == "INPUT":
                targets.append((name, pin, net))
    copied = []
    seen_cells = set()
    boundary = {}
    stack = [net for _, _, net in targets]
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net not in patched.driver:
            if net in patched.inputs:
                boundary[net] = ("port", net)
                continue
            sys.exit(f"eco_patch: net {net} has no driver")
        cell, pin = patched.driver[net]
        if patched.kind(cell) == "logic" and patched_values[net] in available:
            boundary[net] = ("driver",) + available[patched_values[net]]
            continue
        if patched.kind(cell) != "logic":
            if cell in new_cells:
                boundary[net] = ("new", cell, pin)
            else:
                boundary[net] = ("driver", cell, pin)
            continue
        if cell in seen_cells:
            continue
        seen_cells.add(cell)
        copied.append(cell)
        master, connections = patched.cells[cell]
        for p, n in connections.items():
            if directions[master].get(p) != "OUTPUT":
                stack.append(n)

    # name the copied cells and their nets
    cell_names = {cell: f"{args.prefix}_cell_{index}" for index, cell in enumerate(sorted(copied))}
    net_names = {}
    for cell in sorted(copied):
        for pin, net in patched.cells[cell][1].items():
            if directions[patched.cells[cell][0]].get(pin) == "OUTPUT":
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
    for name in new_cells:
        master, connections = patched.cells[name]
        for pin, net in connections.items():
            if directions[master].get(pin) == "OUTPUT":
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"

    # siblings for the clock and reset pins of new registers
    def siblings(net):
        found = []
        for cell, pin in patched.loads.get(net, []):
            if cell in frozen.cells and patched.kind(cell) == "register":
                found.append((cell, pin))
        return found

    lines = ["# Functional patch, written by scripts/eco_patch.py", ""]
    lines.append("# remove registers that the patched RTL no longer has")
    for name in removed:
        lines.append(f"eco_remove {tcl_name(name)}")
    lines.append("")
    lines.append("# create the new registers as scan twins")
    for name in new_cells:
        master = patched.cells[name][0]
        lines.append(f"eco_cell {tcl_name(name)} {scan_twin(master)}")
    lines.append("")
    lines.append("# create the copied logic")
    for cell in sorted(copied):
        lines.append(f"eco_cell {cell_names[cell]} {patched.cells[cell][0]}")
    lines.append("")
    lines.append("# create the new nets")
    for net, name in net_names.items():
        lines.append(f"eco_net {name}")
    lines.append("")

    def net_reference(net):
        if net in net_names:
            return f"[eco_find_net {net_names[net]}]"
        kind = boundary.get(net)
        if kind is None:
            sys.exit(f"eco_patch: net {net} is neither copied nor on the boundary")
        if kind[0] == "port":
            return f"[eco_port_net {tcl_name(kind[1])}]"
        return f"[eco_pin_net {tcl_name(kind[1])} {kind[2]}]"

    lines.append("# connect the copied logic")
    for cell in sorted(copied):
        master, connections = patched.cells[cell]
        for pin, net in sorted(connections.items()):
            lines.append(f"eco_connect {cell_names[cell]} {pin} {net_reference(net)}")
    lines.append("")
    lines.append("# connect the new registers")
    for name in new_cells:
        master, connections = patched.cells[name]
        for pin, net in sorted(connections.items()):
            if pin in CLOCK_PINS or pin in ASYNC_PINS:
                found = siblings(net)
                if not found:
                    sys.exit(f"eco_patch: no register beside {name} shares its {pin} net {net}")
                choices = " ".join("{" + f"{c} {p}" + "}" for c, p in found)
                lines.append(f"eco_connect_sibling {tcl_name(name)} {pin} {{{choices}}}")
            else:
                lines.append(f"eco_connect {tcl_name(name)} {pin} {net_reference(net)}")
    lines.append("")
    lines.append("# move the changed endpoints to their new cones")
    for cell, pin in changed:
        lines.append(f"eco_reconnect {tcl_name(cell)} {pin} {net_reference(patched_points[(cell, pin)])}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # report
    masters = defaultdict(int)
    for cell in copied:
        masters[patched.cells[cell][0]] += 1
    with open(args.report, "w") as report:
        report.write(f"changed endpoints {len(changed)}\n")
        for cell, pin in changed:
            report.write(f"  changed {cell}/{pin}\n")
        report.write(f"new registers {len(new_cells)}\n")
        for name in new_cells:
            report.write(f"  new {name} {patched.cells[name][0]}\n")
        report.write(f"removed registers {len(removed)}\n")
        for name in removed:
            report.write(f"  removed {name}\n")
        report.write(f"copied cells {len(copied)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master} {count}\n")
    print(f"eco_patch: {len(copied)} cells to copy, {len(net_names)} new nets; wrote {args.tcl}")


if __name__ == "__main__":
    main()
