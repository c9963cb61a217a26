The g1150 grade on the repaired station
=======================================

The grade's levels were laid out again on the repaired RTL. Each trial below
is a build of a clean clone with an empty build folder at 4 threads, with
one setting changed from the commit named; setup is at SS and hold at FF,
in ps. "Flow" is the flow's routed report; "sign-off" is ``signoff run
signoff/LEVEL-g1150.toml --only slack`` (and ``ir`` where named) on that
build, unless the row says a whole run.

First build (commit 7218060)
----------------------------

``make GRADE=g1150 signoff`` from a clean clone stopped in the delimiter
change, which ran out of spare ``BUFx2`` in its slew repair: on the new lane
the pairs' class copies, and so the four compares of the delimiter set, lie
at x = 23 to 116 um (57 to 92 um on the 1.06 GHz lane), and one ``BUFx4``
from the register cluster reached the farthest compare at 368 ps (limit
320). The buffer that the repair put at the far loads' centre made it worse
(408 ps). A trial that gave each half of the pairs' compares a ``BUFx4`` of
its own left no net of the change over the 250 ps aim at global route, so
the grade's lane now carries two fan-out clusters of six ``BUFx4`` in its
delimiter set (commit 7218060).

With them the change went through its slew repair and stopped on setup: the
base lane read -21.06 ps before the change, -24.78 ps in the flow's report,
all on ``map_ready``'s paths (``ends_pending[1]``, ``idle``,
``frag_ready``). Hold repair had put an RVT ``BUFx4`` (39 ps at SS) on the
path to ``ends_pending[1]``.

The lane
--------

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - flow setup
     - sign-off setup / hold
   * - t1
     - SLVT hold cells only (``HOLD_EXCLUDED_CELLS`` as the composer's), routed
       setup step on 400 paths an end with end-flop swaps
     - -14.54
     - not run
   * - t2
     - t1, and ``map_ready`` and ``frag_*`` get hold cells after routing alone
     - -12.21
     - not run
   * - t3
     - t1 without ``ends_pending`` among the late-clocked registers
     - -19.14
     - not run
   * - t4
     - t1, and ``map_ready`` gets hold cells after routing alone
     - -14.53
     - not run
   * - t5
     - t2, ``idle`` and ``frag_ready`` two buffers later
     - -21.17
     - not run
   * - t6
     - t1, hold margin 5 ps (8)
     - -8.32
     - -8.47 / +5.81
   * - t7
     - t2, hold margin 5 ps
     - -9.82
     - -8.67 / +4.11
   * - t8
     - t1, tree of SLVT ``BUFx12`` (LVT before)
     - +3.00
     - +2.40 / +5.92
   * - t9
     - t8, hold margin 5 ps
     - +7.46
     - +7.03 / +6.24
   * - t10
     - t4 with the SLVT tree
     - +3.00
     - not run
   * - t11
     - t2 with the SLVT tree
     - +2.67
     - not run
   * - t13
     - t8, the tree's buffers legalized 6 sites apart
     - +6.18
     - +6.34 / +4.28, drop 0.89%
   * - t14
     - t8, 14 sites apart
     - +4.62
     - +3.26 / +7.53, drop 1.02% (fails)

Only the SLVT tree moved the ready paths as a whole: port paths share no
clock path with their reference register and pay the 5% derates on the
whole latency, which the shorter tree cuts (the grade's composer has had its
SLVT tree since release 1.3). Every other setting moved the worst end from
one ready register to another. t9 went further on setup, but two SRAM write
data pins of the base lane read 325 ps of slew after the change (limit
320), so its margin of 5 ps was not taken.

The delimiter change judged the ready ports about 8 ps worse than sign-off
(-0.83 ps where sign-off read +7.03 ps on t9), because it read the
constraints before the routed extraction and so picked another reference
register. It now reads the extraction first (commit 39f6194); the 1.06 GHz
delimiter lane comes out with the same DEF as before. On t8 the change then
passed with +2.88 ps (-6.72 ps before).

A whole sign-off run of t8's lane (the first ``--release`` run, from commit
f0a7007) failed two checks: the record check, whose figures were release
1.3's, and the static drop check, at 1.23% of VDD on VSS (limit 1%) at
``sram_clock_buffer_3``, where eight leaf and branch ``BUFx12`` of the SLVT
tree and the SRAM clock buffer stood within 5 x 2 um beside the map builder
(170 uW). The tree's buffers are now legalized six sites apart
(``CLOCK_BUFFER_PADDING``, commit a904dc4): t13. Its delimiter change passed
with +6.06 ps, 169 of 277 spares taken, no slew buffer and no hold cell.

