import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import hamal_model as hm
from hamal_model import Column, Record

STARTS = [0, 1, 2, 3, 4, 5, 6, 7]
FLOW = 9
SIX_WALKER_CASES = ROOT / "tests" / "cases-w6"


# HELPERS

def piece(offset, length, changes=None, end=0, flow=FLOW, **flags):
    columns = [Column(end=end)] * hm.START_COUNT
    for index, column in (changes or {}).items():
        columns[index] = column
    return hm.Map(flow=flow, offset=offset, length=length, columns=columns, **flags)


def match(state, offset, flow=FLOW):
    return Record(hm.MATCH_PORT, hm.MATCH_KIND, flow, state, offset)


def miss(state, offset, flow=FLOW):
    return Record(hm.RESCAN_PORT, hm.MISS_KIND, flow, state, offset)


def abandoned(state=0, offset=0, flow=FLOW):
    return Record(hm.RESCAN_PORT, hm.ABANDON_KIND, flow, state, offset)


def close(rescan=False, flow=FLOW):
    if rescan:
        return Record(hm.RESCAN_PORT, hm.RESCAN_CLOSE_KIND, flow)
    return Record(hm.MATCH_PORT, hm.CLOSE_KIND, flow)


def run(pieces, starts=STARTS, binds=True):
    composer = hm.Composer(starts)
    if binds:
        for item in pieces:
            composer.bind(item.flow)
    for item in pieces:
        composer.take(item)
    return composer


def tiny_automaton():
    # classes: 'a' 1, 'b' 2, 'c' 3, 'd' 4, 'x' 24; patterns "ab", "ccc", "d"
    classes = [byte & 31 for byte in range(256)]
    return hm.pattern_automaton(classes, [[1, 2], [3, 3, 3], [4]], [0, 1, 3, 4, 5, 2, 0, 0])


# LANE SCAN

def test_scan_gives_end_first_accept_and_offset_per_start():
    columns = hm.scan(tiny_automaton(), b"bxab")
    late = Column(end=2, match=True, accept=2, offset=3)
    assert columns == [late, Column(end=2, match=True, accept=2, offset=0)] + [late] * 6


def test_scan_single_byte():
    assert hm.scan(tiny_automaton(), b"d")[0] == Column(end=6, match=True, accept=6, offset=0)


def test_transfer_map_packing():
    columns = [Column(end=index, match=index % 2 == 1, accept=index + 64, offset=2047 - index)
               for index in range(8)]
    value = hm.pack_transfer_map(columns)
    assert value >> 26 & ((1 << 26) - 1) == 1 | 1 << 7 | 65 << 8 | 2046 << 15
    assert hm.unpack_transfer_map(value) == columns


def test_match_found_through_failure_link():
    classes = [byte & 31 for byte in range(256)]
    automaton = hm.pattern_automaton(classes, [[1, 2, 3, 4], [2, 3]], [0] * 8)
    assert hm.scan(automaton, b"abc")[0] == Column(end=3, match=True, accept=3, offset=2)


def test_unwritten_table_entry_is_an_error():
    automaton = tiny_automaton()
    del automaton.table[0, 24]
    with pytest.raises(KeyError):
        hm.scan(automaton, b"x")


# FORMATS

def test_table_word_is_bit_interleaved():
    automaton = tiny_automaton()
    expected = 1 << 1 | 1 << 3 | 1 << 19 | 1 << 20 | 1 << 36 | 1 << 116
    assert (automaton.table_word(0), automaton.table_word(1)) == (expected, 0)


def test_class_word_packing():
    assert tiny_automaton().class_word(1) == 0x07060504


def test_reachable_states():
    automaton = hm.pattern_automaton([byte & 31 for byte in range(256)], [[1, 2], [3, 3, 3]], [0] * 8)
    assert automaton.reachable_states() == [0, 1, 2, 3, 4, 5]


def test_descriptor():
    assert hm.descriptor(5, 0x1000, 2048, last=True, final=True) == 0x38000000100005


