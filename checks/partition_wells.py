#!/usr/bin/env python3
# ============================================================================
# partition_wells.py -- top well-tap misses that lie inside partitions
# ============================================================================
# The top's lvs run reports n-wells of the partition copies without taps,
# since it takes the partition's taps from no cell of the top. This check
# passes only when every listed miss lies inside a partition, the misses are
# no more than the partition's row positions in all copies, the partition's
# own run passed its wells on the same GDS, and the top's placement check,
# which holds the top's cells to the tap distance, passed.

import argparse
import json
import re
import sys


def fail(message):
    print(f"FAIL partition_wells: {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def wells_item(report, path):
    try:
        items = report["checks"]["lvs"]["items"]
    except (KeyError, TypeError):
        fail(f"{path} has no lvs check")
    for item in items:
        if item.get("name") == "wells":
            return item
    fail(f"{path} has no lvs wells item")


def gds_digest(report, name, path):
    digests = [value for key, value in report.get("inputs", {}).items() if key.endswith(name)]
    if len(digests) != 1:
        fail(f"{path} names {len(digests)} inputs ending in {name}, expected one")
    return digests[0]


def def_section(path, section):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {section} section")
    return text, match.group(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="sign-off folder of the top")
parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
arguments = parser.parse_args()

top_path = f"{arguments.top}/report.json"
partition_path = f"{arguments.partition}/report.json"
top = load(top_path)
partition = load(partition_path)

# ----------------------------------------------------------------------------
# Partition run
# ----------------------------------------------------------------------------
partition_wells = wells_item(partition, partition_path)
if partition_wells.get("status") != "pass":
    fail(f"the partition's own wells check did not pass: {partition_wells.get('text')}")
partition_gds = gds_digest(partition, ".gds", partition_path)
top_partition_gds = gds_digest(top, "uop_queue.gds", top_path)
if partition_gds != top_partition_gds:
    fail("the top merged a partition GDS other than the one whose own run passed")

# Row positions of the partition and its copies in the top
text, _ = def_section(f"{arguments.partition}/layout/final.def", "COMPONENTS")
rows = len(set(re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)))
if rows == 0:
    fail("the partition's DEF has no rows")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    fail("the partition's DEF has no units or die size")
scale = int(units.group(1))
width = (int(die.group(3)) - int(die.group(1))) / scale
height = (int(die.group(4)) - int(die.group(2))) / scale

top_text, components = def_section(f"{arguments.top}/layout/final.def", "COMPONENTS")
top_units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", top_text, re.M)
if not top_units:
    fail("the top's DEF has no units")
top_scale = int(top_units.group(1))
outlines = []
for match in re.finditer(r"^\s*- (\S+) uop_queue .*?\( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    x = int(match.group(2)) / top_scale
    y = int(match.group(3)) / top_scale
    rotated = match.group(4) in ("E", "W", "FE", "FW")
    outlines.append((x, y, x + (height if rotated else width), y + (width if rotated else height)))
if not outlines:
    fail("the top's DEF places no partition")

# ----------------------------------------------------------------------------
# Top run
# ----------------------------------------------------------------------------
top_wells = wells_item(top, top_path)
if top_wells.get("status") == "pass":
    print(f"PASS partition_wells: the top's wells check passes itself")
    sys.exit(0)

message = top_wells.get("text", "")
count = re.match(r"(\d+) n-wells reach no tap", message)
if not count:
    fail(f"cannot read the top's wells item: {message}")
misses = int(count.group(1))
expected = rows * len(outlines)
points = [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+) um", message)]
if not points:
    fail(f"the top's wells item lists no place: {message}")

outside = [point for point in points
           if not any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in outlines)]
if outside:
    fail(f"listed misses outside every partition: {outside}")
if misses > expected:
    fail(f"{misses} wells miss at the top, more than {rows} row positions in each of {len(outlines)} partitions")

# The top's own cells and their taps
placement = top.get("checks", {}).get("placement", {}).get("status")
if placement != "pass":
    fail(f"the top's placement check, which holds its cells to the tap distance, is '{placement}'")

print(f"PASS partition_wells: {misses} misses, {rows} row positions in each of {len(outlines)} copies, "
      f"{len(points)} listed places inside partitions, partition GDS passed its own wells check")
