# fcsa_chip GDS from the final DEF
#
# Run with klayout -zz -r, and -rd def_file=, output=, platform_dir=, lefs=
# and gds= (lists separated by spaces).

import os
import sys

import klayout.db as db


def argument(name):
    value = globals().get(name)
    if value is None:
        print(f"stream: missing -rd {name}=")
        sys.exit(1)
    return value


def_file = argument("def_file")
output = argument("output")
platform_dir = argument("platform_dir")
lef_files = argument("lefs").split()
gds_files = argument("gds").split()

# Read the cells' own layouts
cell_layouts = []
for gds_file in gds_files:
    print(f"stream: reading {gds_file}")
    layout = db.Layout()
    layout.read(gds_file)
    cell_layouts.append(layout)

# Read the DEF with the cells taken from their layouts
# The LEF files are named with absolute paths, because a path relative to
# the technology file is looked up beside the DEF and signal vias are lost
# without an error.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform_dir, "sg13g2.map")
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
config.produce_fills = True
config.dbu = 0.001
print(f"stream: reading {def_file}")
chip = db.Layout()
chip.dbu = 0.001
chip.read(def_file, options)

# Check that every cell has a layout
top = chip.top_cell()
empty = []
for cell_index in top.each_child_cell():
    cell = chip.cell(cell_index)
    if cell.is_empty() and not cell.is_ghost_cell():
        empty.append(cell.name)
    if cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    print("stream: cells without a layout: " + " ".join(sorted(set(empty))[:20]))
    sys.exit(1)

print(f"stream: top cell {top.name}, {len(list(top.each_child_cell()))} child cells")
options = db.SaveLayoutOptions()
options.write_context_info = False
chip.write(output, options)
print(f"stream: wrote {output}")