def test_records():
    found = Record(hm.MATCH_PORT, hm.MATCH_KIND, 0x12, 0x45, 0x1234567)
    dropped = Record(hm.RESCAN_PORT, hm.ABANDON_KIND, 0xAB, 0x7F, 0xDEADBEEF)
    assert (found.line(), dropped.line()) == (0x2468ACF1448, 0x10000FFDEADBEEFAB)


def test_ring_packet():
    packet = hm.ring_packet(hm.ALL_LANES_STATION, hm.WRITE, hm.TABLE_WRITE, 0x12345678, tag=0x9A, status=1)
    assert packet == 0x123456780024E59A


def test_ingress_beat_line():
    fragment = gen_cases.Fragment(flow=1, offset=0, data=bytes(range(8, 0, -1)), last=True, final=True)
    beat = gen_cases.Beat(fragment=0, tid=2, tdata=0x0102030405060708, tkeep=0xFF, first=True, last=True, idle=3)
    assert gen_cases.beat_line(beat, fragment) == 0x00030005FF300800000000010102030405060708


def test_ingest_marks_mismatch():
    full = int.from_bytes(b"ABCDEFGH", "little")
    results = [
        hm.ingest([(full, 0xFF), (full, 0x0F)], 12),
        hm.ingest([(full, 0xFF), (full, 0x55)], 12),
        hm.ingest([(full, 0x00)], 1),
        hm.ingest([(full, 0xFF)], 9),
        hm.ingest([(full, 0x01)], 0),
        hm.ingest([(full, 0x01)], 2049),
        hm.ingest([(full, 0xFF)] * 256 + [(full, 0x01)], 2049),
    ]
    assert results == [
        (b"ABCDEFGHABCD", False),
        (b"ABCDEFGHABCD", True),
        (b"A", True),
        (b"ABCDEFGH", True),
        (b"A", True),
        (b"A", True),
        (b"ABCDEFGH" * 256 + b"A", True),
    ]


# COMPOSITION

def test_compose_takes_column_of_matching_start_state():
    earlier = [Column(end=3)] + [Column(end=0)] * 7
    later = [Column(end=1)] * 3 + [Column(end=5, match=True, accept=9, offset=4)] + [Column(end=1)] * 4
    assert hm.compose(earlier, later, 10, STARTS)[0] == Column(end=5, match=True, accept=9, offset=14)


def test_compose_keeps_first_match():
    earlier = [Column(end=2, match=True, accept=8, offset=5)] + [Column(end=0)] * 7
    later = [Column(end=0)] * 2 + [Column(end=6, match=True, accept=9, offset=1)] + [Column(end=0)] * 5
    assert hm.compose(earlier, later, 10, STARTS)[0] == Column(end=6, match=True, accept=8, offset=5)


def test_compose_uses_first_equal_start_state():
    earlier = [Column(end=4)] * 8
    later = [Column(end=index) for index in range(8)]
    assert hm.compose(earlier, later, 10, [0, 4, 9, 4, 0, 0, 0, 0])[0].end == 1


def test_compose_break_point():
    earlier = [Column(end=12), Column(end=13, match=True, accept=9, offset=2)] + [Column(end=0)] * 6
    result = hm.compose(earlier, [Column(end=1)] * 8, 10, STARTS)
    assert result[:2] == [Column(end=12, known=False, offset=10),
                          Column(end=13, known=False, match=True, accept=9, offset=2)]


def test_compose_leaves_unknown_column():
    unknown = Column(end=12, known=False, offset=3)
    result = hm.compose([unknown] * 8, [Column(end=1, match=True, accept=9, offset=0)] * 8, 10, STARTS)
    assert result == [unknown] * 8


# RUN MODEL

def test_open_anchored_run_reports_match_then_close():
    found = Column(end=0, match=True, accept=9, offset=3)
    composer = run([piece(0, 64, {0: found}, last=True, final=True)])
    assert composer.records == [match(9, 3), close()]