The composer
------------

The composer of that build read -5.37 ps in the flow and -3.49 ps at
sign-off, on ``scan_in[21]`` to its chain's first flop
(``u_pipeline.u_inputs.g_lane[3].desc[35]``), behind five SLVT hold cells
(117 ps at SS) that the routed hold step had put in while its estimate kept
0 ps of setup; the end kept +15.7 ps of hold at FF. Stage 6 alone was run
again from the same routed layout with the hold step keeping more setup:

.. list-table::
   :header-rows: 1

   * - hold step keeps
     - flow setup
     - sign-off setup / hold
   * - 0 ps (before)
     - -5.37
     - -3.49 / +3.91
   * - 5 ps
     - +1.64
     - +3.62 / +1.14
   * - 8 ps (commit 8eb53a3)
     - +4.37
     - +6.18 / +2.16

The worst hold ends are now scan inputs (``scan_in[10]`` to
``g_lane[3].desc[25]``, +2.16 ps), where the step left hold short of its
8 ps margin rather than spend setup.

Sign-off of the levels (commit 8eb53a3)
---------------------------------------

The levels were built from a clean clone of commit 8eb53a3 with an empty
build folder (``make GRADE=g1150`` for the partitions' views, the top and
the delimiter levels): flow setup lane +6.18 ps, composer +4.37 ps, top
+11.85 ps; the delimiter change +6.06 ps, 0 cells added, removed, resized or
moved. Whole sign-off runs with ``--record`` on that build:

.. code-block:: text

   SIGNOFF PASS hamal_lane-g1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup +6.34 ps, hold +4.28 ps, drop 0.893%, 60.58 mW, 9,724 cells
   SIGNOFF PASS hamal_composer-g1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup +6.18 ps, hold +2.16 ps, drop 0.578%, 36.61 mW, 60,351 cells
   SIGNOFF FAIL hamal_sfm-g1150: 28 passed; failed: goals
     fail placed_cells: 17953 (at most 17870)
     setup +16.01 ps, hold +10.77 ps, 285.91 mW

The top has 83 cells more than its goal of 17,700 without its 170 spares
(17,175 in release 1.3). Where they went (the tree, hold or repair cells)
was not read before this record was written. The top's run wrote its rows
to ``runs/signoff.csv`` too, since ``--record`` writes them on a fail; they
were not taken into the project's copy, which keeps release 1.3's.

The top within its cell goal (commit 912b552)
---------------------------------------------

``scripts/cell_kinds.py`` over the final DEF of the top above and that of a
build of release 1.3's commit (8e59c08, same clone method, 4 threads), which
gave 17,345 cells with its spares as the release did:

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.3
     - repaired station (8eb53a3)
   * - logic / flops
     - 7,786 / 3,091
     - 7,796 / 3,093
   * - hold buffers and delay cells
     - 816
     - 874
   * - repeaters
     - 5,277
     - 5,821
   * - clock tree
     - 192
     - 186
   * - placed cells with the 170 spares
     - 17,345
     - 17,953

The repeaters grew in the repair after global routing (2,572 buffers in
2,489 nets, against 2,146 in 2,059), which counted 2,506 nets into or over
the partitions that needed faster edges (2,162 before). Walking each
``u_composer/lane*_map_*`` pin back to its lane pin: lane 0's 266 map wires
carry 1,643 repeaters (1,106 in release 1.3), lane 2's 1,163 (1,169); most
of the new ones sit in the south strip under lane 1, where these wires now
run or cross the lane above it. The lanes' views differ from release 1.3's
in their SLVT tree (lane clock pins 238 to 267 ps at SS, against 285 before),
which moved the top's placement and global routes.

Of the 874 hold cells, 403 stood in front of scan inputs alone, on paths
from one of the top's registers to the next in its chain. The routed hold
step gave every end of the top 20 ps (``ROUTE_HOLD_ECO_MARGIN``), which the
ready inputs into the egress queues need because flat timing reads ports
against a reference that moves away from the top's own (record 'The
1.15 GHz grade: flat hold and the composer's chain lengths'). A register
whose data and scan inputs come from the top's own registers alone is timed
the same way flat and in the top, so ``HOLD_ECO_INTERNAL_MARGIN`` (5 ps, the
margin of the other levels) now serves those: 1,555 registers, while 1,549
cells fed from ports or partitions keep 20 ps (``flow/scripts/hold_eco.tcl``).
The top's last stage alone ran again on the same routed layout.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold cells added after routing
     - 527
     - 311
   * - hold cells in all
     - 874
     - 658
   * - placed cells with the 170 spares (at most 17,870)
     - 17,953
     - 17,737
   * - flow setup
     - +11.85
     - +11.85
   * - sign-off setup / hold
     - +16.01 / +10.77
     - +16.01 / +9.55

