#!/usr/bin/env python3
"""Files that a release patch may touch

A release patch may change RTL files and the interface specification, add
new files under rtl/ and tests/, and change only the list of RTL files in the
design description. In an earlier release's unit bench it may change only the
port connections of the units that the bench instantiates, where a port
moved. It never changes the bench or any other file. The design description is judged by applying the
patch to a copy of the sources and comparing every field but the file list.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

CHANGE_ALLOWED = re.compile(r"^(rtl/[^/]+\.sv|doc/interface\.rst|design\.json)$")
ADD_ALLOWED = re.compile(r"^(rtl|tests)/")
UNIT_BENCH = re.compile(r"^tests/[^/]+_unit_tb\.sv$")
PORT_LINE = re.compile(r"^\s*\.[A-Za-z_]\w*\s*\(.*\)\s*,?\s*$")


def read_files(patch_path):
    """Each file of the patch as (old path, new path), with a/ and b/ removed."""
    files = []
    old = None
    with open(patch_path) as patch:
        for number, line in enumerate(patch, 1):
            if line.startswith("--- "):
                old = line[4:].split("\t")[0].strip()
            elif line.startswith("+++ "):
                if old is None:
                    raise SystemExit(f"check_patch: line {number}: '+++' without '---'")
                new = line[4:].split("\t")[0].strip()
                files.append((strip(old), strip(new)))
                old = None
    return files


def changed_lines(patch_path):
    """The removed and added lines of each file of the patch, by new path."""
    lines = {}
    path = None
    with open(patch_path) as patch:
        for line in patch:
            if line.startswith("+++ "):
                path = strip(line[4:].split("\t")[0].strip())
            elif line.startswith("--- ") or line.startswith("diff ") or line.startswith("@@"):
                continue
            elif path and line[:1] in "+-":
                lines.setdefault(path, []).append(line[1:].rstrip("\n"))
    return lines


def strip(path):
    if path == "/dev/null":
        return None
    if not path.startswith(("a/", "b/")):
        raise SystemExit(f"check_patch: path without a/ or b/ prefix: {path}")
    return path[2:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="release patch to check")
    parser.add_argument("sources", help="copy of the sources the patch applies to")
    args = parser.parse_args()

    files = read_files(args.patch)
    if not files:
        raise SystemExit("check_patch: FAIL, no file in the patch")

    refused = []
    edits = changed_lines(args.patch)
    for old, new in files:
        if old is None:
            verdict = "added" if ADD_ALLOWED.match(new) or CHANGE_ALLOWED.match(new) else "REFUSED"
            path = new
        elif new is None:
            verdict = "REFUSED"
            path = old
        elif old == new and UNIT_BENCH.match(new):
            ports_only = all(PORT_LINE.match(line) for line in edits.get(new, []))
            verdict = "ports" if ports_only else "REFUSED"
            path = new
        else:
            verdict = "changed" if old == new and CHANGE_ALLOWED.match(new) else "REFUSED"
            path = new
        print(f"check_patch: {verdict:8s} {path}")
        if verdict == "REFUSED":
            refused.append(path)

    # Apply the patch to a copy and compare the design description
    with tempfile.TemporaryDirectory() as work:
        copy = os.path.join(work, "src")
        shutil.copytree(args.sources, copy)
        with open(args.patch) as patch:
            result = subprocess.run(["patch", "-p1", "-s", "-d", copy], stdin=patch,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            raise SystemExit("check_patch: FAIL, the patch does not apply")
        before = json.load(open(os.path.join(args.sources, "design.json")))
        after = json.load(open(os.path.join(copy, "design.json")))
        for design in (before, after):
            design.pop("files", None)
        if before != after:
            keys = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
            print(f"check_patch: design description changes {', '.join(keys)} beside its file list")
            refused.append("design.json")

    if refused:
        print(f"check_patch: FAIL, {len(refused)} file(s) outside what a release patch may touch")
        sys.exit(1)
    print(f"check_patch: PASS, {len(files)} file(s), none outside what a release patch may touch")


if __name__ == "__main__":
    main()