def test_append_and_prepend():
    appended = run([piece(0, 10, end=3), piece(10, 10, {3: Column(end=0, match=True, accept=9, offset=4)},
                                                   last=True, final=True)])
    prepended = run([piece(10, 10, {5: Column(end=0, match=True, accept=9, offset=2)}, last=True),
                     piece(0, 10, end=5, final=True)])
    assert (appended.records, prepended.records) == ([match(9, 14), close()], [match(9, 12), close()])


def test_start_set_miss_goes_to_rescan_port_with_close():
    composer = run([piece(0, 10, end=12), piece(10, 10, last=True, final=True)])
    assert composer.records == [miss(12, 10), close(rescan=True)]


def test_unanchored_run_reports_nothing():
    composer = run([piece(10, 10, {0: Column(end=0, match=True, accept=9, offset=1)}, last=True, final=True)])
    assert composer.records == []


def test_complete_run_without_match_closes_on_match_port():
    composer = run([piece(0, 10, end=2), piece(10, 10, end=2, last=True, final=True)])
    assert composer.records == [close()]


def test_keep_match_on_break():
    middle = piece(1500, 1500, {3: Column(end=12, match=True, accept=9, offset=10)}, end=12)
    tail = piece(3000, 1500, last=True)
    head = piece(0, 1500, end=3, final=True)
    composer = run([middle, tail, head])
    assert composer.records == [match(9, 1510), close()]


def test_interleaved_flows_out_of_order():
    pieces = [
        piece(20, 10, flow=1, last=True),
        piece(10, 10, flow=2, last=True),
        piece(0, 10, end=2, flow=1),
        piece(0, 10, end=12, flow=2, final=True),
        piece(10, 10, {2: Column(end=0, match=True, accept=9, offset=3)}, flow=1, final=True),
    ]
    composer = run(pieces)
    assert composer.records == [miss(12, 10, flow=2), close(rescan=True, flow=2),
                                match(9, 13, flow=1), close(flow=1)]


def test_order_of_two_maps_does_not_matter():
    first = piece(0, 10, end=4)
    second = piece(10, 10, {4: Column(end=0, match=True, accept=9, offset=1)}, last=True, final=True)
    assert run([first, second]).records == run([second, first]).records == [match(9, 11), close()]


def test_chain_on_both_sides():
    pieces = [piece(20, 10), piece(40, 10), piece(50, 10), piece(60, 10, last=True), piece(0, 10, end=12),
              piece(30, 10), piece(10, 10, final=True)]
    composer = run(pieces)
    assert (composer.records, composer.pending_in_use()) == ([miss(12, 10), close(rescan=True)], 0)


def test_chain_of_eighteen():
    pieces = [piece(0, 64)] + [piece(64 * index, 64, last=index == 19) for index in range(19, 1, -1)]
    composer = run(pieces)
    held = composer.pending_in_use()
    composer.bind(FLOW)
    composer.take(piece(64, 64, final=True))
    assert (held, composer.pending_in_use(), composer.records) == (18, 0, [close()])


def test_single_byte_flows():
    automaton = tiny_automaton()
    records = []
    for flow, byte in enumerate(b"dxa"):
        composer = hm.Composer(automaton.starts)
        composer.take(hm.Map(flow=flow, offset=0, length=1, columns=hm.scan(automaton, bytes([byte])),
                             last=True, final=True))
        records += composer.records
    assert records == [match(6, 0, flow=0), close(flow=0), close(flow=1), close(flow=2)]


def test_scanned_maps_join_across_boundary():
    automaton = tiny_automaton()
    data = b"xcccx"
    pieces = [hm.Map(flow=FLOW, offset=3, length=2, columns=hm.scan(automaton, data[3:]), last=True),
              hm.Map(flow=FLOW, offset=0, length=3, columns=hm.scan(automaton, data[:3]), final=True)]
    assert run(pieces, automaton.starts).records == [match(5, 3), close()]


# ABANDON

def test_pending_store_full():
    pieces = [piece(0, 1)] + [piece(2 * index, 1) for index in range(1, 65)]
    pieces += [piece(500, 1, flow=4), piece(502, 1, flow=4, final=True)]
    composer = run(pieces)
    assert (composer.records, composer.pending_in_use()) == ([abandoned(flow=4), close(rescan=True, flow=4)], 64)


