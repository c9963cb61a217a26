Hand-off
========

hamal-sfm is delivered in two revisions of one layout. Both have the same
outline (495.936 x 304.56 um), pins, power grid, clock tree and timing
budgets, and the same composer and top. They differ only inside the four
lanes. From release 1.1 the partitions' SDCs carry hold budgets at their
ports, which the integration notes state as the partition port contract.

.. list-table::
   :header-rows: 1

   * - revision
     - folder
     - what it is
   * - base
     - ``build/handoff/base/``
     - The lane address 0x30 (``DELIMITER``) is reserved. It reads as 0 and
       ignores writes.
   * - delimiter
     - ``build/handoff/delimiter/``
     - ``DELIMITER`` holds a 5-bit delimiter class (bits 4:0) and an enable
       (bit 8). A byte of that class sends every walker of the lane to state
       0 and raises no match. The lane is the base lane's routed layout
       with a metal-only ECO that wires the base's spare cells into the
       change, and every lane instance carries it. Every cell and every
       layer below M1 is the base's.

The 1.15 GHz grade (g1150) is delivered in the same two revisions, from
``make GRADE=g1150 handoff``, in ``build/g1150/handoff/base/`` and
``build/g1150/handoff/delimiter/``. Its layouts, views and constraints are
its own (``core_clk`` at 869 ps in ``func``); its outline, pins and port
budgets are those above, and a part of either grade fits the same place in
the chip.

The six-walker derivative (w6) is delivered in the same two revisions, from
``make PART=w6 handoff``, in ``build/w6/handoff/base/`` and
``build/w6/handoff/delimiter/``. It is another block for the chip: its die
is 439.344 x 285.12 um against 495.936 x 304.56 um, its lane and composer
views have their own outlines, and its lanes report six walkers in bits
15:12 of ``STATUS``. The host must program start states 6 and 7 equal to
start states 0 and 1 in the lanes and the composer. Its pins keep their
sides and port budgets, and its timing is that of the 1.06 GHz block.

Masks
-----

The delimiter revision changes connections and wires only. Its merged GDS
equals the base's on every layer below M1 and on M1 itself, and from V5 up.
The two revisions differ in eight masks: V1, M2, V2, M3, V3, M4, V4 and M5
(shared-mask record).

Choosing a revision
-------------------

The delimiter revision behaves exactly as the base until ``DELIMITER`` is
written with the enable set, and again after every core reset, which clears
the enable. A chip that never programs a delimiter can take either. The
delimiter revision is for a line-oriented protocol profile that must restart
every pattern at a line end. Software tells the revisions apart by writing a
nonzero class with the enable clear and reading it back, which gives 0 on the
base revision. The host's rules for the register are in the interface
specification (section 'Delimiter revision').

What each folder holds
----------------------

``make handoff`` writes both folders from one build, after ``make signoff``.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``gds/``
     - GDS of each level, the top merged with its partitions
   * - ``lef/``
     - abstract LEF of each level
   * - ``lib/``
     - Liberty timing model of each level at the slow, typical and fast
       corners
   * - ``netlist/``
     - routed Verilog netlist of each level
   * - ``spef/``
     - parasitics of each level at SS, TT and FF, as the sign-off run
       extracted them
   * - ``sdc/``
     - constraints of each level, mode (``func``, ``shift``) and corner,
       which read on their own
   * - ``records/``
     - the run table and the run records
   * - ``eco/`` (delimiter only)
     - the ECO script, its point finder, the RTL, model and testbench
       patches, the lane's scan chain lengths and the ECO's summary of the
       spares it took

The integration notes give the ports, clocks, resets and the use of the
constraint files.

Scan chains
-----------

The delimiter change uses ten spare flops that stand in the base's chains,
so both revisions have the same chains: in each lane 367, 367, 368, 367, 368,
367 and 368 flops on ``core_clk`` and 133 on ``ring_clk`` (release 1.5). The spare flops
that the change takes now load functional logic, and their D inputs leave the
tie cells, so test patterns must still be generated again for the delimiter
revision.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - delimiter
     - run
   * - sign-off
     - SIGNOFF PASS at every level, release bars
     - SIGNOFF PASS at every level, release bars
     - release-1.5
   * - setup slack at SS, lane / composer / top
     - +26.7 / +29.1 / +28.0 ps
     - +27.7 / +29.1 / +28.0 ps
     - release-1.5
   * - hold slack at FF, lane / composer / top
     - +9.7 / +6.0 / +10.1 ps
     - +9.6 / +6.0 / +10.1 ps
     - release-1.5
   * - flat timing across the top, func SS setup / FF hold
     - +22.86 / +10.09 ps
     - +23.91 / +10.09 ps
     - release-1.5
   * - walker-loop setup slack at SS, worst address pin
     - +152.0 ps
     - at most 41.2 ps less at any pin
     - release-1.5
   * - cells added, removed, resized, moved by the change
     -
     - 0, 0, 0, 0 (162 spares taken)
     - release-1.5
   * - static IR drop, lane / composer / top
     - 0.68% / 0.56% / 0.88%
     - 0.68% / 0.56% / 0.88%
     - release-1.5
   * - power, lane / top
     - 58.3 / 274.7 mW
     - 58.3 / 274.7 mW
     - release-1.5
   * - spare cells, lane / composer / top
     - 298 / 572 / 170
     - the lane's 162 of 265 (tie cells not counted) taken, the rest free
     - release-1.5

Routing at the SRAM pins
------------------------

The detailed router ended every level with no violation (an empty report
after a final count of 0 in its log). The SRAM pin check reads those reports
with the routed DEF. Every one of the lane's 2,136 SRAM signal pins, in both
revisions, and every connected one of the composer's 1,194, is reached by a
wire of its net, and no router marker lies within 1 um of any SRAM pin. The
35 composer pins without a wire are read-data outputs of the pending SRAM
that nothing loads.

What is open and what was not run
---------------------------------

- The hand-off constraints name a register clock pin as the reference of
  each port delay, chosen per corner, so a file must not be used at another
  corner.
- DRC runs on the windows that the sign-off command samples, not on the
  whole die: a fifth of them in each run. Each top had five draws in
  release 1.5 (the release run's and seeds 2 to 5), which judged 828 of its
  1,550 windows together; 722 were never judged (release 1.5 record).
- The mutation runs leave survivors, listed in ``runs/bench-closure.rst``.
- The top's drop analysis takes each partition as one load spread over its
  supply pins.
