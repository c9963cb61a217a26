#!/usr/bin/env python3

import argparse
import sys
from collections import Counter

PARTITIONS = ("u_lane", "u_composer")


def side(pin, start):
    if "/" not in pin:
        return "port"
    instance, name = pin.rsplit("/", 1)
    if instance.startswith(PARTITIONS) and "." not in instance:
        return "partition"
    if start:
        return "register"
    return "register SI" if name == "SI" else "register D"


def path_class(first, last):
    start = side(first, True)
    end = side(last, False)
    if start == "register" and end == "register D" and first.rsplit("/", 1)[0] == last.rsplit("/", 1)[0]:
        return "register to itself"
    return f"{start} to {end}"


def read(path):
    paths = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"{path}: cannot read '{line.strip()}'")
        name, first, last, slack, hold_delay = fields
        paths[name] = (first, last, float(slack), float(hold_delay))
    return paths


def main():
    parser = argparse.ArgumentParser(description="sort hold cells by the path they guard")
    parser.add_argument("tables", nargs="+", help="hold_cells.tcl output, one a corner")
    parser.add_argument("--margin", type=float, default=8.0,
                        help="slack in ps that a path must keep without its hold cells to count as spare")
    args = parser.parse_args()

    corners = [read(path) for path in args.tables]
    names = set(corners[0])
    if any(set(corner) != names for corner in corners):
        sys.exit("the tables name different cells")

    cells = Counter()
    spare = Counter()
    for name in names:
        first, last, _, _ = corners[0][name]
        kind = path_class(first, last)
        cells[kind] += 1
        if all(corner[name][2] - corner[name][3] >= args.margin for corner in corners):
            spare[kind] += 1

    print(f"{'path':34s}{'cells':>8s}{'spare':>8s}{'needed':>8s}")
    for kind, count in cells.most_common():
        print(f"{kind:34s}{count:8d}{spare[kind]:8d}{count - spare[kind]:8d}")
    total = sum(cells.values())
    total_spare = sum(spare.values())
    print(f"{'all':34s}{total:8d}{total_spare:8d}{total - total_spare:8d}")


if __name__ == "__main__":
    main()
