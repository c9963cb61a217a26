#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Report, read_def, read_lef_sizes  # noqa: E402

PARTITIONS = ("hamal_lane", "hamal_composer")
TOP = "hamal_sfm"
SLVT_SHARE_MAX = 0.32
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
CHANNEL_WIDTH_MAX = 10.0
STRIP_WIDTH_MIN = 14.0
IR_DROP_PCT_MAX = {"hamal_lane": 1.0, "hamal_composer": 1.0, "hamal_sfm": 2.0}
IR_DROP_PCT_RAIL = 3.0
FLAT_SETUP_MIN_PS = 20.0
# A speed grade signs off at 0 ps of setup, with core_clk at its own period
# and every other clock as in the 1.06 GHz constraints.
GRADE_FLAT_SETUP_MIN_PS = 0.0
TOP_PLACED_CELLS_MAX = 17700
# spare cells of each level, tie cells included, and their share of its placed cells
SPARES = {"hamal_lane": 298, "hamal_composer": 572, "hamal_sfm": 170}
SPARE_SHARE_MAX = {"hamal_lane": 0.035, "hamal_composer": 0.011, "hamal_sfm": 0.011}
# farthest cell-row point from a cell of the general set, in um
SPARE_REACH_MAX = {"hamal_lane": 60.0, "hamal_composer": 35.0, "hamal_sfm": 65.0}
# A derivative's own targets, in place of the 8-walker block's where it names one
PART_TARGETS = {
    "w6": {
        "die_area_max": 128000.0,
        "aspect": (1.52, 1.68),
        "srams": {"hamal_lane": {"fakeram_256x128": 6},
                  "hamal_composer": {"fakeram_256x128": 2, "fakeram_256x64": 1, "fakeram7_64x256": 1}},
        "spares": {"hamal_lane": 235, "hamal_composer": 572, "hamal_sfm": 170},
    },
}
# A speed grade's own spare plan, where it differs: the g1150 lane's
# delimiter set adds two fan-out clusters of six BUFx4 and a tie cell each
# (SPARE_FANOUT_KINDS in flow/hamal_lane/g1150.mk), 298 + 14.
GRADE_SPARES = {"g1150": {"hamal_lane": 312}}
SPARE_NAME = re.compile(r"^spare_")
GENERAL_SPARE = re.compile(r"^spare_[gc][0-9]+_")
EDGE_TOLERANCE = 1.0
PIN_SIDES = [
    ("west", r"ingress_"),
    ("east", r"(match|rescan)_"),
    ("south", r"(ring_|scan_|core_clk$|ring_clk$|core_rst_n$|ring_rst_n$)"),
]
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")


# INPUTS

def need(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"missing {path}")
    return path


def netlist_cells(path):
    """Standard cells of a netlist by threshold, physical-only cells left out."""
    counts = {"R": 0, "L": 0, "SL": 0}
    for cell, threshold in re.findall(r"^\s*(\w+?)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(",
                                      Path(need(path)).read_text(), re.M):
        if not PHYSICAL_ONLY.match(cell):
            counts[threshold] += 1
    return counts


def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# CHECKS

def check_slvt(report, build, level):
    counts = netlist_cells(Path(build) / level / "final" / "final.v")
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    report.check(f"{level} SLVT", total > 0 and share <= SLVT_SHARE_MAX,
                 f"{counts['SL']} of {total} cells ({share:.1%}, at most {SLVT_SHARE_MAX:.0%})")


def check_utilization(report, build, level, sizes):
    layout = read_def(need(Path(build) / level / "final" / "final.def"))
    x1, y1, x2, y2 = layout["die"]
    counted = [c for c in layout["components"] if not PHYSICAL_ONLY.match(c["master"])]
    missing = sorted({c["master"] for c in counted if c["master"] not in sizes})
    if missing:
        report.check(f"{level} utilization", False, "no LEF size for " + ", ".join(missing[:5]))
        return
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in counted)
    utilization = area / ((x2 - x1) * (y2 - y1))
    report.check(f"{level} utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2%} of the {(x2 - x1):.1f} x {(y2 - y1):.1f} um die "
                 f"(cells, taps and macros; {UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.0%})")