A first rerun of the stage, started by hand outside the build's make, read
the 1.06 GHz constraints; its hold cells went in front of
``match_ready`` and ``rescan_ready`` and its layout missed sign-off setup by
46.8 ps at 869 ps. It was discarded and the stage was run again through
``make GRADE=g1150``, which gave the figures above.

Sign-off runs of that top (commit 912b552)
------------------------------------------

On the build of commit 8eb53a3 with the top's last stage run again as
above, and the delimiter levels carried over from it:

.. code-block:: text

   SIGNOFF PASS hamal_sfm-g1150: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     setup +16.01 ps, hold +9.55 ps (FF), drop 1.276%, 285.91 mW, 17,737 cells
   SIGNOFF PASS hamal_lane_eco-g1150: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup +6.27 ps, hold +4.28 ps, drop 0.882%, 60.59 mW; cells added, removed, resized, moved
     0, 0, 0, 0; 391 nets routed again; frozen: 0 changes in all seven items (base layers too)
   SIGNOFF PASS hamal_composer_eco-g1150: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup +6.18 ps, hold +2.16 ps, drop 0.578%, 36.61 mW; 0, 0, 0, 0 cells; 0 nets routed again

``make GRADE=g1150 own-checks`` on these layouts failed flat timing:

.. code-block:: text

   func FF hold -4.49 ps (TNS -14.82 ps), func SS hold -4.42 ps; setup +16.51 ps at SS
   reference skew: core_clk u_lane1 -> u_composer -26.97 ps (floor -25 ps), u_lane3 -> u_composer -24.41 ps
   scan shift: FAIL hamal_composer and hamal_sfm, 29 faults each (the composer's chain lengths,
               as in release 1.3); targets, four-state reset and SRAM pins passed

