#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import hamal_model as hm

SIZE = 1500
PIECES = 4
ACCEPT_CLASS = 27


# TRAFFIC

def workload_rounds(count):
    spec = gen_cases.standard_automaton(101)
    rng = random.Random(1)
    rounds = []
    for _ in range(count):
        sending, _ = gen_cases.workload_traffic(spec, rng, gen_cases.long_split(hm.START_COUNT))
        rounds.append(sending)
    return spec.automaton, rounds


def spread_rounds(count):
    rng = random.Random(21)
    automaton = gen_cases.shuffle_automaton(909, ACCEPT_CLASS, {})
    walker = gen_cases.Walker(automaton, ACCEPT_CLASS, rng)

    # Every map boundary falls in one of the eight start states, drawn evenly, and no byte
    # takes the accepting class, so no match hides a break.
    rounds = []
    for _ in range(count):
        sending = []
        for flow in range(4):
            state = 0
            pieces = []
            for number in range(PIECES):
                if number < PIECES - 1:
                    target = rng.choice(gen_cases.SPREAD_STARTS)
                    values = walker.ending(state, target, SIZE)
                    state = target
                else:
                    values = walker.random(SIZE)
                pieces.append(gen_cases.Fragment(flow=flow, offset=number * SIZE, data=walker.data(values),
                                                 last=number == PIECES - 1))
            sending += [pieces[index] for index in ([2, 0, 3, 1] if flow % 2 else [1, 3, 0, 2])]
        rounds.append(sending)
    return automaton, rounds


# MEASUREMENT

def measure(automaton, rounds, walkers):
    starts = hm.host_starts(automaton.starts, walkers)
    lane = replace(automaton, starts=starts)
    composer = hm.Composer(starts)
    fragments = 0
    rescanned = 0
    for sending in rounds:
        first_record = len(composer.records)
        final = {fragment.flow: fragment for fragment in sending}
        for fragment in sending:
            composer.bind(fragment.flow)
        for fragment in sending:
            composer.take(hm.Map(flow=fragment.flow, offset=fragment.offset, length=fragment.length,
                                 columns=hm.scan(lane, fragment.data, walkers), last=fragment.last,
                                 final=final[fragment.flow] is fragment))

        # A fragment is counted when it starts at or after the offset of its flow's first
        # start-set miss or abandon record, because the upstream rescans the flow from there.
        breaks = {}
        for record in composer.records[first_record:]:
            if record.port == hm.RESCAN_PORT and record.kind != hm.RESCAN_CLOSE_KIND:
                breaks.setdefault(record.flow, record.offset)
        for fragment in sending:
            fragments += 1
            if fragment.flow in breaks and fragment.offset >= breaks[fragment.flow]:
                rescanned += 1
    return fragments, rescanned


def main(argv=None):
    parser = argparse.ArgumentParser(description="Share of fragments that the rescan port sends back.")
    parser.add_argument("--workload-rounds", type=int, default=250,
                        help="rounds of the workload case's six flows (default 250)")
    parser.add_argument("--spread-rounds", type=int, default=250,
                        help="rounds of four flows whose maps start in eight states (default 250)")
    arguments = parser.parse_args(argv)

    workloads = [("workload", *workload_rounds(arguments.workload_rounds)),
                 ("eight starts", *spread_rounds(arguments.spread_rounds))]
    print(f"{'workload':14} {'walkers':>7} {'fragments':>9} {'on rescan port':>14} {'share %':>8}")
    for name, automaton, rounds in workloads:
        for walkers in (hm.START_COUNT, 6):
            fragments, rescanned = measure(automaton, rounds, walkers)
            print(f"{name:14} {walkers:7} {fragments:9} {rescanned:14} {100 * rescanned / fragments:8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
