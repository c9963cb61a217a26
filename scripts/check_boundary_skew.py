#!/usr/bin/env python3
"""Hold the top's reference skew between partitions to what their budgets allow."""

import argparse
import sys


def read_skew(path):
    skew = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 7:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            clock, sender, receiver = words[:3]
            skew[(clock, sender, receiver)] = float(words[3])
    return skew


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("skew", help="skew file of the boundary figures (FF, func)")
    parser.add_argument("--lanes", nargs="+", required=True, help="lane instances")
    parser.add_argument("--composer", required=True, help="composer instance")
    parser.add_argument("--core-floor", type=float, required=True,
                        help="least skew in ps between a lane and the composer, both ways")
    parser.add_argument("--ring-floor", type=float, required=True,
                        help="least skew in ps along the ring, station to station")
    parser.add_argument("--ring-order", nargs="+", required=True,
                        help="ring stations that are partitions, in ring order")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    pairs = []
    for lane in arguments.lanes:
        pairs.append(("core_clk", lane, arguments.composer, arguments.core_floor))
        pairs.append(("core_clk", arguments.composer, lane, arguments.core_floor))
    for sender, receiver in zip(arguments.ring_order, arguments.ring_order[1:]):
        pairs.append(("ring_clk", sender, receiver, arguments.ring_floor))

    try:
        skew = read_skew(arguments.skew)
    except (OSError, ValueError) as error:
        skew = None
        lines = [f"FAIL {error}"]
    failed = skew is None
    if skew is not None:
        lines = []
        for clock, sender, receiver, floor in pairs:
            key = (clock, sender, receiver)
            if key not in skew:
                lines.append(f"FAIL {clock} {sender} -> {receiver}: no figure")
                failed = True
                continue
            value = skew[key]
            verdict = "pass" if value >= floor else "FAIL"
            failed |= value < floor
            lines.append(f"{verdict} {clock} {sender} -> {receiver}: {value:+.2f} ps, floor {floor:+.2f} ps")
    lines.append("FAIL" if failed else "PASS")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
