#!/usr/bin/env python3
# ============================================================================
# drc_windows.py -- flow DRC deck on never-drawn windows
# ============================================================================

import argparse
import collections
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time

import klayout.db as db
import klayout.rdb as rdb

MARGIN    = 0.6
TOLERANCE = 0.0005
DECK      = "platforms/asap7/drc/asap7.lydrc"
TAP_CELL  = r"TAPCELL_"
PIN       = 251


def fail(message):
    print(f"FAIL drc_windows: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Flow DRC deck on the windows that no sampled drc run drew.")
parser.add_argument("--gds", required=True, help="final GDS of the level")
parser.add_argument("--top", required=True, help="top cell of the GDS")
parser.add_argument("--coverage", required=True, help="report of flow/drc_coverage.py for the level")
parser.add_argument("--seed", nargs="+", required=True, metavar="FOLDER",
                    help="sign-off --out folder of a sampled drc run, or its drc folder")
parser.add_argument("--out", required=True, help="folder for the window clips, logs and marker files")
parser.add_argument("--rst", required=True)
parser.add_argument("--window", nargs="*", metavar="C,L", help="only these never-drawn windows")
parser.add_argument("--jobs", type=int, default=2, help="klayout runs at once")
parser.add_argument("--timeout", type=int, default=3600, help="seconds per klayout run")
args = parser.parse_args()
started = time.time()

flow_home = os.environ.get("FLOW_HOME", "")
deck = os.path.join(flow_home, DECK)
klayout = shutil.which("klayout")
for path in [args.gds, args.coverage, deck]:
    if not os.path.isfile(path):
        fail(f"{path} not found")
if klayout is None:
    fail("klayout not found on PATH")
if not 1 <= args.jobs <= 4:
    fail(f"--jobs {args.jobs}: give 1 to 4")

# ----------------------------------------------------------------------------
# Never-drawn windows from the coverage report
# ----------------------------------------------------------------------------

with open(args.coverage) as stream:
    coverage = stream.read().splitlines()

title = [re.fullmatch(r"DRC window coverage of (\S+)", line) for line in coverage]
title = [found.group(1) for found in title if found]
if title != [args.top]:
    fail(f"{args.coverage}: title names {title or 'no level'}, expected {args.top}")

try:
    section = coverage.index("Windows never drawn")
except ValueError:
    fail(f"{args.coverage}: no section 'Windows never drawn'")
if not coverage[section + 1].startswith("---"):
    fail(f"{args.coverage}: section 'Windows never drawn' has no underline")

# Table: rule, header, rule, rows, rule
rules = [k for k in range(section + 2, len(coverage)) if re.fullmatch(r"=+( +=+)*", coverage[k])]
if len(rules) < 3 or rules[1] != rules[0] + 2 or coverage[rules[0] + 1].split()[:1] != ["window"]:
    fail(f"{args.coverage}: no table of windows in 'Windows never drawn'")
listed = []
row = re.compile(r"(\d+),(\d+)\s+(-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+)\s+(.+?)\s+(\d+\.\d+)")
for line in coverage[rules[1] + 1:rules[2]]:
    found = row.fullmatch(line)
    if found is None:
        fail(f"{args.coverage}: window line '{line}' does not parse")
    c, l, x1, y1, x2, y2, holds, wire = found.groups()
    box = (float(x1), float(y1), float(x2), float(y2))
    if not (box[0] < box[2] and box[1] < box[3]):
        fail(f"{args.coverage}: window {c},{l} has an empty box")
    listed.append({"name": f"{c},{l}", "box": box, "holds": holds, "wire": float(wire)})
stated = re.search(r"The (\d+) windows below were never drawn", "\n".join(coverage[section:rules[0]]))
if stated is None or int(stated.group(1)) != len(listed):
    fail(f"{args.coverage}: {len(listed)} windows in the table, "
         f"{stated.group(1) if stated else 'no count'} stated above it")

# Windows without signal wire of the level are left out. At the top they lie
# over partitions, whose own windows are checked at the partition, or hold
# only cells, fill and the power grid.
if args.window is not None and not args.window:
    fail("--window given without a window")
