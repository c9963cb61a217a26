Integration notes
=================

hamal-sfm sits between the reassembly engine, which sends it fragments, and the
policy engine, which takes its match and rescan records. The processor carries
twelve of these blocks. Each block is a hard macro of about 466 x 285 um
(estimate until RTL freeze) with routing on M1 to M7 and supply on M8 and M9.
The field layouts, registers and the run model are given in the interface
specification. These notes give what the surrounding chip must do.

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - clock
     - external budget
   * - ingress (AXI4-Stream)
     - west
     - ``ingress_tvalid``, ``ingress_tready``, ``ingress_tdata[63:0]``,
       ``ingress_tkeep[7:0]``, ``ingress_tlast``, ``ingress_tid[1:0]``,
       ``ingress_tuser[55:0]``
     - ``core_clk``
     - 380 ps in and out
   * - match
     - east
     - ``match_valid``, ``match_ready``, ``match_data[63:0]``
     - ``core_clk``
     - 470 ps in and out
   * - rescan
     - east
     - ``rescan_valid``, ``rescan_ready``, ``rescan_data[55:0]``
     - ``core_clk``
     - 470 ps in and out
   * - ring
     - south
     - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[15:0]``,
       ``ring_out_valid``, ``ring_out_data[15:0]``
     - ``ring_clk``
     - 3.6 ns in and out
   * - scan
     - south
     - ``scan_en``, ``scan_in[61:0]``, ``scan_out[61:0]``
     - both, ``shift`` mode
     - set by the ``shift`` constraints
   * - clocks and resets
     - south
     - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     -
     - resets asynchronous

The external budget is the part of the cycle that the logic outside the block
may use, before an input or after an output. Outputs come from registers, and
inputs go into flops with at most a little logic in front of them. ``scan_en``
must be 0 in functional operation.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``core_clk``
     - 1.06 GHz (1.15 GHz for the g1150 speed grade), and 100 MHz while
       shifting scan
   * - ``ring_clk``
     - 125 MHz only, asynchronous to ``core_clk``, and 100 MHz while shifting
       scan. It may stop while no packet is on the ring and neither reset is
       asserted.
   * - ``core_rst_n``
     - active low, may be asserted at any time, at least 32 ``core_clk``
       cycles long
   * - ``ring_rst_n``
     - active low, may be asserted at any time, at least 8 ``ring_clk``
       cycles long

The 1.06 GHz grade is signed off with at least 20 ps of setup slack at SS
that the chip's timing may spend. The g1150 grade is signed off at its
period with no such guard band, so its ports hold the budgets exactly.

The block synchronizes both resets with flops on their clocks. Assertion as
well as release therefore takes effect only on clock edges, and both clocks
must run for the whole of a reset. The minimum lengths cover the synchronizers,
the deepest pipeline and the configuration handshake between the clocks. The
resets may be applied alone or together.

A core reset clears the hold bit and all fragment and flow state, and keeps
the class maps, start states and tables. Open flow slots are freed without
a close record, fragments in progress are ended, and records waiting in
the egress queues are dropped. ``ingress_tready`` is low during the reset.
After a core reset:

- the reassembly engine discards all open flows and starts each TID with a
  new first beat,
- the policy engine treats all open flows as ended, whatever records it has
  seen for them,
- the delimiter revision has its delimiter enable cleared, and the host writes
  ``DELIMITER`` again if it is used.

A ring reset clears the ring stations and loses any packet on the ring. It
does not touch core state or traffic. ``ring_in_ready`` is low during the
reset and for 4 ``ring_clk`` cycles after it. A packet lost to a ring reset
has been made once or not at all, and the host sends it again.

A configuration access answered done has been made, also when a core reset
follows it. A read returns the register, and a write lands before the reset
ends, so hold and the delimiter enable are clear after the reset. A station
whose core side is in reset answers busy.

Fragment source
---------------

The reassembly engine sends each fragment as a run of beats on one TID, with
the descriptor in TUSER on the first beat. Full throughput (four bytes a cycle)
needs all four lanes busy, and the block holds no fragment buffer. The source
must therefore serve the TIDs that have data in round robin, one beat a turn.
Turns of varying length can lose up to a fifth of the rate, because a TID
that comes round again while its lane's FIFO is full holds ``ingress_tready``
for every TID.

