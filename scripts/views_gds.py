# Hand-off GDS of the top

import argparse
import os
import re
import shutil
import sys

import klayout.db as db


def fail(message):
    print(f"views-gds: FAIL, {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    layout = db.Layout()
    layout.read(path)
    print(f"views-gds: read {path}")
    return layout


# Outline, shapes by layer and instances by master of one cell, its children not opened
def fingerprint(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    instances = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        instances[name] = instances.get(name, 0) + instance.cell_inst.size()
    return {"outline": str(cell.dbbox()), "shapes": shapes, "instances": instances}


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's final GDS")
parser.add_argument("--block", required=True, help="the hardened block's final GDS")
parser.add_argument("--top-cell", default="sgu_top")
parser.add_argument("--block-cell", default="sgu_slice")
parser.add_argument("--instances", type=int, default=4)
parser.add_argument("--stubs", default="fakeregfile_.*|fakeram_.*")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Find the top cell and the block's instances
layout = read(args.top)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top_cell]:
    fail(f"{args.top} has top cells {', '.join(tops)}, expected {args.top_cell} alone")
top = layout.cell(args.top_cell)
block = layout.cell(args.block_cell)
if block is None:
    fail(f"{args.top} has no cell {args.block_cell}")
placed = sum(inst.cell_inst.size() for inst in top.each_inst() if inst.cell_index == block.cell_index())
if placed != args.instances:
    fail(f"{args.top_cell} places {placed} instances of {args.block_cell}, expected {args.instances}")
print(f"views-gds: {args.top_cell} places {placed} instances of {args.block_cell}")

# Check that only the kit's stubs are empty
# The kit ships no layout for its fakeram and fakeregfile macros, so their cells stay empty.
stub = re.compile(args.stubs)
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
missing = [name for name in empty if not stub.fullmatch(name)]
if missing:
    fail(f"{len(missing)} referenced cells have no layout: {', '.join(missing[:10])}")
print(f"views-gds: empty stubs {', '.join(empty) if empty else 'none'}")

# Compare the merged block with the block's own GDS
# A top that was streamed before the block was rebuilt carries the old block.
block_layout = read(args.block)
own = block_layout.cell(args.block_cell)
if own is None:
    fail(f"{args.block} has no cell {args.block_cell}")
merged_print = fingerprint(layout, block)
own_print = fingerprint(block_layout, own)
for key in ("outline", "shapes", "instances"):
    if merged_print[key] != own_print[key]:
        fail(f"{args.block_cell} in {args.top} differs from {args.block} in its {key}: make top-final")
print(f"views-gds: {args.block_cell} in the top equals {args.block} "
      f"({sum(own_print['shapes'].values())} shapes, {sum(own_print['instances'].values())} instances)")

# Copy the checked file unchanged
shutil.copyfile(args.top, args.out + ".new")
os.replace(args.out + ".new", args.out)
print(f"views-gds: wrote {args.out}")
