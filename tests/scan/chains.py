#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

PARTITIONS = {"hamal_sfm": [("hamal_lane", "u_lane0"), ("hamal_lane", "u_lane1"),
                            ("hamal_lane", "u_lane2"), ("hamal_lane", "u_lane3"),
                            ("hamal_composer", "u_composer")]}
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")


# NETLIST

def read_module(path, name):
    if not Path(path).is_file():
        raise SystemExit(f"missing {path}")
    text = Path(path).read_text()
    match = re.search(r"^module\s+" + re.escape(name) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no module {name} in {path}")
    body = match.group(1)
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        inputs.update(word.strip() for word in declaration.split(","))
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s*scan_in\s*;", body, re.M)
    if not width:
        raise SystemExit(f"no scan_in bus in {name}")
    scan_width = int(width.group(1)) + 1
    instances = []
    for statement in body.split(";"):
        found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, instance, connections = found.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", connections)}
        instances.append((cell, instance.lstrip("\\"), pins))
    return inputs, instances, scan_width


def flops_by_clock(path, module):
    """SDFH flops of a module counted by the clock input that drives them."""
    inputs, instances, _ = read_module(path, module)
    drivers = {}
    for cell, name, pins in instances:
        for pin in ("Y", "GCLK"):
            if pins.get(pin):
                drivers[pins[pin]] = (cell, pins)
    counts, unknown = {}, []
    for cell, name, pins in instances:
        if not SCAN_FLOP.match(cell):
            continue
        net, seen = pins.get("CLK", ""), set()
        while net and net not in inputs and net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                net = ""
            elif CLOCK_GATE.match(driver[0]):
                net = driver[1].get("CLK", "")
            elif CLOCK_BUFFER.match(driver[0]):
                net = driver[1].get("A", "")
            else:
                net = ""
        if net in inputs:
            counts[net] = counts.get(net, 0) + 1
        else:
            unknown.append(name)
    return counts, unknown


def scan_ports(path, module):
    return read_module(path, module)[2]


def chain_plan(config):
    match = re.search(r"^export SCAN_CHAINS\s*=\s*(.+)$", Path(config).read_text(), re.M)
    if not match:
        raise SystemExit(f"no SCAN_CHAINS in {config}")
    words = match.group(1).split()
    return [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]


def expected_chains(level, build, flow):
    """Chains of one level in port order: (owner, clock, first, count, flops, module)."""
    groups = []
    for module, instance in PARTITIONS.get(level, []):
        for owner, clock, _, count, flops, _ in expected_chains(module, build, flow):
            groups.append((f"{instance} {clock}", clock, None, count, flops, module))
    counts, unknown = flops_by_clock(Path(build) / level / "final" / "final.v", level)
    if unknown:
        raise SystemExit(f"{level}: no clock port found for {len(unknown)} scan flops ({unknown[0]} ...)")
    plan = chain_plan(Path(flow) / level / "config.mk")
    for clock in counts:
        if clock not in dict(plan):
            raise SystemExit(f"{level}: {counts[clock]} scan flops on {clock}, which has no chains")
    for clock, count in plan:
        groups.append((f"{level} {clock}", clock, None, count, counts.get(clock, 0), level))
    first = 0
    ordered = []
    for owner, clock, _, count, flops, module in groups:
        ordered.append((owner, clock, first, count, flops, module))
        first += count
    return ordered


def read_lengths(items):
    """LEVEL=FILE pairs: a level's chain lengths after an ECO, one 'chain length' line each."""
    lengths = {}
    for item in items:
        level, _, path = item.partition("=")
        if not path or not Path(path).is_file():
            raise SystemExit(f"no chain lengths in {item}")
        rows = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
        if any(len(row) != 2 or not row[0].isdigit() or not row[1].isdigit() for row in rows):
            raise SystemExit(f"unreadable chain lengths in {path}")
        lengths[level] = [int(length) for _, length in sorted((int(c), l) for c, l in rows)]
    return lengths


# RESULTS

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", help="the simulator's output")
    parser.add_argument("--count", action="store_true", help="print the number of chains and stop")
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--report")
    parser.add_argument("--lengths", action="append", default=[],
                        help="LEVEL=FILE: that level's chains have exactly these lengths")
    args = parser.parse_args()
    lengths = read_lengths(args.lengths)

    ports = scan_ports(Path(args.build) / args.level / "final" / "final.v", args.level)
    if args.count:
        print(ports)
        return
    if not args.log or not args.report:
        parser.error("--log and --report are needed")

    lines = []
    failures = 0
    groups = expected_chains(args.level, args.build, args.flow)
    total = sum(group[3] for group in groups)
    if total != ports:
        lines.append(f"FAIL the settings ask for {total} chains, and the netlist has {ports} scan ports")
        failures += 1
    log = Path(args.log).read_text()
    measured = {int(index): int(length) for index, length in
                re.findall(r"^SCAN chain (\d+) length (\d+)$", log, re.M)}
    for line in re.findall(r"^SCAN chain .*$", log, re.M):
        if not re.match(r"^SCAN chain \d+ length \d+$", line):
            lines.append(f"FAIL {line[5:]}")
            failures += 1
    if not re.search(rf"^SCAN PASS {ports} chains$", log, re.M):
        lines.append(f"FAIL the simulation did not pass {ports} chains")
        failures += 1

    # Chains of one clock share its flops in bands of equal size, unless an
    # ECO's table gives each chain's length.
    lines.append(f"{'chain':>5}  {'length':>6}  {'expected':>9}  group")
    offsets = {}
    for owner, clock, first, count, flops, module in groups:
        offset = offsets.get(owner.split()[0], 0)
        offsets[owner.split()[0]] = offset + count
        table = lengths.get(module)
        if table is not None and len(table) < offset + count:
            raise SystemExit(f"the chain lengths of {module} have {len(table)} rows")
        lengths_measured = [measured.get(index) for index in range(first, first + count)]
        for step, (index, length) in enumerate(zip(range(first, first + count), lengths_measured)):
            if table is not None:
                shortest = longest = table[offset + step]
            else:
                shortest, longest = flops // count, -(-flops // count)
            fault = length is None or not shortest <= length <= longest
            failures += fault
            expected = f"{shortest}" if shortest == longest else f"{shortest}-{longest}"
            lines.append(f"{index:>5}  {'none' if length is None else length:>6}  {expected:>9}  {owner}"
                         + ("  FAIL" if fault else ""))
        if None not in lengths_measured and sum(lengths_measured) != flops:
            lines.append(f"FAIL {owner}: {sum(lengths_measured)} flops on its chains, {flops} in the netlist")
            failures += 1

    lines.append(f"{'FAIL' if failures else 'PASS'} {args.level}: {ports} chains, {failures} faults")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