def check_top_floorplan(report, build, sizes):
    layout = read_def(need(Path(build) / TOP / "final" / "final.def"))
    die_x1, die_y1, die_x2, die_y2 = layout["die"]
    blocks = {c["name"]: c for c in layout["components"] if c["master"] in PARTITIONS}
    if sorted(c["master"] for c in blocks.values()) != ["hamal_composer"] + ["hamal_lane"] * 4:
        report.check("top partitions", False, f"found {sorted(blocks)}, wanted four lanes and a composer")
        return
    missing = sorted({c["master"] for c in blocks.values() if c["master"] not in sizes})
    if missing or any(c["x"] is None for c in blocks.values()):
        report.check("top partitions", False, "unplaced or without a LEF size: " + ", ".join(missing or blocks))
        return
    boxes = {name: placed_box(component, sizes) for name, component in blocks.items()}

    # strips on the west and east edges
    west = min(box[0] for box in boxes.values()) - die_x1
    east = die_x2 - max(box[2] for box in boxes.values())
    report.check("dispatcher strip", west >= STRIP_WIDTH_MIN, f"{west:.2f} um (at least {STRIP_WIDTH_MIN:g})")
    report.check("egress strip", east >= STRIP_WIDTH_MIN, f"{east:.2f} um (at least {STRIP_WIDTH_MIN:g})")

    # channels between facing partitions, with nothing else between them
    for axis, name in ((0, "west-east"), (1, "south-north")):
        other = 1 - axis
        for first, low in boxes.items():
            for second, high in boxes.items():
                overlap = min(low[other + 2], high[other + 2]) - max(low[other], high[other])
                if first == second or overlap <= 0 or high[axis] < low[axis]:
                    continue
                gap = high[axis] - low[axis + 2]
                between = [n for n, box in boxes.items() if n not in (first, second)
                           and min(box[other + 2], low[other + 2], high[other + 2])
                           > max(box[other], low[other], high[other])
                           and box[axis] >= low[axis + 2] and box[axis + 2] <= high[axis]]
                if between:
                    continue
                report.check(f"channel {first} {second}", 0 <= gap <= CHANNEL_WIDTH_MAX,
                             f"{gap:.2f} um {name} (at most {CHANNEL_WIDTH_MAX:g}, no overlap)")

    # The composer stops short of the south edge, and the gap is a plain channel.
    under = boxes["u_composer"][1] - die_y1
    report.check("channel under u_composer", 0 < under <= CHANNEL_WIDTH_MAX,
                 f"{under:.2f} um (at most {CHANNEL_WIDTH_MAX:g})")

    # pin sides
    edges = {"west": lambda x, y: abs(x - die_x1) < EDGE_TOLERANCE,
             "east": lambda x, y: abs(x - die_x2) < EDGE_TOLERANCE,
             "south": lambda x, y: abs(y - die_y1) < EDGE_TOLERANCE}
    placed = {side: 0 for side, _ in PIN_SIDES}
    wrong, unknown = [], []
    for pin, place in sorted(layout["pins"].items()):
        side = next((s for s, pattern in PIN_SIDES if re.match(pattern, pin)), None)
        if side is None:
            unknown.append(pin)
        elif place["x"] is None or not edges[side](place["x"], place["y"]):
            wrong.append(f"{pin} at ({place['x']}, {place['y']}) for {side}")
        else:
            placed[side] += 1
    report.check("pin sides", not wrong and not unknown and all(placed.values()),
                 ", ".join(f"{count} {side}" for side, count in placed.items())
                 + (f"; {len(wrong)} off their edge: " + "; ".join(wrong[:3]) if wrong else "")
                 + (f"; no side for " + ", ".join(unknown[:5]) if unknown else ""))


def check_ir(report, signoff, suffix):
    drops = {}
    for level, limit in IR_DROP_PCT_MAX.items():
        path = Path(signoff) / (level + suffix) / "report.json"
        figure = None
        if path.is_file():
            figure = json.loads(path.read_text()).get("figures", {}).get("ir_drop_pct")
        if figure is None:
            report.check(f"{level} IR drop", False, f"no ir_drop_pct in {path}")
            continue
        drops[level] = float(figure)
        report.check(f"{level} IR drop", drops[level] <= limit, f"{drops[level]:.3f}% (at most {limit:g}%)")

    # A partition's drop adds to the top's on the same rail.
    for partition in PARTITIONS:
        if partition in drops and TOP in drops:
            total = drops[partition] + drops[TOP]
            report.check(f"{partition} and top IR drop", total <= IR_DROP_PCT_RAIL,
                         f"{total:.3f}% (at most {IR_DROP_PCT_RAIL:g}%)")


