#!/usr/bin/env python3
# ============================================================================
# drc_coverage.py -- die windows covered by sampled drc runs
# ============================================================================

import argparse
import collections
import json
import math
import multiprocessing
import os
import re
import sys

import klayout.db as db
import numpy

# Window rule of the sign-off drc (um)
WINDOW    = 10.0
MARGIN    = 0.6
TOLERANCE = 0.005

# A tap cell spans well under 3 um and about 60 shapes, so a square that
# leaves out more than that cannot be the window.
SMALL     = 1.0
CELL      = 3.0
LEFTOVER  = 500

# Macro, channel within a macro row, between macro rows, rest of the core, outside the core
CLASSES = {
    "uop_merge": ("over partition", "channel between columns", "spine", "die margin", "die margin"),
    "uop_queue": ("over bank", "bank row pin channel", "logic", "logic", "margin"),
}


def fail(message):
    print(f"FAIL drc_coverage: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Windows of sampled drc runs against the die and its signal wire.")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
parser.add_argument("--lef", nargs="+", required=True, help="LEF of the level's block macros")
parser.add_argument("--seed", nargs="+", required=True, metavar="SEED=FOLDER",
                    help="sign-off --out folder of the seed, or its drc folder")
parser.add_argument("--rst", required=True)
parser.add_argument("--jobs", type=int, default=2)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Die, signal wire and window contents
# ----------------------------------------------------------------------------

sizes = {}
for path in args.lef:
    with open(path) as lef:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", lef.read(), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
            if size and re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                sizes[name] = (float(size.group(1)), float(size.group(2)))

with open(args.def_file) as stream:
    def_text = stream.read()
design = re.search(r"^DESIGN (\S+) ;", def_text, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
die_area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.M | re.S)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.M | re.S)
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", def_text, re.M)
if not (design and units and die_area and components and nets and len(rows) > 1):
    fail(f"{args.def_file}: DESIGN, UNITS, DIEAREA, COMPONENTS, NETS or ROW not found")
level = design.group(1)
if level not in CLASSES:
    fail(f"{args.def_file}: no window classes for design {level}")
scale = int(units.group(1))
left, bottom, right, top = (int(value) / scale for value in die_area.groups())

rows = numpy.array(rows, dtype=float) / scale
row_height = numpy.diff(numpy.unique(rows[:, 1])).min()
core = (rows[:, 0].min(), rows[:, 1].min(),
        (rows[:, 0] + rows[:, 2] * rows[:, 3] * scale).max(), rows[:, 1].max() + row_height)

placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
macros = []
for statement in components.group(1).split(";"):
    found = placement.search(statement)
    if found is None or found.group(2) not in sizes:
        continue
    name, master, x, y, orientation = found.groups()
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    index = re.search(r"\[(\d+)\\?\]", name)
    x, y = int(x) / scale, int(y) / scale
    macros.append((f"{CLASSES[level][0]} {index.group(1) if index else name}", (x, y, x + width, y + height)))
if not macros:
    fail(f"{args.def_file}: no placed macro of {' '.join(sizes) or 'the LEF'}")

columns = math.ceil(round((right - left) / WINDOW, 6))
lines = math.ceil(round((top - bottom) / WINDOW, 6))
x_edges = numpy.linspace(left, right, columns + 1)
y_edges = numpy.linspace(bottom, top, lines + 1)

# Signal wire per window
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
segments = []
for statement in nets.group(1).split(";"):
    if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
        continue
    for part in re.split(r"\+\s+(?=[A-Z])", statement):
        if part.split()[:1] not in (["ROUTED"], ["FIXED"], ["COVER"], ["NOSHIELD"]):
            continue
        part = re.sub(r"RECT\s*\([^)]*\)", " ", part).replace("VIRTUAL", "NEW")
        for path in part.split("NEW"):
            previous = None
            for x, y in point.findall(path):
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if previous and current != previous:
                    segments.append(previous + current)
                previous = current
if not segments:
    fail(f"{args.def_file}: no routed wire in NETS")
