# Small GDS files for the GDS check

import os
import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: make_gds.py FOLDER")
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
SLICE_WIDTH = 148176


# Build the slice: wires, two standard cells and one empty scratchpad stub
def add_slice(layout, name="sgu_slice", extra_shape=False, empty=False):
    metal = layout.layer(1, 0)
    slice_cell = layout.create_cell(name)
    if empty:
        return slice_cell
    inverter = layout.cell("INVx1_ASAP7_75t_R") or layout.create_cell("INVx1_ASAP7_75t_R")
    if inverter.is_empty():
        inverter.shapes(metal).insert(db.Box(0, 0, 216, 270))
    stub = layout.cell("fakeram_256x128") or layout.create_cell("fakeram_256x128")
    slice_cell.shapes(metal).insert(db.Box(0, 0, SLICE_WIDTH, 104000))
    slice_cell.shapes(metal).insert(db.Box(1000, 1000, 9000, 1024))
    if extra_shape:
        slice_cell.shapes(metal).insert(db.Box(2000, 2000, 9000, 2024))
    for x in (5000, 7000):
        slice_cell.insert(db.CellInstArray(inverter.cell_index(), db.Trans(x, 2000)))
    slice_cell.insert(db.CellInstArray(stub.cell_index(), db.Trans(60000, 20000)))
    return slice_cell


# Build a top with its slice instances and one empty register file stub
def write_top(path, instances=4, hole=False, **slice_options):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sgu_top")
    slice_cell = add_slice(layout, **slice_options)
    regfile = layout.create_cell("fakeregfile_64x64")
    top.insert(db.CellInstArray(regfile.cell_index(), db.Trans(1000, 1000)))
    for index in range(instances):
        top.insert(db.CellInstArray(slice_cell.cell_index(), db.Trans(100000 + index * 160000, 12000)))
    if hole:
        flop = layout.create_cell("DFFHQNx1_ASAP7_75t_R")
        top.insert(db.CellInstArray(flop.cell_index(), db.Trans(3000, 3000)))
    layout.write(path)
    print(f"make_gds: wrote {path}")


slice_layout = db.Layout()
slice_layout.dbu = 0.001
add_slice(slice_layout)
slice_layout.write(os.path.join(folder, "slice.gds"))
print(f"make_gds: wrote {os.path.join(folder, 'slice.gds')}")

write_top(os.path.join(folder, "top.gds"))
write_top(os.path.join(folder, "top_unmerged.gds"), empty=True)
write_top(os.path.join(folder, "top_hole.gds"), hole=True)
write_top(os.path.join(folder, "top_stale.gds"), extra_shape=True)
write_top(os.path.join(folder, "top_three.gds"), instances=3)
