--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -817,11 +817,11 @@
     write(hm.lane_station(2), hm.START_BASE + 5, automaton.starts[5])
     read(hm.lane_station(2), hm.START_BASE + 5, automaton.starts[5])
 
-    # reserved delimiter address in the base revision
+    # DELIMITER keeps its class and enable fields, and the enable stays off
     write(hm.lane_station(0), hm.DELIMITER, 0x23)
     write(hm.ALL_LANES_STATION, hm.DELIMITER, 0x3F)
     for lane in range(4):
-        read(hm.lane_station(lane), hm.DELIMITER, 0)
+        read(hm.lane_station(lane), hm.DELIMITER, 0x1F)
 
     read(hm.lane_station(1), hm.TABLE_WRITE, 0)
     read(hm.lane_station(0), 0x08, 0)
@@ -1241,6 +1241,143 @@
          walkers_case, stall_case, every_slot_case, wide_case, table_cut_case]
 
 
+# DELIMITER REVISION
+
+DELIMITER_CLASS = 13
+DELIMITER_ACCEPT_CLASS = 27
+# States whose entry for the delimiter class carries the accept bit
+DELIMITER_MATCHES = SPREAD_OTHERS[1::2] + SPREAD_STARTS[1::2]
+DELIMITER_SCENARIOS = ["middle", "first", "pair", "last", "accepting", "kept", "head"]
+
+
+def delimiter_automaton(walkers=hm.START_COUNT):
+    automaton = shuffle_automaton(919, DELIMITER_ACCEPT_CLASS, {})
+    automaton.starts = hm.host_starts(SPREAD_STARTS, walkers)
+    for state in DELIMITER_MATCHES:
+        target, _ = automaton.table[state, DELIMITER_CLASS]
+        automaton.table[state, DELIMITER_CLASS] = (target, 1)
+    first, _ = automaton.step(0, DELIMITER_CLASS)
+    if first == 0 or automaton.step(first, DELIMITER_CLASS)[0] == 0:
+        raise ValueError("the delimiter class must lead away from state 0 in the table")
+    return automaton
+
+
+def delimiter_flow(walker, scenario, flow, column, length, delimiter_at):
+    """Head, body and tail of one flow, and the records with the delimiter enabled."""
+    rng = walker.rng
+    delimiter = [DELIMITER_CLASS]
+    accept = [DELIMITER_ACCEPT_CLASS]
+    start = SPREAD_STARTS[column]
+    target = rng.choice(SPREAD_OTHERS)
+    matching = rng.choice(DELIMITER_MATCHES)
+
+    head = walker.random(rng.randint(0, 5))
+    if scenario == "head":
+        head = delimiter + head
+    head += walker.route(walker.walk(0, head[1:] if scenario == "head" else head), start, 2)
+    tail = walker.random(1)
+    offset = len(head)
+    end = offset + length
+
+    if scenario == "middle":
+        body = walker.random(delimiter_at) + delimiter + walker.ending(0, target, length - delimiter_at - 1)
+        records = [miss(flow, target, end), close(flow, True)]
+    elif scenario == "first":
+        body = delimiter + walker.ending(0, target, length - 1)
+        records = [miss(flow, target, end), close(flow, True)]
+    elif scenario == "pair":
+        body = walker.random(delimiter_at) + delimiter * 2 + walker.ending(0, target, length - delimiter_at - 2)
+        records = [miss(flow, target, end), close(flow, True)]
+    elif scenario == "last":
+        body = walker.ending(start, matching, length - 1) + delimiter
+        source = rng.choice(SPREAD_STARTS + SPREAD_OTHERS)
+        tail = walker.route(0, source, 3) + accept + walker.random(1)
+        records = [match(flow, walker.automaton.step(source, accept[0])[0], end + 3), close(flow)]
+    elif scenario == "accepting":
+        source = rng.choice(SPREAD_STARTS + SPREAD_OTHERS)
+        body = walker.ending(start, matching, delimiter_at) + delimiter + walker.route(0, source, 4) + accept
+        body += walker.random(length - len(body))
+        found = offset + delimiter_at + 5
+        records = [match(flow, walker.automaton.step(source, accept[0])[0], found), close(flow)]
+    elif scenario == "kept":
+        body = walker.random(delimiter_at)
+        state = walker.walk(start, body)
+        body += accept + walker.random(2) + delimiter
+        body += walker.random(length - len(body))
+        found = offset + delimiter_at
+        records = [match(flow, walker.automaton.step(state, accept[0])[0], found), close(flow)]
+    else:
+        body = walker.ending(start, target, length)
+        records = [miss(flow, target, end), close(flow, True)]
+
+    if len(body) != length:
+        raise ValueError(f"{scenario} body of {len(body)} bytes, not {length}")
+    pieces = [Fragment(flow=flow, offset=0, data=walker.data(head)),
+              Fragment(flow=flow, offset=offset, data=walker.data(body)),
+              Fragment(flow=flow, offset=end, data=walker.data(tail), last=True)]
+    return pieces, records
+
+
+def delimiter_traffic(automaton, walkers=hm.START_COUNT):
+    """Every scenario once on every lane: each round binds four bodies of one length at once."""
+    rng = random.Random(13)
+    walker = Walker(automaton, DELIMITER_ACCEPT_CLASS, rng)
+    walker.plain.remove(DELIMITER_CLASS)
+    heads = []
+    tails = []
+    rounds = []
+    expect = {}
+    flow = 32
+    count = len(DELIMITER_SCENARIOS)
+    for number in range(count):
+        length = rng.randint(60, 160)
+        bodies = []
+        for lane in range(LANES):
+            scenario = DELIMITER_SCENARIOS[(number + lane) % count]
+            # around the beat boundaries, where paced beats leave bubbles
+            delimiter_at = [7, 8, 15, 16, rng.randint(20, 40)][(number + 2 * lane) % 5]
+            (head, body, tail), records = delimiter_flow(walker, scenario, flow, (number + lane) % walkers,
+                                                         length, delimiter_at)
+            body.pace = 3 * (number % 2)
+            heads.append(head)
+            bodies.append(body)
+            tails.append(tail)
+            expect[flow] = records
+            flow += 1
+        rounds.append(bodies)
+    phases = [round_robin(heads, 10)]
+    phases += [round_robin(bodies, 12) for bodies in rounds]
+    phases.append(round_robin(tails, 12))
+    return phases, expect
+
+
+def delimiter_extra(automaton):
+    extra = [(hm.ALL_LANES_STATION, hm.WRITE, hm.DELIMITER, automaton.delimiter.read(), None)]
+    for lane in range(LANES):
+        extra.append((hm.lane_station(lane), hm.READ, hm.DELIMITER, 0, automaton.delimiter.read()))
+    return extra
+
+
+def delimiter_case(walkers=hm.START_COUNT):
+    automaton = delimiter_automaton(walkers)
+    automaton.delimiter = hm.Delimiter(DELIMITER_CLASS, enable=True)
+    spec = Spec(automaton=automaton, short=[], long=[], single=[], filler=[], walkers=walkers)
+    phases, expect = delimiter_traffic(automaton, walkers)
+    return Case("delimiter", spec, phases, extra_ring=delimiter_extra(automaton), expect=expect)
+
+
+def delimiter_off_case(walkers=hm.START_COUNT):
+    """The same traffic with the class programmed and the enable off, as the base revision scans it."""
+    automaton = delimiter_automaton(walkers)
+    automaton.delimiter = hm.Delimiter(DELIMITER_CLASS, enable=False)
+    spec = Spec(automaton=automaton, short=[], long=[], single=[], filler=[], walkers=walkers)
+    phases, _ = delimiter_traffic(delimiter_automaton(walkers), walkers)
+    return Case("delimiter_off", spec, phases, extra_ring=delimiter_extra(automaton))
+
+
+CASES += [delimiter_case, delimiter_off_case]
+
+
 # OUTPUT
 
 def hex_file(path, values, width):
