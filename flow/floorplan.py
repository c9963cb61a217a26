#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.56
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# x steps of whole sites and M5 tracks, y steps of whole rows and M4 tracks,
# so that a block placed at the top keeps its pins on the top's tracks
GRID_X = 0.432
GRID_Y = 2.160

SRAM_LANE = "fakeram_256x128"
WALKER_CHANNEL = (11.0, 12.0)
MACRO_HALO = 2.0

# Standard-cell area grows from the synthesized netlist to the routed layout
# (tree, repair and hold buffers), so each outline is sized for the routed
# area. The factors are those measured on the routed partitions: the lane
# grew 4%, the composer 6% with its timing met and 8% while it missed.
ROUTED_GROWTH = {"hamal_lane": 1.04, "hamal_composer": 1.07}

PARTITION_GAP = 8.0          # plain channels between partitions
PARTITION_CHANNEL_MAX = 10.0
STRIP_MIN = 14.0             # dispatcher and egress strips
STRIP_DENSITY = 0.45
TOP_MARGIN = 4.32            # north edge to the composer
COMPOSER_SOUTH_CHANNEL = 8.64
ASPECT = (1.52, 1.68)
ASPECT_GOAL = 1.64

TAP_CELL = "TAPCELL_ASAP7_75t_R"
TIE_CELL = "TIELOx1_ASAP7_75t_R"
PORT_BUFFER = "BUFx2_ASAP7_75t_R"
TAP_DISTANCE = 25.0

SCAN_FLOP = re.compile(r"^DFFHQN(x\d+)_ASAP7_75t_(\w+)$")


def snap(value, step, mode="nearest"):
    units = value / step
    units = {"nearest": round, "up": math.ceil, "down": math.floor}[mode](units - 1e-9 if mode == "up" else units)
    return round(units * step, 4)


# LEF AND NETLIST

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not in {path}")
    body = text[start.start():text.find("endmodule", start.start())]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports.append({"name": name.strip().lstrip("\\"), "direction": direction, "width": width})
    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}
    instances = [(master, name.lstrip("\\")) for master, name in instances if master not in keywords]
    return ports, instances


def netlist_area(instances, sizes, macros, port_bits):
    cells = flops = 0
    cell_area = scan_area = 0.0
    macro_count = {}
    missing = set()
    for master, _ in instances:
        if master in macros:
            macro_count[master] = macro_count.get(master, 0) + 1
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        cells += 1
        cell_area += width * height
        match = SCAN_FLOP.match(master)
        if match:
            flops += 1
            twin = f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}"
            if twin in sizes:
                scan_area += sizes[twin][0] * sizes[twin][1] - width * height
    if missing:
        sys.exit("floorplan: no LEF size for " + ", ".join(sorted(missing)))
    macro_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in macro_count.items())
    # the flow adds a tie cell to each scan input and a buffer to each port
    added_area = flops * area_of(sizes, TIE_CELL) + port_bits * area_of(sizes, PORT_BUFFER)
    return {"cells": cells, "flops": flops, "cell_area": cell_area, "scan_area": scan_area,
            "added_area": added_area, "macro_count": macro_count, "macro_area": macro_area}


def area_of(sizes, master):
    width, height = sizes[master]
    return width * height


def tap_area(sizes, row_count, taps_per_row):
    return row_count * taps_per_row * area_of(sizes, TAP_CELL)


def placed_area(area):
    cells = area["cell_area"] + area["scan_area"] + area["added_area"]
    return cells * area.get("growth", 1.0) + area["macro_area"]


# PIN SIDES

def assign_sides(ports, rules):
    sides = {}
    for port in ports:
        for side, patterns in rules:
            if any(re.fullmatch(p, port["name"]) for p in patterns):
                sides.setdefault(side, []).append(port)
                break
        else:
            sys.exit(f"floorplan: port {port['name']} has no side")
    return sides


def bits(port):
    if port["width"] == 1:
        return [port["name"]]
    return [f"{port['name']}[{i}]" for i in range(port["width"])]


# LANE

LANE_PINS = [
    ("left", [r"frag_\w+", r"ring_in_\w+", r"core_clk", r"ring_clk", r"core_rst_n", r"ring_rst_n",
              r"quiesced", r"lane_id", r"scan_en", r"scan_in"]),
    ("right", [r"map_\w+", r"ring_out_\w+", r"idle", r"scan_out"]),
]