if args.window:
    unknown = sorted(set(args.window) - {window["name"] for window in listed})
    if unknown:
        fail(f"--window {' '.join(unknown)}: not among the never-drawn windows of {args.coverage}")
selected = [window for window in listed if window["wire"] > 0 and (not args.window or window["name"] in args.window)]
skipped = [window for window in listed if window["wire"] == 0]
if listed and not selected:
    fail(f"{args.coverage} lists {len(listed)} never-drawn windows, none selected")

# ----------------------------------------------------------------------------
# Stock rules from the markers of passing seeds
# ----------------------------------------------------------------------------

stock = collections.Counter()
seeds = []
for folder in args.seed:
    drc_folder = os.path.join(folder, "drc") if os.path.isdir(os.path.join(folder, "drc")) else folder
    report_file = os.path.join(drc_folder, os.pardir, "report.json")
    violations = os.path.join(drc_folder, "violations.txt")
    for path in (report_file, violations):
        if not os.path.isfile(path):
            fail(f"seed {folder}: {path} not found")
    try:
        with open(report_file) as stream:
            status = json.load(stream)["checks"]["drc"]["status"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"seed {folder}: no drc status in {report_file} ({error})")
    counts = collections.Counter()
    with open(violations) as stream:
        for marker in stream:
            fields = marker.split()
            if len(fields) != 5 or not all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in fields[1:]):
                fail(f"seed {folder}: violations.txt line '{marker.strip()}' does not parse")
            counts[fields[0]] += 1
    seeds.append((folder, status, sum(counts.values()), len(counts)))
    if status == "pass":
        stock.update(counts)
if not any(status == "pass" for folder, status, markers, rule_count in seeds):
    fail("no seed with drc pass, so no stock rules")

# ----------------------------------------------------------------------------
# Window clips
# ----------------------------------------------------------------------------

# Shapes touching the window grown by the margin are copied whole and flat,
# as the sign-off run clips them.
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds}: no cell {args.top}")

# Tap cells of the level
taps = []
for cell in layout.each_cell():
    if re.match(TAP_CELL, cell.name):
        iterator = db.RecursiveInstanceIterator(layout, top)
        iterator.targets = [cell.cell_index()]
        while not iterator.at_end():
            taps.append((iterator.trans() * iterator.inst_trans(), cell))
            iterator.next()
if not taps:
    fail(f"{args.gds}: no {TAP_CELL} cell under {args.top}")
os.makedirs(args.out, exist_ok=True)

for window in selected:
    x1, y1, x2, y2 = window["box"]
    reach = db.DBox(x1 - MARGIN, y1 - MARGIN, x2 + MARGIN, y2 + MARGIN).to_itype(layout.dbu)
    clip = db.Layout()
    clip.dbu = layout.dbu
    clip_top = clip.create_cell(args.top)

    # Pin shapes are metal to the deck, which reads datatype 0 alone, so they
    # go there as in the sign-off clip. Labels are left out.
    targets = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        datatype = 0 if info.datatype == PIN else info.datatype
        targets[index] = clip.layer(db.LayerInfo(info.layer, datatype))
    shapes = 0
    for index in layout.layer_indexes():
        iterator = db.RecursiveShapeIterator(layout, top, index, reach, False)
        while not iterator.at_end():
            if not iterator.shape().is_text():
                clip_top.shapes(targets[index]).insert(iterator.shape(), iterator.trans())
                shapes += 1
            iterator.next()

    # ACTIVE.LUP.1 wants a tap within 30 um of every device, and tap columns
    # can lie outside a 10 um window. Add the tap cell nearest the window's
    # centre, as the sign-off clip adds one, to avoid a marker in every such
    # window.
    centre = db.DPoint((x1 + x2) / 2, (y1 + y2) / 2)
    place, cell = min(taps, key=lambda tap: (tap[0].disp.x * layout.dbu - centre.x) ** 2 +
                                            (tap[0].disp.y * layout.dbu - centre.y) ** 2)
    for index in layout.layer_indexes():
        iterator = db.RecursiveShapeIterator(layout, cell, index)
        while not iterator.at_end():
            if not iterator.shape().is_text():
                clip_top.shapes(targets[index]).insert(iterator.shape(), place * iterator.trans())
                shapes += 1
            iterator.next()
    window["tap"] = (place.disp.x * layout.dbu, place.disp.y * layout.dbu)

    stem = os.path.join(args.out, "window_" + window["name"].replace(",", "_"))
    for suffix in (".gds", ".lyrdb", ".log"):
        if os.path.exists(stem + suffix):
            os.remove(stem + suffix)
    clip.write(stem + ".gds")
    window.update(stem=stem, shapes=shapes)
