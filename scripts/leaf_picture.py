#!/usr/bin/env python3
"""Picture of release 2.3's leaf regions.

Draws, from the lines that flow/fcsa_chip_compact_tree/leaf_picture_data.tcl
writes, the core and the SRAMs, the strips of the leaf grid, each region's
clock pins in the region's colour, the region drivers and the distribution's
buffers, and saves a PNG with the run and data file named in its text.
Needs the klayout Python module.
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0xE6194B, 0x3CB44B, 0x4363D8, 0xF58231, 0x911EB4, 0x42D4F4, 0xF032E6, 0x9A6324]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", help="lines written by leaf_picture_data.tcl")
    parser.add_argument("--output", required=True)
    parser.add_argument("--note", default="", help="text drawn under the core")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("leaves")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    def box(name, x0, y0, x1, y1):
        top.shapes(layer(name)).insert(db.DBox(x0, y0, x1, y1))

    core = None
    counts = {}
    try:
        lines = open(args.data).read().splitlines()
    except OSError as error:
        print(f"leaf picture: FAIL {error}")
        return 1
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[0] == "core":
                core = [float(value) for value in fields[1:5]]
                box("core", *core)
            elif fields[0] == "macro":
                box("macro", *[float(value) for value in fields[1:5]])
            elif fields[0] == "edge":
                counts.setdefault("edges", 0)
                counts["edges"] += 1
            elif fields[0] == "sink":
                region, x, y = int(fields[1]), float(fields[2]), float(fields[3])
                box(f"region{region % len(COLOURS)}", x - 2, y - 2, x + 2, y + 2)
            elif fields[0] == "driver":
                x, y = float(fields[2]), float(fields[3])
                box("driver", x - 9, y - 9, x + 9, y + 9)
            elif fields[0] == "branch":
                x, y = float(fields[1]), float(fields[2])
                box("branch", x - 12, y - 12, x + 12, y + 12)
            else:
                raise ValueError
        except (ValueError, IndexError):
            print(f"leaf picture: FAIL {args.data}:{number}: cannot read '{line}'")
            return 1
    if core is None:
        print(f"leaf picture: FAIL {args.data}: no core line")
        return 1
    for line in lines:
        fields = line.split()
        if fields[0] == "edge":
            x = float(fields[1])
            box("edge", x - 1, core[1], x + 1, core[3])
    text = db.DText(args.note, db.DTrans(core[0], core[1] - 60))
    text.size = 30
    top.shapes(layer("note")).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    index = view.show_layout(layout, False)
    styles = {"core": (0x808080, False), "macro": (0xC0C0C0, True), "edge": (0x000000, True),
              "driver": (0x000000, True), "branch": (0xFFD700, True), "note": (0x000000, False)}
    for name, number in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 0}@{index + 1}"
        node.source_layer_index = number
        node.source_cellview = index
        if name.startswith("region"):
            colour, filled = COLOURS[int(name[6:])], True
        else:
            colour, filled = styles[name]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    view.max_hier()
    view.save_image(args.output, 1600, 560)
    print(f"leaf picture: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
