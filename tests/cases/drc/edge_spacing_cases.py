#!/usr/bin/env python3
"""Write the test layouts of the edge spacing check (signoff/rules/edge_spacing.drc).

gaps.gds holds M4 to M7 shapes that break each layer's minimum spacing only where the kit's
projection check does not look: an end edge against the next column's corner, a diagonal gap, and
a pin shape (datatype 251) beside a wire, with one plain parallel gap on M5 that both checks find.
legal.gds holds the same pairs at exactly the minimum, which the check must pass.

Usage: edge_spacing_cases.py OUTPUT_FOLDER
"""
import os
import sys

import klayout.db as db

# layer number, minimum spacing in nm, and whether the layer's wires run vertically
LAYERS = [("M4", 40, 24, False), ("M5", 50, 24, True), ("M6", 60, 32, False), ("M7", 70, 32, True)]
WIDTH = {24: 24, 32: 32}


def write(path, short):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("edge_spacing_case")
    for row, (name, number, space, vertical) in enumerate(LAYERS):
        drawn = layout.layer(number, 0)
        pin = layout.layer(number, 251)
        gap = space - 12 if short else space
        width = WIDTH[space]
        base = row * 4000

        def box(layer, x0, y0, x1, y1):
            # Draw along the layer's direction: vertical layers as given, horizontal ones turned
            if vertical:
                top.shapes(layer).insert(db.Box(base + x0, y0, base + x1, y1))
            else:
                top.shapes(layer).insert(db.Box(y0, base + x0, y1, base + x1))

        # An end edge level with the next column's start: the two shapes meet only at a corner line
        box(drawn, 0, 0, width, 400)
        box(drawn, width + gap, 400, 2 * width + gap, 800)
        # A diagonal gap: end edges 10 nm apart along the wires
        box(drawn, 1000, 0, 1000 + width, 400)
        box(drawn, 1000 + width + gap, 410, 1000 + 2 * width + gap, 800)
        # A pin shape on datatype 251 beside a drawn wire
        box(drawn, 2000, 0, 2000 + width, 400)
        box(pin, 2000 + width + gap, 0, 2000 + 2 * width + gap, 400)
        if name == "M5":
            # A parallel gap that the kit's deck finds as well
            box(drawn, 3000, 0, 3000 + width, 400)
            box(drawn, 3000 + width + gap, 0, 3000 + 2 * width + gap, 400)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    os.makedirs(sys.argv[1], exist_ok=True)
    write(os.path.join(sys.argv[1], "gaps.gds"), short=True)
    write(os.path.join(sys.argv[1], "legal.gds"), short=False)


if __name__ == "__main__":
    main()
