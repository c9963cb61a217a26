Interface specification
=======================

hamal-sfm takes fragments of up to 256 flows on one AXI4-Stream port, scans
each fragment in one of four scan lanes from eight start states at once, and
joins the resulting transfer maps per flow in the composer. It reports each
flow's first match on the match port, and a rescan request, when the run cannot
be resolved, on the rescan port. This document gives everything that is seen at
the ports and registers of the three levels. All widths are in bits, offsets
in bytes, and every field is given LSB first.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``core_clk``
     - 1.06 GHz (0.943 ns). All datapaths and the 36 SRAMs.
   * - ``ring_clk``
     - 125 MHz, asynchronous to ``core_clk``. Ring stations only. No other
       rate is supported. The clock may stop while no packet is on the ring
       and neither reset is asserted, and core traffic goes on meanwhile.
   * - ``core_rst_n``
     - Active low, sampled by two flops in each level. Minimum length 32
       ``core_clk`` cycles.
   * - ``ring_rst_n``
     - Active low, sampled by two flops in each level. Minimum length 8
       ``ring_clk`` cycles.

Both clocks must run during a reset, because every level samples its resets
with its own clock. The minimum lengths cover the synchronizer flops, the
deepest pipeline that a reset must clear (the composer, 5 stages), and the
configuration access that a station takes just before it sees a core reset,
which must land within that reset.

A core reset clears all fragment and flow state: ingress skid buffer, TID
bindings, lane FIFOs and serializers, lane pipelines and map registers, the
composer's input registers, pipeline, pending tags, flow flags and in-flight
counts, and the egress queues. It keeps configuration: class maps, start
states and SRAM tables. Every open flow slot is freed without a close record,
and every fragment in progress is ended. After a core reset the upstream
discards all open flows, and begins every TID with a new first beat.

A ring reset clears the ring stations (their hop registers, packet word
counters and both sides of each configuration crossing). It leaves core
state alone. All registers, the top's hold bit among them, are held in the
``core_clk`` domain, so a core reset clears the hold bit and keeps the rest of
the configuration.

A core reset does not cut a configuration access that a station has already
taken. The access completes during the reset, once, and its reply carries the
status given when it was taken. A read answered done returns the register as
it stands when the core side reads it, which during the reset is the value
that the reset leaves. A write answered done lands before the reset ends, so
a field that the reset clears (hold, the flush request, the delimiter enable)
is clear after the reset, and a configuration field keeps the written value.
Once a station sees its core side in reset, it takes no further access and
answers busy. A packet cut by a ring reset is lost, and a write that it
carried is made once in full or not at all.

While its logic is in reset, no port accepts a transfer: ``ingress_tready``,
``ring_in_ready``, ``frag_ready`` and ``map_ready`` are low, and every
``valid`` output is low. Because the resets are sampled, this holds from the
fourth rising edge of the port's clock after its reset falls. A beat taken in
the cycles before belongs to the fragments that the reset ends.

Top ports (``hamal_sfm``)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``ingress_tvalid``
     - in
     - 1
     - core
     - AXI4-Stream valid
   * - ``ingress_tready``
     - out
     - 1
     - core
     - from a register, behind a skid buffer
   * - ``ingress_tdata``
     - in
     - 64
     - core
     - byte 0 in bits 7:0 is the first byte of the beat
   * - ``ingress_tkeep``
     - in
     - 8
     - core
     - bytes present, contiguous from bit 0
   * - ``ingress_tlast``
     - in
     - 1
     - core
     - last beat of a fragment
   * - ``ingress_tid``
     - in
     - 2
     - core
     - interleave channel
   * - ``ingress_tuser``
     - in
     - 56
     - core
     - fragment descriptor, sampled on a TID's first beat
   * - ``match_valid``, ``match_ready``, ``match_data``
     - out, in, out
     - 1, 1, 64
     - core
     - match records
   * - ``rescan_valid``, ``rescan_ready``, ``rescan_data``
     - out, in, out
     - 1, 1, 56
     - core
     - rescan records
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 16
     - ring
     - configuration ring from the host
   * - ``ring_out_valid``, ``ring_out_data``
     - out, out
     - 1, 16
     - ring
     - configuration ring to the host, which always accepts
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 72, 72
     - both
     - scan enable and chains (``shift`` mode): lane k on chains 8k to 8k+7,
       the composer on 32 to 61, the top's own on 62 to 71

