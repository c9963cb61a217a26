Design plan
===========

hamal-sfm is the fragment pattern matcher of the network security processor.
It takes the fragments of up to 256 flows in any order, scans each fragment
from eight start states at once, and joins the per-fragment results into one
run per flow as the neighbours arrive. Four scan lanes do the scanning, one
composer does the joining, and the top holds the dispatcher, the egress queues
and its ring station. The target is ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C),
with hold also checked at FF (0.77 V, 0 C).

We build the block as two hardened partitions and a top. The lane is one
layout placed four times, and the four instances differ only in how their
pins are tied (``lane_id[1:0]``).

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
     - routing layers
   * - lane partition
     - ``hamal_lane``
     - ``u_lane0`` to ``u_lane3``
     - 8 ``fakeram_256x128``
     - M1 to M5
   * - composer partition
     - ``hamal_composer``
     - ``u_composer``
     - 2 ``fakeram_256x128``, 1 ``fakeram7_64x256``, 1 ``fakeram_256x64``
     - M1 to M6
   * - top
     - ``hamal_sfm``
     - dispatcher, egress, ring station
     - none
     - M1 to M7

In all there are about 103,000 placed cells and 36 SRAMs. Ports, record
formats, registers and the run model are given in the interface specification
and are not repeated here.

Throughput
----------

A lane consumes one byte a cycle, and each walker step (SRAM read, class
select, next state) is a single-cycle loop. The block therefore reaches four
bytes a cycle only with all four lanes busy. A 1,500-byte fragment holds a
lane for about 1,510 cycles (estimate), the cycles over 1,500 going to the
fragment boundary and to gaps in the interleave. Four lanes then give
4 x 1,500 / 1,510 = 3.97 bytes a cycle, against a goal of at least 3.95
(``FIGURE bytes_per_cycle`` of the workload run, and at most 1,515 cycles for
``FIGURE lane_cycles_1500``).

There is no fragment buffer, because the 36 SRAMs leave no room for one. Each
lane has a four-beat FIFO in the dispatcher, and one ``ingress_tready`` serves
all four TIDs. A beat for a full FIFO holds up the whole port. The rate of
four bytes a cycle therefore needs the source to interleave in round robin
over the TIDs that have data, one beat a turn, as the workload run does.
Turns of varying length can lose up to a fifth of the rate, because a TID
that comes round again while its FIFO is full holds the port and the other
lanes run dry. A source that sends each fragment whole stalls on the first
full FIFO and gets one byte a cycle. The rule is stated for the upstream in
the integration notes.

The composer completes one composition a cycle. With long fragments it is
idle most of the time. With fragments of a few bytes the four lanes can offer
up to four maps a cycle, and the maps then wait in the lanes' map registers,
with ``frag_ready`` low, until the composer takes them.

Latency
-------

From the last byte of a fragment on a lane's ``frag_*`` port to its composed
result at the composer's output, at most 13 cycles may pass when nothing
contends. We budget them by stage.

.. list-table::
   :header-rows: 1

   * - level
     - stages
     - cycles
   * - lane
     - byte, class, walker, tracking, map register
     - 5
   * - top wire, lane to composer
     - none (a flop-to-flop path within one cycle)
     - 0
   * - composer
     - input, context read, decide and map read, compose, result
     - 5
   * - spare
     - one of them for a register on the map path at the top, if placement
       needs it
     - 3
   * - total
     -
     - 13

The latency run measures ``FIGURE compose_latency_cycles`` at the block's
ports, from the ingress handshake to the flow's first record. It then
subtracts the fixed stages of the dispatcher and the egress, which lie
outside the 13 cycles. Their cycle counts are taken from the RTL.

.. list-table::
   :header-rows: 1

   * - unit
     - fixed stage
     - cycles
   * - dispatcher
     - ingress skid register
     - 1
   * - dispatcher
     - lane port register (the lane FIFO is bypassed while empty)
     - 1
   * - egress
     - port register
     - 1

The latency run therefore subtracts 3 cycles (``+fixed_stages=3``) and reports
the worst of its twelve single-byte flows: 14 to 15 cycles from the ingress
handshake to the first record, so the figure is 12. A trace of the same run
shows the stages one by one: 2 cycles from the ingress handshake to the byte
on the lane's port, 5 to ``map_valid`` and 5 to the composer's
``result_valid``, which is 10 for the lane and composer alone. The remaining
cycles are the egress, which takes a second cycle when a match record follows
the previous flow's close, and the cycle in which the bench sees the record's
transfer. The figure therefore overstates the latency a little.

Sizes and outlines
------------------

Utilization is 56% in both partitions, counting the SRAMs, as the
specification sets it for die cost. The cell counts below are estimates made
before synthesis, and the outlines derived from them are planning figures. At
RTL freeze they are derived again from the synthesized areas, and the top
outline becomes the die-area goal.

Areas used in the derivation:

- ``fakeram_256x128`` is 16.72 x 84 um (1,404.5 um2).
- ``fakeram7_64x256`` is 33.25 x 46.8 um (1,556.1 um2).
- ``fakeram_256x64`` is 16.72 x 42 um (702.2 um2).
- A scan flop (``SDFHx1``) is 0.3645 um2, a placement site 0.054 x 0.27 um.

Lane
~~~~

- SRAMs: 8 x 1,404.5 = 11,236 um2.
- Cells: about 18,000, about 2,500 um2 (estimate).
- Outline at 56%: (11,236 + 2,500) / 0.56 = 24,530 um2.

The width is fixed by the SRAM row. The eight SRAMs stand side by side in four
facing pairs, with one walker channel of 11.5 um in each pair. The lane is then
8 x 16.72 + 4 x 11.5 = 179.8 um wide. We round to 180 um. The height is then
24,530 / 180 = 136.3 um, rounded up to 507 rows (136.9 um). That leaves a logic
strip of about 53 um along the SRAM row.

Composer
~~~~~~~~

- SRAMs: 2 x 1,404.5 + 1,556.1 + 702.2 = 5,067 um2.
- Flops: about 7,300, mostly pending tags, at 0.3645 um2 = 2,661 um2.
- Other cells: about 13,700 of the 21,000, about 1,250 um2 (estimate).
- Outline at 56%: (5,067 + 2,661 + 1,250) / 0.56 = 16,030 um2.

The composer stands at the east end, 275 um tall (the die height less a 10 um
plain channel under it), which makes it 16,030 / 275 = 58.3 um wide.

Counting the state that the interface specification defines gives more flops
than 7,300: 4,672 in the pending tags (64 entries of valid, flow and two
32-bit offsets), about 2,500 in the flow flags and in-flight counts of 256
slots, 1,056 in the four input registers and about 1,300 in the write buffer.
With the pipeline registers this is nearer 10,000 (estimate). At 10,000 flops
the composer needs 17,790 um2 and is 64.7 um wide, and the top grows to
about 473 um (1.66:1). That is still inside the aspect goal, but close to
its upper end. The synthesized count of the composer is therefore the first
figure we check at RTL freeze.

Top
~~~

