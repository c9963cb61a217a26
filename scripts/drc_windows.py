#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys
from fractions import Fraction
from multiprocessing import Pool

import klayout.db as db
import klayout.rdb as rdb
import numpy as np

WINDOW = 10.0                   # um, nominal window of the sign-off DRC
HALO = 0.6                      # um, clip margin on every side of a grid cell
DIE_LAYER = (235, 0)
OUTLINE_LAYER = (100, 0)
TAP_OUTLINE = (0.108, 0.270)    # um, ASAP7 tap cell
TAP_OVERHANG = 0.022            # um, fin and gate ends past the tap outline in y
MARKER_SLACK = 0.6              # um


def clip_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def shape_boxes(layout):
    top = layout.top_cell()
    boxes = []
    layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            layers.append((info.layer, info.datatype))
            shapes.next()
    return np.array(boxes, dtype=np.int64).reshape(-1, 4), layers


# DIE AND GRID

def survey(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = db.Box()
    index = layout.find_layer(*DIE_LAYER)
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            die += shapes.shape().bbox().transformed(shapes.trans())
            shapes.next()
    box = top.bbox()
    return dict(path=path, dbu=layout.dbu,
                extent=(box.left, box.bottom, box.right, box.top),
                die=None if die.empty() else (die.left, die.bottom, die.right, die.top))


def cell_edges(low, high, count, halo):
    # Edges are rounded to the database unit, as the clips' own coordinates are.
    pitch = Fraction(high - low, count)
    lefts = [math.floor(low + k * pitch - halo + Fraction(1, 2)) for k in range(count)]
    rights = [math.floor(low + (k + 1) * pitch + halo + Fraction(1, 2)) for k in range(count)]
    return np.array(lefts, dtype=np.int64), np.array(rights, dtype=np.int64)


# PLACING THE CLIPS

def touch_counts(boxes, grid):
    lefts, rights, bottoms, tops = grid
    columns, rows = len(lefts), len(bottoms)
    first_column = np.searchsorted(rights, boxes[:, 0], side="left")
    last_column = np.searchsorted(lefts, boxes[:, 2], side="right") - 1
    first_row = np.searchsorted(tops, boxes[:, 1], side="left")
    last_row = np.searchsorted(bottoms, boxes[:, 3], side="right") - 1
    hit = (first_column <= last_column) & (first_row <= last_row)
    steps = np.zeros((columns + 1, rows + 1), dtype=np.int64)
    np.add.at(steps, (first_column[hit], first_row[hit]), 1)
    np.add.at(steps, (last_column[hit] + 1, first_row[hit]), -1)
    np.add.at(steps, (first_column[hit], last_row[hit] + 1), -1)
    np.add.at(steps, (last_column[hit] + 1, last_row[hit] + 1), 1)
    return steps.cumsum(0).cumsum(1)[:columns, :rows]


def read_markers(path):
    database = rdb.ReportDatabase("")
    database.load(path)
    markers = []
    for item in database.each_item():
        for value in item.each_value():
            if value.is_box():
                box = value.box()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_path():
                box = value.path().bbox()
            else:
                continue
            markers.append((box.left, box.bottom, box.right, box.top))
    return markers


def place(task):
    path, grid, dbu = task
    layout = db.Layout()
    layout.read(path)
    boxes, layers = shape_boxes(layout)
    count = len(boxes)
    result = dict(path=path, shapes=count, cell=None, candidates=[], tap=None, markers=0, gap=0.0)
    if count == 0:
        return result
    touched = touch_counts(boxes, grid)
    found = {}
    for column, row in zip(*np.nonzero(touched == count)):
        found[(int(column), int(row))] = None

    # A clip can also carry one whole tap cell from outside its window, so the
    # shapes inside any single tap outline may be set aside.
    tap_width = round(TAP_OUTLINE[0] / dbu)
    tap_height = round(TAP_OUTLINE[1] / dbu)
    overhang = round(TAP_OVERHANG / dbu)
    outline = [i for i, layer in enumerate(layers) if layer == OUTLINE_LAYER]
    taps = {tuple(boxes[i]) for i in outline
            if boxes[i, 2] - boxes[i, 0] == tap_width and boxes[i, 3] - boxes[i, 1] == tap_height}
    for tap in sorted(taps):
        inside = ((boxes[:, 0] >= tap[0]) & (boxes[:, 2] <= tap[2])
                  & (boxes[:, 1] >= tap[1] - overhang) & (boxes[:, 3] <= tap[3] + overhang))
        rest = touched - touch_counts(boxes[inside], grid)
        for column, row in zip(*np.nonzero(rest == count - int(inside.sum()))):
            found.setdefault((int(column), int(row)), tap)
    result["candidates"] = sorted(found)
    if len(found) != 1:
        return result
    (column, row), tap = next(iter(found.items()))
    result["cell"] = (column, row)
    result["tap"] = None if tap is None else [v * dbu for v in tap]

    # markers of the clip's own report
    report = path[:-4] + ".lyrdb"
    if not os.path.exists(report):
        result["markers"] = None
        return result
    lefts, rights, bottoms, tops = grid
    window = np.array([lefts[column], bottoms[row], rights[column], tops[row]]) * dbu
    markers = np.array(read_markers(report), dtype=float).reshape(-1, 4)
    if len(markers):
        gap = np.maximum.reduce([window[0] - markers[:, 2], markers[:, 0] - window[2],
                                 window[1] - markers[:, 3], markers[:, 1] - window[3],
                                 np.zeros(len(markers))])
        result["gap"] = float(gap.max())
    result["markers"] = len(markers)
    return result


# RUN FOLDERS AND LISTS

def report_windows(run):
    with open(os.path.join(run, "report.json")) as stream:
        report = json.load(stream)
    for note in report["checks"]["drc"].get("notes", []):
        match = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return report["name"], int(match.group(1)), int(match.group(2))
    raise ValueError("no window note in report.json")


def unplaced_violations(run, grid, dbu, cells):
    lefts, rights, bottoms, tops = grid
    slack = round(MARKER_SLACK / dbu)
    missed = 0
    total = 0
    with open(os.path.join(run, "drc", "violations.txt")) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) < 5:
                continue
            x0, y0, x1, y1 = (round(float(v) / dbu) for v in fields[1:5])
            total += 1
            columns = np.nonzero((lefts - slack <= x1) & (rights + slack >= x0))[0]
            rows = np.nonzero((bottoms - slack <= y1) & (tops + slack >= y0))[0]
            if not any((int(c), int(r)) in cells for c in columns for r in rows):
                missed += 1
    return total, missed


