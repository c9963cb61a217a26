#!/usr/bin/env python3
"""Finds where the delimiter change joins the routed base lane.

Reads the base lane's final netlist and writes a Tcl file for the ECO script:
for each walker and entry bit, the net that carries the 16:1 select of that
bit from the SRAM read data, with its polarity, and for each walker pair the
address-stage class flops that the pair's select-stage copy is loaded from.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

ENTRY_BITS = 8
CLASS_BITS = 5
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "fakeram", "TIE")
PASS_THROUGH = re.compile(r"^(BUF|HB)")


# NETLIST

def read_netlist(path):
    text = Path(path).read_text()
    cells, drivers, loads, inputs_of, outputs_of = {}, {}, {}, {}, {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if cell in ("module", "wire", "input", "output", "inout", "assign", "reg"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        inputs_of[name], outputs_of[name] = [], []
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            expression = expression.strip()
            nets = [n.strip() for n in expression[1:-1].split(",")] if expression.startswith("{") else [expression]
            for position, net in enumerate(nets):
                net = net.lstrip("\\").strip()
                if not net:
                    continue
                pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin_name)
                    outputs_of[name].append((pin_name, net))
                else:
                    loads.setdefault(net, []).append((name, pin_name))
                    inputs_of[name].append((pin_name, net))
    return cells, drivers, loads, inputs_of, outputs_of


def read_functions(library_files):
    functions = {}
    for path in library_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                functions[(cell, pin)] = function
    return functions


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"values['{m.group(1)}']", expression)
    return bool(eval(expression))


# CONES

class Netlist:
    def __init__(self, path, functions):
        self.cells, self.drivers, self.loads, self.inputs_of, self.outputs_of = read_netlist(path)
        self.functions = functions
        self.support_cache = {}

    def is_sequential(self, instance):
        return self.cells[instance].startswith(SEQUENTIAL)

    def support(self, net):
        if net in self.support_cache:
            return self.support_cache[net]
        driver = self.drivers.get(net)
        if driver is None or self.is_sequential(driver[0]):
            result = frozenset([net])
        else:
            result = frozenset().union(*[self.support(n) for _, n in self.inputs_of[driver[0]]])
        self.support_cache[net] = result
        return result

    def value(self, net, leaves, cache):
        if net in leaves:
            return leaves[net]
        if net in cache:
            return cache[net]
        instance, pin = self.drivers[net]
        cell = self.cells[instance]
        function = self.functions.get((cell, pin))
        if function is None:
            raise SystemExit(f"no function for {cell}/{pin}")
        values = {p: self.value(n, leaves, cache) for p, n in self.inputs_of[instance]}
        cache[net] = evaluate(function, values)
        return cache[net]

    def flop_output(self, instance):
        outputs = dict(self.outputs_of.get(instance, []))
        if "QN" not in outputs:
            raise SystemExit(f"no QN net on {instance}")
        return outputs["QN"]


def find_flop(netlist, pattern):
    found = [name for name in netlist.cells if re.fullmatch(pattern, name)]
    if len(found) != 1:
        raise SystemExit(f"{len(found)} flops match {pattern}")
    return found[0]


def entry_roots(netlist, walker, bit, select_nets):
    macro = f"g_walker[{walker}].u_walker.u_table.u_macro"
    outputs = dict(netlist.outputs_of[macro])
    columns = [outputs[f"rd_out[{16 * bit + c}]"] for c in range(16)]
    wanted = frozenset(columns) | frozenset(select_nets)

    # every net downstream of the columns whose cone is exactly the select
    candidates, seen, front = [], set(), list(columns)
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        support = netlist.support(net)
        if support == wanted:
            candidates.append(net)
        for instance, _ in netlist.loads.get(net, []):
            if netlist.is_sequential(instance):
                continue
            front.extend(n for _, n in netlist.outputs_of[instance])

    # Class 0 selects column 0: the select flops hold the class inverted.
    def polarity(net):
        results = []
        for column_value in (True, False):
            leaves = {n: not column_value for n in columns}
            leaves[columns[0]] = column_value
            leaves.update({n: True for n in select_nets})
            results.append(netlist.value(net, leaves, {}))
        if results == [True, False]:
            return "true"
        if results == [False, True]:
            return "inverted"
        raise SystemExit(f"walker {walker} bit {bit}: {net} is no select of the columns")

    def full_check(net, sense):
        for class_value in range(16):
            for column in range(16):
                leaves = {n: c == column for c, n in enumerate(columns)}
                leaves.update({n: not (class_value >> i) & 1 for i, n in enumerate(select_nets)})
                expected = class_value == column
                if netlist.value(net, leaves, {}) != (expected if sense == "true" else not expected):
                    raise SystemExit(f"walker {walker} bit {bit}: {net} differs from the select at class {class_value}")

    # Roots: candidates not driven through a buffer from another candidate.
    roots = []
    for net in candidates:
        instance, _ = netlist.drivers[net]
        inputs = [n for _, n in netlist.inputs_of[instance]]
        if PASS_THROUGH.match(netlist.cells[instance]) and inputs and inputs[0] in candidates:
            continue
        if re.match(r"^INV", netlist.cells[instance]) and inputs and inputs[0] in candidates:
            continue
        sense = polarity(net)
        full_check(net, sense)
        roots.append((net, sense))
    if not roots:
        raise SystemExit(f"walker {walker} bit {bit}: no net carries the select")
    return roots


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    netlist = Netlist(args.netlist, read_functions(args.liberty))
    lines = []

    # one SRAM a walker, in pairs
    walkers = sum(1 for cell in netlist.cells.values() if cell == "fakeram_256x128")
    if walkers not in (6, 8):
        raise SystemExit(f"{walkers} walker SRAMs in {args.netlist}, 6 or 8 expected")
    lines.append(f"set eco_walkers {walkers}")

    # Pair p's copies sit at the top of the flattened vectors: select_class
    # bits 4 * (P - 1 - p) and up, address_class bits 5 * (P - 1 - p) and up,
    # for P pairs. Each select flop is checked to load from its address flop.
    pairs = walkers // 2
    for pair in range(pairs):
        select_flops = [find_flop(netlist, rf"u_class_stage\.select_class\[{4 * (pairs - 1 - pair) + i}\]\$\w+")
                        for i in range(4)]
        address_flops = [find_flop(netlist, rf"u_class_stage\.address_class\[{CLASS_BITS * (pairs - 1 - pair) + i}\]\$\w+")
                         for i in range(CLASS_BITS)]
        for select, address in zip(select_flops, address_flops):
            data = dict(netlist.inputs_of[select])["D"]
            if netlist.support(data) != frozenset([netlist.flop_output(address)]):
                raise SystemExit(f"{select} does not load from {address}")
        lines.append(f"set eco_address_flops({pair}) {{{' '.join('{' + f + '}' for f in address_flops)}}}")

        select_nets = [netlist.flop_output(f) for f in select_flops]
        for walker in (2 * pair, 2 * pair + 1):
            for bit in range(ENTRY_BITS):
                roots = entry_roots(netlist, walker, bit, select_nets)
                entries = " ".join(f"{{{{{net}}} {sense}}}" for net, sense in roots)
                lines.append(f"set eco_entry({walker},{bit}) {{{entries}}}")

    Path(args.out).write_text("# generated by eco/delimiter_points.py from the base lane's final netlist\n"
                              + "\n".join(lines) + "\n")
    print(f"{len(lines)} lines in {args.out}")


if __name__ == "__main__":
    main()