def lane_outline(area, sizes):
    sram_w, sram_h = sizes[SRAM_LANE]
    count = area["macro_count"].get(SRAM_LANE, 0)
    if count not in (6, 8):
        sys.exit(f"floorplan: lane has {count} {SRAM_LANE}, the row is laid out for walker pairs of 6 or 8")
    pairs = count // 2
    nominal = 2 * sram_w * pairs + pairs * sum(WALKER_CHANNEL) / 2
    width = snap(nominal, GRID_X)
    channel = (width - 2 * sram_w * pairs) / pairs
    if not WALKER_CHANNEL[0] <= channel <= WALKER_CHANNEL[1]:
        sys.exit(f"floorplan: walker channel {channel:.3f} um outside {WALKER_CHANNEL}")
    # endcaps on both ends of each channel row, endcaps and staggered taps in the strip
    sram_rows = (sram_h + MACRO_HALO) / ROW_HEIGHT
    fixed_taps = tap_area(sizes, sram_rows, 2 * pairs)
    height = sram_h + 20
    for _ in range(4):
        strip_rows = (height - sram_h - MACRO_HALO) / ROW_HEIGHT
        total = placed_area(area) + fixed_taps + tap_area(sizes, strip_rows, 2 + width / (2 * TAP_DISTANCE))
        height = total / UTILIZATION / width
    area["tap_area"] = total - placed_area(area)
    height = snap(height, GRID_Y)
    if height < sram_h + 2 * MACRO_HALO + 10:
        height = snap(sram_h + 2 * MACRO_HALO + 10, GRID_Y, "up")
    slots = []
    channels = []
    pitch = 2 * sram_w + channel
    for pair in range(pairs):
        x = pair * pitch
        slots.append((round(x, 4), 0.0, "MY"))
        slots.append((round(x + sram_w + channel, 4), 0.0, "R0"))
        channels.append((round(x + sram_w, 4), 0.0, round(x + sram_w + channel, 4), sram_h))
    return {
        "width": width, "height": height, "channel": round(channel, 4),
        "macros": {SRAM_LANE: slots},
        "channels": channels,
        "pin_band": (sram_h + MACRO_HALO, height),
    }


# COMPOSER

COMPOSER_PINS = [
    ("left", [r"lane\d_map_\w+", r"bind_\w+", r"flush", r"quiesced", r"open_flows", r"ring_in_\w+",
              r"core_clk", r"ring_clk", r"core_rst_n", r"ring_rst_n", r"scan_en", r"scan_in"]),
    ("right", [r"result_\w+", r"ring_out_\w+", r"scan_out"]),
]


def composer_outline(area, sizes, lane):
    # The top's width is the strips, the lane columns and the composer, and its
    # height is the composer's plus the channel under it and the north margin.
    # The composer's height is chosen so that the top comes out at the aspect
    # goal; it never drops below the lane rows.
    lane_columns = (2 * snap(STRIP_MIN, GRID_X, "up") + 2 * lane["width"]
                    + 2 * snap(PARTITION_GAP, GRID_X, "up"))
    lane_rows = 2 * lane["height"] + snap(PARTITION_GAP, GRID_Y, "up")
    floor = lane_rows + TOP_MARGIN - COMPOSER_SOUTH_CHANNEL
    height = lane_rows
    width = 40.0
    for _ in range(20):
        rows = height / ROW_HEIGHT
        total = placed_area(area) + tap_area(sizes, rows, 2 + width / (2 * TAP_DISTANCE))
        width = total / UTILIZATION / height
        height = max(floor, (lane_columns + width) / ASPECT_GOAL - COMPOSER_SOUTH_CHANNEL - TOP_MARGIN)
    height = snap(height, GRID_Y, "up")
    width = total / UTILIZATION / height
    area["tap_area"] = total - placed_area(area)
    width = snap(width, GRID_X)
    # the SRAMs stand in the four corners with their pins toward the logic:
    # accumulated maps on the east side around the result port, context and
    # pending maps on the west side above and below the lanes' map pins
    acc_w, acc_h = sizes["fakeram_256x128"]
    ctx_w, ctx_h = sizes["fakeram_256x64"]
    pend_w, pend_h = sizes["fakeram7_64x256"]
    if width < max(ctx_w, pend_w) + acc_w + 20:
        sys.exit(f"floorplan: composer of {width:.1f} um leaves no room for logic between its SRAMs")
    if height < 2 * acc_h + 10:
        sys.exit(f"floorplan: composer of {height:.1f} um is too low for two accumulated-map SRAMs")
    slots = {
        "fakeram_256x128": [(round(width - acc_w, 4), 0.0, "R0"),
                            (round(width - acc_w, 4), round(height - acc_h, 4), "R0")],
        "fakeram_256x64": [(0.0, 0.0, "MY")],
        "fakeram7_64x256": [(0.0, round(height - pend_h, 4), "MY")],
    }
    counts = area["macro_count"]
    for name, placed in slots.items():
        if counts.get(name, 0) != len(placed):
            sys.exit(f"floorplan: composer has {counts.get(name, 0)} {name}, the plan holds {len(placed)}")
    return {
        "width": width, "height": height,
        "macros": slots,
        "channels": [],
        "pin_band": (ctx_h + MACRO_HALO, height - pend_h - MACRO_HALO),
        "result_band": (acc_h + MACRO_HALO, height - acc_h - MACRO_HALO),
    }


