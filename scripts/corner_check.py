#!/usr/bin/env python3
# Port ends of the flow's session against one-corner sessions

import argparse
import sys

HEADER = ["check", "kind", "clock", "end", "slack_ns"]
CHECKS = {"setup": "slow", "hold": "fast"}


class TableError(Exception):
    pass


def read_table(path, checks):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise TableError(f"{path} does not begin with the header {' '.join(HEADER)}")
    ends = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise TableError(f"{path} line {number}: {len(fields)} fields, {len(HEADER)} expected")
        check, kind, clock, end, slack = fields
        if check not in checks or kind not in ("input", "output") or not end:
            raise TableError(f"{path} line {number}: unexpected entry {line!r}")
        try:
            value = float(slack)
        except ValueError:
            raise TableError(f"{path} line {number}: slack {slack!r} is no number")
        key = (check, kind, clock, end)
        if key in ends:
            raise TableError(f"{path} line {number}: {check} {kind} end {end} on {clock} twice")
        ends[key] = value
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="table of the flow's session, both checks")
    parser.add_argument("slow", help="table of the slow-only session, setup")
    parser.add_argument("fast", help="table of the fast-only session, hold")
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    try:
        flow = read_table(args.flow, CHECKS)
        alone = read_table(args.slow, ["setup"])
        alone.update(read_table(args.fast, ["hold"]))
    except TableError as error:
        print(f"FAIL {error}")
        print("CORNER CHECK FAIL")
        return 1

    failures = 0
    for check, corner in CHECKS.items():
        flow_keys = {key for key in flow if key[0] == check}
        alone_keys = {key for key in alone if key[0] == check}
        if not flow_keys or not alone_keys:
            print(f"FAIL no {check} ends: {len(flow_keys)} in the flow's session, "
                  f"{len(alone_keys)} in the {corner}-only session")
            failures += 1
            continue
        for side, keys in (("flow's session only", flow_keys - alone_keys),
                           (f"{corner}-only session only", alone_keys - flow_keys)):
            if keys:
                print(f"FAIL {len(keys)} {check} ends timed in the {side}, such as {sorted(keys)[0][3]}")
                failures += 1
        common = sorted(flow_keys & alone_keys)
        offsets = sorted(((flow[key] - alone[key]) * 1000.0, key) for key in common)
        over = [(offset, key) for offset, key in offsets if abs(offset) > args.limit_ps]
        largest = max(offsets, key=lambda item: abs(item[0]))
        print(f"{check} at {corner}: {len(common)} port ends, largest offset {largest[0]:+.1f} ps "
              f"at {largest[1][3]}, {len(over)} over {args.limit_ps:g} ps")
        if over:
            failures += 1
            over.sort(key=lambda item: -abs(item[0]))
            for offset, key in over[:args.show]:
                print(f"FAIL {check} {key[1]} end {key[3]} ({key[2]}): flow {flow[key]:.4f} ns, "
                      f"{corner} only {alone[key]:.4f} ns, {offset:+.1f} ps")
            if len(over) > args.show:
                print(f"FAIL {len(over) - args.show} more {check} ends over {args.limit_ps:g} ps")

    if failures:
        print(f"CORNER CHECK FAIL ({failures})")
        return 1
    print("CORNER CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
