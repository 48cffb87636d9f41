#!/usr/bin/env python3
# TopMetal2 spacing cases

import sys

import klayout.db as db

# Lines as (left, bottom, right, top) in um, on TopMetal2 (134/0)
LINES = [
    # two 10 um straps 4 um apart over 200 um: violation
    (0, 0, 10, 200), (14, 0, 24, 200),
    # a 2 um line 4.5 um beside a 10 um strap over 60 um: violation
    (100, 0, 110, 200), (114.5, 0, 116.5, 60),
    # a 2 um line 4 um beside a 10 um strap over 40 um only
    (200, 0, 210, 200), (214, 0, 216, 40),
    # two lines of exactly 5 um, 3 um apart
    (300, 0, 305, 200), (308, 0, 313, 200),
    # two 10 um straps 6 um apart
    (400, 0, 410, 200), (416, 0, 426, 200),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("close_lines")
layer = layout.layer(134, 0)
for left, bottom, right, top_y in LINES:
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_y))
layout.write(sys.argv[1])
print(f"close_lines: wrote {len(LINES)} TopMetal2 lines to {sys.argv[1]}")
