#!/usr/bin/env python3
"""Layout picture: draws a placed DEF's instances, coloured by unit, to a small PNG."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Unit colours, by the first level of the instance path
COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22"]
MACRO_COLOUR = "#7f7f7f"
OTHER_COLOUR = "#c7c7c7"


def read_sizes(lefs):
    """Return each LEF macro's size in microns."""
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(design):
    """Return the DEF's units per micron, die box and placed components."""
    units, die, components = 1000, None, []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(design) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            else:
                match = placed.match(line)
                if match:
                    components.append(match.groups())
    return units, die, components


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_picture.py OUTPUT.png DESIGN.def LEF...")
    output, design, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_sizes(lefs)
    units, die, components = read_components(design)
    print(f"picture: {len(components)} placed instances in {design}")

    # Draw each instance as a box on its unit's layer
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placed")
    layers = {}

    def layer_of(group):
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        return layers[group]

    top.shapes(layer_of("die")).insert(db.Box(die[0], die[1], die[2], die[3]))
    for name, master, x, y, orient in components:
        width, height = sizes.get(master, (0.0, 0.0))
        if width == 0.0:
            continue
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fake"):
            group = "macros"
        elif "/" in name:
            group = name.split("/")[0]
        else:
            group = "ports and taps"
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        top.shapes(layer_of(group)).insert(box)

    # Colour the layers and save the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "placed"
    units_seen = sorted(group for group in layers if group not in ("die", "macros", "ports and taps"))
    for group, layer in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.name = group
        if group == "die":
            node.fill_color = node.frame_color = 0x000000
            node.dither_pattern = 1
        else:
            colour = MACRO_COLOUR if group == "macros" else OTHER_COLOUR
            if group in units_seen:
                colour = COLOURS[units_seen.index(group) % len(COLOURS)]
            node.fill_color = node.frame_color = int(colour[1:], 16)
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    print("picture: units " + ", ".join(units_seen))
    print(f"picture: writing {output}")
    view.save_image(output, 720, 520)


if __name__ == "__main__":
    main()
