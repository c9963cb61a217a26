#!/usr/bin/env python3
"""Write an eqcheck job that proves a level's netlist against its RTL reference.

The work folder must already hold in/ref.v, in/ref.v.boxes, in/ref.findings and
in/stages from gatesyn ref and synthesis. The netlist is copied to in/net.v.
"""

import argparse
import pathlib
import re
import sys

# Findings under which an x of the reference may take any value.
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def module_text(text, top):
    match = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"job.py: no module {top} in the netlist")
    return match


def drop_output(text, top, port):
    match = module_text(text, top)
    header = re.sub(r"\s*\b" + re.escape(port) + r"\b\s*,?", " ", match.group(1)).rstrip().rstrip(",")
    body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", match.group(2))
    if count != 1:
        sys.exit(f"job.py: output {port} not found in {top}")
    return text[:match.start(1)] + header + ");" + body + text[match.end(2):]


def has_input(text, top, port):
    body = module_text(text, top).group(2)
    return re.search(r"\binput\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body) is not None


def rename_instances(text, register_map):
    """The prover pairs registers by name, and a spare flop keeps its own."""
    entries = [line.split() for line in register_map.read_text().splitlines() if line.strip()]
    if not entries:
        sys.exit(f"job.py: {register_map} is empty")
    for fields in entries:
        if len(fields) != 2:
            sys.exit(f"job.py: unreadable line in {register_map}: {' '.join(fields)}")
        instance, register = fields
        text, count = re.subn(r"(\b\w+\s+)" + re.escape(instance) + r"(\s*\()",
                              lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"job.py: instance {instance} found {count} times in the netlist")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--golden-netlist", type=pathlib.Path,
                        help="prove against this netlist of the level instead of the RTL reference")
    parser.add_argument("--register-map", type=pathlib.Path,
                        help="lines of 'instance register': spare flops that a change took, renamed in the copy "
                             "to the registers that they stand for")
    args = parser.parse_args()

    inputs = args.work / "in"
    for name in ("ref.v", "ref.v.boxes", "ref.findings", "stages"):
        if not (inputs / name).exists():
            sys.exit(f"job.py: {inputs / name} is missing")

    netlist = args.netlist.read_text()
    for port in args.drop_output:
        netlist = drop_output(netlist, args.top, port)
    if args.register_map:
        netlist = rename_instances(netlist, args.register_map)
    (inputs / "net.v").write_text(netlist)

    # A routed netlist against the synthesized one: both are cells, so the
    # golden holds no word cells and has no x, and the synthesis stages give
    # no hints. Copies of clock gates from the clock tree are allowed.
    if args.golden_netlist:
        golden = args.golden_netlist.read_text()
        for port in args.drop_output:
            golden = drop_output(golden, args.top, port)
        (inputs / "gold.v").write_text(golden)
        lines = [
            "input_paths:",
            "  - ['in/gold.v', 'in/ref.v.boxes']",
            "  - ['in/net.v', 'in/ref.v.boxes']",
            f"verilog_design1_top: '{args.top}'",
            f"verilog_design2_top: '{args.top}'",
            f"liberty_files: {quoted(args.liberty)}",
            "mode: replace",
            f"clock: {quoted(args.clock)}",
            f"threads: {min(args.threads, 4)}",
            f"budget_wall_s: {args.wall}",
            "report_json: 'report.json'",
            "log_file: 'eqcheck.log'",
            "cloned_gates: allow",
        ]
        if len(args.clock) > 1:
            lines.append("control_rule: off")
        if has_input(netlist, args.top, "scan_en"):
            lines.append("constants: {scan_en: 0}")
        (args.work / "job.yaml").write_text("\n".join(lines) + "\n")
        print(f"job.py: {args.work / 'job.yaml'} (golden: {args.golden_netlist})")
        return

    kinds = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & DONT_CARE_KINDS else "free"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        f"threads: {min(args.threads, 4)}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]

    # Crossings between the clocks are checked elsewhere, so the pulse guard is off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    # Scan enable is held low, so scan muxes and clock-gate test pins pass the functional path.
    if has_input(netlist, args.top, "scan_en"):
        lines.append("constants: {scan_en: 0}")

    (args.work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"job.py: {args.work / 'job.yaml'} (golden_x: {golden_x})")


if __name__ == "__main__":
    main()