def check_flat(report, flat, setup_min):
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = Path(flat) / f"{mode}.{corner}.rpt"
            text = need(path).read_text() if path.is_file() else ""
            found = {check: float(value) for check, value in
                     re.findall(r"^(setup|hold)\s+WNS\s+(-?[0-9.]+) ps", text, re.M)}
            if set(found) != {"setup", "hold"}:
                report.check(f"flat {mode} {corner}", False, f"no setup and hold WNS in {path}")
                continue
            report.check(f"flat {mode} {corner} hold", found["hold"] >= 0.0,
                         f"{found['hold']:+.2f} ps (at least 0)")
            if mode == "func" and corner == "SS":
                report.check(f"flat {mode} {corner} setup", found["setup"] >= setup_min,
                             f"{found['setup']:+.2f} ps (at least {setup_min:+g})")


def spare_cells(build, level):
    layout = read_def(need(Path(build) / level / "final" / "final.def"))
    counted = [c for c in layout["components"] if not PHYSICAL_ONLY.match(c["master"])
               and not c["master"].startswith("TAPCELL")]
    spares = [c for c in counted if SPARE_NAME.match(c["name"])]
    return spares, counted


def check_spares(report, build, level, planned=None):
    planned = SPARES[level] if planned is None else planned
    spares, counted = spare_cells(build, level)
    share = len(spares) / len(counted) if counted else 1.0
    report.check(f"{level} spares", len(spares) == planned and share <= SPARE_SHARE_MAX[level],
                 f"{len(spares)} spare cells (plan {planned}), {share:.2%} of {len(counted):,} "
                 f"placed cells (at most {SPARE_SHARE_MAX[level]:.1%})")

    path = need(Path(build) / level / "final" / "final.def")
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    samples = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        start, end = int(x) / units, (int(x) + int(count) * int(step)) / units
        samples += [(start + 5.0 * i, int(y) / units) for i in range(int((end - start) // 5.0) + 1)]
        samples.append((end, int(y) / units))
    general = [(c["x"], c["y"]) for c in spares if GENERAL_SPARE.match(c["name"]) and c["x"] is not None]
    if not samples or not general:
        report.check(f"{level} spare reach", False, "no rows or no general spares in the DEF")
        return
    worst, at = 0.0, None
    for px, py in samples:
        nearest = min(abs(px - gx) + abs(py - gy) for gx, gy in general)
        if nearest > worst:
            worst, at = nearest, (px, py)
    report.check(f"{level} spare reach", worst <= SPARE_REACH_MAX[level],
                 f"farthest row point {worst:.1f} um from a general spare at ({at[0]:.1f}, {at[1]:.1f}) "
                 f"(at most {SPARE_REACH_MAX[level]:g} um)")


def check_part(report, build, sizes, targets):
    layout = read_def(need(Path(build) / TOP / "final" / "final.def"))
    die_x1, die_y1, die_x2, die_y2 = layout["die"]
    width, height = die_x2 - die_x1, die_y2 - die_y1
    area = width * height
    low, high = targets["aspect"]
    report.check(f"{TOP} die area", area <= targets["die_area_max"],
                 f"{area:,.0f} um2, {width:.3f} x {height:.3f} um (at most {targets['die_area_max']:,.0f})")
    report.check(f"{TOP} aspect", low <= width / height <= high, f"{width / height:.3f} ({low:g} to {high:g})")
    for level, wanted in targets["srams"].items():
        placed = {}
        for component in read_def(need(Path(build) / level / "final" / "final.def"))["components"]:
            if component["master"].startswith("fakeram"):
                placed[component["master"]] = placed.get(component["master"], 0) + 1
        report.check(f"{level} SRAMs", placed == wanted,
                     ", ".join(f"{count} {name}" for name, count in sorted(placed.items()))
                     + ("" if placed == wanted else " (plan " + ", ".join(
                         f"{count} {name}" for name, count in sorted(wanted.items())) + ")"))


def check_top_cells(report, signoff, build, suffix):
    path = Path(signoff) / (TOP + suffix) / "report.json"
    figure = json.loads(path.read_text()).get("figures", {}).get("placed_cells") if path.is_file() else None
    if figure is None:
        report.check(f"{TOP} placed cells", False, f"no placed_cells in {path}")
        return
    spares = len(spare_cells(build, TOP)[0])
    own = int(figure) - spares
    report.check(f"{TOP} placed cells", own <= TOP_PLACED_CELLS_MAX,
                 f"{own:,} without its {spares} spare cells (at most {TOP_PLACED_CELLS_MAX:,})")


CLOCK = re.compile(r"^create_clock -name (\w+) -period ([0-9.]+) ", re.M)


def check_grade(report, constraints, grade, period):
    """core_clk at the grade's period in func mode, all other clocks as in the base files."""
    for level in PARTITIONS + (TOP,):
        for mode in ("func", "shift"):
            base = dict(CLOCK.findall(Path(need(Path(constraints) / f"{level}.{mode}.sdc")).read_text()))
            graded = dict(CLOCK.findall(Path(need(Path(constraints) / grade / f"{level}.{mode}.sdc")).read_text()))
            expected = dict(base)
            if mode == "func":
                expected["core_clk"] = f"{period:g}"
            passed = bool(graded) and graded == expected
            report.check(f"{grade} {level} {mode} clocks", passed,
                         ", ".join(f"{name} {value} ps" for name, value in sorted(graded.items()))
                         + ("" if passed else " (expected " + ", ".join(
                             f"{name} {value} ps" for name, value in sorted(expected.items())) + ")"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="folder of LEVEL/final/")
    parser.add_argument("--signoff", default="build/signoff", help="folder of LEVEL/report.json")
    parser.add_argument("--flat", default="build/checks/flat_timing/hamal_sfm",
                        help="folder of the flat timing reports, MODE.CORNER.rpt")
    parser.add_argument("--grade", help="speed grade: sign-off folders are LEVEL-GRADE")
    parser.add_argument("--period", type=float, help="the grade's core_clk period in ps")
    parser.add_argument("--part", choices=sorted(PART_TARGETS), help="derivative: sign-off folders are LEVEL-PART")
    parser.add_argument("--constraints", default="constraints", help="folder of the 1.06 GHz constraints")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if bool(args.grade) != bool(args.period):
        parser.error("--grade and --period go together")
    if args.grade and args.part:
        parser.error("--grade and --part exclude each other")
    suffix = f"-{args.grade or args.part}" if args.grade or args.part else ""
    setup_min = GRADE_FLAT_SETUP_MIN_PS if args.grade else FLAT_SETUP_MIN_PS

    report = Report()
    lines = []
    original = report.check

    def check(name, passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        original(name, passed, detail)
    report.check = check

    sizes = read_lef_sizes(args.lef)
    steps = [(level, lambda level=level: check_slvt(report, args.build, level))
             for level in PARTITIONS + (TOP,)]
    steps += [(level, lambda level=level: check_utilization(report, args.build, level, sizes))
              for level in PARTITIONS]
    steps += [(TOP, lambda: check_top_floorplan(report, args.build, sizes)),
              ("IR drop", lambda: check_ir(report, args.signoff, suffix)),
              ("flat timing", lambda: check_flat(report, args.flat, setup_min)),
              (TOP, lambda: check_top_cells(report, args.signoff, args.build, suffix))]
    if args.grade:
        steps.append(("grade clocks", lambda: check_grade(report, args.constraints, args.grade, args.period)))
    planned = dict(PART_TARGETS[args.part]["spares"]) if args.part else {}
    if args.grade:
        planned.update(GRADE_SPARES.get(args.grade, {}))
    if args.part:
        steps.append((TOP, lambda: check_part(report, args.build, sizes, PART_TARGETS[args.part])))
    steps += [(level, lambda level=level: check_spares(report, args.build, level, planned.get(level)))
              for level in PARTITIONS + (TOP,)]
    for name, step in steps:
        try:
            step()
        except (FileNotFoundError, ValueError, KeyError, AttributeError) as error:
            check(name, False, str(error))

    verdict = f"check_targets: {report.failures} checks failed" if report.failures \
        else "check_targets: all checks passed"
    lines.append(verdict)
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(verdict)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
