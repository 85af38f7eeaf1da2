#!/usr/bin/env python3
"""Sign-off configuration of the crossings alone, for another netlist

Writes a copy of a release's sign-off configuration that keeps its limits,
ports, macros and crossing entries in the functional mode, and names another
design description, netlist and layout. Sign-off's crossing check then judges
an earlier release's RTL by the entries of a later one.
"""

import argparse
import json
import sys
import tomllib


def value(item):
    if isinstance(item, bool):
        return "true" if item else "false"
    if isinstance(item, (int, float)):
        return repr(item)
    if isinstance(item, str):
        return json.dumps(item)
    if isinstance(item, list):
        return "[" + ", ".join(value(element) for element in item) + "]"
    if isinstance(item, dict):
        return "{ " + ", ".join(f"{key} = {value(element)}" for key, element in item.items()) + " }"
    raise SystemExit(f"crossing_config: cannot write {item!r}")


def table(name, entries, lines):
    lines.append(f"[{name}]")
    lines.extend(f"{key} = {value(element)}" for key, element in entries.items())
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the release's sign-off configuration")
    parser.add_argument("--design", required=True, help="design description of the netlist to judge")
    parser.add_argument("--synth", required=True, help="its synthesized netlist")
    parser.add_argument("--def", dest="layout", required=True, help="its layout or unplaced database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as source:
        config = tomllib.load(source)
    modes = [mode for mode in config.get("mode", []) if mode["name"] == "func"]
    crossings = [entry for entry in config.get("crossing", []) if "func" in entry.get("modes", ["func"])]
    if not modes or not crossings:
        sys.exit(f"crossing_config: FAIL, {args.config} has no functional mode or no crossing entry")

    lines = [f"# Crossings of {args.design}, judged by the entries of {args.config}",
             f"include = {value(config['include'])}", f"design = {value(args.design)}", ""]
    table("files", {"synth": args.synth, "def": args.layout}, lines)
    for mode in modes:
        table("[mode]", mode, lines)
    for port in config.get("timing", {}).get("port", []):
        if "func" in port.get("modes", ["func"]):
            table("[timing.port]", port, lines)
    for macro in config.get("macro", []):
        table("[macro]", macro, lines)
    for entry in crossings:
        table("[crossing]", entry, lines)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"crossing_config: {len(crossings)} crossing entries of {args.config} in {args.out}")


if __name__ == "__main__":
    main()
