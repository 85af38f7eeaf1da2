#!/usr/bin/env python3
"""Design description of the patched copy

Writes the design description of a patched copy of the sources, with every
file that the copy holds named by its path from the project's root.
"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design description inside the patched copy")
    parser.add_argument("output", help="design description to write")
    args = parser.parse_args()

    copy = os.path.relpath(os.path.dirname(os.path.abspath(args.source)))
    design = json.load(open(args.source))

    def moved(path):
        inside = os.path.join(copy, path)
        return inside if os.path.exists(inside) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["spec"] = moved(design["spec"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    for path in design["files"] + bench["files"]:
        if not os.path.exists(path):
            raise SystemExit(f"eco_design: {path} is missing")
    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco_design: wrote {args.output} for the copy in {copy}")


if __name__ == "__main__":
    main()
