#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

GENERATOR = "scripts/check_shared_masks.py"
NOT_COMPARED = "not compared (metal-only change may alter them)"


class CheckError(Exception):
    pass


# KIT LAYER MAP

def resolve(path_text, bases):
    for base in bases:
        path = (base / path_text).resolve()
        if path.is_file():
            return path
    raise CheckError(f"{path_text} not found next to {', '.join(str(base) for base in bases)}")


def read_kit(platform, tech_name, first_changed):
    tech_path = platform / tech_name
    if not tech_path.is_file():
        raise CheckError(f"missing KLayout technology {tech_path}")
    try:
        tech = ElementTree.parse(tech_path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"unreadable {tech_path}: {error}")

    # The technology names its files relative to the flow folder, two levels
    # above the platform, rather than to itself.
    bases = [tech_path.parent, platform.parent.parent]

    lefdef = tech.find("reader-options/lefdef")
    if lefdef is None:
        raise CheckError(f"no LEF/DEF reader options in {tech_path}")
    map_entries = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", lefdef.findtext("layer-map", ""))
    if not map_entries:
        raise CheckError(f"no layer map entries in {tech_path}")
    stream_map = [(name, int(layer), int(datatype)) for name, layer, datatype in map_entries]

    lef_files = [resolve(element.text.strip(), bases) for element in lefdef.findall("lef-files") if element.text]
    stack = []
    for lef_path in lef_files:
        stack += re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+\w+", lef_path.read_text(), re.M)
    folded = [name.lower() for name in stack]
    if first_changed.lower() not in folded:
        raise CheckError(f"layer {first_changed} is not in the stack of {', '.join(map(str, lef_files))}")
    upper_names = set(folded[folded.index(first_changed.lower()):])

    # Every datatype of a layer number that carries a layer at or above the
    # first changed one is left out, so pins, labels and blockages go with it.
    changeable = {layer for name, layer, _ in stream_map if name.split(".")[0].lower() in upper_names}
    if not any(name.split(".")[0].lower() == first_changed.lower() for name, _, _ in stream_map):
        raise CheckError(f"layer {first_changed} has no stream number in {tech_path}")

    names = {(layer, datatype): name for name, layer, datatype in stream_map}
    properties_path = resolve(tech.findtext("layer-properties_file", "").strip(), [tech_path.parent])
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"unreadable {properties_path}: {error}")
    for entry in properties.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name", "")).strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name

    return {
        "tech": tech_path,
        "properties": properties_path,
        "lef": lef_files,
        "first": stack[folded.index(first_changed.lower())],
        "changeable": changeable,
        "names": names,
    }


# LAYOUTS

def read_layout(path):
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"unreadable {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        if cell_index not in placements:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + placements[cell_index] * instance.cell_inst.size()

    counts = {}
    for index in layout.layer_indexes():
        count = sum(layout.cell(cell_index).shapes(index).size() * times for cell_index, times in placements.items())
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = (index, count)
    return counts


def flat_texts(layout, top, index):
    texts = Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


# LAYER COMPARISON

def compare_layer(sides, key, threads, tile_size, marker_limit):
    processor = db.TilingProcessor()
    processor.dbu = sides[0][0].dbu
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    # inputs and texts
    shapes = []
    texts = []
    for (layout, top, used), input_name in zip(sides, ("base", "revision")):
        if key in used:
            index, count = used[key]
            processor.input(input_name, top.begin_shapes_rec(index))
            shapes.append(count)
            texts.append(flat_texts(layout, top, index))
        else:
            processor.input(input_name, db.Region())
            shapes.append(0)
            texts.append(Counter())

    # The XOR runs flat in tiles, because the hierarchical XOR of two cell
    # trees read from separate files ran slower on the merged top.
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ revision)")
    processor.execute("XOR")

    # Tiles cut polygons at their borders, so the result is merged before
    # its polygons are counted.
    merged = difference.merged()
    return {
        "shapes": shapes,
        "polygons": merged.count(),
        "area": merged.area(),
        "texts": sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values()),
        "markers": [polygon for _, polygon in zip(range(marker_limit), merged.each())],
    }