The height is two lane rows and the channel between them, plus a small
margin for the pins: 2 x 136.9 + 10 = 283.8 um, about 285 um. The width is the
sum of the columns from west to east:

.. list-table::
   :header-rows: 1

   * - column
     - width (um)
   * - dispatcher strip
     - 14
   * - lanes 0 and 2
     - 180
   * - plain channel
     - 10
   * - lanes 1 and 3
     - 180
   * - plain channel
     - 10
   * - composer
     - 58.3
   * - egress strip
     - 14
   * - total
     - 466.3

The top is about 466 x 285 um, an aspect of 1.64:1 against the goal of 1.52 to
1.68 in the top's limits.

Walker channel width
~~~~~~~~~~~~~~~~~~~~

A walker channel holds both walkers' selects, address muxes and tracking
registers, a few hundred cells that fill about a tenth of the channel
(estimate). The width is set by routing. Both SRAMs of a pair present their
signal pins (267 each, on M4) to the channel, and the 128-bit write-data bus,
the class copy and the controls come down the channel from the logic strip on
vertical layers, about 140 wires in all. At 11.5 um the channel has about 320
M3 tracks and 240 M5 tracks, less the M5 straps, which keeps its demand near a
quarter and its cell density well below the 70% that the delimiter change
needs. We allow 11 to 12 um.

We do not widen the channels to 14 um. The lane would then be 190 um wide and,
at the same 56%, 129 um tall, and the top would become about 490 x 269 um, or
1.82:1, outside the aspect goal. Channels under 14 um get no taps from the
stock tap placement, and the floorplan script places taps in them.

Plain channels at the top are at most 10 um wide and hold only repeaters,
clock buffers and their taps. The dispatcher and egress strips, which hold all
top logic, are at least 14 um wide.

Sizing parameter
~~~~~~~~~~~~~~~~

``NUM_WALKERS`` in ``hamal_lane`` may be 6 to 8 and is planned at 8. After the
first synthesis it is set to the value whose lane cell count comes nearest to
18,000. Fewer walkers raise the rescan rate but not the throughput. A walker
adds only a few hundred cells besides its SRAM, and the expected count at 8 is
below 18,000, and we expect 8 to stand. The outlines above assume 8. The
integrator fills in the synthesized column, naming the run.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - synthesized
   * - ``NUM_WALKERS``
     - 8
     - 8
   * - lane cells
     - 18,000
     - 7,200 (9,174 placed)
   * - lane cell area (um2)
     - 2,500
     - 1,674 placed
   * - composer cells
     - 21,000
     - 47,103
   * - composer flops
     - 7,300 (plan), about 10,000 (counted above)
     - 11,577
   * - top cells, own
     - 10,000
     - 11,001
   * - lane outline (um)
     - 180 x 136.9
     - 179.7 x 129.6
   * - composer outline (um)
     - 58.3 x 275
     - 91.6 x 291.6
   * - top outline (um)
     - 466 x 285
     - 495.9 x 304.6 (aspect 1.628)

The synthesized figures come from the netlists of the frozen RTL, which the
last sign-off runs used (see the run records). The lane comes out at 40% of its
estimate with the largest allowed ``NUM_WALKERS``, because a walker is little
more than its SRAM, a 16:1 select per bit and a few registers, and the class
map's 1,280 flops are shared by all eight. No setting of the parameter brings
it nearer 18,000, and nothing is added to reach a size. The composer is 2.2
times its estimate: the 64 pending tags with their offset compares and the
256 per-flow in-flight counts and flags, which the plan's first count left
out, take most of it. It stays under the sign-off size limit of 63,000.

With the lanes 129.6 um tall and the aspect held to at most 1.68, the die is
taller than the two lane rows and their channel. The remaining 17 to 19 um lie
along the north and south die edges. They are edge margins, not channels
between partitions, and the 10 um limit on plain channels is met by every
channel between partitions (8.2 um between columns, 8.7 um between the rows,
8.6 um under the composer).

The locked cell limits are ceilings at twice these estimates, because
synthesis settings alone can move a count by half. We track each level's
count against its estimate, not against the ceiling.

Floorplan
---------

Data flows from west to east: the dispatcher strip, the four lanes in two
rows, the composer and the egress strip. Ingress pins are on the west edge,
match and rescan pins on the east edge, and ring, scan, clock and reset pins
on the south edge.

::

   west                                                          east
   +----+----------------------+--+----------------------+--+------+----+
   | D  | lane 2 (MX)  SRAMs   |  | lane 3 (MX)  SRAMs   |  |      | E  |
   | I  |        logic strip   |  |        logic strip   |  | com- | G  |
   | S  +----------------------+--+----------------------+  | poser| R  |
   | P  |        logic strip   |  |        logic strip   |  |      | E  |
   |    | lane 0       SRAMs   |  | lane 1       SRAMs   |  +------+ S  |
   |    |                      |  |                      |  plain | S  |
   +----+----------------------+--+----------------------+--------+----+
   south: ring, scan, clocks, resets

- The north row is mirrored (MX), which turns all four logic strips toward
  the horizontal channel between the rows.
- In a lane the SRAMs form one row of four facing pairs. The left SRAM of a
  pair is MY and the right one R0. Both pin edges then face the pair's
  walker channel.
- A lane's ``frag_*`` pins are on its west edge and its ``map_*`` pins on its
  east edge. Clock, reset, ring, scan, ``quiesced``, ``idle`` and ``lane_id``
  pins are on the logic strip's long edge, which faces the middle channel in
  all four placements.
- Inside the lane only M5 is free over the SRAMs. The class and write-data
  buses therefore run along the logic strip and turn into the channels.
- The composer's logic takes the west part, facing the lanes' map pins, and
  its four SRAMs stand in a column on the east side in R0, pins facing the
  logic. The result port is on its east edge, beside the egress strip.
- The composer stops 10 um short of the south edge. Nothing at the top can
  cross the composer from west to east (it owns M1 to M6, and M7 runs north to
  south), and the egress strip needs the clock, reset, scan and ring wires,
  which take the plain channel under it.

Routing layers
--------------

Lanes route on M1 to M5, the composer on M1 to M6 and the top on M1 to M7.
The top crosses a lane on M6 from west to east and on M7 from north to south.

- M6 over lane 0 carries lane 1's ``frag_*`` wires (68), and M6 over lane 1
  carries lane 0's map wires (266). The north row is the same. A lane is about
  2,140 M6 tracks tall, and the demand stays below a fifth even after the M6
  straps.
- M7 carries the ring, scan, clock and reset wires from the south edge to the
  middle channel and the strips.
- The top crosses the composer on M7 only. This is why the composer sits at
  the east end, where no wire has to pass it from west to east.

Timing budgets
--------------

SRAM figures come from the kit's ``fakeram`` Liberty, which has a typical
corner only (0.7 V, 25 C) and the same figures for all input slews and loads.
We use them unchanged at SS and FF with 10% OCV, and all figures that rest on
them are estimates. Cell delays come from the ASAP7 SS Liberty (RVT,
0.63 V, 100 C) at an input slew of 30 ps and the load of the pins driven.