Fragment descriptor
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - flow
     - flow slot
   * - 39:8
     - offset
     - byte offset of the fragment in its flow
   * - 51:40
     - length
     - bytes in the fragment, 1 to 2048
   * - 52
     - last
     - the fragment ends the flow's byte stream
   * - 53
     - final
     - the last fragment that the upstream sends on this slot before the
       close (in send order, so repeats count)
   * - 55:54
     - reserved
     - zero

Inside the block, bit 54 of the descriptor carries the dispatcher's mismatch
mark on ``frag_desc`` and ``map_desc``.

A flow's bytes must lie below 2^32, so offset plus length must not pass
2^32 - 1 in any fragment. The block does not check this. The run model below
says what it does with a fragment that breaks the rule.

Ingress rules
~~~~~~~~~~~~~

- A beat carries the bytes that ``ingress_tkeep`` marks, which must be
  contiguous from bit 0. Every beat but the last of a fragment is full.
- TUSER is sampled on a TID's first beat and held for the fragment. On that
  beat the dispatcher binds the TID to a free lane, and releases the binding
  at TLAST.
- The dispatcher counts the bytes of each fragment. If the count differs from
  the descriptor's length, or a beat has a ``tkeep`` that is zero or not
  contiguous (taken as its set bits counted from byte 0, at least one), or the
  length field is 0 or over 2048, the fragment is marked as a mismatch. The
  lane still scans it, and the composer abandons its flow.
- Four bytes a cycle need the source to interleave in round robin over the
  TIDs that have data, one beat a turn. Turns of varying length can lose up
  to a fifth of the rate. A source that sends whole fragments one after
  another gets one byte a cycle.
- The final-send fragment of a slot starts (first beat) after the first beat
  of every other fragment of that slot.
- A new first beat is not bound while the hold bit is set. Beats of fragments
  already bound are still taken, so the upstream must end every open fragment
  and start no new one before the host sets hold.

Records
~~~~~~~