def format_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for number, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def run(args):
    started = time.time()
    kit = read_kit(Path(args.platform), args.tech, args.first_changed_layer)
    numbers = ", ".join(str(number) for number in sorted(kit["changeable"]))
    lines = [
        f"Written by {GENERATOR}",
        f"base       {args.base}",
        f"revision   {args.revision}",
        f"layer map  {kit['tech']} (stream numbers), {kit['properties']} (names)",
        f"stack      {', '.join(str(path) for path in kit['lef'])}",
        f"left out   {kit['first']} and every layer above it in the stack, on layer numbers {numbers}",
    ]

    base_layout, base_top = read_layout(args.base)
    revision_layout, revision_top = read_layout(args.revision)
    loaded = time.time() - started

    # top cells
    failures = []
    if base_layout.dbu != revision_layout.dbu:
        raise CheckError(f"database units differ: {base_layout.dbu} um in the base, "
                         f"{revision_layout.dbu} um in the revision")
    dbu = base_layout.dbu
    if base_top.name != revision_top.name:
        failures.append(f"top cells differ: {base_top.name} in the base, {revision_top.name} in the revision")
    if base_top.bbox() != revision_top.bbox():
        failures.append(f"top bounding boxes differ: {base_top.dbbox()} in the base, "
                        f"{revision_top.dbbox()} in the revision")
    lines.append(f"top cell   {base_top.name} {base_top.dbbox()} (base), "
                 f"{revision_top.name} {revision_top.dbbox()} (revision)")
    lines.append("")

    sides = [
        (base_layout, base_top, flat_counts(base_layout, base_top)),
        (revision_layout, revision_top, flat_counts(revision_layout, revision_top)),
    ]

    markers = None
    if args.markers:
        markers = rdb.ReportDatabase("shared masks")
        markers.generator = GENERATOR
        markers.top_cell_name = base_top.name
        marker_cell = markers.create_cell(base_top.name)

    rows = [["layer", "name", "base shapes", "revision shapes",
             "XOR polygons", "XOR area (um2)", "text diffs", "verdict"]]
    compared = 0
    differing = []
    for key in sorted(set(sides[0][2]) | set(sides[1][2])):
        label = f"{key[0]}/{key[1]}"
        name = kit["names"].get(key, "(not in the map)")

        # A layer number that the map does not give to the changeable layers
        # is compared even when the kit does not name it, because nothing
        # shows that a metal-only change may alter it.
        if key[0] in kit["changeable"]:
            counts = [str(used[key][1]) if key in used else "-" for _, _, used in sides]
            rows.append([label, name, counts[0], counts[1], "", "", "", NOT_COMPARED])
            continue

        layer_started = time.time()
        result = compare_layer(sides, key, args.threads, args.tile_size, args.marker_limit)
        print(f"{label} compared in {time.time() - layer_started:.1f} s", file=sys.stderr, flush=True)
        compared += 1
        if key not in sides[1][2]:
            verdict = "DIFFERS (only in the base)"
        elif key not in sides[0][2]:
            verdict = "DIFFERS (only in the revision)"
        elif result["polygons"] or result["texts"]:
            verdict = "DIFFERS"
        else:
            verdict = "same"
        if verdict != "same":
            differing.append(label)
        rows.append([
            label, name, str(result["shapes"][0]), str(result["shapes"][1]),
            str(result["polygons"]), f"{result['area'] * dbu * dbu:.5f}", str(result["texts"]), verdict,
        ])

        if markers is not None and result["markers"]:
            category = markers.create_category(f"{label} {name}")
            for polygon in result["markers"]:
                item = markers.create_item(marker_cell.rdb_id(), category.rdb_id())
                item.add_value(polygon.to_dtype(dbu))

    lines += format_table(rows)
    lines.append("")

    # verdict
    if compared == 0:
        failures.append("no layer was compared")
    if differing:
        failures.append(f"{len(differing)} compared layers differ: {', '.join(differing)}")
    elapsed = time.time() - started
    lines.append(f"{compared} layers compared, {len(rows) - 1 - compared} not compared, "
                 f"{elapsed:.0f} s ({loaded:.0f} s reading), {args.threads} threads")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("SHARED MASKS FAIL" if failures else "SHARED MASKS PASS")

    if markers is not None:
        markers.save(args.markers)
    return lines, not failures


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="merged GDS of the base revision")
    parser.add_argument("revision", help="merged GDS of the changed revision")
    parser.add_argument("--first-changed-layer", default="M1", help="lowest LEF layer that the change may alter")
    parser.add_argument("--platform", default=str(platform))
    parser.add_argument("--tech", default="KLayout/asap7.lyt", help="KLayout technology, relative to the platform")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-size", type=float, default=50.0, help="um")
    parser.add_argument("--report")
    parser.add_argument("--markers", help="KLayout marker database (.lyrdb) of the first differing polygons")
    parser.add_argument("--marker-limit", type=int, default=50, help="markers per layer")
    args = parser.parse_args()

    try:
        lines, passed = run(args)
    except CheckError as error:
        lines, passed = [f"Written by {GENERATOR}", f"FAIL {error}", "SHARED MASKS FAIL"], False
    except Exception as error:
        traceback.print_exc()
        lines, passed = [f"Written by {GENERATOR}", f"FAIL check crashed: {error!r}", "SHARED MASKS FAIL"], False

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