segments = numpy.array(segments, dtype=float) / scale
horizontal = segments[:, 1] == segments[:, 3]
vertical = segments[:, 0] == segments[:, 2]
if not numpy.all(horizontal | vertical):
    fail(f"{args.def_file}: {numpy.sum(~(horizontal | vertical))} diagonal wire segments")

wire = numpy.zeros((columns, lines))
for chosen, ends, offset, edges, cross_edges, view in ((horizontal, [0, 2], 1, x_edges, y_edges, wire),
                                                      (vertical, [1, 3], 0, y_edges, x_edges, wire.T)):
    low, high = segments[chosen][:, ends].min(axis=1), segments[chosen][:, ends].max(axis=1)
    band = numpy.searchsorted(cross_edges, segments[chosen][:, offset], side="right") - 1
    band = numpy.clip(band, 0, len(cross_edges) - 2)
    for i in range(len(edges) - 1):
        overlap = numpy.clip(numpy.minimum(high, edges[i + 1]) - numpy.maximum(low, edges[i]), 0, None)
        view[i] += numpy.bincount(band, overlap, minlength=len(cross_edges) - 1)

# Window contents
labels = list(dict.fromkeys([name for name, box in macros] + list(CLASSES[level][1:])))
x, y = numpy.meshgrid(numpy.arange(left + 0.125, right, 0.25), numpy.arange(bottom + 0.125, top, 0.25), indexing="ij")


def within(box):
    return (x >= box[0]) & (x <= box[2]) & (y >= box[1]) & (y <= box[3])


hull = [min(box[0] for name, box in macros), min(box[1] for name, box in macros),
        max(box[2] for name, box in macros), max(box[3] for name, box in macros)]
in_band = numpy.zeros(x.shape, bool)
for name, box in macros:
    in_band |= (y >= box[1]) & (y <= box[3])
code = numpy.full(x.shape, labels.index(CLASSES[level][4]))
code[within(core)] = labels.index(CLASSES[level][3])
code[within(hull) & ~in_band] = labels.index(CLASSES[level][2])
code[within(hull) & in_band] = labels.index(CLASSES[level][1])
for name, box in macros:
    code[within(box)] = labels.index(name)

column = numpy.clip(numpy.searchsorted(x_edges, x, side="right") - 1, 0, columns - 1)
line = numpy.clip(numpy.searchsorted(y_edges, y, side="right") - 1, 0, lines - 1)
samples = numpy.zeros((columns, lines, len(labels)))
numpy.add.at(samples, (column, line, code), 1)
contents = {}
for square in numpy.ndindex(columns, lines):
    shares = samples[square] / samples[square].sum()
    order = [k for k in numpy.argsort(-shares, kind="stable") if shares[k] >= 0.05]
    if shares[order[0]] >= 0.95:
        contents[square] = labels[order[0]]
    else:
        contents[square] = ", ".join(f"{labels[k]} {shares[k]:.0%}" for k in order)

# ----------------------------------------------------------------------------
# Drawn windows
# ----------------------------------------------------------------------------

