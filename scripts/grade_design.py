#!/usr/bin/env python3
"""Design description of a speed grade

Writes a copy of a design description with the periods and targets of the
named clocks changed.
"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design description to start from")
    parser.add_argument("output", help="design description to write")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="clock port and its period in ns, repeated")
    args = parser.parse_args()

    design = json.load(open(args.source))
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for item in args.clock:
        port, _, period = item.partition("=")
        if port not in clocks:
            raise SystemExit(f"grade_design: no clock {port} in {args.source}")
        clocks[port]["period_ns"] = float(period)
        clocks[port]["target_ns"] = float(period)
        print(f"grade_design: {port} at {float(period):.3f} ns")
    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"grade_design: wrote {args.output}")


if __name__ == "__main__":
    main()