.. list-table::
   :header-rows: 1

   * - SRAM figure (all three macros)
     - value
   * - clock to ``rd_out``
     - 218 ps (estimate)
   * - setup at ``addr_in``, ``wd_in``, ``we_in``, ``ce_in``
     - 50 ps (estimate)
   * - hold at the same pins
     - 50 ps (estimate)
   * - minimum clock period
     - 157 ps (estimate)

Walker loop
~~~~~~~~~~~

The loop runs from the SRAM clock through ``rd_out``, the 16:1 select by
class[3:0], the next-state logic and the address mux back to ``addr_in``. The
class is registered a byte ahead, so the select controls settle before the
read data arrives. In the routed base lane the worst path into ``addr_in``
still starts at a select-class flop, because that flop's leaf pays the SRAM
clock lead (+99.5 ps, against +300.6 ps from the read data, worst paths of
make-signoff-2).

.. list-table::
   :header-rows: 1

   * - item
     - ps at SS
   * - SRAM clock to ``rd_out`` (estimate)
     - 218
   * - SRAM OCV, 10%
     - 22
   * - ``rd_out`` to the select, inside the channel (estimate)
     - 10
   * - 16:1 select (``AOI22xp5``, ``NAND4xp75``, ``OR2x2``)
     - 138
   * - next-state logic (``AO21x1``)
     - 50
   * - address mux, start state, walk or table write (``AO222x2``)
     - 70
   * - ``addr_in`` driver, one SRAM pin and the state flop (``BUFx4``)
     - 58
   * - cell OCV, 5%
     - 16
   * - SRAM setup (estimate)
     - 50
   * - setup uncertainty
     - 30
   * - SRAM clock lead
     - 70
   * - kept for the delimiter change
     - 60
   * - total
     - 792
   * - unallocated, of 943
     - 151

For the loop itself, launch and capture are on the SRAM branch and the lead
cancels. We still charge it, because the state flop, the class register and,
later, the delimiter hit register feed the same address mux from flop leaves,
and we want one budget for all paths into ``addr_in``. LVT cells in the
loop would free about 80 ps more.

The 60 ps kept for the delimiter change must still be there at sign-off of the
base revision, as walker-loop setup slack of at least 60 ps at SS at every
SRAM address pin. The gate that the change adds on each next-state bit (an
LVT ``AND2x2`` from the spares, 39 ps for an RVT one) fits in it. The
walker-loop check compares the worst path into each of the 64 address pins
in both routed lanes. In the release 1.2 layouts the base keeps 149.6 ps at
its worst pin, and the metal-only change takes at most 37.7 ps at any pin
(metal-only ECO record).

Partition ports
~~~~~~~~~~~~~~~

A partition output comes from a register and an input goes into one, through at
most a buffer on the partition side. The exceptions are the handshake ``ready``
inputs, which may reach register enables. Each side of a crossing may take at
most 30% of the period (283 ps), measured from the ideal clock at its
registers. The top gets the remaining 377 ps for its wire, the skew between the
partitions' clock pins and the 30 ps uncertainty.