del layout

# ----------------------------------------------------------------------------
# Deck runs
# ----------------------------------------------------------------------------

def run_deck(window):
    stem = window["stem"]
    command = [klayout, "-b", "-r", deck,
               "-rd", f"in_gds={stem}.gds", "-rd", f"report_file={stem}.lyrdb",
               "-rd", f"input={stem}.gds", "-rd", f"report={stem}.lyrdb",
               "-rd", f"top_cell={args.top}", "-rd", f"topcell={args.top}",
               "-rd", "thr=1", "-rd", "threads=1"]
    begin = time.time()
    with open(stem + ".log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = f"timed out after {args.timeout} s"
    return code, time.time() - begin


with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    for window, (code, seconds) in zip(selected, pool.map(run_deck, selected)):
        window.update(code=code, seconds=seconds)
        print(f"window {window['name']}: {window['shapes']} shapes, klayout {code}, {seconds:.0f} s")

# ----------------------------------------------------------------------------
# Markers inside each window
# ----------------------------------------------------------------------------

errors = []
faults = []
for window in selected:
    if window["code"] != 0:
        errors.append(f"window {window['name']}: klayout exit {window['code']}, see {window['stem']}.log")
        continue
    database = rdb.ReportDatabase("")
    try:
        database.load(window["stem"] + ".lyrdb")
    except (RuntimeError, OSError) as error:
        errors.append(f"window {window['name']}: {window['stem']}.lyrdb unreadable ({error})")
        continue

    x1, y1, x2, y2 = window["box"]
    inside = collections.Counter()
    halo = 0
    for item in database.each_item():
        # Two outputs of the deck lack the comma between name and text, so
        # Ruby joins them and the category reads "LIG.LISD.S.7LIG.LISD.S.7 : ...".
        # M1.S.2 goes out under a blank name, and its text gives the rule.
        category = database.category_by_id(item.category_id())
        rule = category.name().split(" : ")[0].strip() or category.description.split(" : ")[0].strip()
        half = len(rule) // 2
        if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
            rule = rule[:half]
        if not rule:
            errors.append(f"window {window['name']}: deck category '{category.name()}' names no rule")
            continue
        box = db.DBox()
        for value in item.each_value():
            for kind in ("polygon", "edge_pair", "edge", "box", "path", "text"):
                if getattr(value, f"is_{kind}")():
                    box += getattr(value, kind)().bbox()
        if box.empty():
            errors.append(f"window {window['name']}: {rule} marker without a shape")
            continue
        # Markers wholly in the margin are left out, since wire pieces cut off
        # at its outer edge break width and area rules there. One across the
        # window's edge counts, as its neighbour may never have been drawn.
        if box.right < x1 - TOLERANCE or box.left > x2 + TOLERANCE or \
           box.top < y1 - TOLERANCE or box.bottom > y2 + TOLERANCE:
            halo += 1
            continue
        inside[rule] += 1
        if rule not in stock:
            faults.append(f"FAULT drc_windows: window {window['name']} {rule} at "
                          f"{box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")
    window.update(inside=inside, halo=halo)

for line in faults[:50]:
    print(line)
if len(faults) > 50:
    print(f"FAULT drc_windows: {len(faults) - 50} more judged markers in the report")

# ----------------------------------------------------------------------------
# Summary and report
# ----------------------------------------------------------------------------

checked = [window for window in selected if "inside" in window]
totals = sum((window["inside"] for window in checked), collections.Counter())
judged = {rule for rule in totals if rule not in stock}
elapsed = time.time() - started
summary = (f"{args.top}: flow deck on {len(checked)} of {len(selected)} never-drawn windows with signal wire "
           f"({len(skipped)} without wire not run), {sum(totals.values())} markers inside them in "
           f"{len(totals)} rules, {sum(totals[rule] for rule in judged)} judged in {len(judged)} rules; "
           f"stock rules from {sum(1 for seed in seeds if seed[1] == 'pass')} passing seeds; {elapsed:.0f} s")


def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    text = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    return "\n".join([rule, text[0], rule] + text[1:] + [rule, ""])


heading = f"DRC of never-drawn windows of {args.top}"
banner = "=" * 76
text = [f".. {banner}\n.. {os.path.basename(args.rst)} -- DRC of never-drawn windows of {args.top}\n.. {banner}\n"
        ".. Generated by checks/drc_windows.py through 'make -C checks drc-windows'.\n"
        ".. Do not edit, run the target again.\n",
        f"{heading}\n{'=' * len(heading)}\n", summary + "\n",
        f"The flow's deck ({DECK} under FLOW_HOME) ran on a flat clip of {os.path.basename(args.gds)} for each "
        f"window that {os.path.basename(args.coverage)} lists as never drawn and that holds signal wire. A clip "
        f"holds every shape that touches the window grown by {MARGIN} um, whole, with pin shapes as metal, and "
        f"the tap cell nearest the window's centre. A marker counts when its box "
        f"reaches into the window. A rule is stock when a seed with drc pass has markers in it, and any other "
        f"rule is judged.\n",
        "Seeds\n-----\n", "The stock rules were taken from the following seeds.\n",
        table(["seed folder", "drc", "markers", "rules", "used"],
              [[folder, status, markers, rule_count, "yes" if status == "pass" else "no"]
               for folder, status, markers, rule_count in seeds]),
        "Windows\n-------\n", "Each window that the deck ran on is listed with its markers.\n",
        table(["window", "box (um)", "holds", "signal wire (um)", "shapes", "tap (um)", "markers", "judged",
               "in margin", "time (s)"],
              [[window["name"], " ".join(f"{value:.2f}" for value in window["box"]), window["holds"],
                f"{window['wire']:.1f}", window["shapes"], "{:.2f} {:.2f}".format(*window["tap"]),
                *([sum(window["inside"].values()),
                   sum(count for rule, count in window["inside"].items() if rule not in stock),
                   window["halo"]] if "inside" in window else ["error"] * 3),
                f"{window['seconds']:.0f}"] for window in selected])]
if skipped:
    text += ["The deck was not run on the following never-drawn windows, which hold no signal wire.\n",
             textwrap.fill(" ".join(window["name"] for window in skipped), 76) + "\n"]
text += ["Markers by rule\n---------------\n",
         "The markers inside the windows add up by rule as follows.\n",
         table(["rule", "markers", "windows", "class"],
               [[rule, count, sum(1 for window in checked if rule in window["inside"]),
                 "stock" if rule in stock else "judged"] for rule, count in sorted(totals.items())]
               or [["none", 0, 0, ""]])]
for window in checked:
    text += [f"Window {window['name']} holds the following markers.\n",
             table(["rule", "markers", "class"],
                   [[rule, count, "stock" if rule in stock else "judged"]
                    for rule, count in sorted(window["inside"].items())] or [["none", 0, ""]])]
if errors:
    text += ["Errors\n------\n", "The following windows have no result.\n",
             "\n".join(f"- {error}" for error in errors) + "\n"]
with open(args.rst, "w") as stream:
    stream.write("\n".join(text))

print(summary)
for error in errors:
    print(f"ERROR drc_windows: {error}")
if errors or faults:
    fail(f"{len(faults)} judged markers, {len(errors)} windows without a result")
print(f"PASS drc_windows: no judged marker in {len(checked)} never-drawn windows of {args.top}")
