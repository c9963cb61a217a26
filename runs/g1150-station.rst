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

Not run
-------

- A top within its cell goal, the whole sign-off runs of the three
  delimiter levels of the grade, the grade's own checks, its
  clean-checkout release run, hand-off and DRC seeds.