The longest top wire runs from lane 0's map pins to the composer, about 200 um
on M6 over lane 1 with a repeater in each plain channel. Two ``BUFx6f`` at
about 76 ps each and 32 ps of wire give about 185 ps (estimate, from the SS
Liberty and the kit's layer RC). With 60 ps of skew and the uncertainty this
leaves about 100 ps. If placement spends it, one of the spare latency cycles
pays for a register at the top on the map path.

Hold budgets
~~~~~~~~~~~~

A partition's hold checks at its ports need a minimum input and output delay.
With 0 on both sides an input takes credit for nothing that the other side
delivers, and in release 1.0 the composer's map inputs and the lane's
``map_ready`` carried hold cells that cost those ports most of their setup
margin. We derive the budgets from what the other side guarantees at FF, and
count every term as the sign-off's checks count it:

- A sender's output check requires its data no earlier than its reference
  register's early arrival plus 8 ps less the minimum output delay. A minimum
  output delay of 8 - G ps therefore holds the sender to a guarantee of G ps
  after that early arrival. The flow's timer counts the same check from the
  late arrival, less the common-path credit inside the partition, so the flow
  holds the output tighter than the sign-off does.
- A receiver's input check counts its credit D from its own reference early,
  against the capture register late, and adds the 8 ps itself. The
  uncertainty is therefore counted once, in the receiver.
- Across the hierarchy the top adds at least w, the least delay of its wire
  and repeaters, and a reference skew s. We take s as the sender's reference
  early, less the receiver's reference early and the top tree's early/late
  spread at the receiver's clock pin, plus the common-path credit of the top
  tree that the two references share.
- The receiver may take D = G + w + s.

We take w = 0, because the partitions may be placed with their pins facing,
and on some nets they are (lane 1's and lane 3's ``map_ready``, the ring hops
from lane 0 to lane 1 and from lane 2 to lane 3). Each term was measured by
``scripts/boundary_budgets.tcl`` on the release 1.0 layouts with their sign-off
parasitics:

.. list-table:: Reference skew s of release 1.0 (FF, ``func``), ps
   :header-rows: 1

   * - from
     - to
     - s
   * - lanes 0 to 3
     - composer, ``core_clk``
     - -18.9 to -14.7
   * - composer
     - lanes 0 to 3, ``core_clk``
     - -15.0 to -10.4
   * - lane 0, lane 1, lane 2, lane 3
     - the next station, ``ring_clk``
     - -13.0, -7.6, -13.3, -28.1

The lanes' map outputs change 46.4 ps after their reference's early arrival
(``map_desc[25]``, release 1.0 lane at FF), so G = 25 ps leaves them 21 ps, and
the flow's stricter count adds few hold cells at the outputs. G = 25 and
s = -18.9 ps leave at most 6 ps of credit on the composer's map inputs and
10 ps on ``map_ready``. We give neither. The credit would buy less than one
delay cell, and the 6 ps are what the top's tree needs as room when it is
built again. The ring outputs are on an 8 ns clock, so they guarantee 55 ps,
which covers the composer's ring input at -28.1 ps with 27 ps to spare.

.. list-table:: Hold budgets of the partition ports, ps
   :header-rows: 1

   * - port group
     - minimum delay
     - the top's tree must keep s at least
   * - every ``core_clk`` output, both modes
     - output -17 (G = 25)
     - -
   * - every ``ring_clk`` output (``ring_out_*``, the ring chain's ``scan_out``)
     - output -47 (G = 55)
     - -
   * - composer ``lane*_map_*``, lane ``map_ready``
     - input 0
     - -25, lane to composer and back
   * - ``ring_in_*`` fed by another partition
     - input 0
     - -55, station to station
   * - inputs from the top's registers and ports (``frag_*``, ``bind_*``,
       ``flush``, ``result_ready``, lane 0's ``ring_in_*``, ``scan_in``)
     - input 0
     - -

The top's sign-off checks the paths from its own registers and ports with the
partitions' timing views, and no scan chain leaves one partition for another
(each runs from a top port through one partition to a top port). The resets,
``lane_id`` and ``quiesced`` have no hold check. The SS corner is not part of
the derivation. There s falls to -34.1 ps from the composer to the lanes while
the outputs deliver about twice their FF figures, and flat timing at SS
checks the real paths.

``make flat-timing`` runs the derivation's script on every layout and fails
when s falls below the floors in the table, and flat timing at FF and SS in
both modes checks the paths themselves.

Top ports
~~~~~~~~~

The external budgets are the specification's: 380 ps for ingress, 470 ps for
match and rescan, both in and out, and 3.6 ns for the ring. Inside the top this
leaves 563 ps, before the uncertainty, from an ingress pin to the skid
register, and 473 ps from the egress registers to the east pins. Both strips
lie against their edges. Ready inputs go straight into flops, and valid and
data leave from registers.

SRAM hold
~~~~~~~~~

The SRAMs need 50 ps of hold (estimate), and an input driven straight from a
flop (``SDFHx1``, 44 ps clock to QN at FF) misses it with the 8 ps hold
uncertainty. We therefore clock the SRAMs ahead of the flops around them, on
their own branch of each clock tree:

- at least 40 ps ahead at FF, which leaves about 25 ps of hold slack on a
  flop driving an SRAM pin directly (estimate),
- about 70 ps ahead at SS, because buffer delays scale by about 1.9 from FF to
  SS (``BUFx4`` 30 ps at FF, 57 ps at SS),
- 70 ps charged on every register-to-SRAM setup path. After 103 ps of clock
  to QN at SS, this leaves about 690 ps for logic between a flop and an SRAM
  input.

An SRAM input that still misses hold gets a delay cell, not a chain of
buffers. Paths from ``rd_out`` into flops gain the same 70 ps.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - reaches
   * - ``core_clk``
     - 1.06 GHz (0.943 ns)
     - 100 MHz
     - all datapaths and the 36 SRAMs
   * - ``ring_clk``
     - 125 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - the ring stations

- Both modes use 30 ps of setup and 8 ps of hold uncertainty, and 5% OCV early
  and late, 10% on the SRAMs.
- ``func`` has ``scan_en`` at 0. ``shift`` has ``scan_en`` at 1, and its
  chains stay within one clock domain.
- ``core_clk`` and ``ring_clk`` are asynchronous in both modes. Only the ring
  stations cross between them, by synchronizers and a four-phase handshake
  with held data. The held write data and the quasi-static read path get a
  max delay in the constraints, each with its written reason.
- Each partition builds its own trees. The top's ``core_clk`` tree runs from
  the south pin on M7 and drives the partitions' clock pins through buffers
  in the plain channels. It is balanced against the partitions' insertion
  delays, which the top reads from their Liberty views.
- In each partition the SRAM clock pins have their own branch, ahead of the
  flop leaves as the SRAM hold plan gives.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted at any
time. Each level synchronizes each reset itself with two flops that sample
it on their clock. Assertion and release both take effect on clock edges,
and the clocks must therefore run during a reset. Flops use synchronous reset,
because the ASAP7 scan flops have none. The partitions leave reset within one
cycle of each other, and each handshake between partitions holds ``valid``
and ``ready`` low while its side is in reset.

The minimum lengths follow from the synchronizers, the deepest pipeline that
the reset clears, and the configuration handshake.

.. list-table::
   :header-rows: 1

   * - ``core_rst_n``
     - cycles of ``core_clk``
   * - asynchronous edge and two synchronizer flops
     - 3
   * - skew between levels
     - 1
   * - a station's core-alive level falls and passes two ``ring_clk``
       flops, during which the station can still take an access (16 ns)
     - 18
   * - that access's request synchronizer, register strobe and SRAM write
     - 5
   * - total, 27, rounded up
     - 32

The composer's 5 stages, the deepest core pipeline, are cleared well within
that window.

.. list-table::
   :header-rows: 1

   * - ``ring_rst_n``
     - cycles of ``ring_clk``
   * - asynchronous edge and two synchronizer flops
     - 3
   * - skew between levels
     - 1
   * - a station's four-word hold, the deepest ring pipeline
     - 4
   * - core side of each crossing reset through its own synchronizer (three
       ``core_clk`` cycles, 2.8 ns)
     - within the above
   * - total
     - 8

The minimum lengths are therefore 32 ``core_clk`` cycles and 8 ``ring_clk``
cycles. A reset of one domain alone does what the interface specification
gives in 'Clocks and resets':

- A core reset clears all fragment and flow state and the hold bit, and keeps
  the class maps, start states and tables. It frees every flow slot without a
  close record and ends every fragment in progress. In the delimiter revision
  it also clears the delimiter enable. The ring keeps running, and
  configuration writes are refused with busy until the host sets hold again
  and the block is quiesced.
- A ring reset clears the ring stations and both sides of each crossing.
  Packets on the ring are lost, and ``ring_in_ready`` stays low for 4
  ``ring_clk`` cycles after the top leaves reset. Core state and traffic are
  not affected.
- A configuration access that a station took before it saw a core reset
  completes during the reset, once. A read returns the register, and a write
  lands before the reset ends, so what the reset clears is clear after it.
  An access cut by a ring reset is made once in full or not at all.

The core side of each station's crossing is reset by the ring reset, brought
to ``core_clk`` by its own two flops, and not by the core reset. The
station's core-alive level follows the core reset, and the ring side takes no
access while its synchronized copy is low. Counted in ``core_clk`` cycles
after ``core_rst_n`` falls, an access taken at the last moment reaches its
register or table by cycle 27 (table above), while the synchronized reset
holds every level until cycle 33 at the earliest. A table write therefore
lands while the walkers are still in reset. An assertion in the lane checks
in every run that ``table_write`` is never high in a cycle in which a walker
reads its SRAM.

Scan and clock gating
---------------------

We use full scan with mux-D flops (``SDFH``). These have a QN output only.
Each flop inverts, and a chain's output is its input inverted once per flop.
The chains are stitched by placement after the first global placement, at
about 400 flops a chain, and no chain mixes clock domains.

.. list-table::
   :header-rows: 1

   * - level
     - ``core_clk`` chains
     - ``ring_clk`` chains
     - total
   * - lane (each of four)
     - 7
     - 1
     - 8
   * - composer
     - 29
     - 1
     - 30
   * - top, own flops
     - 9
     - 1
     - 10
   * - top ports
     -
     -
     - 72

Each chain has a pair of top ports, on the south edge:
``scan_in[71:0]`` and ``scan_out[71:0]``, with ``scan_en``. We number them from
lane 0 to lane 3 (8 each, 0 to 31), then the composer (32 to 61), then the
top's chains (62 to 71). The first stage of each reset synchronizer stays
out of the chains, because it samples an asynchronous input.

Clock gates are the ``hamal_clock_gate`` wrapper around an ``ICGx*`` cell,
with SE on ``scan_en`` so that gated flops shift. They are placed on:

- configuration groups (class map words, start states, the table staging
  word),
- pending tags, per entry,
- flow flags,
- idle lanes.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - supply pins
   * - lane
     - M1 and M2 rails, M5 strap pairs every 10.8 um over the whole lane,
       dropping to the SRAMs' M4 supply pins
     - M5 straps
   * - composer
     - as the lane with M5 strap pairs every 5.4 um, and M6 straps added
     - M6 straps
   * - top
     - M1 and M2 rails in the strips and channels, M6 straps over the lanes, M7
       over everything, M8 and M9 from feed points
     - feed points

The feed points stand for the processor's grid and are given to sign-off as the
power sources. The static drop limit of 3% per rail (18.9 mV at 0.63 V) is
shared between the levels, because their drops add: 1% in each partition (6.3
mV) and 2% at the top (12.6 mV). For the IR runs the SRAMs draw the
specification's 4 mW per ``fakeram_256x128``, 5 mW per ``fakeram7_64x256`` and
2.5 mW per ``fakeram_256x64`` (estimates), 143.5 mW in all. These are added to
the SRAM power in the Liberty (about 3 mW for a ``fakeram_256x128``), and the
drop is overestimated.

The composer's M5 straps are twice as dense as the lane's. At the lane's
pitch, rows that end at an SRAM or at the east edge were fed from one side
only, up to 10 um from a strap, and the worst cell dropped 1.002%.

The top's analysis treats a partition as one load, which it draws through the
middle of each supply pin shape of the partition's view. A lane's view with
each M5 strap as a single shape put the whole lane (57.6 mW) into 17 points
at half height, and the drop there was 8.4% of VDD, most of it along 3 um of
the 0.12 um strap to the nearest M6 strap of the top. In the lane the current
enters each strap from the rails along its whole length, so the lane's view
gives each strap as one shape for each 1.08 um of VDD rail pitch. The metal
is unchanged, and the lane's own drop is judged in the lane.

Delimiter change
----------------

A second revision adds a delimiter reset to the lane. When a byte's class
equals the programmed delimiter class and the enable is set, every walker of
the lane takes state 0 instead of the table's next state, and that byte raises
no match. The customer's approval may come after the base revision's masks
are made, so the change is made in metal only: it uses the spare cells that
the base lane carries (see 'Spare cells'), and it changes connections and
wires but no cell, fill included. The macros, pins, power grid, clock tree,
scan chains and top stay as they are. Since all four lanes are one layout,
the changed lane replaces all four without a change at the top.

The base revision keeps room for it:

- at least 60 ps of walker-loop setup slack at SS (see 'Walker loop'),
- cell density below 70% in the walker channels,
- the ``DELIMITER`` register at lane address 0x30, reserved in the base
  revision (reads as 0, ignores writes),
- the delimiter set of spare cells, placed where the change needs them.

The change itself:

- ``DELIMITER`` holds the delimiter class (5 bits) and the enable (1 bit). A
  core reset clears the enable, and the revision behaves as the base until
  the register is written.
- One registered delimiter hit per walker channel compares the class copy,
  which runs a byte ahead, with the delimiter class.
- An AND gate on each next-state bit and one on the accept bit take the
  inverted hit, through a buffer in each entry cluster.
- The six register flops and four hit flops are spare flops. These already
  sit on ``core_clk`` leaves and in the scan chains, so the tree, the chains
  and the scan ports do not change.
- No cell is added, removed, resized or moved, and every layer below M1 is
  the base revision's.

.. list-table::
   :header-rows: 1

   * - cells of the change per lane
     - count
   * - ``DELIMITER`` flops, write decode and read-back
     - 6 flops, 29 gates
   * - class and enable buffers
     - 6
   * - hit flops, class compares and enable gates (four pairs)
     - 4 flops, 28 gates
   * - hit buffers (one per hit flop, one per entry cluster)
     - 20
   * - AND gates (8 walkers x 8 bits)
     - 64
   * - total
     - 157

The changed lane is proved equivalent to the patched RTL and signed off again
under the same limits.

Spare cells
-----------

Every level carries spare cells for metal-only changes. They are grouped in
clusters, each with a ``TIELOx1`` that ties every input of the cluster low.
Outputs are left open. The flow places the clusters after global placement,
by query of the floorplan and the placed logic, and before the scan chains
are stitched, so that each spare flop joins a ``core_clk`` leaf and a chain
like any other flop. Spares other than flops are kept from repair, sizing and
removal from the start. The flops are kept once the clock tree stands, since
the tree builder does not take a kept flop. Spare instances are named
``spare_<cluster>_<kind>_<n>`` and their tie nets ``spare_<cluster>_tie_net``.

General set
~~~~~~~~~~~

A general cluster holds the kinds that a one-gate fix uses, one of each:
``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``,
``XNOR2x1``, ``AO22x1``, ``HB1xp67`` and ``SDFHx1``, with the tie cell 11
cells. We give each level about one cluster per 1,000 placed cells. In the
partitions the clusters stand on a grid over the core. Each grid point moves
to the nearest cell row, and a cluster that lands in a walker region joins
that region's group. The lane's grid has four columns, one over each walker
channel, so the channel floors are covered as well as the logic strip.

At the top, logic stands only in the dispatcher and egress strips, and the
plain channels between the partitions hold only repeaters and clock buffers.
The full clusters therefore stand down the middle of the two strips, three
to a strip. The channels get clusters of repeater kinds alone (``INVx1``,
``BUFx2`` and ``HB1xp67`` with a tie cell), each placed at the row point that
lies farthest from every cluster placed so far. A 4 x 4 grid over the whole
top had left a row point at the east edge 146 um from the nearest cluster and
put flops into the channels. Five full clusters a strip, with 14 in the
channels, cost the dispatcher's ingress registers about 200 hold cells more
and took the top over its 17,700 cells (17,816), where three a strip with 26
in the channels gave 17,627 and a reach of 59 um.

The reach is the distance from the farthest cell-row point to the nearest
cell of the general set. The placement step fails beyond the limit, and the
targets check measures it again on the routed layout.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells (1.1)
     - clusters
     - cells
     - reach limit
   * - lane
     - 9,174
     - 8 on a 4 x 2 grid
     - 88
     - 60 um
   * - composer
     - 57,823
     - 52 on a 4 x 13 grid
     - 572
     - 35 um
   * - top
     - 17,686
     - 6 in the strips, 26 of repeaters in the channels
     - 170
     - 65 um

A fix pays for the detour to its spare. With the kit's M4 (about 20 ohm and
0.19 fF a micron), a spare 40 um off the path adds about 80 um of wire and
15 fF, which costs a ``BUFx2`` about 50 ps and an ``INVx1`` about 100 ps at
SS. That is affordable in the composer, whose reach is 35 um, and on most
lane paths. At the top and on the far side of a cluster the general set
serves hold, scan and ring fixes and paths with that much slack, not the
tightest ``core_clk`` paths.

Delimiter set
~~~~~~~~~~~~~

The lane also carries the cells of the delimiter change, by kind as the
release 1.1 placement ECO built them, in clusters where the change needs
them:

.. list-table::
   :header-rows: 1

   * - cluster
     - place
     - kinds
   * - ``spare_entry<w>a``, ``b`` (two per walker)
     - middle of the lower and of the upper half of the walker's select
       outputs (two levels of logic from ``rd_out``)
     - 4 ``AND2x2`` (LVT), ``BUFx2``, ``HB1xp67``
   * - ``spare_hit<p>`` (one per pair)
     - in the pair's channel, between its two walkers' selects
     - ``SDFHx1``, ``BUFx2``, ``HB1xp67``
   * - ``spare_compare<p>`` (one per pair)
     - middle of the pair's address-stage class copy
     - 5 ``XNOR2x1``, ``AND5x1``, ``AND2x2``, ``BUFx2``
   * - ``spare_register``
     - middle of the ring station's address and write-data flops
     - 2 ``AND5x1``, 2 ``AND4x1``, 9 ``NOR2x1``, 3 ``INVx1``, 7 ``OR2x2``,
       5 ``AOI22x1``, ``AO22x1``, 6 ``SDFHx1``, 6 ``BUFx4``, 2 ``BUFx2``,
       2 ``HB1xp67``

The entry gates are LVT because each one lands in the walker loop. The 1.1
change needed 14 buffers for load slew, all on the class, enable and hit
nets that cross the lane. The metal-only change buffers those nets by plan:
a ``BUFx4`` for each class bit and for the enable, a ``BUFx2`` beside each
hit flop and one in each entry cluster. It keeps the rest of the set in hand
for repair (4 ``BUFx2`` and 22 ``HB1xp67``), and its repair never takes a cell
of the general set.

Share of the placed cells
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - general set
     - delimiter set
     - total
     - share limit
   * - lane
     - 88
     - 210
     - 298
     - 3.5%
   * - composer
     - 572
     -
     - 572
     - 1.1%
   * - top
     - 170
     -
     - 170
     - 1.1%

The top's own placed cells stay within 17,700 without its spares, so its
sign-off goal on placed cells rises by exactly 170 to 17,870.

Spare flops in the proofs and chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are inserted by the flow, not by an RTL wrapper. A wrapper would
put logic into the RTL that no bench can observe, so its mutants would
survive and its lines would need exclusions, and synthesis would need keep
attributes to hold it. In the netlist a spare flop has its D tied low and
its QN only on the next flop's scan input. In functional mode (``scan_en``
low) it reaches no output and no functional register, so equivalence and the
RTL comparison match every functional register as before and leave the spare
flops outside every compared cone. The scan-shift check traces the chains
with the spares in them. The four-state reset check and coverage run on the
RTL, which has no spares, and the gate-level runs of the bench start the
final netlist, spares included, from random states and from all ones.

