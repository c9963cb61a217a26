#!/usr/bin/env python3
"""Compares the power grid and the macro placements of two DEFs of one block."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no {name} section in {path}")
    return match.group(1)


def grid_shapes(text, path):
    """Every special wire and via of every supply net, as a multiset of strings."""
    shapes = Counter()
    for statement in section(text, "SPECIALNETS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit(f"unparsed special net statement in {path}: {statement.strip()[:80]}")
        net = words[1]
        body = " ".join(words[2:])
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", body):
            part = re.sub(r"\+\s*(USE|SOURCE)\s+\S+", "", part).strip()
            if part and not part.startswith("("):
                shapes[(net, part)] += 1
    return shapes


def macro_places(text, path, masters):
    places = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        if not any(re.fullmatch(pattern, words[2]) for pattern in masters):
            continue
        placement = re.search(r"\+\s*(FIXED|PLACED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not placement:
            raise SystemExit(f"macro {words[1]} has no placement in {path}")
        places[words[1]] = (words[2],) + placement.groups()[1:]
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--macros", nargs="+", default=["fakeram.*"], help="master name patterns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    texts = {}
    for key in ("base", "changed"):
        path = getattr(args, key)
        if not Path(path).is_file():
            raise SystemExit(f"missing {path}")
        texts[key] = Path(path).read_text()

    lines = []
    failures = 0

    base, changed = grid_shapes(texts["base"], args.base), grid_shapes(texts["changed"], args.changed)
    if not base:
        raise SystemExit(f"no supply shapes in {args.base}")
    missing, added = base - changed, changed - base
    lines.append(f"grid shapes: {sum(base.values())} in the base, {sum(changed.values())} in the change, "
                 f"{sum(missing.values())} missing, {sum(added.values())} added")
    for (net, shape), count in list(missing.items())[:10]:
        lines.append(f"FAIL missing {net}: {shape} (x{count})")
    for (net, shape), count in list(added.items())[:10]:
        lines.append(f"FAIL added {net}: {shape} (x{count})")
    failures += bool(missing or added)

    base_macros = macro_places(texts["base"], args.base, args.macros)
    changed_macros = macro_places(texts["changed"], args.changed, args.macros)
    if not base_macros:
        raise SystemExit(f"no macro matches {args.macros} in {args.base}")
    lines.append(f"macros: {len(base_macros)} in the base, {len(changed_macros)} in the change")
    for name in sorted(set(base_macros) | set(changed_macros)):
        if base_macros.get(name) != changed_macros.get(name):
            lines.append(f"FAIL macro {name}: {base_macros.get(name)} became {changed_macros.get(name)}")
            failures += 1

    lines.append(f"{'FAIL' if failures else 'PASS'} grid and macros: {failures} faults")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
