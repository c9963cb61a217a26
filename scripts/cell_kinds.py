#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

# Kinds in the order of the table. The layout's own cells are told by the
# instance names that the flow gives them, the rest by their master.
KINDS = [
    "logic",
    "flops",
    "hold buffers and delay cells",
    "repeaters",
    "clock tree",
    "ties",
    "spares",
]
OUTSIDE = ["taps", "fill and decap", "macros and partitions"]

REPEATER_NAMES = re.compile(
    r"^(load_slew|rebuffer|max_cap|max_length|wire|split|input|output|scan_en_buffer|scan_out_buffer)")
FLOP_MASTERS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")


def kind(name, master):
    if re.match(r"^(FILLER|DECAP)", master):
        return "fill and decap"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("hamal_", "fakeram")):
        return "macros and partitions"
    if name.lstrip("\\").startswith("spare_"):
        return "spares"
    if master.startswith("TIE"):
        return "ties"
    if name.startswith(("clkbuf", "clkload", "clkinv")) or master.startswith("ICG"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers and delay cells"
    if REPEATER_NAMES.match(name):
        return "repeaters"
    if FLOP_MASTERS.match(master):
        return "flops"
    return "logic"


def def_cells(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        yield match.group(1), match.group(2)


def verilog_cells(path):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for line in open(path):
        match = re.match(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(", line)
        if match and match.group(1) not in keywords:
            yield match.group(2), match.group(1)


def main():
    parser = argparse.ArgumentParser(description="count a netlist's or layout's cells by kind")
    parser.add_argument("files", nargs="+", help="DEF or Verilog files, one column each")
    parser.add_argument("--names", nargs="+", help="column names")
    args = parser.parse_args()
    names = args.names or args.files
    if len(names) != len(args.files):
        sys.exit("one name for each file")

    counts = []
    masters = []
    for path in args.files:
        cells = def_cells(path) if path.endswith(".def") else verilog_cells(path)
        count = Counter()
        by_master = Counter()
        for name, master in cells:
            cell_kind = kind(name, master)
            count[cell_kind] += 1
            by_master[(cell_kind, re.sub(r"_ASAP7.*", "", master))] += 1
        counts.append(count)
        masters.append(by_master)

    width = max(len(kind) for kind in KINDS + OUTSIDE) + 2
    print("kind".ljust(width) + "".join(name.rjust(14) for name in names))
    for row in KINDS:
        print(row.ljust(width) + "".join(f"{count[row]:14,d}" for count in counts))
    print("placed cells".ljust(width) + "".join(f"{sum(count[k] for k in KINDS):14,d}" for count in counts))
    for row in OUTSIDE:
        print(row.ljust(width) + "".join(f"{count[row]:14,d}" for count in counts))

    for name, by_master in zip(names, masters):
        print(f"\nmasters in {name}")
        for row in KINDS:
            top = [item for item in by_master.most_common() if item[0][0] == row][:6]
            print(f"  {row}: " + ", ".join(f"{master} {number}" for (_, master), number in top))


if __name__ == "__main__":
    main()