When a change takes a spare flop, its D leaves the tie net and its QN net
gains the change's loads. The flop keeps its leaf and its chain position, so
the delimiter revision's chains have the lengths of the base.

Speed grade g1150
-----------------

A faster part runs ``core_clk`` at 869 ps (1.15 GHz) in ``func``, with the
same die, outlines, floorplan, pins and RTL. Twelve blocks at four bytes a
cycle then inspect 12 x 32 bit x 1.15 GHz = 442 Gb/s, against 407 Gb/s at
1.06 GHz. ``ring_clk`` and the ``shift`` clocks stay as they are. The grade
is built by ``make GRADE=g1150`` in its own build folder, from constraints
that ``scripts/grade_sdc.py`` writes from the 1.06 GHz ones and sign-off
configurations ``LEVEL-g1150`` on the same limits, with goals on the period
(at most 0.869 ns) and on setup at SS (at least 0). The grade is specified
at 0 ps of setup, so it carries none of the 20 ps guard band that the
1.06 GHz grade keeps for the chip integrator, and the integration notes say
so. The 1.06 GHz grade keeps its files and its layouts.

Port budgets
~~~~~~~~~~~~

The budgets outside a partition port are set by what lies outside it: the
other partition's share and the top's wire, which the specification keeps
at 660 ps in absolute time. The inside of a port is what the period leaves,
and the other partition's share shrinks with it, so the top's wire gets
more.