def list_run(run, args, pool):
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")), key=clip_number)
    if not files:
        print(f"FAIL {run}: no window clips in drc/", file=sys.stderr)
        return 1
    try:
        name, ran, windows = report_windows(run)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {run}: report.json: {error}", file=sys.stderr)
        return 1
    if ran != len(files):
        print(f"FAIL {run}: report.json says {ran} windows ran, drc/ holds {len(files)} clips", file=sys.stderr)
        return 1

    surveys = pool.map(survey, files)
    dbus = {s["dbu"] for s in surveys}
    dies = {s["die"] for s in surveys}
    if len(dbus) != 1 or len(dies) != 1 or None in dies:
        print(f"FAIL {run}: clips disagree on database unit {sorted(dbus)} or die {sorted(map(str, dies))}", file=sys.stderr)
        return 1
    dbu = dbus.pop()
    die = dies.pop()
    columns = math.ceil((die[2] - die[0]) * dbu / WINDOW - 1e-9)
    rows = math.ceil((die[3] - die[1]) * dbu / WINDOW - 1e-9)
    if columns * rows != windows:
        print(f"FAIL {run}: die gives {columns} x {rows} windows, report.json {windows}", file=sys.stderr)
        return 1

    # The grid spans the merged layout, whose rails overhang the die, and not
    # the die itself. Its extent is the union of the clips' own extents.
    extent = (min(s["extent"][0] for s in surveys), min(s["extent"][1] for s in surveys),
              max(s["extent"][2] for s in surveys), max(s["extent"][3] for s in surveys))
    halo = Fraction(str(args.halo)) / Fraction(str(dbu))
    grid = (*cell_edges(extent[0], extent[2], columns, halo), *cell_edges(extent[1], extent[3], rows, halo))

    placed = pool.map(place, [(path, grid, dbu) for path in files])
    cells = {}
    bad = 0
    taps_outside = 0
    markers = 0
    gap = 0.0
    for result in placed:
        path = result["path"]
        if result["cell"] is None:
            print(f"FAIL {path}: {len(result['candidates'])} windows fit its {result['shapes']} shapes "
                  f"{result['candidates'][:6]}", file=sys.stderr)
            bad += 1
            continue
        cell = result["cell"]
        if cell in cells:
            print(f"FAIL {path}: same window {cell} as {cells[cell]}", file=sys.stderr)
            bad += 1
        cells[cell] = os.path.basename(path)
        if result["tap"] is not None:
            taps_outside += 1
        if result["markers"] is None:
            print(f"FAIL {path}: no .lyrdb beside the clip", file=sys.stderr)
            bad += 1
            continue
        markers += result["markers"]
        gap = max(gap, result["gap"])
        if result["gap"] > MARKER_SLACK:
            print(f"FAIL {path}: a marker lies {result['gap']:.3f} um off window {cell}", file=sys.stderr)
            bad += 1
    if bad:
        print(f"FAIL {run}: {bad} of {len(files)} clips not placed or not consistent", file=sys.stderr)
        return 1

    total, missed = unplaced_violations(run, grid, dbu, set(cells))
    if missed:
        print(f"FAIL {run}: {missed} of {total} markers in violations.txt lie in no listed window", file=sys.stderr)
        return 1

    folder = os.path.join(args.out, os.path.basename(os.path.normpath(run))) if args.out else run
    os.makedirs(folder, exist_ok=True)
    out = os.path.join(folder, "windows.txt")
    with open(out, "w") as stream:
        stream.write(f"# {len(cells)} windows of {os.path.abspath(run)}\n")
        stream.write(f"# top {name}\n")
        stream.write(f"# grid {columns} {rows}\n")
        stream.write("# extent " + " ".join(f"{v * dbu:.4f}" for v in extent) + f" halo {args.halo}\n")
        for (column, row), clip in sorted(cells.items()):
            stream.write(f"{column} {row} {clip}\n")
    print(f"{run}: {len(cells)} windows of {columns * rows}, {taps_outside} clips with a tap cell "
          f"from outside, {markers} markers within {gap:.3f} um of their windows, "
          f"{total} of violations.txt covered -> {out}")
    return 0


