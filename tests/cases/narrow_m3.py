#!/usr/bin/env python3
# ============================================================================
# narrow_m3.py -- 10 nm M3 bar in a never-drawn drc window
# ============================================================================

import re
import sys

import klayout.db as db

M3    = db.LayerInfo(30, 0)
WIDTH = 0.010
SPAN  = 0.200
CLEAR = 0.5

gds, top_name, coverage, out = sys.argv[1:5]

# Never-drawn windows, most signal wire first; the bar goes into the first
# one that has a spot clear of M3
with open(coverage) as stream:
    text = stream.read()
section = text.find("Windows never drawn")
rows = re.findall(r"^(\d+,\d+)\s+(-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+)\s", text[section:], re.M)
if section < 0 or not rows:
    sys.exit(f"{coverage}: no never-drawn window")

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)

# Free spot nearest the window's centre, so that the bar stays apart from
# every M3 wire and gives a width marker of its own
bar = None
for name, *corners in rows:
    x1, y1, x2, y2 = (float(value) for value in corners)
    metal = db.Region(top.begin_shapes_rec_touching(layout.layer(M3), db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)))
    spots = [(x, y) for x in [x1 + CLEAR + k * 0.25 for k in range(int((x2 - x1 - 2 * CLEAR) / 0.25))]
                    for y in [y1 + CLEAR + k * 0.25 for k in range(int((y2 - y1 - 2 * CLEAR) / 0.25))]]
    spots.sort(key=lambda spot: (spot[0] - (x1 + x2) / 2) ** 2 + (spot[1] - (y1 + y2) / 2) ** 2)
    for x, y in spots:
        box = db.DBox(x, y, x + WIDTH, y + SPAN)
        if metal.interacting(db.Region(box.enlarged(CLEAR, CLEAR).to_itype(layout.dbu))).is_empty():
            bar = box
            break
    if bar is not None:
        break
if bar is None:
    sys.exit(f"{coverage}: no never-drawn window has a spot clear of M3")

top.shapes(layout.layer(M3)).insert(bar)
layout.write(out)
print(name)
