#!/usr/bin/env python3
"""Run the edge spacing deck (signoff/rules/edge_spacing.drc) over a whole layout.

Sign-off's drc check runs the same deck as an own deck; this runs it alone, on every shape of the
layout. It fails on any marker, and also when KLayout fails, the report is missing or unreadable,
or a rule of the deck is missing from the report.

Usage: edge_spacing.py GDS TOP_CELL OUTPUT_FOLDER
Writes OUTPUT_FOLDER/edge_spacing.lyrdb, edge_spacing.log and edge_spacing.txt (the summary).
"""
import collections
import os
import subprocess
import sys

import klayout.db  # noqa: F401, binds the geometry types that report values return
import klayout.rdb as rdb

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "rules", "edge_spacing.drc")
RULES = ["M4.S.1.any", "M5.S.1.any", "M6.S.1.any", "M7.S.1.any"]
PLACES = 20


def fail(message):
    print(f"edge-spacing: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, top_cell, folder = os.path.abspath(sys.argv[1]), sys.argv[2], os.path.abspath(sys.argv[3])
    if not os.path.isfile(gds):
        fail(f"no layout at {gds}")
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, "edge_spacing.lyrdb")
    log = os.path.join(folder, "edge_spacing.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", os.path.abspath(DECK), "-rd", f"input={gds}", "-rd", f"top_cell={top_cell}",
               "-rd", f"report={report}"]
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            fail(f"KLayout did not finish within an hour, see {log}")
    if result.returncode != 0:
        fail(f"KLayout exited with {result.returncode}, see {log}")
    if not os.path.isfile(report):
        fail(f"KLayout wrote no report, see {log}")
    database = rdb.ReportDatabase()
    try:
        database.load(report)
    except RuntimeError as error:
        fail(f"the report cannot be read: {error}")
    if database.top_cell_name != top_cell:
        fail(f"the report is of cell {database.top_cell_name!r}, not {top_cell!r}")
    found = {category.name() for category in database.each_category()}
    missing = [rule for rule in RULES if rule not in found]
    if missing:
        fail(f"rules missing from the report: {', '.join(missing)}")
    counts = collections.Counter()
    places = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        counts[rule] += 1
        for value in item.each_value():
            if value.is_edge_pair():
                box = value.edge_pair().bbox()
                places.append(f"{rule} at ({box.center().x:.3f}, {box.center().y:.3f}) um: {value.edge_pair()}")
            else:
                places.append(f"{rule}: {value}")
    lines = [f"edge-spacing: {gds} ({top_cell}), whole layout"]
    for rule in RULES:
        lines.append(f"{rule:12s} {counts[rule]} markers")
    lines += places[:PLACES]
    if len(places) > PLACES:
        lines.append(f"... and {len(places) - PLACES} more markers in {report}")
    total = sum(counts.values())
    lines.append(f"edge-spacing: {'pass, no marker' if total == 0 else f'FAIL, {total} markers'}")
    with open(os.path.join(folder, "edge_spacing.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
