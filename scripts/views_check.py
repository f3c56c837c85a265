#!/usr/bin/env python3
# Hand-off views check

import argparse
import os
import re
import sys

COLUMNS = ["file", "view", "level", "mode", "corner", "target", "source", "estimate"]


# Files that the set must hold: name, then view, level and corner as the manifest gives them
def expected(levels, gds_levels, corners, sdc_files):
    files = {}
    for level in levels:
        if level in gds_levels:
            files[f"{level}.gds"] = ("gds", level, "all")
        files[f"{level}.lef"] = ("lef", level, "all")
        files[f"{level}.v"] = ("netlist", level, "all")
        for corner in corners:
            files[f"{level}_{corner}.lib"] = ("liberty", level, corner)
            files[f"{level}_{corner}.spef"] = ("spef", level, corner)
        for name in sdc_files:
            files[f"{level}_{name}.sdc"] = ("sdc", level, "all")
    return files


def head(path, size=4096):
    with open(path, "rb") as stream:
        return stream.read(size)


def contains(path, pattern):
    regex = re.compile(pattern.encode())
    tail = b""
    with open(path, "rb") as stream:
        while True:
            chunk = stream.read(1 << 22)
            if not chunk:
                return False
            if regex.search(tail + chunk):
                return True
            tail = chunk[-256:]


# Return what is wrong with the file's content, or an empty string
def content_fault(path, view, level):
    if view == "gds":
        return "" if head(path, 4) == b"\x00\x06\x00\x02" else "does not begin with a GDS header record"
    if view == "lef":
        return "" if contains(path, rf"\nMACRO {level}\s") else f"has no MACRO {level}"
    if view == "liberty":
        if not re.match(rb"\s*library\s*\(", head(path)):
            return "does not begin with a library group"
        return "" if contains(path, rf'cell\s*\(\s*"?{level}"?\s*\)') else f"has no cell {level}"
    if view == "netlist":
        return "" if contains(path, rf"(^|\n)\s*module\s+{level}\b") else f"has no module {level}"
    if view == "spef":
        text = head(path)
        if not text.startswith(b"*SPEF"):
            return "does not begin with *SPEF"
        return "" if re.search(rf'\*DESIGN\s+"{level}"'.encode(), text) else f"names no *DESIGN {level}"
    return ""


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--levels", nargs="+", default=["sgu_top", "sgu_slice"])
parser.add_argument("--gds-levels", nargs="+", default=["sgu_top"])
parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
parser.add_argument("--sdc", nargs="+", default=["func", "func_signoff", "shift"])
args = parser.parse_args()

faults = []
manifest_path = os.path.join(args.views, "MANIFEST")
rows = {}

# Read the manifest
if not os.path.isfile(manifest_path):
    faults.append(f"{manifest_path} is missing")
else:
    with open(manifest_path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        faults.append(f"{manifest_path} does not open with the columns {' '.join(COLUMNS)}")
        lines = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            faults.append(f"manifest row {number} has {len(fields)} fields, expected {len(COLUMNS)}")
            continue
        rows[fields[0]] = dict(zip(COLUMNS, fields))
    print(f"views-check: {len(rows)} files in {manifest_path}")

# Check every expected file
wanted = expected(args.levels, args.gds_levels, args.corners, args.sdc)
for name, (view, level, corner) in wanted.items():
    path = os.path.join(args.views, name)
    if name not in rows:
        faults.append(f"{name} is not in the manifest")
    elif (rows[name]["view"], rows[name]["level"], rows[name]["corner"]) != (view, level, corner):
        row = rows[name]
        faults.append(f"{name} is listed as {row['view']} {row['level']} {row['corner']}, expected {view} {level} {corner}")
    if not os.path.isfile(path):
        faults.append(f"{name} is missing")
        continue
    size = os.path.getsize(path)
    if size == 0:
        faults.append(f"{name} is empty")
        continue
    fault = content_fault(path, view, level)
    if fault:
        faults.append(f"{name} {fault}")
        continue
    print(f"views-check: {name} {view} {level} {corner}, {size} bytes")

# Check that the manifest lists nothing else
for name in sorted(set(rows) - set(wanted)):
    faults.append(f"{name} is in the manifest but not an expected view")

for fault in faults:
    print(f"views-check: FAIL, {fault}")
if faults:
    print(f"views-check: FAIL, {len(faults)} of the checks on {args.views} failed")
    sys.exit(1)
print(f"views-check: all {len(wanted)} views present in {args.views}")