The ten failing ends are registers of the match queue fed by
``match_ready``. Flat timing takes that port's reference from a composer
register at 294.8 ps (FF); the top's own reference register lies at
308.6 ps, where the top read +10.9 ps on ``write_pointer[2]``. The routed
hold step had repaired these ends towards its second margin (12 ps) alone,
since their setup (+16 ps at SS) could not pay for 20 ps. The skew: the top's
tree reached lanes 1 and 3 at 145 and 147 ps (FF), lanes 0 and 2 at 166 ps,
and the composer at 132 ps (routed report of the top's clocks).

The top from its tree on (commit 782c392)
------------------------------------------

- ``LATE_CLOCK_CELLS`` entries may name a partition's clock pin
  (``PATTERN:BUFFERS:PIN``; ``flow/scripts/cts_finish.tcl``), the buffers
  standing at that pin. The top puts one LVT ``BUFx2`` (about 14 ps at FF
  with the lane's 3 fF pin, 27 ps at SS) ahead of lanes 1 and 3's
  ``core_clk``.
- The routed hold step's second margin is 18 ps (was 12).
- The tree's hold repair aims at 5 ps (was 8): a first build with the late
  lane clocks and 8 ps put 360 hold cells in at the tree (287 before) and
  came out with 17,893 placed cells, over the goal; with 5 ps, 255.

The top was built again from its tree on, on the same placement.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 912b552
     - commit 782c392
   * - lane clock pins at FF, lanes 0 / 1 / 2 / 3, composer (ps, routed)
     - 166 / 145 / 166 / 147, 132
     - 166 / 158 / 166 / 160, 131
   * - hold cells put in at the tree, at global route, after routing; in the final layout
     - 287, 60, 311; 658
     - 255, 62, 323; 627
   * - placed cells with the 170 spares (at most 17,870)
     - 17,737
     - 17,803
   * - flow setup
     - +11.85
     - +7.71
   * - sign-off setup / hold (``--only slack``)
     - +16.01 / +9.55
     - +13.47 / +8.62
   * - flat: setup at SS, hold at FF / SS
     - +16.51, -4.49 / -4.42
     - +36.99, +4.27 / +13.23
   * - flat: worst reference skew
     - -26.97 (lane 1 to the composer)
     - -22.17 (the composer to lane 0)

The flat figures of commit 782c392 come from ``make GRADE=g1150
flat-timing`` with the top's parasitics of its ``--only slack`` run.

Whole sign-off runs of the tops (commit 782c392)
------------------------------------------------

The delimiter top was carried over from this top (``make GRADE=g1150
hamal_sfm_eco-final``), and both tops' runs went side by side, each with
``--record``; they wrote the rows of ``runs/signoff.csv`` for the two tops,
and the runs of the delimiter lane and composer above wrote theirs.

.. code-block:: text

   SIGNOFF PASS hamal_sfm-g1150: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     setup +13.47 ps, hold +8.62 ps (FF), drop 1.274%, 285.94 mW, 17,803 cells
   SIGNOFF PASS hamal_sfm_eco-g1150: 30 passed; not applicable: antenna, rebuilt, faults, record
     setup +13.47 ps, hold +8.62 ps, drop 1.274%, 285.98 mW; cells added, removed, resized,
     moved 0, 0, 0, 0

Own checks (commit 782c392 and the targets check of the next commit)
--------------------------------------------------------------------

``make GRADE=g1150 own-checks`` and ``make GRADE=g1150 eco-own-checks`` on
these layouts, side by side:

.. code-block:: text

   flat timing, base:  func SS setup +36.99 ps, hold +13.23 ps; func FF hold +4.27 ps;
                       shift SS hold +13.23 ps, shift FF hold +4.27 ps; reference skew worst
                       -22.17 ps (the composer to lane 0, floor -25 ps)
   flat timing, delimiter: func SS setup +36.99 ps, hold +11.16 ps; func FF hold +4.27 ps;
                       reference skew worst -22.28 ps (the composer to lane 0)
   scan shift:         hamal_lane PASS 8 chains; hamal_composer FAIL 30 chains, 29 faults;
                       hamal_sfm FAIL 72 chains, 29 faults, in both revisions (the composer's
                       29 core_clk chains, 377 to 399 flops where 397 are planned, as in
                       release 1.3; every chain shifts)
   targets:            SLVT 23.7% / 30.3% / 12.6%, utilization 56.23% / 55.99%, drop 0.893% /
                       0.578% / 1.274%, flat hold +4.27 ps FF, the top's 17,633 cells without its
                       170 spares, grade clocks 869 ps; first FAIL on the lane's spares (312
                       where the check planned 298), then all passed with the grade's plan of 312
   four-state reset:   XCHECK PASS (base), XCHECK PASS (patched RTL)
   SRAM pins:          PASS at every level of both revisions
   grid and macros:    PASS, 0 faults
   shared masks:       SHARED MASKS PASS
   walker loop:        base worst pin +149.4 ps; the change takes at most 36.1 ps
                       (g_walker[4] addr_in[4], 185.6 -> 149.5 ps), PASS
   equivalence:        patched RTL to its synthesis, and that synthesis to the routed delimiter
                       lane: the equivalence checker exited 0 on both

The lane's 312 spare cells are the 298 of the plan and the delimiter set's
two fan-out clusters of six ``BUFx4`` and a tie cell each (commit 7218060).
The targets check knew only 298; it now takes the grade's count for the
lane, and fails on release 1.3's lane (298 spares) with that plan.

Clean-clone rebuild (commit 445ab40)
------------------------------------

The top's settings of commit 782c392 were laid out on the build of commit
8eb53a3 by running the top from its tree on. A clean clone of commit
445ab40 with an empty build folder then built every level of the grade
(``make GRADE=g1150`` for the partitions' views, the top, the delimiter
sources and levels; 4 threads, no sign-off): all six final DEFs equal
those of the signed-off build by SHA-256, and all six merged GDS by the
digest of ``make layout-sums``. The first attempt stopped in the delimiter
lane when the disk filled, and was continued in the same build.

DRC seeds at the base top
-------------------------

``signoff run signoff/hamal_sfm-g1150.toml --only drc --seed N -j 3``
(N = 2, 3, each with its own ``--out``) on the signed-off build: PASS drc,
3 of 3 items, 3,526 and 3,601 s. ``scripts/drc_windows.py`` over the top's
whole run and the two seeds: 631 of the 1,550 windows (40.7%) judged
together, 919 never. The delimiter top had its whole run's draw alone.

Not run
-------

- The grade's clean-checkout release run, its hand-off and checksum file,
  and DRC seeds at the delimiter top.