# TOP

TOP_PINS = [
    ("left", [r"ingress_\w+"]),
    ("right", [r"match_\w+", r"rescan_\w+"]),
    ("bottom", [r"ring_\w+", r"scan_\w+", r"core_clk", r"ring_clk", r"core_rst_n", r"ring_rst_n"]),
]


def top_outline(area, sizes, instances, settings):
    lane_w, lane_h = sizes["hamal_lane"]
    comp_w, comp_h = sizes["hamal_composer"]
    gap_x = snap(PARTITION_GAP, GRID_X, "up")
    gap_y = snap(PARTITION_GAP, GRID_Y, "up")

    # top logic split between the strips by the named registers of each unit
    named = {"dispatcher": 0.0, "egress": 0.0}
    total = 0.0
    for master, name in instances:
        if master in sizes and master not in ("hamal_lane", "hamal_composer"):
            w, h = sizes[master]
            total += w * h
            if not name.startswith("_"):
                key = "egress" if re.search(r"egress|match|rescan|result", name) else "dispatcher"
                named[key] += w * h
    share = named["egress"] / max(named["egress"] + named["dispatcher"], 1e-9)
    strip_area = {"dispatcher": total * (1 - share), "egress": total * share}

    # The composer stands on the plain channel along the south edge, through
    # which the egress strip's clock, reset, scan and ring wires pass, and the
    # lane rows are centred in the height that it sets.
    composer_y = snap(COMPOSER_SOUTH_CHANNEL, GRID_Y, "down")
    height = snap(max(composer_y + comp_h + TOP_MARGIN, 2 * lane_h + gap_y + 2 * TOP_MARGIN), GRID_Y, "up")
    usable = height - 2 * TOP_MARGIN
    west = snap(max(STRIP_MIN, strip_area["dispatcher"] / STRIP_DENSITY / usable), GRID_X, "up")
    east = snap(max(STRIP_MIN, strip_area["egress"] / STRIP_DENSITY / usable), GRID_X, "up")

    south = snap((height - 2 * lane_h - gap_y) / 2, GRID_Y, "down")
    north = snap(south + lane_h + gap_y, GRID_Y, "up")
    # A die narrower than the aspect setting asks widens both strips alike.
    aspect_floor = float(settings.get("FLOORPLAN_TOP_ASPECT", 0))
    width = west + 2 * (lane_w + gap_x) + comp_w + east
    if width < aspect_floor * height:
        widen = (aspect_floor * height - width) / 2
        west = snap(west + widen, GRID_X, "up")
        east = snap(east + widen, GRID_X, "up")

    lane1_x = snap(west + lane_w + gap_x, GRID_X, "up")
    composer_x = snap(lane1_x + lane_w + gap_x, GRID_X, "up")
    width = snap(composer_x + comp_w + east, GRID_X, "up")
    if composer_y > PARTITION_CHANNEL_MAX or north - south - lane_h > PARTITION_CHANNEL_MAX:
        sys.exit("floorplan: a plain channel is wider than " + str(PARTITION_CHANNEL_MAX))
    # north row mirrored about x, so that every logic strip faces the middle channel
    return {
        "width": width, "height": height,
        "macros": {
            "hamal_lane": [(west, south, "R0"), (lane1_x, south, "R0"),
                           (west, north, "MX"), (lane1_x, north, "MX")],
            "hamal_composer": [(composer_x, composer_y, "R0")],
        },
        "channels": [],
        "strips": {"dispatcher": (0.0, west), "egress": (round(composer_x + comp_w, 4), width)},
        "strip_area": {k: round(v, 1) for k, v in strip_area.items()},
        "edge_bands": {"south": round(south, 3), "north": round(height - north - lane_h, 3)},
        "pin_band": (0.0, height),
    }