A source that sends whole fragments one after another is still served
correctly, at one byte a cycle.

Flow slots are governed by the descriptor and the close record:

- The final-send bit (TUSER bit 53) marks the last fragment that the source
  sends on a slot before its close. It counts in send order, so a fragment
  that is sent again after it does not move it. The final-send fragment's
  first beat follows the first beats of all other fragments of that slot.
- A slot is reused for a new flow only after its close record has been
  accepted. The close comes on the match port, or on the rescan port for a
  flow that has sent a rescan record.
- A fragment whose byte count differs from its TUSER length, or whose length
  field is 0 or over 2,048, makes the block abandon its flow. The flow then
  gets an abandoned rescan record and its close.

Record sink
-----------

The policy engine takes match records on the match port and rescan requests
on the rescan port. A flow's records leave in order on the match port until
its first rescan record, and on the rescan port from then on. Across the two
ports only the close is ordered, and it is released only after every earlier
record of its flow has been accepted on both ports. A match record held back
by ``match_ready`` can therefore arrive after the flow's abandoned record.
``match_ready`` and ``rescan_ready`` may be held low for any time. Records
then wait in the egress queues, and once those are full the back-pressure
reaches ``ingress_tready``.

Configuration
-------------

The host reaches the registers of the top, the lanes and the composer over the
ring. Class maps, start states, tables and the delimiter change only while the
block is quiesced, because all maps of one flow must be walked with one start
set. A configuration write at any other time returns busy. The sequence is:

#. The host tells the reassembly engine to start no new fragment and waits
   until it has finished all open fragments.
#. Set hold (``CONTROL`` bit 0).
#. Wait for drained (``STATUS`` bit 1).
#. Write flush with hold still set (``CONTROL`` = 0x3). All open flows get an
   abandoned rescan record and their close.
#. Wait for quiesced (``STATUS`` bit 2), also when nothing is to be
   written. Until then the flush is still walking the flow slots, and it
   abandons a flow that opens on a slot it has not yet reached.
#. Write the configuration.
#. Clear hold (``CONTROL`` = 0x0).

Step 1 is needed because, while hold is set, a new first beat is not taken,
and it would block the shared ingress port in front of beats of fragments
already bound. The reassembly engine sends no beat of a flushed flow until
hold is cleared, and reuses a flushed slot only after its close record, as for
any other flow.

Ring
----

The ring carries packets of four 16-bit words (header, address, data low, data
high) on ``ring_clk``. It passes the top station, the four lanes and the
composer and comes back on ``ring_out_*``.

- The host sends a word only while ``ring_in_ready`` is high, and sends the
  four words of a packet in consecutive cycles. Packets may have any gap
  between them.
- The host always accepts ``ring_out_*``. It matches replies to requests by
  the header's tag.
- A reply with status busy is retried by the host. A configuration write is
  busy while the block is not quiesced, and any access is busy while the
  station's previous access is still crossing into ``core_clk`` or its core
  side is in reset.
- Station 14 addresses all four lanes at once. A station only raises a
  packet's status. A broadcast that one lane refused therefore comes back
  busy and is sent again in full.
- A packet lost to a ring reset gets no reply, and the host sends it again.

Hand-off views
--------------

Each view is delivered for both revisions. ``make handoff`` gathers them from
the routed levels into ``build/handoff/base/`` and
``build/handoff/delimiter/``, one file per level in each folder, with the run
records and, for the delimiter revision, the ECO script, its patches and the
scan chain lengths, which equal the base's. The hand-off notes say how to choose a revision.

.. list-table::
   :header-rows: 1

   * - view
     - per
     - folder
   * - GDS, merged with both partitions
     - revision
     - ``build/handoff/<revision>/gds/``
   * - LEF abstract
     - revision
     - ``build/handoff/<revision>/lef/``
   * - Liberty timing model
     - revision and corner (slow, typical and fast)
     - ``build/handoff/<revision>/lib/``
   * - netlist (Verilog)
     - revision
     - ``build/handoff/<revision>/netlist/``
   * - SPEF, from the sign-off extraction
     - revision and corner (SS, TT and FF)
     - ``build/handoff/<revision>/spef/``
   * - SDC
     - revision, mode (``func``, ``shift``) and corner
     - ``build/handoff/<revision>/sdc/``

