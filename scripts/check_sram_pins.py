#!/usr/bin/env python3

import argparse
import math
import re
import sys
from pathlib import Path

SRAM_MACROS = ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"]
WIRE_STARTS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}


class CheckError(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path.read_text(errors="replace")


# LEF PIN SHAPES
def read_macros(lef_paths, names):
    """Signal pin rectangles of each named macro, in microns, relative to its origin."""
    macros = {}
    for lef_path in lef_paths:
        macro = None
        pin = None
        layer = None
        for line in read_text(lef_path, "LEF").splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO" and len(words) > 1:
                macro = None
                if words[1] in names:
                    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
            elif macro is None:
                continue
            elif keyword == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and pin is None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"use": "SIGNAL", "direction": "INPUT", "shapes": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1]
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and keyword == "LAYER":
                layer = words[1]
            elif pin is not None and keyword == "RECT":
                values = [float(word) for word in words[1:5]]
                pin["shapes"].append((layer, *values))
            elif pin is not None and keyword == "POLYGON":
                values = [float(word) for word in words[1:] if word != ";"]
                xs, ys = values[0::2], values[1::2]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif pin is not None and keyword == "END" and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif pin is None and keyword == "END" and len(words) > 1 and words[1] in macros:
                macro = None
    for name in names:
        if name not in macros or macros[name]["size"] is None:
            raise CheckError(f"no LEF view of {name}")
        pins = macros[name]["pins"]
        for pin_name in [pin_name for pin_name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]:
            del pins[pin_name]
        for pin_name, pin in pins.items():
            if not pin["shapes"]:
                raise CheckError(f"{name} pin {pin_name} has no shape in its LEF")
    return macros