.. list-table:: Budgets of a ``core_clk`` partition port, ps
   :header-rows: 1

   * - item
     - 1.06 GHz
     - g1150
   * - period
     - 943
     - 869
   * - outside the partition (input and output delay)
     - 660
     - 660
   * - inside the partition
     - 283
     - 209
   * - the top's wire, skew and uncertainty between two partitions
       (660 less the other side's inside)
     - 377
     - 451

The one-period and two-period bounds of the resets, ``lane_id`` and the
configuration crossings follow the period (869 and 1,738 ps), and
``quiesced`` gets the 209 ps inside share. The top's external budgets
(ingress 380 ps, match and rescan 470 ps, ring 3.6 ns) are the neighbours'
and do not change, so the top's own logic has 74 ps less on each.

An input with 209 ps inside and no credit must take its hold cells out of
the same budget. At FF a port register that clocks s ps after the port's
reference needs s + 8 ps (uncertainty) + its hold time, about 5 ps, of data
delay, and the derate adds about 20 ps between the early reference and the
late clock pin. A hold cell costs about 2.5 times its FF delay at SS, where
the derate and the 30 ps uncertainty have already taken about 55 ps of the
209. A register straight behind a port therefore closes at both corners
only with s near 0 and the 8 ps hold margin (15 ps at 1.06 GHz). The hold
budgets themselves (G = 25 ps, no input credit) are unchanged, and so are
the skew floors that flat timing checks. Flat hold inside the routed lane
read 6.09 ps at FF against 6.06 ps in the lane alone, so the margins cover
the hierarchy inside a partition. At the top ports the flat run takes its
reference from every register of the die, which on the routed layouts lies
10 to 17 ps before the top's own at FF, and moves against it by about 18 ps
more at SS than at FF (most of the die's registers sit behind the
partitions' trees, the top's behind its own LVT tree). The top's hold step
after routing therefore picks the port reference on the extraction, keeps
20 ps where setup allows, and repairs the ends where it does not towards
12 ps, spending setup down to 5 ps. On the top built so (commit 999303f)
the ready inputs keep +15.0 ps of hold alone and +4.9 ps flat at FF (record
'The 1.15 GHz grade: flat hold and the composer's chain lengths').

Ready inputs reach clock-gate enables and registers whose clocks arrive up
to 80 ps ahead of the reference. Where the paths out of such a gate or
register have setup to spare, buffers ahead of its clock pin move it later
(``LATE_CLOCK_CELLS``), which sign-off's port skew limit (5% of the period,
43 ps) allows for registers. The output buffers are SLVT ``BUFx6f``.

.. list-table:: Cells clocked later, release 1.3 layouts (``BUFx2`` about 20 to 25 ps at SS, 10 to 12 at FF)
   :header-rows: 1

   * - level
     - cells
     - buffers
     - why it pays
   * - lane
     - skid gate and copies, ``skid_valid``
     - 2
     - enable from ``map_ready``; the 264 skid registers keep over 250 ps of
       setup on both sides, ``skid_valid`` 370 ps out
   * - lane
     - output gate and copies, ``frag_ready``, ``idle``, ``map_valid``,
       ``ends_pending``
     - 1
     - 37 to 360 ps of setup on their outgoing paths after the tree
   * - composer
     - result read gate
     - 2
     - enable from ``result_ready``, clock 95 ps ahead of the reference;
       its registers keep over 60 ps out
   * - composer
     - result port gate
     - 1
     - two left ``result_data`` at -16.5 ps
   * - composer
     - ``compose_overlap``
     - 4
     - end of ``stored_overlap``; 130 to 166 ps out, +26 ps of hold in

The late registers stay within 33 ps of the mean arrival at SS (lane 23.2,
composer 32.6, limit 43.5). Hold into them is repaired as for any register.

Walker loop
~~~~~~~~~~~

The loop's budget items (792 ps with the 60 ps kept for the delimiter
change) leave 77 ps of the 869 unallocated, against 151 at 1.06 GHz. The
loop has no port in it and needed no change. On the grade's routed lane the worst address pin keeps 128.3 ps at SS, and the delimiter
change takes at most 40.0 ps at any pin (``make GRADE=g1150 walker-loop``).