# OUTPUT

def tcl_list(items):
    return "{" + " ".join(str(i) for i in items) + "}"


def write_outputs(level, plan, sides, area, out):
    out.mkdir(parents=True, exist_ok=True)
    width, height = plan["width"], plan["height"]
    (out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")

    lines = ["# macro slots by master, taken in order of instance name",
             "set macro_slots [dict create]"]
    for master, slots in plan["macros"].items():
        entries = " ".join("{%.4f %.4f %s}" % slot for slot in slots)
        lines.append(f"dict set macro_slots {master} {{{entries}}}")
    lines.append("set walker_channels {" + " ".join(
        "{%.4f %.4f %.4f %.4f}" % c for c in plan["channels"]) + "}")
    if plan.get("strips"):
        lines.append("set logic_strips {" + " ".join(
            "{%.4f %.4f}" % tuple(plan["strips"][name]) for name in sorted(plan["strips"])) + "}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# pin sides, each list in the order placed along its edge", "set pin_sides [dict create]"]
    for side, ports in sides.items():
        names = [b for port in ports for b in bits(port)]
        lines.append(f"dict set pin_sides {side} {{{' '.join(names)}}}")
    low, high = plan["pin_band"]
    lines.append(f"set pin_band {{{low:.3f} {high:.3f}}}")
    if "result_band" in plan:
        lines.append("set result_band {%.3f %.3f}" % plan["result_band"])
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    core = width * height
    summary = {
        "level": level, "width_um": width, "height_um": height, "aspect": round(width / height, 4),
        "cell_area_um2": round(area["cell_area"], 1), "scan_growth_um2": round(area["scan_area"], 1),
        "added_area_um2": round(area["added_area"], 1), "tap_area_um2": round(area.get("tap_area", 0), 1),
        "macro_area_um2": round(area["macro_area"], 1), "routed_growth": area.get("growth", 1.0),
        "flops": area["flops"], "cells": area["cells"],
        "utilization": round((placed_area(area) + area.get("tap_area", 0)) / core, 4),
    }
    for key in ("channel", "strips", "strip_area", "edge_bands"):
        if key in plan:
            summary[key] = plan[key]
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["hamal_lane", "hamal_composer", "hamal_sfm"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="for the composer, whose height follows the lane rows")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", nargs="*", default=[], help="flow settings files with FLOORPLAN_* entries")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        for name, value in re.findall(r"^export\s+(FLOORPLAN_\w+)\s*=\s*(\S+)", Path(path).read_text(), re.M):
            settings[name] = value

    sizes = read_lef_sizes(args.lef)
    macros = {name for name in sizes if name.startswith(("fakeram", "hamal_"))}
    ports, instances = read_netlist(args.netlist, args.level)
    port_bits = sum(p["width"] for p in ports if not re.search(r"clk$", p["name"]))
    area = netlist_area(instances, sizes, macros, port_bits)
    area["growth"] = ROUTED_GROWTH.get(args.level, 1.0)

    if args.level == "hamal_lane":
        plan = lane_outline(area, sizes)
        rules = LANE_PINS
    elif args.level == "hamal_composer":
        if not args.lane_netlist:
            sys.exit("floorplan: the composer needs --lane-netlist")
        lane_ports, lane_instances = read_netlist(args.lane_netlist, "hamal_lane")
        lane_bits = sum(p["width"] for p in lane_ports if not re.search(r"clk$", p["name"]))
        lane_area = netlist_area(lane_instances, sizes, macros, lane_bits)
        lane_area["growth"] = ROUTED_GROWTH["hamal_lane"]
        lane = lane_outline(lane_area, sizes)
        plan = composer_outline(area, sizes, lane)
        rules = COMPOSER_PINS
    else:
        plan = top_outline(area, sizes, instances, settings)
        aspect = plan["width"] / plan["height"]
        if not ASPECT[0] <= aspect <= ASPECT[1]:
            print(f"floorplan: top aspect {aspect:.3f} outside {ASPECT}", file=sys.stderr)
        rules = TOP_PINS

    sides = assign_sides(ports, rules)
    summary = write_outputs(args.level, plan, sides, area, Path(args.out))
    print(json.dumps(summary))


if __name__ == "__main__":
    main()