# A window file holds every shape that touches the window enlarged by 0.6 um,
# copied whole, plus one tap cell that may lie outside it. The window is the
# one grid square that all shapes but a single cell's touch, and it must also
# hold the most small shapes, since long wires and straps place nothing.
def identify(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return f"{path}: {error}"
    if len(layout.top_cells()) != 1:
        return f"{path}: {len(layout.top_cells())} top cells"
    cell = layout.top_cell()
    layout.flatten(cell.cell_index(), -1, True)
    boxes = numpy.array([(box.left, box.bottom, box.right, box.top) for layer in layout.layer_indexes()
                         for box in (shape.dbbox() for shape in cell.shapes(layer).each())]).reshape(-1, 4)
    if len(boxes) == 0:
        return f"{path}: no shapes"

    # Shapes touching each square
    reach = MARGIN + TOLERANCE
    first_column = numpy.searchsorted(x_edges[1:] + reach, boxes[:, 0], side="left")
    last_column = numpy.searchsorted(x_edges[:-1] - reach, boxes[:, 2], side="right") - 1
    first_line = numpy.searchsorted(y_edges[1:] + reach, boxes[:, 1], side="left")
    last_line = numpy.searchsorted(y_edges[:-1] - reach, boxes[:, 3], side="right") - 1
    touching = (first_column <= last_column) & (first_line <= last_line)
    counts = numpy.zeros((columns + 1, lines + 1))
    for c, l, sign in ((first_column, first_line, 1), (last_column + 1, first_line, -1),
                       (first_column, last_line + 1, -1), (last_column + 1, last_line + 1, 1)):
        numpy.add.at(counts, (c[touching], l[touching]), sign)
    leftover = len(boxes) - counts.cumsum(axis=0).cumsum(axis=1)[:columns, :lines]

    # Squares that leave out one cell at most
    candidates = []
    for c, l in zip(*numpy.nonzero(leftover <= LEFTOVER)):
        outside = boxes[~((first_column <= c) & (c <= last_column) & (first_line <= l) & (l <= last_line))]
        if len(outside) == 0 or (numpy.ptp(outside[:, [0, 2]]) <= CELL and numpy.ptp(outside[:, [1, 3]]) <= CELL):
            candidates.append((int(c), int(l)))
    if len(candidates) != 1:
        return f"{path}: {len(candidates)} grid squares fit the shapes {candidates[:4]}"

    # Small shapes vote
    small = boxes[numpy.maximum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1]) <= SMALL]
    c = numpy.clip(numpy.searchsorted(x_edges, (small[:, 0] + small[:, 2]) / 2, side="right") - 1, 0, columns - 1)
    l = numpy.clip(numpy.searchsorted(y_edges, (small[:, 1] + small[:, 3]) / 2, side="right") - 1, 0, lines - 1)
    votes = numpy.bincount(c * lines + l, minlength=columns * lines)
    winner = candidates[0][0] * lines + candidates[0][1]
    if votes[winner] <= numpy.delete(votes, winner).max(initial=0):
        return f"{path}: square {candidates[0]} fits the shapes, but another holds more of the {len(small)} small shapes"
    return candidates[0]


runs = []
for pair in args.seed:
    seed, _, folder = pair.partition("=")
    if not seed or not folder:
        fail(f"--seed {pair}: expected SEED=FOLDER")
    drc_folder = os.path.join(folder, "drc") if os.path.isdir(os.path.join(folder, "drc")) else folder
    names = os.listdir(drc_folder) if os.path.isdir(drc_folder) else []
    files = sorted(os.path.join(drc_folder, name) for name in names if re.fullmatch(r"window\d+\.gds", name))
    if not files:
        fail(f"seed {seed}: no window<K>.gds in {drc_folder}")
    runs.append((seed, drc_folder, files))

with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
    identified = pool.map(identify, [path for seed, drc_folder, files in runs for path in files])
errors = [result for result in identified if isinstance(result, str)]
if errors:
    fail(f"{len(errors)} windows not identified\n  " + "\n  ".join(errors[:10]))

# ----------------------------------------------------------------------------
# Seeds and coverage
# ----------------------------------------------------------------------------