Composition loop
~~~~~~~~~~~~~~~~

One composition a cycle stays the rule. The decide stage compares the
stored run with the new fragment's offsets (``stored_overlap``), two wide
comparators whose ripple through ``OA222`` cells took 864 ps from the
decide registers to ``compose_overlap`` in the grade's first routed
composer. The RTL stays as it is. ``compose_overlap`` is clocked four
``BUFx2`` later (about 95 ps at SS), which the loop's paths out of it (130
to 166 ps of setup) pay for, so the loop still closes in one cycle.

Map wires at the top
~~~~~~~~~~~~~~~~~~~~

The longest map wire runs from lane 0 to the composer. The plan of 1.06 GHz
put it at about 185 ps with two ``BUFx6f`` (estimate), which at the grade
would leave 451 ps less 60 ps of skew and 30 ps of uncertainty, 176 ps to
spare. The grade's first routed top had built it of ten ``BUFx2`` and
``BUFx3`` (434 ps at SS, flat), and its composer's registers clocked 52 ps
before the lanes', so the top's share kept about 5 ps. The figures of the
release 1.3 layouts are in the run records. A register on the map path (one
of the spare latency cycles) stays the fallback. The top's own scan ports, which had
been grouped on the south edge, stand beside the partition pins that they
feed, since the walk along the die took 325 ps where 234 were left.

SLVT and power
~~~~~~~~~~~~~~

SLVT stays under 32% of the cells at every level. Dynamic power scales with
the clock, by 943 / 869 = 1.085. The sign-off's power and IR runs use the
grade's period, so the cells' and the SRAM views' own power already scale.
The specification's SRAM powers (4, 5 and 2.5 mW), which the IR runs add,
were given for 1.06 GHz. Scaled to 1.15 GHz they are 4.34, 5.43 and 2.71 mW
(estimate), 0.34, 0.43 and 0.21 mW more a macro. In the lane that is 2.7 mW
more on 60.2 mW, and the drop of 0.78% becomes about 0.82% (estimate,
scaled with the current), within the 1% limit.

Spares
~~~~~~

The spare plan and the reach limits do not change. A detour of 40 um to a
spare costs a ``BUFx2`` about 50 ps at SS, which is a larger share of 869
ps, so the general set serves hold, scan and ring fixes and paths with at
least that much slack. The delimiter set is placed as at 1.06 GHz.

Six-walker derivative w6
------------------------

A cheaper part keeps six walkers a lane. The architecture allows 6 to 8, and
fewer walkers raise the rescan rate but not the throughput, since every
walker of a lane takes one byte a cycle. A lane then holds six
``fakeram_256x128`` instead of eight, so the block holds 28 SRAMs instead of
36. The derivative runs at 1.06 GHz from the same RTL, constraints and limits
as the 8-walker block, in both revisions, and is built by ``make PART=w6`` in
its own build folder with the sign-off configurations ``LEVEL-w6``. These
are written by ``scripts/part_configs.py`` from the 1.06 GHz ones, and add
the derivative's goals (die area, utilization) to the same locked limits.
The 8-walker block and its grade keep their files and their layouts.

Walker count
~~~~~~~~~~~~

Every lane takes ``NUM_WALKERS`` from one package setting,
``hamal_pkg::LANE_WALKERS``, which the macro ``HAMAL_LANE_WALKERS`` sets (8
when it is not given). The derivative's design descriptions and its
synthesis give 6. The top instantiates its lanes without a parameter, as a
hardened block must be instantiated, so the one setting reaches the lanes'
RTL, their netlists and the top's simulation alike. The transfer map stays
208 bits: columns 6 and 7 repeat columns 0 and 1, and the host programs start
states 6 and 7 equal to start states 0 and 1, in the lanes and in the
composer. The composer's RTL, its ports and its netlist do not change. The
lane's identity register reads 6 in bits 15:12.

The derivative's testbench cases are written by the model at six walkers
into ``tests/cases-w6``, with the start states set by that rule, and the
locked testbench reads them there (``+cases``) on RTL and on netlists, at the
lane and at the top.

Lane
~~~~

The six SRAMs stand in three facing pairs with a walker channel in each
pair, so the lane is 6 x 16.72 + 3 x 11.488 = 134.784 um wide. Synthesis at
six walkers gives 6,561 cells (2,523 registers) against 7,208 (2,692) at
eight. The floorplan script takes the pair count from the SRAMs of the
netlist and sizes the height for the routed area at 56%:

- SRAMs: 6 x 1,404.5 = 8,427 um2.
- Cells with scan flops, tie cells and port buffers: 1,499 um2, grown by 4%
  for the tree and repair, 1,559 um2, and taps 80 um2.
- Outline: (8,427 + 1,559 + 80) / 0.56 = 17,975 um2, so 133.92 um (62 rows of
  2.16 um) at 134.784 um, 18,050 um2 (55.8%).

The logic strip is 47.9 um tall against 43.6 um in the 8-walker lane,
because the byte stage, class stage, ring station and map builder do not
shrink with the walker count. The pins keep their sides (``frag_*`` and the
ring input west, ``map_*`` and the ring output east).

Composer
~~~~~~~~

The composer's netlist is the 8-walker one (47,099 cells). Its height follows
the lane rows, which sets the die's height, and its width keeps 56%:
(14,946 um2 placed) / 0.56 over a height of 2 x 133.92 + 8.64 + 4.32 - 8.64 =
272.16 um gives 98.064 um, 26,689 um2 (91.584 x 291.6 um in the 8-walker
block). The SRAMs stay in the four corners. The band of the west edge
between the context and pending-map SRAMs, which holds the 1,132 map and
bind inputs at three tracks apart (163 um), becomes 179.4 um instead of
198.8 um. A shorter, wider composer would widen the die towards the aspect
goal, but below about 256 um its west band could not hold the inputs at
three tracks, which the 8-walker composer needed against overflow.