The partitions' views (``hamal_lane`` and ``hamal_composer``) are
delivered beside the top's in the same folders.

The SDCs in ``constraints/`` take their port budgets from a procedure of the
sign-off environment, which the chip's tools do not have. The hand-off SDCs
(``<level>.<mode>.<corner>.sdc``) are written instead from the routed layout
with its clocks propagated, one corner at a time, and need nothing but the
netlist and the libraries. Their times are in ps. Each port delay names a
register clock pin (``-reference_pin``) and counts from that pin's clock
arrival. The pin is the register nearest the mean clock arrival at that
corner, so the file of one corner must not be used at another. Read at the top,
the partitions are cells with the handed-off Liberty of the same corner.

``make handoff`` reads every hand-off SDC back into the timer with the
handed-off netlist and the sign-off parasitics of its corner, and fails unless
every name matches and the worst setup and hold slack lie within 1 ps of the
sign-off run's. A later revision is handed off from its own folders, given as
make variables: ``HANDOFF_FINAL_<level>`` (routed database, netlist, SPEF and
GDS), ``HANDOFF_VIEWS_<level>`` (LEF and Liberty) and
``HANDOFF_SIGNOFF_<level>`` (the sign-off run). The power feed points on M8
and M9 stand for the chip grid. The block's static drop budget of 3% per rail
is measured from them. The chip grid must hold the feed points at the supply
voltage within its budget.

Partition port contract
-----------------------

The partition SDCs carry, for each port group, what the partition assumes of
the top and of the other partition at that port, and what it guarantees in
return. A chip that places the partitions again, or builds its own top, must
keep these terms. Times are in ps at FF, counted from the partition's
reference register as the hand-off SDCs name it, early arrival.

.. list-table::
   :header-rows: 1

   * - port group
     - the partition guarantees
     - the partition assumes
   * - ``core_clk`` outputs, both modes
     - the output changes no earlier than 25 ps after the reference
       (minimum output delay -17 ps, with the 8 ps hold uncertainty)
     - 660 ps of the period outside at SS (7 ns in ``shift``)
   * - ``ring_clk`` outputs (``ring_out_*`` and the ring chain's
       ``scan_out``)
     - the output changes no earlier than 55 ps after the reference
       (minimum output delay -47 ps)
     - 5.6 ns outside at SS (7 ns in ``shift``)
   * - every input
     - capture with no hold credit
     - data no earlier than the reference, and setup as budgeted
   * - ``core_rst_n``, ``ring_rst_n``, ``lane_id``, ``quiesced``
     - synchronized or static
     - settled within one period of the reading clock

Between the partitions the top's clock tree carries the rest. It must keep
the reference skew (the sender's reference early, less the receiver's
reference early and the tree's early/late spread at the receiver's clock
pin, plus the common-path credit of the tree that the two share) at -25 ps or
more between each lane and the composer in both directions, and at -55 ps or
more from each ring station to the next, with no wire delay counted. Flat
timing of the whole block (``make flat-timing``) measures this skew on a
layout and fails below those floors, and checks every path at FF and SS in
both modes, with the top's netlist linked to both partitions and the sign-off
parasitics of every level. The derivation is in the plan (timing budgets,
hold budgets).

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - difference
   * - base
     - ``DELIMITER`` (lane address 0x30) reads as 0 and ignores writes.
   * - delimiter
     - ``DELIMITER`` holds a delimiter class and an enable. A byte of that
       class sends every walker of the lane to state 0 and raises no match.

The two revisions have the same outline, pins, power grid and timing
budgets. The delimiter revision behaves as the base until ``DELIMITER`` is
written with the enable set, and again after each core reset, which clears
the enable. Host software can write ``DELIMITER`` in both revisions, since
the base ignores the write.
