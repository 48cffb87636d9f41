# fcsa_chip density fill
#
# Run with klayout -zz -r, and -rd input=, output=, threads=.

import os
import sys
import time

import klayout.db as db


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        print(f"fill: missing -rd {name}=")
        sys.exit(1)
    return value


input_file = argument("input")
output_file = argument("output")
threads = int(argument("threads", "4"))
started = time.time()

# Layers: drawing and filler datatypes
EDGE_SEAL = (39, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
METALS = {
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
}
FILLER_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24

# Spacing rules of the kit's filler tables, in um
# Activ and GatPoly fill keep at least 1.1 um from every device layer, which
# all lie inside the cells' outlines. Metal fill keeps 0.42 um from drawn
# metal of the same layer.
FEOL_CLEARANCE = 1.5
METAL_CLEARANCE = 0.45
MACRO_CLEARANCE = 1.0
FRAME_MARGIN = 5.0

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu
print(f"fill: read {input_file}, top cell {top.name}")


def um(value):
    return int(round(value / dbu))


def layer_index(pair):
    return layout.layer(pair[0], pair[1])


# Find the fill frame inside the seal ring
seal = db.Region(top.begin_shapes_rec(layer_index(EDGE_SEAL)))
frame = seal.merged().holes()
if frame.is_empty():
    print("fill: no seal ring (39/0) found, so there is no fill frame")
    sys.exit(1)
# Keep the fill clear of the seal ring's device layers, which reach inside the
# edge seal's opening at the chamfered corners
frame = frame.sized(-um(FRAME_MARGIN))
print(f"fill: frame of {frame.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring")

# Collect the cell outlines
# The seal ring is kept out by the frame, and cells that hold only fill are
# skipped, so that the kit's top metal fill blocks no Activ.
filler_only = {}


def holds_only_fill(cell):
    if cell.cell_index() not in filler_only:
        filler_only[cell.cell_index()] = all(
            cell.bbox_per_layer(index).empty() or layout.get_info(index).datatype == FILLER_DATATYPE
            for index in layout.layer_indexes())
    return filler_only[cell.cell_index()]


outlines = db.Region()
macros = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if inst.cell.bbox().empty() or "seal" in name.lower() or holds_only_fill(inst.cell):
        continue
    outlines.insert(inst.bbox())
    if name.startswith("RM_IHPSG13"):
        macros.insert(inst.bbox())
outlines.merge()
print(f"fill: {outlines.count()} merged cell outlines, {macros.count()} macros")


# Compute the free area of a layer in tiles
def free_area(pattern, clearance, keep_out):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(400.0, 400.0)
    processor.tile_border(clearance + 1.0, clearance + 1.0)
    processor.input("frame", frame)
    processor.input("keep_out", keep_out)
    for number, (layer, datatype) in enumerate(pattern):
        shapes = top.begin_shapes_rec(layout.layer(layer, datatype))
        shapes.unselect_cells("RM_IHPSG13*")
        processor.input(f"layer{number}", shapes)
    free = db.Region()
    processor.output("free", free)
    terms = " + ".join(f"layer{number}" for number in range(len(pattern)))
    processor.var("clearance", um(clearance))
    script = (
        f"var blocked = ({terms}).sized(clearance) + keep_out;"
        "_output(free, frame - blocked)"
    )
    if not pattern:
        script = "_output(free, frame - keep_out)"
    processor.queue(script)
    processor.execute("free area")
    free.merge()
    return free


# Make a fill cell of boxes on one footprint
def fill_cell(name, pitch, boxes):
    cell = layout.create_cell(name)
    for pair, (x0, y0, x1, y1) in boxes:
        cell.shapes(layer_index(pair)).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
    return cell, db.Box(0, 0, um(pitch[0]), um(pitch[1]))


# Fill a region with cells of falling size, each pass in what the last left
# Every pass is aligned to the die origin, so each fill cell lands on the
# 5 nm drawing grid; a fill aligned to each free polygon lands off it.
def fill_passes(region, passes):
    for cell, footprint in passes:
        remaining = db.Region()
        top.fill_region(region, cell.cell_index(), footprint, db.Point(0, 0), remaining, db.Vector(), None)
        region = remaining


# Fill Activ and GatPoly outside the cells
# The GatPoly bar lies across the Activ square as in the kit's own pattern.
feol_keep_out = outlines.sized(um(FEOL_CLEARANCE))
feol_free = free_area([], 0.0, feol_keep_out)
# A variant may ask for squares that meet the kit's extra rules too. The small
# square's GatPoly bar then overhangs its Activ by 0.2 um, against 0.1 um,
# for the end cap of 0.18 um (GFil.j). The large square's bar is 3.2 um wide,
# against 2.2 um, for the global GatPoly density of 15% (GFil.g), which a
# core with less free area does not reach with the narrower bar. A variant
# with enough free area may ask for the end caps alone.
extra_rules = os.environ.get("FCSA_FILL_EXTRA_RULES") == "1"
end_caps = extra_rules or os.environ.get("FCSA_FILL_END_CAPS") == "1"
if extra_rules:
    large_gatpoly = (0.4, 0.9, 4.6, 4.1)
    print("fill: squares for the kit's extra rules")
else:
    large_gatpoly = (0.4, 1.4, 4.6, 3.6)
if end_caps:
    small_activ = (0.6, 0.6, 2.0, 2.0)
    if not extra_rules:
        print("fill: small squares with GatPoly end caps of 0.2 um")
else:
    small_activ = (0.5, 0.5, 2.1, 2.1)
feol_cell, feol_footprint = fill_cell("fcsa_fill_activ", (5.0, 5.0), [
    (ACTIV_FILL, (0.6, 0.6, 4.4, 4.4)),
    (GATPOLY_FILL, large_gatpoly),
])
feol_small, feol_small_footprint = fill_cell("fcsa_fill_activ_small", (2.6, 2.6), [
    (ACTIV_FILL, small_activ),
    (GATPOLY_FILL, (0.4, 0.9, 2.2, 1.7)),
])
fill_passes(feol_free, [(feol_cell, feol_footprint), (feol_small, feol_small_footprint)])
print(f"fill: Activ and GatPoly in {feol_free.area() * dbu * dbu / 1e6:.3f} mm2 of free area "
      f"({time.time() - started:.0f} s)")

# Fill each metal around its own wires
# Macros are kept out whole. Three sizes of square follow one another, so the
# narrow gaps between the cell rails are filled too.
macro_keep_out = macros.sized(um(MACRO_CLEARANCE))
for name, (layer, datatype) in METALS.items():
    pattern = [(layer, datatype), (layer, 2), (layer, FILLER_DATATYPE), (layer, SLIT_DATATYPE),
               (layer, NOFILL_DATATYPE)]
    free = free_area(pattern, METAL_CLEARANCE, macro_keep_out)
    fill_layer = (layer, FILLER_DATATYPE)
    passes = [
        fill_cell(f"fcsa_fill_{name}_large", (4.2, 4.2), [(fill_layer, (0.6, 0.6, 3.6, 3.6))]),
        fill_cell(f"fcsa_fill_{name}_medium", (2.2, 2.2), [(fill_layer, (0.3, 0.3, 1.9, 1.9))]),
        fill_cell(f"fcsa_fill_{name}_small", (1.6, 1.6), [(fill_layer, (0.3, 0.3, 1.3, 1.3))]),
    ]
    fill_passes(free, passes)
    print(f"fill: {name} in {free.area() * dbu * dbu / 1e6:.3f} mm2 of free area "
          f"({time.time() - started:.0f} s)")

# Write the filled layout
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
print(f"fill: wrote {output_file} in {time.time() - started:.0f} s")