Match record (``match_data``, 64 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 1:0
     - kind
     - 0 match, 1 close
   * - 9:2
     - flow
     - flow slot
   * - 16:10
     - state
     - first accept state (match), 0 (close)
   * - 48:17
     - offset
     - absolute offset of the byte that completed the first match, 0 (close)
   * - 63:49
     - reserved
     - zero

Rescan record (``rescan_data``, 56 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - flow
     - flow slot
   * - 39:8
     - offset
     - absolute offset at which the scan must resume, 0 for close
   * - 46:40
     - state
     - scanner state at that offset, 0 for close
   * - 48:47
     - kind
     - 0 start-set miss, 1 abandoned, 2 close
   * - 55:49
     - reserved
     - zero

A flow's records leave in order on the match port until its first rescan
record, and on the rescan port from then on. Across the two ports only the
close is ordered. It is released only after every earlier record of its flow
has been accepted on both ports, so a match record that waits behind
``match_ready`` may be accepted after the flow's abandoned record, but never
after its close.

Lane partition (``hamal_lane``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - clocks and raw resets
   * - ``frag_valid``, ``frag_ready``
     - in, out
     - 1, 1
     - one byte a cycle from the dispatcher
   * - ``frag_byte``
     - in
     - 8
     - the byte
   * - ``frag_first``, ``frag_last``
     - in
     - 1, 1
     - first and last byte of a fragment (both for a one-byte fragment)
   * - ``frag_desc``
     - in
     - 56
     - descriptor with the mismatch mark in bit 54, sampled with the last byte
   * - ``map_valid``, ``map_ready``
     - out, in
     - 1, 1
     - transfer map handshake
   * - ``map_data``
     - out
     - 208
     - transfer map, column i in bits 26*i+25:26*i
   * - ``map_desc``
     - out
     - 56
     - the fragment's ``frag_desc``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring hop in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring hop out, from registers
   * - ``quiesced``
     - in
     - 1
     - core domain, from the top
   * - ``idle``
     - out
     - 1
     - no byte in the pipeline and no map held
   * - ``lane_id``
     - in
     - 2
     - ring station number, tied at the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - chains 0 to 6 on ``core_clk``, chain 7 on ``ring_clk``

Transfer map column (26 bits), for start state i:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 6:0
     - end
     - state after the fragment's last byte
   * - 7
     - match
     - an accepting transition was taken
   * - 14:8
     - accept
     - state entered by the first accepting transition, else 0
   * - 25:15
     - offset
     - offset of that byte within the fragment, else 0

Scan semantics: a walker in state s that takes a byte of class c reads the
table entry (s, c), which holds a 7-bit next state and an accept bit. The
accept bit marks the byte as the end of a match. A fragment of one byte is
scanned like any other. The lane takes its next fragment right after the
previous last byte, then pauses for 4 cycles while that fragment's map is
finished, so a 1,500-byte fragment holds a lane for 1,504 cycles while
``map_ready`` is high. Fragments of a few bytes are slowed more, because a lane
holds at most two finished maps. With ``NUM_WALKERS`` below 8, column j of a missing
walker repeats column j - ``NUM_WALKERS``, and the host must program start
state j equal to start state j - ``NUM_WALKERS``.

The lane's ``frag_*`` and ``map_*`` ports follow these rules, counted in
rising edges of ``core_clk``:

- A byte is taken at an edge where ``frag_valid`` and ``frag_ready`` are both
  high. The first byte of a fragment has ``frag_first`` set, the later ones
  have it clear, and the last one has ``frag_last`` set. ``frag_desc`` is
  sampled with the last byte and carries the mismatch mark wherever the
  fragment's byte count differs from its length field.
- A fragment's map is loaded into the map register at the fourth edge after
  the one that took its last byte, or at the first later edge at which the
  register is free. The register is free at an edge where ``map_valid`` is low
  or ``map_ready`` is high, so ``map_valid`` is never low while a finished map
  waits. Maps leave in the order of their fragments.
- ``map_valid``, ``map_data`` and ``map_desc`` hold until an edge at which
  ``map_ready`` is high.
- ``map_desc`` is the fragment's ``frag_desc``. A column without a match has
  its accept and offset fields at 0, and the offset of a column with a match
  is below the fragment's byte count.
- ``frag_ready`` is low for the first three edges after a core reset ends,
  and ``map_valid`` for the first four.

Lane registers (station 1 + ``lane_id``, or the lane broadcast code):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - STATUS
     - read
     - bit 0 idle, bits 9:8 ``lane_id``, bits 15:12 ``NUM_WALKERS``
   * - 0x10 + i, i = 0..7
     - START[i]
     - config
     - bits 6:0 start state i. No reset, unknown until written
   * - 0x20 + j, j = 0..3
     - TABLE_DATA[j]
     - config
     - staging word, j = 0 is bits 31:0 of the 128-bit table word. No reset,
       unknown until written
   * - 0x24
     - TABLE_WRITE
     - config, write
     - bits 7:0 word address {state, class[4]}; writes the staging word into
       every walker's table in one cycle. Reads as 0.
   * - 0x30
     - DELIMITER
     - config
     - reserved in the base revision, where it reads as 0 and ignores writes.
       In the delimiter revision: bits 4:0 delimiter class, bit 8 enable.
       Other bits read as 0. A core reset clears the enable and keeps the
       class
   * - 0x40 + k, k = 0..63
     - CLASS[k]
     - config
     - bytes 4k to 4k+3: bits 4:0, 12:8, 20:16, 28:24. No reset, unknown
       until written

Table word layout: word address {state[6:0], class[4]}; bit 16*b + c of the
128-bit word is bit b of the entry for class[3:0] = c, with bits 6:0 of an
entry the next state and bit 7 the accept bit.

Delimiter revision
~~~~~~~~~~~~~~~~~~

In the delimiter revision a byte is a delimiter when its class from the class
map equals DELIMITER bits 4:0 and bit 8 is set. Every walker of the lane then
takes state 0 instead of the table's next state, and the byte's accept bit is
taken as 0. The walk goes on from state 0 with the next byte. A delimiter on a
fragment's first byte therefore overrides all eight start states, and one on
its last byte gives end state 0 in every column. A match taken before the
delimiter in the same fragment stays the column's first match. The composer
and the records do not change.

The class field has no reset and is unknown after power-on until it is
written. A core reset clears the enable and keeps the class, so the revision
scans as the base revision until DELIMITER is written with bit 8 set. Like
every lane configuration write, a DELIMITER write is refused with busy unless
the top signals quiesced, so a new value applies from the first fragment
after hold is cleared.

The host keeps these rules in the delimiter revision:

- After a core reset the enable is clear, so the host writes DELIMITER again
  before the upstream sends traffic of a profile that needs it. Programming
  every table entry of the delimiter class to next state 0 without accept
  gives the same maps with the enable clear, so a profile programmed that way
  does not depend on the register.
- A fragment that ends with a delimiter ends in state 0 in every column. With
  the enable set, state 0 should be one of the start states, because
  otherwise the next fragment of the flow is always rescanned, and the rescan
  must apply the same rule.
- A read of DELIMITER that meets a core reset returns busy, or done with the
  class and the old or the cleared enable.
- The host tells the revisions apart by writing a nonzero class with the
  enable clear and reading it back. The base revision reads 0.

Composer partition (``hamal_composer``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - clocks and raw resets
   * - ``laneN_map_valid``, ``laneN_map_ready``, ``laneN_map_data``, ``laneN_map_desc``, N = 0..3
     - in, out, in, in
     - 1, 1, 208, 56
     - one input register per lane; ``ready`` is high when it is empty
   * - ``bind_valid``, ``bind_flow``
     - in
     - 1, 8
     - the dispatcher bound a fragment of this flow to a lane
   * - ``flush``
     - in
     - 1
     - one-cycle pulse: abandon and close every open flow
   * - ``result_valid``, ``result_ready``, ``result_data``
     - out, in, out
     - 1, 1, 50
     - records to the egress
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, in, out, out
     - 1, 16, 1, 16
     - ring hop
   * - ``quiesced``
     - in
     - 1
     - core domain, from the top
   * - ``open_flows``
     - out
     - 1
     - some flow slot is open, some map is pending, or a map or record is
       in flight inside the composer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 30, 30
     - chains 0 to 28 on ``core_clk``, chain 29 on ``ring_clk``

Result record (``result_data``, 50 bits): bit 0 port (0 match, 1 rescan),
bits 2:1 kind (as on that port), bits 10:3 flow, bits 17:11 state, bits 49:18
offset.

Composer registers (station 5):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - STATUS
     - read
     - bits 6:0 pending entries in use, bit 16 ``open_flows``
   * - 0x10 + i, i = 0..7
     - START[i]
     - config
     - bits 6:0, the composer's copy of start state i. No reset, unknown
       until written

Run model
~~~~~~~~~

Per flow slot the composer keeps one run [base, next) with an accumulated map
of eight 32-bit columns (end state 7, known 1, match 1, first accept state 7,
offset 16, relative to base), and these flags: open, abandoned, reported,
rescan port, last seen, final seen, and a count of fragments bound by the
dispatcher whose maps have not yet been taken from an input register.

A map M = [s, s + len) of flow f that is taken from an input register:

1. If f is abandoned, M is dropped.
2. If M carries the mismatch mark, f is abandoned.
3. If f is not open, M opens the run: base = s, next = s + len.
4. If s = next, M is appended; if s + len = base, M is prepended.
5. If M overlaps the run or a pending map of f, f is abandoned.
6. If appending or prepending would make an unanchored run (base > 0) longer
   than 65,535 bytes, f is abandoned.
7. Otherwise M waits in the pending store. If the store is full, f is
   abandoned.

The overlap test of rule 5 comes before the joins of rule 4. A map that
starts at next or ends at base and also overlaps a pending map of f therefore
abandons f and is not joined.

After each append or prepend, the pending entries of f are searched for the
successor (an entry that starts at the new next) and then for the predecessor
(an entry that ends at the new base), and each one found is joined in the
same way, one a cycle, until none is found. A chain has priority over new
maps.

Composition of an earlier map A with a later map B, for each column i of A:

- A column that is not known stays as it is.
- Otherwise, let e be its end state. If start state j is e (the first such j),
  the result takes B's column j: its end state and known bit, and its match,
  accept state and offset (moved by A's length) unless A's column has already
  matched, in which case A's match stays first.
- If no start state is e, the column becomes not known. If it has matched, it
  keeps its match, accept state and offset. If not, its end state keeps e and
  its offset becomes A's length (the break point).

A run with base 0 is anchored, and its column 0 is the flow's path. Once per
flow, the composer reports on column 0 either the first match (match record
with the accept state and base + offset) or, if the column is not known and
has not matched, a start-set miss (rescan record with base + break offset and
the break state).

In an anchored run only column 0 is used. Its report is computed from the
32-bit run offsets (the old next plus the later map's offset), so an anchored
run may grow to any length, and only an unanchored run is held to 65,535
bytes.

Offsets are 32 bits wide and wrap. The end of a map is its offset plus its
length modulo 2^32, and the length of a run is next minus base modulo 2^32.
The join rules compare these values for equality. The overlap tests compare
them as unsigned 32-bit numbers: a map [s, t) overlaps a run or pending map
[b, e) where s < e and b < t. A fragment whose offset plus length passes 2^32
therefore behaves as follows:

- Its end is the low offset that is left over, and a map of the same flow
  that starts there is appended to it.
- A map that ends exactly at 2^32 has end 0. It is prepended to an anchored
  run of its flow, which is then unanchored: it reports nothing more, is held
  to 65,535 bytes, and closes only once the flow is abandoned (abandoned
  record at offset 0 with state 0) or flushed.
- A map that passes 2^32 into the bytes of its flow's run or pending maps is
  not seen to overlap them, and waits in the pending store as any other map
  that does not touch the run.

A flow is abandoned at most once. It then sends one abandoned rescan record,
at next with column 0's end state if the run is anchored and column 0 is
known, else at offset 0 with state 0. Its pending entries are freed, and
later maps of it are dropped.

Close: a flow is closed once its final-send map has been taken, its in-flight
count is zero, and it is either abandoned or an anchored run that holds its
last fragment. The close record goes to the flow's port, and the slot is free.
A flush abandons every open flow that is not yet abandoned and closes it.

Ring
----

The ring is a chain of registered hops on ``ring_clk``: host, top station,
``u_lane0`` to ``u_lane3``, ``u_composer``, top, host. A packet is four
16-bit words: header, register address, data bits 15:0, data bits 31:16.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
     - description
   * - 15:12
     - station
     - 0 top, 1 to 4 lanes 0 to 3, 5 composer, 14 all lanes
   * - 11:10
     - op
     - 0 read, 1 write; 2 and 3 are errors
   * - 9:8
     - status
     - 0 sent by the host, 1 done, 2 busy, 3 error or no station
   * - 7:0
     - tag
     - returned unchanged

The host sends the four words of a packet in consecutive ``ring_clk`` cycles,
with any gap between packets. Each station holds a packet for four cycles,
so that it can rewrite the header once the address and data have arrived.
The addressed station acts on the packet as it passes and raises the status;
a station never lowers it, so a broadcast that one lane refused returns busy.
A read returns the register in the data words. A broadcast read, an unknown
op and an unknown station return 3. A read of an unmapped address returns 0.

The host sends a word only while ``ring_in_ready`` is high. It is low during
a ring reset and for 4 ``ring_clk`` cycles after the top leaves it, by which
time every station has left reset.

A configuration write is refused with busy unless the top signals quiesced.
Every access, read or write, is carried into ``core_clk`` by a four-phase
handshake of about 6 ``ring_clk`` cycles, and a station answers busy to any
packet that arrives while its previous handshake is still open or while its
core side is in reset. The second of two back-to-back packets to one station
may therefore come back busy, and the host retries it.

A write to a STATUS register or to an unmapped address changes nothing. It is
answered as any write to its station, so at a lane or the composer it returns
busy unless the top signals quiesced. Bits outside a register's fields are
ignored on a write and read as 0.

Top registers (station 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - CONTROL
     - read, write
     - bit 0 hold; bit 1 flush (write 1, reads 0). A write sets hold from bit
       0. A write with bit 1 set is refused busy unless hold is set and the
       block is drained, so the host writes 0x3 to flush
   * - 0x01
     - STATUS
     - read
     - bit 0 hold, bit 1 drained, bit 2 quiesced, bit 3 ``open_flows``

Drained means hold set, no TID bound, dispatcher FIFOs empty, every lane
idle and every composer input register empty. Quiesced means drained and no
open flow.

Configuration sequence: set hold; wait for drained; write flush; wait for
quiesced; write the configuration; clear hold.

The flush visits the 256 flow slots one after another, three ``core_clk``
cycles each, so it takes about 770 cycles, more while records wait on the
ports. It abandons a flow that opens meanwhile on a slot it has not yet
reached. ``open_flows`` covers the walk, so quiesced rises only after it ends.
The host clears hold only after quiesced, also when it writes no
configuration.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two maps of one flow in the same cycle
     - taken one at a time in round-robin order; the second sees the first's
       run
   * - a chain release against a new arrival
     - the chain goes first; the new map waits in its input register
   * - match and close of one flow
     - the match record leaves first, on the match port
   * - a ring write to a lane in mid-fragment
     - refused with busy (not quiesced)
   * - a table write while scanning
     - refused with busy (not quiesced)
   * - a ring packet to a busy station
     - returns busy; the host retries
   * - a map that fills the last pending entry
     - is stored; the next map that needs an entry abandons its flow
   * - a flow slot reused after close
     - the first map after the close opens a new run