def test_overlap_with_run():
    found = Column(end=7, match=True, accept=9, offset=3)
    composer = run([piece(0, 800, {0: found}), piece(400, 800, last=True, final=True)])
    assert composer.records == [match(9, 3), abandoned(7, 800), close(rescan=True)]


def test_overlap_with_pending_map():
    composer = run([piece(1000, 500), piece(2000, 500), piece(2200, 500, final=True)])
    assert (composer.records, composer.pending_in_use()) == ([abandoned(), close(rescan=True)], 0)


def test_repeated_fragments_close_after_final_send():
    first = piece(0, 1000, end=6)
    end = piece(2000, 1000, last=True)
    composer = run([first, first, end, end])
    before = list(composer.records)
    composer.bind(FLOW)
    composer.take(piece(1000, 1000, final=True))
    assert (before, composer.records) == ([abandoned(6, 1000)], [abandoned(6, 1000), close(rescan=True)])


def test_abandon_frees_pending_entries():
    composer = run([piece(0, 10), piece(20, 10), piece(40, 10), piece(60, 10, mismatch=True)])
    assert (composer.records, composer.pending_in_use()) == ([abandoned(0, 10)], 0)


def test_run_limit():
    span = [piece(1 + 2048 * index, 2048) for index in range(31)] + [piece(1 + 2048 * 31, 2047)]
    composer = run(span[::-1])
    before = list(composer.records)
    composer.take(piece(65536, 1, final=True))
    assert (before, composer.records) == ([], [abandoned(), close(rescan=True)])


def test_run_limit_on_prepend_but_not_when_anchored():
    span = [piece(2 + 2048 * index, 2048) for index in range(31)] + [piece(2 + 2048 * 31, 2047)]
    unanchored = run(span + [piece(1, 1, final=True)])
    anchored = run(span + [piece(0, 2, final=True)])
    assert (unanchored.records, anchored.records) == ([abandoned(), close(rescan=True)], [])


def test_mismatch_first_and_after_a_run():
    alone = run([piece(0, 100, mismatch=True, last=True, final=True)])
    after = run([piece(0, 200, end=2), piece(200, 100, mismatch=True, last=True, final=True)])
    assert (alone.records, after.records) == ([abandoned(), close(rescan=True)],
                                              [abandoned(2, 200), close(rescan=True)])


def test_maps_after_abandon_are_dropped():
    composer = run([piece(0, 10, mismatch=True), piece(10, 10, end=12), piece(20, 10, last=True, final=True)])
    assert composer.records == [abandoned(), close(rescan=True)]


def test_abandon_after_miss_starts_at_offset_zero():
    composer = run([piece(0, 10, end=12), piece(10, 10), piece(5, 10, final=True)])
    assert composer.records == [miss(12, 10), abandoned(), close(rescan=True)]


# CLOSE, FLUSH AND SLOTS

def test_close_waits_for_maps_in_flight():
    composer = hm.Composer(STARTS)
    composer.bind(FLOW)
    composer.bind(FLOW)
    composer.take(piece(0, 10, final=True))
    waiting = list(composer.records)
    composer.take(piece(10, 10, last=True))
    assert (waiting, composer.records) == ([], [close()])


def test_close_waits_for_a_repeat_in_flight():
    first = piece(0, 10, end=5)
    composer = hm.Composer(STARTS)
    for _ in range(3):
        composer.bind(FLOW)
    composer.take(first)
    composer.take(piece(10, 10, end=5, last=True, final=True))
    waiting = list(composer.records)
    composer.take(first)
    assert (waiting, composer.records) == ([], [abandoned(5, 20), close(rescan=True)])


def test_close_needs_final_send():
    composer = run([piece(0, 10), piece(10, 10, last=True)])
    assert composer.records == []


def test_flush():
    composer = run([piece(0, 10, end=3, flow=1), piece(20, 10, flow=2), piece(0, 10, mismatch=True, flow=3)])
    flushed = composer.flush()
    assert flushed == [abandoned(3, 10, flow=1), close(rescan=True, flow=1), abandoned(flow=2),
                       close(rescan=True, flow=2), close(rescan=True, flow=3)]


