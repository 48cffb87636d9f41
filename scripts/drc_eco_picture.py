"""Pictures of release 1.2's DRC ECO, release 1.1 beside release 1.2

Run with the Python that has the klayout module (make drc-pictures):

    drc_eco_picture.py BEFORE.gds AFTER.gds FOLDER

Each picture clips one window out of both final GDS files, flattened, and
sets release 1.1's window on the left and release 1.2's on the right, with
the layers that the ECO changes in it.
"""

import sys

import klayout.db as db
import klayout.lay as lay

TOP_LAYERS = [
    ((126, 0), 0xd9b36c, "TopMetal1"),
    ((134, 0), 0x5dade2, "TopMetal2"),
    ((133, 0), 0xc0392b, "TopVia2"),
]
FILL_LAYERS = [
    ((1, 22), 0x58d68d, "Activ fill"),
    ((5, 22), 0xa04000, "GatPoly fill"),
]
SMALL_FILL_CELL = "fcsa_fill_activ_small"


def fail(message):
    print(f"drc_eco_picture: {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout, layout.top_cell().cell_index()


def small_fill_window(read_layout):
    """A window of 3 x 3 small fill squares around the first one placed"""
    layout, top_index = read_layout
    cell = layout.cell(SMALL_FILL_CELL)
    if cell is None:
        fail(f"no {SMALL_FILL_CELL} cell in the layout")
    for inst in layout.cell(top_index).each_inst():
        if inst.cell_index == cell.cell_index():
            box = inst.cell.dbbox().transformed(inst.dcplx_trans)
            return (box.left - 2.6, box.bottom - 2.6, box.right + 2.6, box.top + 2.6)
    fail(f"no {SMALL_FILL_CELL} placed in the top cell")


def picture(layouts, window, layers, output):
    x0, y0, x1, y1 = window
    width = x1 - x0
    gap = width * 0.08
    combined = db.Layout()
    combined.dbu = 0.001
    top = combined.create_cell("compare")
    for side, (layout, top_index) in enumerate(layouts):
        clip = layout.clip(top_index,
                           db.Box(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)))
        clipped = layout.cell(clip)
        clipped.flatten(True)
        shift = db.DCplxTrans(1.0, 0, False, side * (width + gap) - x0, -y0)
        for (number, datatype), _, _ in layers:
            source = layout.find_layer(number, datatype)
            if source is None:
                continue
            target = combined.layer(number, datatype)
            for shape in clipped.shapes(source).each():
                top.shapes(target).insert(shape.dpolygon.transformed(shift))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(combined, False)
    view.active_cellview_index = index
    for (number, datatype), colour, name in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    total = 2 * width + gap
    height = y1 - y0
    view.zoom_box(db.DBox(-gap / 2, -gap / 2, total + gap / 2, height + gap / 2))
    pixels_x = 1400
    pixels_y = int(pixels_x * (height + gap) / (total + gap))
    view.save_image(output, pixels_x, pixels_y)
    print(f"drc_eco_picture: wrote {output}, window ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um")


def main():
    if len(sys.argv) != 4:
        fail("usage: drc_eco_picture.py BEFORE.gds AFTER.gds FOLDER")
    before, after, folder = sys.argv[1:]
    layouts = [read(before), read(after)]
    picture(layouts, (3440.0, 280.0, 3640.0, 400.0), TOP_LAYERS, f"{folder}/release_1_2_pad_link.png")
    picture(layouts, (2570.0, 60.0, 2690.0, 150.0), TOP_LAYERS, f"{folder}/release_1_2_bond_pad.png")
    picture(layouts, small_fill_window(layouts[1]), FILL_LAYERS, f"{folder}/release_1_2_fill.png")


if __name__ == "__main__":
    main()