# PLACEMENT TRANSFORM
def place_rect(rect, orient, origin, width, height):
    """Maps a rectangle in the macro's frame (DBU) into the design for a DEF orientation."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    mapped = []
    for x, y in corners:
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            raise CheckError(f"unknown orientation {orient}")
        mapped.append((origin[0] + point[0], origin[1] + point[1]))
    (ax, ay), (bx, by) = mapped
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# DEF
def def_statements(text, section, path):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"no {section} section in {path}")
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if statement:
            if not statement.startswith("-"):
                raise CheckError(f"unparsed {section} statement in {path}: {statement[:80]}")
            yield statement


def read_instances(text, path, macros):
    instances = {}
    for statement in def_statements(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[2] not in macros:
            continue
        placement = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not placement:
            raise CheckError(f"SRAM {words[1]} is not placed in {path}")
        x, y, orient = placement.groups()
        instances[words[1]] = {"macro": words[2], "origin": (int(x), int(y)), "orient": orient}
    return instances


def via_layers(name, layer):
    match = re.match(r"VIA(\d)(\d)", name, re.I)
    if match:
        return [f"M{match.group(1)}", f"M{match.group(2)}"]
    return [layer]


def wire_shapes(routing):
    """Wire centerlines, via points and patches of one net's routing, as (layer, x1, y1, x2, y2)."""
    shapes = []
    tokens = routing.split()
    index = 0
    layer = None
    last = None
    virtual = False
    while index < len(tokens):
        token = tokens[index]
        if token in WIRE_STARTS:
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and not virtual:
                shapes.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            else:
                shapes.append((layer, x, y, x, y))
            last = (x, y)
            virtual = False
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:end])
            shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index = end + 1
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token in ("TAPER", "+"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE", "USE", "WEIGHT", "SOURCE", "NONDEFAULTRULE"):
            index += 2
        elif re.fullmatch(r"-?\d+", token):
            index += 1
        else:
            for via_layer in via_layers(token, layer):
                shapes.append((via_layer, last[0], last[1], last[0], last[1]))
            index += 1
    return shapes


def read_pin_nets(text, path, instances):
    """For every SRAM instance pin named in NETS, the net, its other terminals and its wire shapes."""
    pin_nets = {}
    for statement in def_statements(text, "NETS", path):
        split = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
        header = statement[:split.start()] if split else statement
        header = header.split(" + ")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
        touched = [(instance, pin) for instance, pin in connections if instance in instances]
        if not touched:
            continue
        net = statement.split()[1]
        shapes = wire_shapes(statement[split.start():]) if split else []
        for key in touched:
            pin_nets[key] = (net, len(connections) - 1, shapes)
    return pin_nets


# ROUTER REPORT AND LOG
def read_markers(path):
    """Violation markers as (type, x1, y1, x2, y2, layer) in microns."""
    markers = []
    number = r"(-?\d+(?:\.\d*)?)"
    box = re.compile(rf"bbox\s*=\s*\(\s*{number}\s*,\s*{number}\s*\)\s*-\s*\(\s*{number}\s*,\s*{number}\s*\)\s*on Layer\s+(\S+)")
    kind = None
    for line_number, line in enumerate(read_text(path, "router violation report").splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("violation type:"):
            if kind is not None:
                raise CheckError(f"{path}:{line_number}: marker '{kind}' has no bbox")
            kind = line.split(":", 1)[1].strip()
        elif re.match(r"(srcs|comment|congestion information):", line):
            if kind is None:
                raise CheckError(f"{path}:{line_number}: unparsed line: {line[:80]}")
        elif box.match(line):
            if kind is None:
                raise CheckError(f"{path}:{line_number}: bbox without a violation type")
            x1, y1, x2, y2, layer = box.match(line).groups()
            markers.append((kind, float(x1), float(y1), float(x2), float(y2), layer))
            kind = None
        else:
            raise CheckError(f"{path}:{line_number}: unparsed line: {line[:80]}")
    if kind is not None:
        raise CheckError(f"{path}: last marker '{kind}' has no bbox")
    return markers


def final_violations(path):
    """Violation count of the router's last iteration, read up to its completion message."""
    lines = read_text(path, "route log").splitlines()
    done = [index for index, line in enumerate(lines) if "Complete detail routing" in line]
    if not done:
        raise CheckError(f"{path}: the detailed route never completed")
    counts = [re.search(r"Number of violations = (\d+)", line) for line in lines[:done[-1]]]
    counts = [int(match.group(1)) for match in counts if match]
    if not counts:
        raise CheckError(f"{path}: no violation count before the route completed")
    return counts[-1], len(counts)


def gap(first, second):
    dx = max(0.0, first[0] - second[2], second[0] - first[2])
    dy = max(0.0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# CHECK
def check(args):
    lines = [f"level {args.level}", f"def {args.def_path}", f"report {args.drc}", f"log {args.log}"]
    failures = []

    count, iterations = final_violations(args.log)
    markers = read_markers(args.drc)
    lines.append(f"router: {count} violations after {iterations} counts in the log, {len(markers)} markers in the report")
    if count != 0:
        failures.append(f"the router ended with {count} violations")
    if count == 0 and markers:
        failures.append(f"the log ends at 0 violations but the report holds {len(markers)} markers")

    macros = read_macros(args.lef, args.macros)
    text = read_text(args.def_path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"no UNITS in {args.def_path}")
    dbu = int(units.group(1))
    instances = read_instances(text, args.def_path, macros)
    pin_nets = read_pin_nets(text, args.def_path, instances)
    del text
    if not instances:
        failures.append(f"no instance of {', '.join(args.macros)} in the DEF")

    lines.append(f"markers counted within {args.distance} um of a pin shape")
    lines.append("")
    lines.append(f"{'instance':58} {'macro':18} {'pins':>5} {'listed':>6} {'unloaded':>8} {'routed':>6} {'markers':>7}")
    totals = [0, 0, 0, 0, 0]
    for name in sorted(instances):
        instance = instances[name]
        macro = macros[instance["macro"]]
        width = round(macro["size"][0] * dbu)
        height = round(macro["size"][1] * dbu)
        origin_x, origin_y = macro["origin"]
        shown = name.replace("\\", "")
        listed = unloaded = routed = 0
        nearest = {}
        outline = [value / dbu for value in place_rect((0, 0, width, height), instance["orient"], instance["origin"], width, height)]
        nearby = [(index, marker) for index, marker in enumerate(markers) if gap(outline, marker[1:5]) <= args.distance]
        for pin_name, pin in sorted(macro["pins"].items()):
            rects = []
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                frame = [round((value + shift) * dbu) for value, shift in
                         ((x1, origin_x), (y1, origin_y), (x2, origin_x), (y2, origin_y))]
                rects.append((layer, place_rect(frame, instance["orient"], instance["origin"], width, height)))
            net = pin_nets.get((name, pin_name))
            if net is None:
                failures.append(f"{shown} {pin_name}: no net in NETS")
            else:
                listed += 1
                net_name, others, shapes = net

                # A read bit that the logic never uses keeps a one-pin net with
                # no wire, so it is counted apart rather than failed. An input
                # in that state floats and fails.
                if others == 0 and pin["direction"] == "OUTPUT" and not shapes:
                    unloaded += 1
                elif others == 0:
                    failures.append(f"{shown} {pin_name}: net {net_name} has no other terminal")
                elif not shapes:
                    failures.append(f"{shown} {pin_name}: net {net_name} has no routing")
                elif any(layer == shape[0] and overlaps(rect, shape[1:]) for layer, rect in rects for shape in shapes):
                    routed += 1
                else:
                    failures.append(f"{shown} {pin_name}: no wire of net {net_name} touches the pin")
            for index, marker in nearby:
                distance = min(gap([value / dbu for value in rect], marker[1:5]) for _, rect in rects)
                if distance <= args.distance and (index not in nearest or distance < nearest[index][0]):
                    nearest[index] = (distance, pin_name)
        for index, (distance, pin_name) in sorted(nearest.items()):
            kind, x1, y1, x2, y2, layer = markers[index]
            failures.append(f"{shown} {pin_name}: {kind} on {layer} at ({x1}, {y1}) - ({x2}, {y2}), {distance:.3f} um from the pin")
        near = len(nearest)
        pins = len(macro["pins"])
        lines.append(f"{shown:58} {instance['macro']:18} {pins:5} {listed:6} {unloaded:8} {routed:6} {near:7}")
        for total, value in enumerate((pins, listed, unloaded, routed, near)):
            totals[total] += value
    lines.append(f"{'total ' + str(len(instances)) + ' instances':58} {'':18} " + " ".join(
        f"{value:{width}}" for value, width in zip(totals, (5, 6, 8, 6, 7))))
    lines.append("")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--drc", required=True, help="router violation report")
    parser.add_argument("--log", required=True, help="log of the detailed route")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", default=SRAM_MACROS)
    parser.add_argument("--distance", type=float, default=1.0, help="um from a pin shape")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines, failures = check(args)
    except (CheckError, ValueError, IndexError) as error:
        lines, failures = [f"level {args.level}"], [f"cannot check: {error}"]
    listed_failures = failures[:50]
    lines += [f"FAIL {failure}" for failure in listed_failures]
    if len(failures) > len(listed_failures):
        lines.append(f"FAIL and {len(failures) - len(listed_failures)} more")
    lines.append("FAIL" if failures else "PASS")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