--- a/model/hamal_model.py
+++ b/model/hamal_model.py
@@ -42,6 +42,30 @@
     return 1 + lane
 
 
+# DELIMITER REGISTER
+
+DELIMITER_ENABLE = 1 << 8
+
+
+@dataclass
+class Delimiter:
+    byte_class: int = 0
+    enable: bool = False
+
+    def write(self, word):
+        self.byte_class = word & 0x1F
+        self.enable = bool(word & DELIMITER_ENABLE)
+
+    def read(self):
+        return self.byte_class | (DELIMITER_ENABLE if self.enable else 0)
+
+    def core_reset(self):
+        self.enable = False
+
+    def hits(self, byte_class):
+        return self.enable and byte_class == self.byte_class
+
+
 # AUTOMATON
 
 @dataclass
@@ -49,6 +73,7 @@
     classes: list               # 256 class numbers
     table: dict                 # (state, class) -> (next state, accept)
     starts: list                # eight start states
+    delimiter: Delimiter = field(default_factory=Delimiter)
 
     def step(self, state, byte_class):
         entry = self.table.get((state, byte_class))
@@ -56,6 +81,13 @@
             raise KeyError(f"table entry ({state}, {byte_class}) was never written")
         return entry
 
+    def lane_step(self, state, byte_class):
+        # The lane gates the entry that it reads, so a delimiter byte never
+        # depends on the table.
+        if self.delimiter.hits(byte_class):
+            return 0, 0
+        return self.step(state, byte_class)
+
     def reachable_states(self):
         seen = set(self.starts)
         work = list(self.starts)