drawn, markers, verdicts = {}, {}, {}
for seed, drc_folder, files in runs:
    squares, identified = identified[:len(files)], identified[len(files):]
    if len(set(squares)) != len(squares):
        fail(f"seed {seed}: {len(squares) - len(set(squares))} window files in {drc_folder} repeat a square")
    report_file = os.path.join(drc_folder, os.pardir, "report.json")
    try:
        with open(report_file) as stream:
            drc = json.load(stream)["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"seed {seed}: no drc check in {report_file} ({error})")
    notes = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        fail(f"seed {seed}: no note of the windows run in {report_file}")
    if (int(notes[0].group(1)), int(notes[0].group(2))) != (len(squares), columns * lines):
        fail(f"seed {seed}: {len(squares)} of {columns * lines} windows identified in {drc_folder}, "
             f"but the run {notes[0].group(0)}")
    drawn[seed] = set(squares)

    markers[seed] = collections.Counter()
    with open(os.path.join(drc_folder, "violations.txt")) as stream:
        for marker in stream:
            if len(marker.split()) != 5:
                fail(f"seed {seed}: violations.txt line '{marker.strip()}'")
            markers[seed][marker.split()[0]] += 1
    verdicts[seed] = (drc.get("figures", {}).get("drc_violations", {}).get("value"), drc["status"])

checked = set()
coverage = []
for seed in drawn:
    checked |= drawn[seed]
    length = sum(wire[square] for square in checked)
    coverage.append([seed, len(checked), f"{len(checked) / wire.size:.1%}", f"{length:.0f}",
                     f"{length / wire.sum():.1%}"])
never = sorted(set(numpy.ndindex(columns, lines)) - checked, key=lambda square: (-wire[square], square))

statuses = {status for judged, status in verdicts.values()}
verdict = f"drc {statuses.pop()} on every seed" if len(statuses) == 1 else \
          "drc " + ", ".join(f"{status} on seed {seed}" for seed, (judged, status) in verdicts.items())
summary = (f"{level}: {len(drawn)} seeds drew {len(checked)} of {wire.size} windows ({coverage[-1][2]}), "
           f"holding {coverage[-1][4]} of {wire.sum():.0f} um of signal wire; {len(never)} never drawn, "
           f"{sum(1 for square in never if wire[square] > 0)} of them with "
           f"{sum(wire[square] for square in never):.0f} um of signal wire; {verdict}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    text = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    return "\n".join([rule, text[0], rule] + text[1:] + [rule, ""])


rules = sorted(set().union(*markers.values()))
title = f"DRC window coverage of {level}"
banner = "=" * 76
text = [f".. {banner}\n.. {os.path.basename(args.rst)} -- DRC window coverage of {level}\n.. {banner}\n"
        ".. Generated by flow/drc_coverage.py through 'make -C flow drc-coverage'.\n"
        ".. Do not edit, run the target again.\n",
        f"{title}\n{'=' * len(title)}\n", summary + "\n",
        f"The die of {os.path.basename(args.def_file)} is {right - left:.2f} x {top - bottom:.2f} um, {columns} columns by {lines} lines "
        f"of windows, named column,line from the lower left corner. Signal wire is the routed wire of the NETS "
        f"section, clock nets included.\n",
        "Runs\n----\n", "Each seed's windows, markers and drc verdict are listed below. Only the judged markers "
        "count against the run, since the others lie in rules that stock blocks break too.\n",
        table(["seed", "windows", "markers", "judged", "drc"],
              [[seed, len(drawn[seed]), sum(markers[seed].values()), *verdicts[seed]] for seed in drawn]),
        "Markers by rule\n---------------\n", "The markers of violations.txt are counted by rule for each seed.\n",
        table(["rule"] + list(drawn), [[rule] + [markers[seed][rule] for seed in drawn] for rule in rules]),
        "Coverage\n--------\n", "The windows checked at least once grow with the seeds as follows.\n",
        table(["after seed", "windows", "share", "signal wire (um)", "share"], coverage),
        "Windows drawn\n-------------\n", "Each seed drew the following windows.\n"]
text += [f"seed {seed}\n    {' '.join(f'{c},{l}' for c, l in sorted(drawn[seed]))}\n" for seed in drawn]
text += ["Windows never drawn\n-------------------\n",
         f"The {len(never)} windows below were never drawn, most signal wire first.\n",
         table(["window", "box (um)", "holds", "signal wire (um)"],
               [[f"{c},{l}", f"{x_edges[c]:.2f} {y_edges[l]:.2f} {x_edges[c + 1]:.2f} {y_edges[l + 1]:.2f}",
                 contents[c, l], f"{wire[c, l]:.1f}"] for c, l in never])]
with open(args.rst, "w") as stream:
    stream.write("\n".join(text))

print(summary)
