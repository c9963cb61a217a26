Sign-off of the 1.15 GHz grade, level by level
==============================================

Each level of the grade was signed off in the working build with
``signoff run signoff/LEVEL-g1150.toml --record`` once its closure was done,
and the project's own checks ran on the same layouts (``make GRADE=g1150``
targets). These are development runs, not the release run: the release
(1.3) was not made. The layouts are those of commit 12f11a4, whose later
commits change no flow setting: the lane and delimiter lane as closed in
819243a and rebuilt exactly from e12e589 on, the composer as closed in
345aac0 and 2597bed, and the tops with the hold step of 12f11a4.

.. list-table:: Sign-off runs of the grade (``signoff run signoff/LEVEL-g1150.toml --record``)
   :header-rows: 1

   * - level
     - verdict
     - setup SS (ps)
     - hold FF (ps)
     - IR drop
     - power (mW)
   * - ``hamal_lane-g1150``
     - SIGNOFF PASS, 28 passed
     - +4.4
     - +3.0
     - 0.78%
     - 60.2
   * - ``hamal_lane_eco-g1150``
     - SIGNOFF PASS, 29 passed (0 cells added, removed, resized or moved)
     - +5.2
     - +3.0
     - 0.79%
     - 60.2
   * - ``hamal_composer-g1150``
     - SIGNOFF PASS, 28 passed
     - +3.2
     - +4.9
     - 0.59%
     - 36.6
   * - ``hamal_composer_eco-g1150``
     - SIGNOFF PASS, 29 passed
     - +3.2
     - +4.9
     - 0.59%
     - 36.6
   * - ``hamal_sfm-g1150``
     - SIGNOFF PARTIAL: 28 passed; DRC run apart passed (0 judged
       markers, 310 of 1,550 windows)
     - +12.3
     - +6.6
     - 1.02%
     - 284.2
   * - ``hamal_sfm_eco-g1150``
     - 29 passed, levels failed (see below), DRC 0 judged markers on 310 of
       1,550 windows
     - +12.3
     - +6.6
     - 1.01%
     - 247.7

The delimiter top's ``levels`` check ran at the start of its run, while the
delimiter composer's own run was still going, and failed on "no run of its
own has judged this GDS". Run alone once that run had passed
(``--only levels``), it passed. The base top's first run was stopped by the
machine running out of memory during its DRC, and was run again without
DRC, whose draw then ran alone (``--only drc``).

The IR runs add the specification's SRAM powers for 1.06 GHz. Scaled to
1.15 GHz (0.34, 0.43 and 0.21 mW more a macro), the drops would be about
0.82% (lane), 0.61% (composer) and 1.04% (top), estimates scaled with the
current, within the 1%, 1% and 2% limits.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - delimiter revision
   * - flat timing (``make GRADE=g1150 flat-timing``)
     - setup +38.3 ps (SS, func); hold -3.45 ps (FF) and -2.28 ps (SS),
       failed
     - setup +18.9 ps; hold -3.79 ps (FF) and -3.06 ps (SS), failed
   * - reference skew floors
     - passed, worst -14.5 ps (the composer to lane 3), ring -18.8 ps
     - passed
   * - scan shift
     - lane 8 chains passed; composer and top failed on the lengths of 29
       chains (377 to 399 flops, 397 planned)
     - the same, lane chains as the base
   * - SRAM pins
     - passed at all three levels
     - passed (lane)
   * - four-state reset
     - passed
     - the revision's RTL as at 1.06 GHz
   * - walker loop
     - +128.3 ps at the worst pin
     - at most 40.0 ps taken
   * - grid and macros, shared masks
     -
     - 0 faults; 19 of 19 layers below M1 equal
   * - equivalence of the revision's lane
     -
     - synthesis and routed netlist EQUIVALENT
   * - targets
     - every target passed but flat hold (4 of 43 items failed); the top
       has 17,143 placed cells without its 170 spares
     -
   * - 1.06 GHz layouts (``make layout-sums``)
     - equal to release 1.2 at all six levels (rebuild from 2597bed)
     -

Flat hold
---------

Flat timing reads the top's input ports against the register nearest the
mean arrival of the whole die. Most registers are the composer's, and with
the composer's SLVT tree that register clocks at 301.9 ps at FF, while the
egress queues' registers clock at 358.5 ps, 14 buffers down the top's tree.
The top alone reads its ports against its own registers, about 23 ps later
at FF. The ready inputs into the queues therefore keep 10.6 ps of hold in
the top and miss by 3.45 ps flat:

.. code-block:: text

   301.9  input external delay (reference: u_composer/...g_slot[229].flags[1])
   367.9  u_egress.u_match_queue.out_record[44]/D, through 6 cells
   358.5  out_record[44]/CLK, late; +8.0 uncertainty, +4.9 hold
    -3.4  slack (VIOLATED)

Three attempts were made at the top (hold step after routing at 10 ps, at
20 ps, and repairing ``match_ready`` and ``rescan_ready`` as if they changed
30 or 12 ps early). The last could not pad the ends, whose setup in the top
alone is too small for it. The fix that remains is in the clock tree: the
partitions' clock pins later by about 20 ps at the top (all five alike, so
that the lane and composer references stay together), or the composer's
tree back on LVT buffers. Neither was run.

Scan chains of the composer
---------------------------

The composer's chains start and end at the flops nearest their ports
(``SCAN_ENDS_AT_PORTS``), and the step took those flops out of the chains
where they stood, so the 29 ``core_clk`` chains came out 377 to 399 flops
long where the plan gives 397 each. The scan-shift check fails on the
lengths at the composer and the top (29 chains each). A version in which
each end flop trades places with the chain's own first or last flop keeps
every chain at 397; on its first run the routed composer read -3.0 ps of
setup (flow report), so it was not taken into these layouts.
