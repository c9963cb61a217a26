Hold budgets at the partition ports
===================================

In release 1.0 every partition input had a minimum input delay of 0 and
every output a minimum output delay of 0. The lane's worst setup path was the
``map_ready`` input into ``u_map_builder.map_valid`` at +1.0 ps, with 110 ps of
hold cells ahead of one ``AO32x1``, and the composer's was
``lane1_map_data[72]`` at +5.1 ps, with an ``HB3xp67`` and an ``HB2xp67``
after the input buffer. The budgets now follow what the other side
guarantees (plan, hold budgets), and the flow's repair no longer trades the
port paths' setup for hold. Sign-off figures below are ``signoff run --only
timing`` on each layout, setup at SS and hold at FF in ``func``. The flow ran
with 4 threads for the lane and 8 for the composer.

Derivation
----------

The first run of ``scripts/boundary_budgets.tcl`` (inside flat timing, on
the release 1.0 layouts with their sign-off parasitics) measured every
partition pin's earliest arrival, each level's register clock arrivals and
the skew between the levels' references. Its first form took the sender's
reference late and found -4.9 ps from lane 2 to the composer at FF, which
supported 20 ps of credit on the map inputs (D = 25 - 5).

A reading of that derivation found that the sign-off's output check counts
from the reference's early arrival (design review, B1 to B5). The script
now takes the skew as the sign-off counts it, with the common-path credit of
the top's tree (6.99 ps between a lane and the composer at FF):

.. code-block:: text

   core_clk  u_lane2     u_composer  -18.87  6.99
   core_clk  u_composer  u_lane2     -10.43  6.99
   ring_clk  u_lane3     u_composer  -28.11  10.19

With 25 ps guaranteed at the outputs this leaves at most 6 ps of credit on
the composer's map inputs, so no input takes credit, and the ring outputs
guarantee 55 ps. ``make flat-timing`` checks the skew against the floors
that these budgets need (-25 ps and -55 ps).

Attempts
--------

.. list-table:: Partitions, sign-off timing (ps) and cells
   :header-rows: 1

   * - run
     - change
     - lane setup / hold
     - lane hold cells / placed
     - composer setup / hold
     - composer hold cells / placed
   * - release 1.0
     - budgets 0, hold margin 15
     - +1.03 / +10.16
     - 406 / 9,174
     - +5.14 / +11.24
     - 2,787 / 57,823
   * - b1
     - map inputs 15, outputs -17, margin 10
     - +16.5 / +8.6
     - 268 / 9,015
     - -1.2 / not read
     - 2,379 / 57,543
   * - b3
     - b1, plus a clock buffer for port registers over 10 ps early
     - not run
     - 369 / 9,111
     - not run
     - not run
   * - b4
     - map inputs 20
     - +29.3 / +7.6
     - 288 / 9,028
     - +8.4 / not read
     - 2,376 / 57,528
   * - b5
     - b4, hold margin -0.01 at global routing
     - +29.9 / +4.1
     - 100 / 8,840
     - +11.7 / not read
     - 1,280 / 56,432
   * - b6
     - b5, setup margin 25
     - +36.6 / +3.4
     - 89 / 8,863
     - +32.0 / +4.7
     - 1,287 / 56,710
   * - b7
     - b6 with map inputs 0 and ring outputs -47
     - +30.1 / -0.3
     - 94 / 8,941
     - +26.5 / -0.4
     - 1,716 / 57,084
   * - b8
     - b7, hold margin 3 at global routing
     - not run
     - 464 / 9,311
     - not run
     - not run
   * - b9
     - b7, hold margin 15 after the tree
     - +28.2 / +0.8
     - 246 / 9,107
     - +27.3 / +2.8
     - 2,481 / 57,919
   * - b12
     - b9, output port buffers set to ``BUFx4`` and kept from repair
     - +36.4 / -0.4
     - 299 / 9,144
     - +34.6 / +0.2
     - not counted
   * - b13
     - b12, inputs from the top at -10
     - +40.3 / -7.0
     - 323 / 9,157
     - not run
     - not run
   * - b14
     - b12, inputs from the top at -30
     - +32.9 / -22.1
     - 576 / 9,406
     - not run
     - not run
   * - b15
     - b12, with a hold step after routing (5 ps)
     - +36.4 / +8.4
     - 358 / 9,203
     - +31.3 / +8.4
     - 2,473 / 57,497

