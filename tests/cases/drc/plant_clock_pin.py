#!/usr/bin/env python3
"""Plant the top's old clock pin in a copy of its GDS, for the edge spacing check to find.

Before commit 469ccc9 the top's clk pin was drawn on M5 at x 736.464 to 736.488 um, y 0 to 0.4 um,
4 nm from the VSS strap that ends 0.247 um above the south edge. This writes a copy of a top GDS
with that rectangle added on M5 (50/0) in the top cell.

Usage: plant_clock_pin.py INPUT_GDS OUTPUT_GDS
"""
import sys

import klayout.db as db

PIN_UM = (736.464, 0.0, 736.488, 0.4)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"plant_clock_pin: expected one top cell, found {len(tops)}")
    top = tops[0]
    top.shapes(layout.layer(50, 0)).insert(db.DBox(*PIN_UM))
    layout.write(sys.argv[2])
    print(f"plant_clock_pin: M5 box {PIN_UM} um added to {top.name} in {sys.argv[2]}")


if __name__ == "__main__":
    main()
