#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib
from pathlib import Path

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
CHANNEL_DENSITY_MAX = 0.70
SCAN_FLOP = re.compile(r"^DFFHQN")
SCAN_TWIN = re.compile(r"^SDFH")
CHAIN_LENGTH_MAX = 450


# DEF

def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    block = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(
            r"^\s*- (\S+) (\S+)(.*?);", block, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components.append({
            "name": name.replace("\\", ""), "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        })
    pins = {}
    if "\nPINS" in text:
        block = text[text.index("\nPINS"):text.index("END PINS")]
        for match in re.finditer(r"^\s*- (\S+) \+ NET .*?;", block, re.M | re.S):
            entry = match.group(0)
            if "+ USE POWER" in entry or "+ USE GROUND" in entry or "SPECIAL" in entry:
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
            layer = re.search(r"\+ LAYER (\w+)", entry)
            pins[match.group(1).replace("\\", "")] = {
                "x": int(place.group(1)) / units if place else None,
                "y": int(place.group(2)) / units if place else None,
                "layer": layer.group(1) if layer else None,
            }
    nets = {}
    if "\nNETS" in text:
        block = text[text.index("\nNETS"):text.index("END NETS")]
        for match in re.finditer(r"^\s*- (\S+)(.*?);", block, re.M | re.S):
            ends = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
            nets[match.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in ends]
    return {"die": die, "components": components, "pins": pins, "nets": nets}


# LEF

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


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def clock_port(layout, masters, net_of, start):
    """The input port that a clock net reaches through buffers and clock gates."""
    net, seen = start, set()
    while net and net not in seen:
        seen.add(net)
        ends = layout["nets"].get(net, [])
        ports = [pin for inst, pin in ends if inst == "PIN"]
        if ports:
            return ports[0]
        drivers = [inst for inst, pin in ends
                   if inst != "PIN" and pin in ("Y", "GCLK")]
        if not drivers:
            return None
        driver = drivers[0]
        pin = "CLK" if masters.get(driver, "").startswith("ICG") else "A"
        net = net_of.get((driver, pin))
    return None


def check_chains(layout, clock_order):
    masters = {c["name"]: c["master"] for c in layout["components"]}
    net_of = {}
    for net, ends in layout["nets"].items():
        for end in ends:
            net_of[end] = net
    flops = {name for name, master in masters.items() if SCAN_TWIN.match(master)}
    ports = sorted((int(m.group(1)) for m in (re.match(r"scan_in\[(\d+)\]$", p)
                                              for p in layout["pins"]) if m))
    results, on_chain = [], set()
    for index in ports:
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        chain, clocks, end = [], set(), None
        while net is not None and end is None:
            # the next SI or the scan_out port, through the buffers, inverters
            # and delay cells of timing repair
            found, frontier = None, [net]
            for _ in range(16):
                following = []
                for candidate in frontier:
                    ends = layout["nets"].get(candidate, [])
                    if ("PIN", f"scan_out[{index}]") in ends:
                        found = ("port", None)
                        break
                    flop = [inst for inst, pin in ends if pin == "SI" and inst in flops]
                    if flop:
                        found = ("flop", flop[0])
                        break
                    following += [net_of.get((inst, "Y")) for inst, pin in ends
                                  if pin == "A" and masters.get(inst, "").startswith(("BUF", "HB", "INV"))]
                if found or not following:
                    break
                frontier = following
            if found is None or found[1] in chain:
                net = None
            elif found[0] == "port":
                end = "port"
            else:
                chain.append(found[1])
                clocks.add(clock_port(layout, masters, net_of, net_of.get((found[1], "CLK"))))
                net = net_of.get((found[1], "QN"))
        on_chain.update(chain)
        faults = []
        if end is None:
            faults.append("does not reach its scan_out")
        if len(chain) > CHAIN_LENGTH_MAX:
            faults.append(f"over {CHAIN_LENGTH_MAX} flops")
        if len(clocks) != 1:
            faults.append("mixes clocks " + ", ".join(sorted(str(c) for c in clocks)))
        detail = f"{len(chain)} flops on {', '.join(sorted(str(c) for c in clocks)) or 'no clock'}"
        results.append((f"scan chain {index}", ("!" if faults else "") + detail
                         + (" (" + "; ".join(faults) + ")" if faults else "")))
    order = clock_order.split()
    clocks_by_chain = [r[1].lstrip("!").split(" on ")[-1].split(" (")[0] for r in results]
    ranks = [order.index(c) if c in order else len(order) for c in clocks_by_chain]
    results.append(("scan chain clocks", ("" if ranks == sorted(ranks) and "no clock" not in clocks_by_chain else "!")
                    + " then ".join(dict.fromkeys(clocks_by_chain))))
    missing = sorted(flops - on_chain)
    results.append(("scan chain coverage", ("!" if missing or not ports else "")
                    + f"{len(on_chain)} of {len(flops)} SDFH flops on {len(ports)} chains"
                    + (f", {missing[0]} ... left out" if missing else "")))
    return results


def tcl_value(text, name):
    match = re.search(r"set " + name + r" (\{.*?\}|\S+)\s*$", text, re.M)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="folder written by flow/floorplan.py")
    parser.add_argument("--config", nargs="+", required=True,
                        help="the level's config.mk, then the variant's settings")
    parser.add_argument("--limits", required=True, help="the level's signoff limits")
    parser.add_argument("--scan-skip", default="stage1")
    parser.add_argument("--scan-clocks", default="core_clk ring_clk",
                        help="clock ports, chains numbered in this order")
    args = parser.parse_args()

    report = Report()
    layout = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    plan = Path(args.plan)
    x1, y1, x2, y2 = layout["die"]
    core_area = (x2 - x1) * (y2 - y1)

    # utilization: cells, taps and macros over the core
    missing = sorted({c["master"] for c in layout["components"] if c["master"] not in sizes})
    report.check("views", not missing, "every master has a LEF size" if not missing
                 else "no size for " + ", ".join(missing[:5]))
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
               for c in layout["components"] if c["master"] in sizes)
    utilization = area / core_area
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2%} of {core_area:.0f} um2 (target {UTILIZATION:.0%} "
                 f"within {UTILIZATION_TOLERANCE:.0%})")

    unplaced = [c["name"] for c in layout["components"] if c["status"] == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(unplaced)} instances unplaced")

    # macros: slots and orientations from the floorplan
    macros_tcl = (plan / "macros.tcl").read_text()
    slots = {}
    for master, entries in re.findall(r"dict set macro_slots (\S+) \{(.*)\}", macros_tcl):
        slots[master] = [tuple(s.split()) for s in re.findall(r"\{([^{}]+)\}", entries)]
    for master, wanted in slots.items():
        placed = sorted((c for c in layout["components"] if c["master"] == master),
                        key=lambda c: [int(t) if t.isdigit() else t
                                       for t in re.split(r"(\d+)", c["name"])])
        ok = len(placed) == len(wanted)
        faults = []
        for component, (x, y, orient) in zip(placed, wanted):
            if component["status"] not in ("FIXED", "FIRM"):
                faults.append(f"{component['name']} not fixed")
            if component["orient"] != {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}[orient]:
                faults.append(f"{component['name']} {component['orient']} for {orient}")
            if abs(component["x"] - float(x)) > 0.5 or abs(component["y"] - float(y)) > 0.5:
                faults.append(f"{component['name']} at ({component['x']}, {component['y']})")
        report.check(f"macros {master}", ok and not faults,
                     f"{len(placed)} placed in their slots and orientations" if ok and not faults
                     else "; ".join(faults[:4]) or f"{len(placed)} for {len(wanted)} slots")

    # keep-outs: walker channels hold no macro and stay under the density cap
    channels = [tuple(float(v) for v in c.split())
                for c in re.findall(r"\{([\d. ]+)\}", tcl_value(macros_tcl, "walker_channels") or "")]
    for index, (cx1, cy1, cx2, cy2) in enumerate(channels):
        cell_area = 0.0
        intruders = []
        for c in layout["components"]:
            if c["master"] not in sizes or c["x"] is None:
                continue
            width, height = sizes[c["master"]]
            if c["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            if c["master"] in slots:
                if c["x"] < cx2 and c["x"] + width > cx1 and c["y"] < cy2 and c["y"] + height > cy1:
                    intruders.append(c["name"])
                continue
            centre_x, centre_y = c["x"] + width / 2, c["y"] + height / 2
            if cx1 <= centre_x < cx2 and cy1 <= centre_y < cy2:
                cell_area += width * height
        density = cell_area / ((cx2 - cx1) * (cy2 - cy1))
        report.check(f"walker channel {index}",
                     not intruders and density < CHANNEL_DENSITY_MAX,
                     f"{cx2 - cx1:.2f} um wide, density {density:.1%} (under {CHANNEL_DENSITY_MAX:.0%})"
                     + (f", macro {intruders[0]} inside" if intruders else ""))

    # pin sides
    pins_tcl = (plan / "pins.tcl").read_text()
    for side, names in re.findall(r"dict set pin_sides (\w+) \{(.*)\}", pins_tcl):
        wrong = []
        for name in names.split():
            pin = layout["pins"].get(name)
            if pin is None or pin["x"] is None:
                wrong.append(f"{name} unplaced")
                continue
            edge = {"left": abs(pin["x"] - x1) < 1.0, "right": abs(pin["x"] - x2) < 1.0,
                    "bottom": abs(pin["y"] - y1) < 1.0, "top": abs(pin["y"] - y2) < 1.0}[side]
            if not edge:
                wrong.append(f"{name} at ({pin['x']}, {pin['y']})")
        report.check(f"pins {side}", not wrong,
                     f"{len(names.split())} pins on the {side} edge" if not wrong
                     else f"{len(wrong)} off the {side} edge: " + ", ".join(wrong[:3]))

    # scan flops
    plain = [c["name"] for c in layout["components"]
             if SCAN_FLOP.match(c["master"]) and args.scan_skip not in c["name"]]
    scan = sum(1 for c in layout["components"] if SCAN_TWIN.match(c["master"]))
    report.check("scan flops", not plain and scan > 0,
                 f"{scan} SDFH flops, {len(plain)} plain flops outside synchronizers"
                 + (f" ({plain[0]} ...)" if plain else ""))

    # scan chains: each scan_in reaches its scan_out through SDFH flops of one
    # clock, and every SDFH flop is on exactly one chain
    if layout["nets"]:
        for name, detail in check_chains(layout, args.scan_clocks):
            report.check(name, detail is None or not detail.startswith("!"),
                         detail.lstrip("!") if detail else "")

    # routing layers
    # Take the wanted layer from the sign-off limits, because a layer read
    # from the settings under test is only compared with itself.
    with open(args.limits, "rb") as stream:
        top_layer = tomllib.load(stream).get("routing", {}).get("top_layer")
    layer, source = None, None
    for path in args.config:
        for value in re.findall(r"^(?:override\s+)?export MAX_ROUTING_LAYER\s*:?=\s*(\S+)",
                                Path(path).read_text(), re.M):
            layer, source = value, path
    if top_layer is None:
        report.check("routing layers", False, f"no routing top_layer in {args.limits}")
        report.check("pin layers", False, f"no routing top_layer in {args.limits}")
    else:
        report.check("routing layers", layer == top_layer,
                     f"MAX_ROUTING_LAYER {layer or 'unset'}" + (f" in {source}" if source else "")
                     + f" (wanted {top_layer})")
        signal_pins = [n for n, p in layout["pins"].items()
                       if p["layer"] and int(p["layer"][1:]) > int(top_layer[1:])]
        report.check("pin layers", not signal_pins,
                     f"every signal pin at or below {top_layer}" if not signal_pins
                     else f"{len(signal_pins)} pins above {top_layer}")

    if report.failures:
        print(f"check_floorplan: {report.failures} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