Notes on the runs:

- b1. The composer's input buffer on ``lane0_map_data[104]`` became an
  ``HB2xp67`` driving 6.6 fF, and the path missed setup by 1.2 ps. Hold repair
  spent the setup that the budget had freed.
- b3. The port registers of the lane were 10 to 14 ps early at SS in mean
  arrival, and one ``BUFx2`` per leaf put them 36 ps late (297.5 ps against a
  mean of 261.0 ps). The hook was dropped without a sign-off run. The
  42 to 73 ps that the release's path reports show between a port register
  and its reference is mostly the 5% derate on both latencies (about 30 ps in
  the composer at SS), which no leaf move removes. In mean arrival the
  composer's lane input registers lie within 7 ps of the mean at both
  corners.
- b5. At global routing the repair pads ends that already meet a margin of 0
  or more, several cells an end (1,219 cells for 282 ends in the composer in
  b4). Below 0 it mends only misses.
- b6. With a setup margin, hold repair no longer spends setup below it, and
  both partitions passed +20 ps.
- b7. After the review the map inputs took no credit. Hold then missed by
  0.3 and 0.4 ps on inputs from the top (``frag_desc[12]``, ``bind_flow[6]``),
  which the flow read as met at global routing.
- b8. A margin of 3 ps at global routing brought the padding back (370 cells
  in the lane).
- b9. The full margin after the tree (15 ps, as in release 1.0) covers the
  difference between the flow's estimate and the routed layout.
- b12. In b9 every map output of the lane was driven by a ``BUFx2``, where
  release 1.0 had a ``BUFx3`` in SLVT. Repair had weakened them for the new
  hold budget at the outputs, and the top laid out on those views placed
  17,938 cells, 518 repeaters more than on the release views. The output
  buffers are now ``BUFx4`` (LVT) and kept from repair, so that a hold cell
  goes ahead of them.
- b13 and b14. Tighter input budgets for the top's inputs did not help. The
  flow read these paths at 15 ps or more after the tree, and the routed tree
  took the rest: ``frag_desc[25]`` read -5.4 ps in the flow's own final
  report at -10, and ``frag_desc[55]`` -22.1 ps at sign-off at -30. Both were
  dropped.
- b15. A step after routing, ahead of the flow's final report, extracts the
  routed layout, repairs hold to 5 ps with every routed cell fixed, and routes
  the new cells' nets again (59 cells and 118 nets in the lane, 3 cells in the
  composer, 0 router violations). The lane's worst hold went from -3.1 ps on
  that extraction to +9.6 ps in the flow's final report.

Results
-------

b15 is the layout of both partitions that the top and the delimiter
revision are built on. The flow ran again at 4 threads for the composer and
gave the same DEF as at 8. Hold and delay cells by kind, from the final DEFs
(``scripts/cell_kinds.py``):

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0
     - b15
   * - lane
     - 406 (HB1 211, BUFx2 138, BUFx4 34, HB2 10, HB4 10, HB3 3)
     - 358 (HB1 331, HB2 15, HB4 11, HB3 1)
   * - composer
     - 2,787 (HB1 985, BUFx2 596, HB4 590, HB3 381, HB2 216, BUFx4 19)
     - 2,473 (HB1 1,287, HB4 496, HB3 468, HB2 117, BUFx2 103, BUFx4 2)

The composer keeps most of its hold cells, because its map inputs take no
credit (the review's first row). They no longer cost the ports their setup:
its worst setup at SS is now a ``scan_in`` input at +31.3 ps, and
``compose_overlap`` has +43.4 ps. Placed cells: lane 9,174 to 9,203, composer
57,823 to 57,497.

Not run on b1 to b14: the rest of each partition's sign-off. The composer's
hold at b4 and b5 was not read, because those runs were stopped once the
setup figures were in.
