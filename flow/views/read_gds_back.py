#!/usr/bin/env python3
# ============================================================================
# read_gds_back.py -- hand-off GDS read back in KLayout
# ============================================================================
# read_gds_back.py GDS DESIGN: exits 1 unless DESIGN is the only top cell
# and has shapes, and unless the top holds eight merged partitions.

import sys

import klayout.db as db

PARTITION = "uop_queue"
COPIES = {"uop_merge": 8}


def fail(message):
    print(f"FAIL read_gds_back: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: read_gds_back.py GDS DESIGN")
path, design = sys.argv[1:]

layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"{path}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, not {design}")
top = layout.cell(design)
if top.bbox().empty():
    fail(f"{design} has no shapes")

# A partition merged into the top keeps its cell name and brings its shapes.
placed = 0
if design in COPIES:
    partition = layout.cell(PARTITION)
    if partition is None:
        fail(f"no cell {PARTITION} in {path}")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == PARTITION)
    if placed != COPIES[design]:
        fail(f"{placed} copies of {PARTITION} in {design}, not {COPIES[design]}")
    shapes = sum(partition.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0:
        fail(f"{PARTITION} in {path} is empty")

box = top.dbbox()
merged = f", {placed} copies of {PARTITION}" if placed else ""
print(f"read_gds_back: {design}, {layout.cells()} cells, {box.width():.2f} x {box.height():.2f} um{merged}")
