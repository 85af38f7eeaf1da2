#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent
TIMING_SCRIPT = ROOT / "view_timing.tcl"
STA_TIMEOUT_S = 600


def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[:1] == ["PINS"]:
                break
        entry = ""
        for line in layout:
            if line.startswith("END PINS"):
                break
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            words = entry.split()
            text = " ".join(words)
            entry = ""
            if words[:1] != ["-"]:
                continue
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            use = re.search(r"\+ USE (\w+)", text)
            pins[words[1]] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
        else:
            raise ValueError(f"{path} has no END PINS")
    if units is None or die is None or len(die) != 4:
        raise ValueError(f"{path} has no units or no rectangular DIEAREA")
    return units, die, pins


def read_lef(path):
    macros = {}
    macro = pin = None
    with open(path) as abstract:
        for line in abstract:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": None, "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"DIRECTION": "INPUT", "USE": "SIGNAL"}
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                macro["pins"][pin][words[0]] = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
    return macros


def check_lef(path, units, die, def_pins):
    failures = []
    macros = read_lef(path)
    if "dmc" not in macros:
        return [f"{path} has no macro dmc"]
    macro = macros["dmc"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    print(f"LEF size {macro['size']} um, die {width} by {height} um")
    if macro["size"] is None or abs(macro["size"][0] - width) > 1 / units or abs(macro["size"][1] - height) > 1 / units:
        failures.append(f"LEF size {macro['size']} is not the die's {width} by {height}")
    lef_pins = macro["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        failures.append(f"LEF lacks {len(missing)} of {len(def_pins)} ports, first {missing[:5]}")
    if extra:
        failures.append(f"LEF has {len(extra)} pins that are no ports, first {extra[:5]}")
    for name in sorted(set(def_pins) & set(lef_pins)):
        if lef_pins[name]["DIRECTION"] != def_pins[name][0] or lef_pins[name]["USE"] != def_pins[name][1]:
            failures.append(f"LEF pin {name} is {lef_pins[name]}, the port {def_pins[name]}")
    print(f"LEF {path}: {pathlib.Path(path).stat().st_size} bytes, {len(lef_pins)} pins, {len(def_pins)} ports")
    return failures


# Verilog wrapper with every signal port at the top
def write_netlist(path, signal_ports):
    buses = {}
    for name, direction in signal_ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])[1].append(bit)
    lines = [f"module views_top ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = "" if bits == [None] else f" [{max(bits)}:{min(bits)}]"
        lines.append(f"  {direction.lower()}{width} {base};")
    lines.append(f"  dmc u_dmc ({', '.join(f'.{base}({base})' for base in buses)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def time_view(sta, lib, ports_file, netlist, log):
    environment = dict(os.environ, VIEW_LIB=str(lib), VIEW_PORTS=str(ports_file), VIEW_NETLIST=str(netlist))
    try:
        run = subprocess.run([sta, "-no_splash", "-exit", str(TIMING_SCRIPT)], env=environment,
                             capture_output=True, text=True, timeout=STA_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, [f"{lib}: the timing session did not end in {STA_TIMEOUT_S} s"]
    log.write_text(run.stdout + run.stderr)
    failures = []
    arrivals = {}
    missing = []
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:2] == ["PORT", "MISSING"]:
            missing.append(words[2])
        elif words[:2] == ["PORT", "DIRECTION"]:
            failures.append(f"{lib.name}: port {words[2]} is {words[3]}, in the layout {words[4]}")
        elif words[:1] == ["ARRIVAL"]:
            arrivals[words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[:1] == ["FAIL"]:
            failures.append(f"{lib.name}: {line}")
    if missing:
        failures.append(f"{lib.name} lacks {len(missing)} ports, first {missing[:5]}")
    if run.returncode != 0 or "VIEW DONE" not in run.stdout:
        failures.append(f"{lib.name}: the timing session ended with {run.returncode}, log in {log}")
    return arrivals, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    libs = dict(entry.split("=", 1) for entry in options.lib)
    for name in [options.layout, options.lef, *libs.values(), *options.sdc]:
        if not pathlib.Path(name).is_file():
            print(f"FAIL cannot read {name}")
            return 2
    if options.slow not in libs or options.fast not in libs:
        print(f"FAIL the corners {options.slow} and {options.fast} need a view each")
        return 2

    # Check the abstract against the layout
    units, die, def_pins = read_def(options.layout)
    failures = check_lef(options.lef, units, die, def_pins)

    # Check that the constraints have clocks and no driving cell
    for sdc in options.sdc:
        text = pathlib.Path(sdc).read_text()
        clocks = re.findall(r"^create_clock .*-name (\S+)", text, re.MULTILINE)
        print(f"Constraints {sdc}: {len(text)} bytes, clocks {' '.join(clocks)}")
        if not clocks:
            failures.append(f"{sdc} creates no clock")
        if re.search(r"^\s*set_driving_cell", text, re.MULTILINE):
            failures.append(f"{sdc} sets a driving cell")

    # Check the ports and time each view alone
    signal_ports = {name: direction for name, (direction, use) in def_pins.items() if use == "SIGNAL"}
    ports_file = work / "ports.txt"
    ports_file.write_text("".join(f"{name} {direction.lower()}\n" for name, direction in signal_ports.items()))
    netlist = work / "views_top.v"
    write_netlist(netlist, signal_ports)
    outputs = [name for name, direction in signal_ports.items() if direction == "OUTPUT"]
    arrivals = {}
    for corner, lib in libs.items():
        arrivals[corner], lib_failures = time_view(options.sta, pathlib.Path(lib), ports_file, netlist,
                                                   work / f"timing_{corner}.log")
        failures += lib_failures
        if arrivals[corner]:
            latest = max(arrivals[corner].items(), key=lambda item: item[1][1])
            earliest = min(arrivals[corner].items(), key=lambda item: item[1][2])
            print(f"FIGURE {corner} clock_to_output_max_ns {latest[1][1]:.3f} at {latest[0]} ({latest[1][0]})")
            print(f"FIGURE {corner} clock_to_output_min_ns {earliest[1][2]:.3f} at {earliest[0]} ({earliest[1][0]})")
        if arrivals[corner] is not None:
            print(f"Timing view {corner}: {pathlib.Path(lib).stat().st_size} bytes, "
                  f"{len(arrivals[corner])} of {len(outputs)} outputs clocked")

    # Compare the fast corner with the slow one at every output
    slow, fast = arrivals[options.slow] or {}, arrivals[options.fast] or {}
    if not slow:
        failures.append(f"the {options.slow} view has no clocked output")
    unclocked = sorted(set(slow) - set(fast))
    if unclocked:
        failures.append(f"{len(unclocked)} outputs clocked at {options.slow} are not at {options.fast}, "
                        f"first {unclocked[:5]}")
    compared = 0
    for name in sorted(set(slow) & set(fast)):
        compared += 1
        for index, side in ((1, "latest"), (2, "earliest")):
            if fast[name][index] >= slow[name][index]:
                failures.append(f"{name}: {side} clock-to-output at {options.fast} {fast[name][index]:.3f} ns "
                                f"not below {options.slow} {slow[name][index]:.3f} ns")
    print(f"Compared {compared} outputs between {options.fast} and {options.slow}")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print("VIEWS PASS" if not failures else f"VIEWS FAIL ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
