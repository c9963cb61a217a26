Second end-to-end make signoff
==============================

``make signoff SIGNOFF_CORES=12`` ran from a clean checkout of commit d18177a,
with an empty build folder, and took 85 minutes. Every level passed, and so
did the own checks, which the target now runs after the levels.

.. code-block:: text

   SIGNOFF PASS hamal_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hamal_composer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 2111 s
           note: the deck ran on 310 of the die's 1550 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS hamal_sfm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - composer
     - top
   * - setup at SS, func / shift (ps)
     - +1.0 / +210.1
     - +5.1 / +230.8
     - +11.2 / +286.0
   * - hold at FF, func and shift (ps)
     - +10.2
     - +11.2
     - +11.6
   * - IR drop (worst net)
     - 0.51%
     - 0.56%
     - 0.98% (VSS)
   * - utilization
     - 55.9%
     - 55.4%
     - 81.3% (with the partitions)
   * - placed cells
     - 9,174
     - 57,823
     - 19,732
   * - power at TT
     - 57.6 mW
     - 34.2 mW
     - 270.9 mW
   * - mutants caught, all / control
     - 93% / 90%
     - 93% / 100%
     - 93% / 95%

Own checks on the same build:

.. code-block:: text

   flat timing  func SS setup +9.08 ps, func FF hold +11.36 ps, shift SS setup +224.45 ps, shift FF hold +11.36 ps: PASS
   PASS hamal_lane: 8 chains, 0 faults
   PASS hamal_composer: 30 chains, 0 faults
   PASS hamal_sfm: 72 chains, 0 faults
   PASS  hamal_sfm SLVT: 1365 of 19732 cells (6.9%, at most 32%)
   PASS  hamal_sfm IR drop: 0.981% (at most 2%)
   PASS  hamal_composer and top IR drop: 1.542% (at most 3%)
   XCHECK PASS: control outputs known for 400 core cycles after reset, ring phase 22 ps

Against make-signoff-1, the top's setup slack fell from +57.3 to +11.2 ps and
its hold rose from +3.6 to +11.6 ps. The wider V6 cut pitch changed the
rail stacks under M7 and therefore the top's routing and repair. The lane's
and composer's layouts and figures are unchanged.

The run signed off the testbench with the overlap and drain cases
(mutants-2). Not judged by the command: the DRC windows that it does not
draw, and flat timing, which the own check covers. The lane's setup slack of
+1.0 ps at SS is the thinnest margin of the three levels.