@@ -154,7 +186,7 @@
         accept = 0
         offset = 0
         for index, byte_class in enumerate(byte_classes):
-            target, hit = automaton.step(state, byte_class)
+            target, hit = automaton.lane_step(state, byte_class)
             if hit and not match:
                 match = True
                 accept = target
--- /dev/null
+++ b/tests/test_delimiter.py
@@ -0,0 +1,188 @@
+import sys
+from pathlib import Path
+
+ROOT = Path(__file__).resolve().parent.parent
+sys.path.insert(0, str(ROOT / "model"))
+
+import gen_cases
+import hamal_model as hm
+from hamal_model import Column, Delimiter
+
+
+# HELPERS
+
+def tiny_automaton(delimiter=None):
+    # classes: 'a' 1, 'b' 2, 'c' 3, 'd' 4, 'x' 24; patterns "ab" (node 2), "ccc" (node 5), "d" (node 6)
+    classes = [byte & 31 for byte in range(256)]
+    automaton = hm.pattern_automaton(classes, [[1, 2], [3, 3, 3], [4]], [0, 1, 3, 4, 5, 2, 0, 0])
+    if delimiter is not None:
+        automaton.delimiter = delimiter
+    return automaton
+
+
+def enabled(byte_class):
+    return Delimiter(byte_class, enable=True)
+
+
+def lines(path):
+    return path.read_text().splitlines()[2:]
+
+
+def records_by_flow(folder):
+    flows = {}
+    for line in lines(folder / "expect.hex"):
+        value = int(line, 16)
+        port = value >> 64
+        flow = value & 0xFF if port else value >> 2 & 0xFF
+        flows.setdefault(flow, []).append(value)
+    return flows
+
+
+def scenario_of(flow):
+    number, lane = divmod(flow - 32, gen_cases.LANES)
+    return gen_cases.DELIMITER_SCENARIOS[(number + lane) % len(gen_cases.DELIMITER_SCENARIOS)]
+
+
+# REGISTER
+
+def test_register_keeps_class_and_enable_only():
+    delimiter = Delimiter()
+    delimiter.write(0xFFFFFFFF)
+    assert delimiter.read() == 0x11F
+    delimiter.write(0x23)
+    assert (delimiter.read(), delimiter.enable) == (0x03, False)
+
+
+def test_core_reset_clears_enable_and_keeps_class():
+    delimiter = Delimiter()
+    delimiter.write(0x10D)
+    delimiter.core_reset()
+    assert delimiter.read() == 0x0D
+    assert not delimiter.hits(13)
+
+
+def test_reset_register_hits_nothing():
+    assert not any(Delimiter().hits(byte_class) for byte_class in range(hm.CLASS_COUNT))
+
+
+# SCAN
+
+def test_delimiter_sends_every_walker_to_state_zero():
+    columns = hm.scan(tiny_automaton(enabled(3)), b"acc")
+    assert columns == [Column(end=0)] * hm.START_COUNT
+    assert hm.scan(tiny_automaton(), b"acc")[0] == Column(end=4)
+
+
+def test_walk_goes_on_from_state_zero_in_mid_fragment():
+    # "ccc" is cut by each c, so the walk reaches "d" from state 0
+    assert hm.scan(tiny_automaton(enabled(3)), b"cccd")[0] == Column(end=6, match=True, accept=6, offset=3)
+    assert hm.scan(tiny_automaton(), b"cccd")[0] == Column(end=6, match=True, accept=5, offset=2)
+
+
+def test_delimiter_on_first_byte_overrides_every_start_state():
+    # start state 1 is the "a" node, so b would complete "ab" in column 1
+    assert hm.scan(tiny_automaton(), b"b")[1] == Column(end=2, match=True, accept=2, offset=0)
+    assert hm.scan(tiny_automaton(enabled(2)), b"b") == [Column(end=0)] * hm.START_COUNT
+
+
+def test_delimiter_on_last_byte_ends_in_state_zero():
+    assert hm.scan(tiny_automaton(enabled(1)), b"cca")[0] == Column(end=0)
+
+
+def test_two_delimiters_in_a_row():
+    assert hm.scan(tiny_automaton(enabled(4)), b"dd")[0] == Column(end=0)
+    assert hm.scan(tiny_automaton(enabled(3)), b"acca")[0] == Column(end=1)
+
+
+def test_delimiter_that_would_match_raises_no_match():
+    assert hm.scan(tiny_automaton(enabled(4)), b"d")[0] == Column(end=0)
+    assert hm.scan(tiny_automaton(enabled(4)), b"dab")[0] == Column(end=2, match=True, accept=2, offset=2)
+
+
+def test_earlier_match_stays_first():
+    assert hm.scan(tiny_automaton(enabled(3)), b"dcc")[0] == Column(end=0, match=True, accept=6, offset=0)
+
+
+def test_enable_off_scans_as_base():
+    data = bytes(range(64)) * 3
+    assert hm.scan(tiny_automaton(Delimiter(3)), data) == hm.scan(tiny_automaton(), data)
+
+
+def test_delimiter_byte_reads_no_table_entry():
+    automaton = tiny_automaton(enabled(24))
+    del automaton.table[0, 24]
+    assert hm.scan(automaton, b"x")[0] == Column(end=0)
+
+
+def flow_records(automaton):
+    first = hm.Map(flow=4, offset=0, length=2, columns=hm.scan(automaton, b"ca"))
+    second = hm.Map(flow=4, offset=2, length=1, columns=hm.scan(automaton, b"b"), last=True, final=True)
+    composer = hm.Composer(automaton.starts)
+    composer.bind(4)
+    composer.bind(4)
+    return composer.take(second) + composer.take(first)
+
+
+def test_delimiter_end_state_joins_column_zero_of_the_next_map():
+    # without the delimiter, "ca" ends in the "a" node and "ab" completes across the boundary
+    close = hm.Record(hm.MATCH_PORT, hm.CLOSE_KIND, 4)
+    assert flow_records(tiny_automaton()) == [hm.Record(hm.MATCH_PORT, hm.MATCH_KIND, 4, 2, 2), close]
+    assert flow_records(tiny_automaton(enabled(1))) == [close]
+
+
+# GENERATOR
+
+def test_delimiter_automaton_leaves_state_zero_on_the_class():
+    automaton = gen_cases.delimiter_automaton()
+    first, _ = automaton.step(0, gen_cases.DELIMITER_CLASS)
+    assert first != 0 and automaton.step(first, gen_cases.DELIMITER_CLASS)[0] != 0
+    assert all(automaton.step(state, gen_cases.DELIMITER_CLASS)[1] for state in gen_cases.DELIMITER_MATCHES)
+
+
+def test_cases_differ_only_in_the_enable(tmp_path):
+    gen_cases.generate(gen_cases.delimiter_case(), tmp_path / "on")
+    gen_cases.generate(gen_cases.delimiter_off_case(), tmp_path / "off")
+    assert lines(tmp_path / "on" / "ingress.hex") == lines(tmp_path / "off" / "ingress.hex")
+    ring_on = lines(tmp_path / "on" / "ring.hex")
+    ring_off = lines(tmp_path / "off" / "ring.hex")
+    changed = [(int(on, 16), int(off, 16)) for on, off in zip(ring_on, ring_off) if on != off]
+    assert len(ring_on) == len(ring_off)
+    assert changed == [(on, on & ~(hm.DELIMITER_ENABLE << 32)) for on, _ in changed]
+    assert all(on >> 16 & 0xFFFF == hm.DELIMITER and on >> 12 & 0xF == hm.ALL_LANES_STATION for on, _ in changed)
+
+
+def test_every_flow_but_a_kept_match_sees_the_enable(tmp_path):
+    gen_cases.generate(gen_cases.delimiter_case(), tmp_path / "on")
+    gen_cases.generate(gen_cases.delimiter_off_case(), tmp_path / "off")
+    on = records_by_flow(tmp_path / "on")
+    off = records_by_flow(tmp_path / "off")
+    assert on.keys() == off.keys()
+    for flow in on:
+        assert (on[flow] == off[flow]) == (scenario_of(flow) == "kept"), flow
+
+
+def test_enable_off_records_are_the_base_revisions(tmp_path):
+    case = gen_cases.delimiter_off_case()
+    gen_cases.generate(case, tmp_path / "off")
+    case.spec.automaton.delimiter = Delimiter()
+    gen_cases.generate(case, tmp_path / "base")
+    assert lines(tmp_path / "off" / "expect.hex") == lines(tmp_path / "base" / "expect.hex")
+
+
+def test_every_lane_takes_every_scenario():
+    case = gen_cases.delimiter_case()
+    fragments, order = gen_cases.interleave(case.phases)
+    gen_cases.mark_final(fragments, order)
+    _, _, lane_used = gen_cases.estimate(gen_cases.build_beats(fragments, order))
+    lanes = {}
+    for index, fragment in enumerate(fragments):
+        if fragment.offset > 0 and not fragment.last:
+            lanes.setdefault(scenario_of(fragment.flow), set()).add(lane_used[index])
+    assert lanes == {scenario: set(range(gen_cases.LANES)) for scenario in gen_cases.DELIMITER_SCENARIOS}
+
+
+def test_configuration_case_reads_the_written_class():
+    case = gen_cases.config_case()
+    reads = [reply for station, op, address, _, reply in case.extra_ring
+             if op == hm.READ and address == hm.DELIMITER]
+    assert reads == [0x1F] * gen_cases.LANES