def test_slot_reused_after_close():
    composer = run([piece(0, 10, end=12), piece(10, 10, last=True, final=True)])
    composer.bind(FLOW)
    composer.take(piece(0, 10, {0: Column(end=0, match=True, accept=9, offset=1)}, last=True, final=True))
    assert composer.records == [miss(12, 10), close(rescan=True), match(9, 1), close()]


def test_anchored_offset_past_16_bits():
    span = [piece(2048 * index, 2048) for index in range(32)]
    span.append(piece(65536, 10, {0: Column(end=0, match=True, accept=9, offset=4)}, last=True, final=True))
    composer = run(span)
    assert composer.records == [match(9, 65540), close()]
    assert composer.wide_offsets == []


def test_end_at_two_to_the_32_prepends_to_an_anchored_run():
    composer = run([piece(0, 100, end=3), piece(0xFFFFFFD0, 48),
                    piece(100, 10, mismatch=True, last=True, final=True)])
    assert composer.records == [abandoned(), close(rescan=True)]


def test_wrap_into_the_run_is_no_overlap():
    composer = run([piece(0, 100, {0: Column(end=0, match=True, accept=9, offset=50)}),
                    piece(0xFFFFFFF0, 48), piece(100, 50, last=True, final=True)])
    assert composer.records == [match(9, 50), close()]
    assert composer.pending == []


def test_append_at_the_wrapped_end():
    composer = hm.Composer(STARTS)
    composer.bind(FLOW)
    composer.bind(FLOW)
    composer.take(piece(0xFFFFFC00, 2048))
    composer.take(piece(0x400, 1024))
    state = composer.flows[FLOW]
    assert (state.base, state.next, composer.pending) == (0xFFFFFC00, 0x800, [])


# SIX WALKERS

def test_host_starts():
    starts = [0, 1, 2, 3, 5, 6, 7, 8]
    assert hm.host_starts(starts, 6) == [0, 1, 2, 3, 5, 6, 0, 1]
    assert hm.host_starts(starts, 7) == [0, 1, 2, 3, 5, 6, 7, 0]
    assert hm.host_starts(starts, 8) == starts


def test_six_walkers_repeat_columns_0_and_1():
    automaton = tiny_automaton()
    automaton.starts = hm.host_starts([0, 1, 3, 4, 5, 2], 6)
    for data in (b"bxab", b"cc", b"xcccd", b"a"):
        columns = hm.scan(automaton, data, 6)
        assert columns[6:] == columns[:2]
        assert columns == hm.scan(automaton, data)


def test_six_walkers_ignore_start_states_6_and_7():
    automaton = tiny_automaton()
    automaton.starts = [0, 1, 3, 4, 5, 2, 6, 3]
    six = hm.scan(automaton, b"cc", 6)
    eight = hm.scan(automaton, b"cc")
    assert six[:6] == eight[:6]
    assert six[6:] == six[:2] != eight[6:]


def test_lane_status_holds_walker_count():
    assert (hm.lane_status(2, 6), hm.lane_status(0, idle=False)) == (0x6201, 0x8000)


def test_six_walker_cases_program_the_host_rule():
    for folder in sorted(SIX_WALKER_CASES.iterdir()):
        starts = {}
        for line in (folder / "ring.hex").read_text().splitlines()[2:]:
            packet = int(line, 16)
            address = packet >> 16 & 0xFFFF
            if packet >> 10 & 3 == hm.WRITE and hm.START_BASE <= address < hm.START_BASE + 8:
                starts.setdefault(packet >> 12 & 0xF, {})[address - hm.START_BASE] = packet >> 32
        assert len(starts[hm.ALL_LANES_STATION]) == len(starts[hm.COMPOSER_STATION]) == 8, folder.name
        for station, values in starts.items():
            assert [values.get(index) for index in (6, 7)] == [values.get(index) for index in (0, 1)], folder.name


def test_six_walker_cases_are_current():
    assert gen_cases.main(["--check", "--quiet", "--walkers", "6", "--out", str(SIX_WALKER_CASES)]) == 0