def cmd_list(args):
    names = [os.path.basename(os.path.normpath(run)) for run in args.runs]
    if args.out and len(set(names)) != len(names):
        print(f"FAIL: run folders share a name {names}, so their lists would overwrite each other", file=sys.stderr)
        return 1
    status = 0
    with Pool(args.jobs) as pool:
        for run in args.runs:
            status |= list_run(run, args, pool)
    return status


def read_list(path):
    header = {}
    cells = set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("# top "):
                header["top"] = line.split()[2]
            elif line.startswith("# grid "):
                header["grid"] = tuple(int(v) for v in line.split()[2:4])
            elif line.startswith("# extent "):
                header["extent"] = line.split()[2:]
            elif line.strip() and not line.startswith("#"):
                fields = line.split()
                cells.add((int(fields[0]), int(fields[1])))
    for key in ("top", "grid", "extent"):
        if key not in header:
            raise SystemExit(f"FAIL {path}: no {key} line")
    return header, cells


def cmd_union(args):
    headers = []
    union = set()
    for path in args.lists:
        header, cells = read_list(path)
        headers.append(header)
        new = len(cells - union)
        union |= cells
        print(f"{path}: {len(cells)} windows, {new} new, union {len(union)}")
    for key in ("top", "grid", "extent"):
        values = {str(h[key]) for h in headers}
        if len(values) != 1:
            print(f"FAIL: lists of different {key}: {sorted(values)}")
            return 1
    columns, rows = headers[0]["grid"]
    total = columns * rows
    print(f"{headers[0]['top']}, union of {len(args.lists)} draws: {len(union)} of {total} windows "
          f"({100.0 * len(union) / total:.1f}%), {total - len(union)} never checked")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Windows checked by the sign-off DRC draws.")
    commands = parser.add_subparsers(dest="cmd", required=True)
    listing = commands.add_parser("list", help="write windows.txt for each run folder")
    listing.add_argument("runs", nargs="+")
    listing.add_argument("--out", help="write OUT/<run folder name>/windows.txt instead of into the run folder")
    listing.add_argument("--jobs", type=int, default=4)
    listing.add_argument("--halo", type=float, default=HALO)
    union = commands.add_parser("union", help="count the windows of several lists")
    union.add_argument("lists", nargs="+")
    args = parser.parse_args()
    return cmd_list(args) if args.cmd == "list" else cmd_union(args)


if __name__ == "__main__":
    sys.exit(main())
