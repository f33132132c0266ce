#!/usr/bin/env python3
# ============================================================================
# unit_image.py -- layout picture of the routed unit
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Cell boundary layer of the ASAP7 GDS (platform layer map)
BOUNDARY = db.LayerInfo(100, 0)

# Marker layers, added to the layout in memory only
BANK    = db.LayerInfo(1000, 0)
OUTLINE = db.LayerInfo(1001, 0)
DIE     = db.LayerInfo(1002, 0)
SPARE   = db.LayerInfo(1003, 0)

# Side of a spare cluster's marker (um)
SPARE_MARK = 4.0

PHYSICAL_ONLY = re.compile(r"(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"FAIL unit_image: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="PNG of the merged top GDS with the partition banks drawn in.")
parser.add_argument("--gds", required=True, help="merged GDS of the top")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the partition")
parser.add_argument("--lef", nargs="+", required=True, help="LEF of the bank macros")
parser.add_argument("--partition", default="uop_queue")
parser.add_argument("--top-def", help="DEF of the top, for its spare clusters")
parser.add_argument("--width", type=int, default=1400, help="pixels")
parser.add_argument("--png", required=True)
args = parser.parse_args()

for path in [args.gds, args.def_file, *args.lef, *([args.top_def] if args.top_def else [])]:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# ----------------------------------------------------------------------------
# Bank sizes
# ----------------------------------------------------------------------------

block_sizes = {}
for path in args.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro, block, size = words[1], False, None
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif macro and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                if block and size:
                    block_sizes[macro] = size
                macro = None
if not block_sizes:
    fail(f"no block macro with a size in {' '.join(args.lef)}")

# ----------------------------------------------------------------------------
# Bank placements in the partition
# ----------------------------------------------------------------------------

with open(args.def_file) as stream:
    def_text = stream.read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
die_area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.M | re.S)
if not (units and die_area and components):
    fail(f"{args.def_file}: UNITS, DIEAREA or COMPONENTS not found")
def_units = int(units.group(1))
outline = db.DBox(*(int(value) / def_units for value in die_area.groups()))

placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
banks = {}
for statement in components.group(1).split(";"):
    found = placement.search(statement)
    if found is None or found.group(2) not in block_sizes:
        continue
    name, master, x, y, orientation = found.groups()
    width, height = block_sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) / def_units
    bottom = int(y) / def_units
    banks[name] = (master, db.DBox(left, bottom, left + width, bottom + height))
if not banks:
    fail(f"{args.def_file}: no placed block macro")


# Centre of each spare cluster (spare_<n>_*) of a DEF, in um
def spare_centres(path):
    with open(path) as stream:
        text = stream.read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    members = {}
    for statement in section.split(";"):
        found = placement.search(statement)
        cluster = re.match(r"spare_(\d+)_", found.group(1)) if found else None
        if cluster:
            members.setdefault(cluster.group(1), []).append((int(found.group(3)) / scale, int(found.group(4)) / scale))
    return [(sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)) for points in members.values()]


partition_spares = spare_centres(args.def_file)
top_spares = spare_centres(args.top_def) if args.top_def else []

# ----------------------------------------------------------------------------
# Merged GDS
# ----------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds}: {error}")
if len(layout.top_cells()) != 1:
    fail(f"{args.gds}: {len(layout.top_cells())} top cells")
top = layout.top_cell()
partition = layout.cell(args.partition)
if partition is None:
    fail(f"{args.gds}: no cell {args.partition}")
copies = sum(1 for instance in top.each_inst() if instance.cell_index == partition.cell_index())
if copies == 0:
    fail(f"{args.gds}: no {args.partition} placed in {top.name}")
boundary = layout.find_layer(BOUNDARY)
if boundary is None:
    fail(f"{args.gds}: no cell boundary layer {BOUNDARY}")


def key(box):
    integer = box.to_itype(layout.dbu)
    return (integer.left, integer.bottom, integer.right, integer.top)


# The DEF must be the one of the partition merged into the GDS, because the
# banks have no layout of their own to check the picture against.
if key(partition.dbbox()) != key(outline):
    fail(f"{args.def_file}: outline {outline} is not the {args.partition} outline {partition.dbbox()} of the GDS")
merged = set()
for instance in partition.each_inst():
    if instance.cell.name in block_sizes:
        merged.add(key(instance.dcplx_trans * db.DBox(0, 0, *block_sizes[instance.cell.name])))
placed = {key(box) for master, box in banks.values()}
if placed != merged:
    fail(f"{len(placed - merged)} banks of {args.def_file} are not in {args.gds}, "
         f"{len(merged - placed)} banks of the GDS are not in the DEF")


def logic_cells(cell):
    return sum(1 for instance in cell.each_inst()
               if not PHYSICAL_ONLY.match(instance.cell.name)
               and not instance.cell.shapes(boundary).is_empty())


partition_cells = logic_cells(partition)
top_cells = logic_cells(top)
if partition_cells == 0 or top_cells == 0:
    fail(f"{args.gds}: {partition_cells} cells in {args.partition}, {top_cells} in {top.name}")

# Fill, decap and tap cells cover every row, the channels too, so their
# shapes are removed to leave the logic cells alone.
for cell in layout.each_cell():
    if PHYSICAL_ONLY.match(cell.name):
        cell.clear_shapes()

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

bank_layer = layout.insert_layer(BANK)
for master, box in banks.values():
    partition.shapes(bank_layer).insert(box)
partition.shapes(layout.insert_layer(OUTLINE)).insert(outline)
die = top.dbbox()
top.shapes(layout.insert_layer(DIE)).insert(die)
spare_layer = layout.insert_layer(SPARE)
for cell, centres in ((partition, partition_spares), (top, top_spares)):
    for x, y in centres:
        cell.shapes(spare_layer).insert(db.DBox(x - SPARE_MARK / 2, y - SPARE_MARK / 2, x + SPARE_MARK / 2, y + SPARE_MARK / 2))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("drawing-workers", "2")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(source, fill, frame, pattern, width):
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Hierarchy level 1 holds the top's own cells, level 2 those of the
# partitions, so one boundary layer is drawn in two colors.
boundary_source = f"{BOUNDARY.layer}/{BOUNDARY.datatype}"
show(f"{OUTLINE.layer}/{OUTLINE.datatype}",  0xeef0f6, 0x202020, 0, 2)
show(f"{boundary_source} #2..3",             0x6f95c8, 0x6f95c8, 0, 1)
show(f"{boundary_source} #1..2",             0xdc7f22, 0xdc7f22, 0, 1)
show(f"{BANK.layer}/{BANK.datatype}",        0x505050, 0x202020, 0, 1)
show(f"{DIE.layer}/{DIE.datatype}",          0xffffff, 0x000000, 1, 2)
show(f"{SPARE.layer}/{SPARE.datatype}",      0xd02020, 0x800000, 0, 1)

frame = die.enlarged(die.width() * 0.005, die.width() * 0.005)
height = round(args.width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image_with_options(args.png, args.width, height, 0, 0, 0, frame, False)

print(f"unit_image: {args.png} {args.width} x {height} px, {copies} x {args.partition} "
      f"with {len(banks)} banks, {partition_cells} cells and {len(partition_spares)} spare clusters, "
      f"{top_cells} cells and {len(top_spares)} spare clusters in {top.name}")