The map inputs get their hold cells after routing, on the extraction, as in
the g1150 composer. Hold repair at the tree had put up to 142 ps at SS of
hold cells on them on the tree's estimate of FF, and the first w6 composer
ended at +12.9 ps of setup on ``lane1_map_data[137]``.

Top
~~~

The height is the two lane rows, the channel between them and the margins,
2 x 133.92 + 8.64 + 2 x 4.32 = 285.12 um, which also holds the composer on
its 8.64 um channel. The columns alone would make the die 412.6 um wide, an
aspect of 1.45, below the goal of 1.52 to 1.68. The lane rows cannot be
lower at 56%, and the composer cannot be shorter (above), so the two logic
strips widen alike until the aspect reaches 1.54:

.. list-table::
   :header-rows: 1

   * - column
     - width (um)
   * - dispatcher strip
     - 27.648
   * - lanes 0 and 2
     - 134.784
   * - plain channel
     - 8.208
   * - lanes 1 and 3
     - 134.784
   * - plain channel
     - 8.208
   * - composer
     - 98.064
   * - egress strip
     - 27.648
   * - total
     - 439.344

The die is 439.344 x 285.12 um, 125,266 um2, 17.1% less than the 8-walker
die (151,042 um2), at an aspect of 1.54. The pin sides do not change
(ingress west, match and rescan east, ring, scan, clocks and resets south).
Plain channels stay at 8.208 um between the lane columns and 8.64 um between
the rows and under the composer, and the strips at 27.6 um keep their 14 um
floor with room for the top's hold cells. The lane rows now leave only
4.32 um at the north and south edges, where the 8-walker top had 17 to 19 um
and placed about 800 repeaters under its south lanes. Those repeaters stand
in the strips and channels instead, and the first placement is read for
them.

Map wires and latency
~~~~~~~~~~~~~~~~~~~~~

The longest map wire still runs from lane 0 across lane 1 to the composer.
Lane 0's east edge now stands at 162.4 um and the composer's west edge at
313.6 um, so the wire is about 151 um long against 197 um in the 8-walker
block. The bytes of lane 1 cross lane 0, 134.8 um instead of 179.7 um. The
pipeline keeps its registers, so the compose latency stays 13 cycles, and
every top wire is shorter than the one that the 8-walker block closed at
1.06 GHz.

Spares
~~~~~~

The lane's general set stands on a 3 x 2 grid, one column over each walker
channel, at about 45 um apart as in the 8-walker lane, under the same 60 um
reach. The delimiter set is placed by the same query for three pairs:

.. list-table::
   :header-rows: 1

   * - cluster
     - 8 walkers
     - 6 walkers
   * - general (11 cells each)
     - 88
     - 66
   * - entry gates, two per walker (7 each)
     - 112
     - 84
   * - hit flops, one per pair (4 each)
     - 16
     - 12
   * - compare, one per pair (9 each)
     - 36
     - 27
   * - register decode
     - 46
     - 46
   * - total
     - 298
     - 235

The delimiter change gates eight entry bits a walker, 48 ``AND2x2`` at six
walkers, which are exactly the 48 in the entry clusters. The lane's 235
spares are 2.8% of its 8,436 placed cells (first layout), within 3.5%. The
composer and the top keep their sets (572 and 170 cells).

Delimiter change at six walkers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is the same metal-only ECO on the derivative's routed base lane,
from the same patches. The point finder and the ECO script count the walker
pairs from the lane's SRAMs, so the change gates 6 x 8 entry bits and builds
three hits and three compares. Two reserves in the base lane carry it:

- The walker loop keeps 60 ps at every SRAM address pin for the entry gates,
  as in the 8-walker lane, and the walker-loop check judges the change pin by
  pin against it.
- The read-back of the delimiter register ORs its fields into
  ``read_hold`` bits 0 to 4 and 8 ahead of the flops, which costs those ends
  an ``OR2x2`` and the decode's load on the station's address flops, about
  110 ps at SS in both lanes. The 8-walker lane had that much by chance. The
  six-walker lane keeps 110 ps of setup beyond the repair margin at those six
  ends from the tree on (``SETUP_RESERVE``, as extra setup uncertainty at
  their clock pins in the flow, not at sign-off). Clocking the six flops
  later would give the same room, but it lengthens the latest clock path of
  the lane's view, which the top's tree balances against the composer's,
  and the lanes' registers would then clock 56 to 77 ps before the
  composer's at FF, past the -25 ps floor of the hold budgets. The ECO
  fails below 20 ps of setup, so the reserve is checked on every build.

Rescan rate
~~~~~~~~~~~

A fragment leaves on the rescan port when its flow's run cannot be resolved
from the maps, because the state in which the previous fragment ended is not
in the lane's start set. With six walkers the start set holds six states,
so a fragment boundary that falls in either of the two states dropped from
the 8-walker set misses. ``model/rescan_rate.py`` counts with the model the
share of fragments at or after their flow's first miss or abandon record,
which the upstream must scan again:

.. list-table::
   :header-rows: 1

   * - workload
     - fragments
     - 8 walkers
     - 6 walkers
   * - sustained workload (the workload case's six flows, 250 rounds)
     - 6,000
     - 20.83%
     - 25.28%
   * - boundaries in eight start states, used evenly
     - 4,000
     - 0.00%
     - 32.35%

The sustained workload's share is mostly the two flows that the case plants
to miss, and only one of its flows crosses a boundary in a dropped state.
Where boundaries spread evenly over eight plausible states, a quarter of the
boundaries miss at six walkers and every later fragment of a missed flow is
scanned again, which gives about a third. Throughput, the lane cycles for
1,500 bytes, the compose latency and the chain cycles do not depend on the
walker count, and the bench measures them at six walkers against the same
limits.

Power and IR drop
~~~~~~~~~~~~~~~~~

A lane's SRAMs draw 6 x 4 = 24 mW instead of 32 mW, and the lane's logic
shrinks by about a tenth, so the lane's drop falls with its current. The top
keeps its grid pitch (21.6 um mesh, feed points every 43.2 um), and its feed
points are read from the derivative's own grid into its sign-off
configuration. The sign-off runs of the derivative (``runs/w6-closure.rst``)
gave 43.4 mW and 0.67% in the lane (58.1 mW and 0.82% with eight walkers),
34.0 mW and 0.57% in the composer, and 214.0 mW and 0.87% at the top with
its partitions (272.8 mW and 0.92%) from 77 feed points of each supply.

Scan chains
~~~~~~~~~~~

The chain counts do not change (8 a lane, 30 in the composer, 10 at the
top), and each clock's flops share its chains in bands of equal size, so a
lane's chains are shorter by its fewer flops. The first routed w6 lane has
2,398 ``core_clk`` flops on its seven chains (342 or 343 each) and 133 on
its ``ring_clk`` chain. The composer keeps 29 chains of 397 and one of 109.