def test_check_finds_a_changed_expectation(tmp_path):
    shutil.copytree(SIX_WALKER_CASES / "latency", tmp_path / "latency")
    arguments = ["--check", "--quiet", "--walkers", "6", "--out", str(tmp_path), "--case", "latency"]
    assert gen_cases.main(arguments) == 0

    # the first record's offset moves by one
    expect = tmp_path / "latency" / "expect.hex"
    lines = expect.read_text().splitlines()
    lines[2] = f"{int(lines[2], 16) + (1 << 17):018x}"
    expect.write_text("\n".join(lines) + "\n")
    assert gen_cases.main(arguments) == 1


def test_check_refuses_eight_walker_cases_at_six():
    arguments = ["--check", "--quiet", "--walkers", "6", "--out", str(ROOT / "tests" / "cases"), "--case", "workload"]
    assert gen_cases.main(arguments) == 1


# GENERATOR

def test_configuration_rebuilds_the_automaton():
    automaton = tiny_automaton()
    packets = gen_cases.configuration(automaton)
    classes = {}
    starts = {}
    composer_starts = {}
    staging = [0] * 4
    table = {}
    for packet, reply in packets:
        station = packet >> 12 & 0xF
        address = packet >> 16 & 0xFFFF
        data = packet >> 32
        assert reply == packet | hm.DONE << 8
        if station == hm.ALL_LANES_STATION and address >= hm.CLASS_BASE:
            classes[address - hm.CLASS_BASE] = data
        elif station == hm.ALL_LANES_STATION and address < hm.TABLE_DATA_BASE:
            starts[address - hm.START_BASE] = data
        elif station == hm.ALL_LANES_STATION and address < hm.TABLE_WRITE:
            staging[address - hm.TABLE_DATA_BASE] = data
        elif station == hm.ALL_LANES_STATION:
            table[data] = sum(part << (32 * index) for index, part in enumerate(staging))
        elif station == hm.COMPOSER_STATION:
            composer_starts[address - hm.START_BASE] = data
    expected_table = {address: automaton.table_word(address) for address in range(14)}
    assert (packets[0][0] >> 16, packets[-1][0] >> 16) == (hm.CONTROL | 1 << 16, hm.CONTROL)
    assert [classes[index] for index in range(64)] == [automaton.class_word(index) for index in range(64)]
    lane_starts = [starts[index] for index in range(8)]
    assert lane_starts == [composer_starts[index] for index in range(8)] == automaton.starts
    assert table == expected_table


def test_pace_delays_every_later_beat():
    fragment = gen_cases.Fragment(flow=1, offset=0, data=bytes(20), pace=5)
    _, order = gen_cases.interleave([gen_cases.Phase([fragment], 7)])
    assert [item[4] for item in order] == [7, 5, 5]


def test_shuffle_automaton_permutes_every_class():
    images = {start: gen_cases.complement(state)
              for start, state in zip(gen_cases.SPREAD_STARTS, gen_cases.SPREAD_OTHERS[0::2])}
    automaton = gen_cases.shuffle_automaton(1, 27, images)
    states = gen_cases.SPREAD_STARTS + gen_cases.SPREAD_OTHERS
    assert automaton.reachable_states() == sorted(states)
    for byte_class in range(hm.CLASS_COUNT):
        targets = sorted(automaton.step(state, byte_class)[0] for state in states)
        accepts = {automaton.step(state, byte_class)[1] for state in states}
        assert targets == sorted(states)
        assert accepts == {int(byte_class == 27)}
    assert all(automaton.step(start, 27)[0] == image for start, image in images.items())


def test_walker_route_ends_in_target():
    automaton = gen_cases.shuffle_automaton(2, 5, {})
    walker = gen_cases.Walker(automaton, 5, gen_cases.random.Random(3))
    values = walker.ending(127, 99, 40)
    assert len(values) == 40 and 5 not in values
    assert walker.walk(127, values) == 99


def test_committed_cases_are_current():
    assert gen_cases.main(["--check", "--quiet"]) == 0
