Ring station under a core reset: repair and new layouts
=======================================================

The ring station fixed a reply's status when it took an access, and cleared
the core side of its crossing with the core reset while the ring side kept
its request. A read taken before a core reset came back done with data 0,
and a write came back done and was made again after the reset. The same
station serves the top, the four lanes and the composer, so every level of
both revisions was laid out again and signed off. Sign-off figures are the
sign-off command's, the others the flow's.

Fault and repair
----------------

The top testbench's ring run sweeps a lane 0 STATUS read and a CONTROL write
with a core reset of the minimum length over 24 points across the station's
handshake. On the released RTL it failed at the top of both revisions with
13 errors, among them::

    ERROR hold is set after a CONTROL write with a core reset ... (reply status 1)
    ERROR lane STATUS read with a core reset ... returned done with 00000000

The delimiter test's new sweeps (a DELIMITER write with the enable set, a
DELIMITER read and a composer START read, each cut at 24 points) failed with
25 errors. The enable was set after 9 of the 16 writes answered done, and 8
reads of each register answered done returned 0.

The core side of the crossing (request synchronizer, taken, acknowledge and
the register strobes) is now reset by the ring reset through a two-flop
synchronizer of its own (commit 7a9ca19). The core-alive level keeps the
core reset, so the station takes no access once it sees its core side in
reset. An access taken before that completes during the reset, once, and
the lane's table write strobe follows it. The plan's reset table gives the
27 cycles that such an access takes to land, within the 32-cycle minimum.

.. list-table::
   :header-rows: 1

   * - run
     - released station
     - repaired station
   * - ring run, top
     - 13 errors
     - reads 16 done, 8 busy; writes 19 done, 5 busy; 0 errors
   * - delimiter test, DELIMITER writes
     - 16 done, 8 busy; enable set after 9
     - 16 done, 8 busy; enable clear after every reset
   * - delimiter test, DELIMITER reads
     - 13 done, 11 busy; 8 returned 0
     - 14 done, 10 busy; every done read carried the class
   * - delimiter test, composer START reads
     - 18 done, 6 busy; 8 returned 0
     - 18 done, 6 busy; every done read carried the value

The delimiter sweeps run in the reset_core run, whose ring clock is 2 ns
rather than the specified 8 ns. The 8 ns clock is swept by the ring run for
the STATUS read and the CONTROL write only.

Composer: setup after routing
-----------------------------

The lane, the top and the delimiter lane closed as they came out of the
flow. The composer, laid out again from a netlist one synchronizer larger,
missed the 20 ps setup reserve at SS on one end, the flow-slot overlap
compare::

    fail setup/func/SS: -0.004392 ns (at least 0), u_pipeline.decide_start[1]$_DFF_P_/QN
      to u_pipeline.compose_overlap$_DFF_P_/D; 1 of 25026 endpoints miss

The end gathers several parallel chains of about fifteen LVT OA gates, and
its flop sits on a gated branch that the tree clocks about 49 ps before the
launching flops. Release 1.2's composer had +27.6 ps at the same reserve.

The routed step that swaps cells to a faster threshold flavour judged each
swap by the end's worst path. With two chains of equal delay, a swap on one
chain left the end's slack where it was and was taken back. It now judges
the path it works on and keeps a swap only where the end's worst path loses
nothing, and it takes sixteen paths an end.

.. list-table::
   :header-rows: 1

   * - composer, routed step
     - swaps kept
     - swaps taken back
     - flow's worst setup
     - sign-off setup at SS
   * - no swaps
     - 0
     - 0
     - -16.31 ps
     - -4.39 ps
   * - end's worst path, 3 passes of 1 path an end
     - 16
     - 44
     - -11.77 ps
     - not run
   * - worked path, 4 passes of 16 paths an end
     - 509
     - 24
     - -1.52 ps
     - not run
   * - worked path, 10 passes of 16 paths an end
     - 1,071
     - 47
     - +11.40 ps
     - +21.75 ps

No cell moved and no wire changed in that step. The composer's hold at FF
stayed at +5.7 ps.

Sign-off
--------

Each level ran alone with ``--record``, so the record check wrote the new
figures to ``runs/signoff.csv`` in place of the levels' earlier rows and compared
nothing.

.. code-block:: text

   SIGNOFF PASS hamal_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hamal_composer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hamal_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hamal_sfm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hamal_composer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hamal_sfm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - composer
     - top
     - delimiter lane
     - delimiter composer
     - delimiter top
   * - setup at SS, func (ps)
     - +26.70
     - +21.75
     - +41.17
     - +27.66
     - +21.75
     - +41.17
   * - hold at FF (ps)
     - +9.66
     - +5.74
     - +6.02
     - +9.60
     - +5.74
     - +6.02
   * - static IR drop
     - 0.68%
     - 0.56%
     - 1.03%
     - 0.68%
     - 0.56%
     - 1.03%
   * - power (mW)
     - 58.32
     - 34.55
     - 274.44
     - 58.33
     - 34.55
     - 274.48
   * - placed cells
     - 9,776
     - 58,430
     - 17,654
     - 9,776
     - 58,430
     - 17,654
   * - release 1.2 setup and hold (ps)
     - +32.79, +6.94
     - +27.60, +6.48
     - +43.27, +8.45
     - +32.22, +7.18
     - +27.60, +6.48
     - +43.27, +8.45

The delimiter lane takes 162 of the base lane's 265 spare cells and adds,
removes, resizes and moves none, with 319 nets routed again. The mutation
check's survivors are those of release 1.2 (``runs/mutants-2.rst``), and two
of them now stand for other reasons. The lane's table write strobe without
its reset (top survivor 14) stays high for one cycle into a ring reset, and
such a cut write may be made in full or not at all. A table write ignored in
walker 0's address choice (lane survivor 12) would matter only if a table
write met a walker step, and a table write taken before a core reset lands
while the walkers are in reset, which ``table_write_alone`` checks.

Own checks
----------

The targets of ``make own-checks`` and ``make eco-own-checks`` ran one by
one on the same build.

.. code-block:: text

   scan shift:   lane 367, 367, 368, 367, 368, 367, 368 and 133; composer 28 x 397, 398 and 109;
                 top 72 chains, 0 faults (both revisions)
   four-state reset: control outputs known for 400 core cycles after reset (both revisions)
   SRAM pins:    every pin reached, 0 router markers at every level
   targets:      all pass but flat func SS setup +18.31 ps (at least +20)
   flat timing, base: func SS setup +18.31 ps, hold +22.89 ps; func FF hold +7.46 ps;
                 shift SS hold +22.89 ps, shift FF hold +7.46 ps
   reference skew, base: composer -> lane 0 -33.97 ps, composer -> lane 2 -33.72 ps
                 (floor -25 ps); lanes 1 and 3 -17.26 and -17.16 ps; lane 0 -> composer +4.62 ps
   flat timing, delimiter: func SS setup +18.31 ps, hold +22.89 ps; FF hold +7.46 ps;
                 composer -> lane 0 -34.69 ps, composer -> lane 2 -34.44 ps
   grid and macros: 23,315 grid shapes, 0 missing, 0 added; 8 macros
   shared masks: 19 of 19 layers below M1 equal in the two merged tops
   walker loop:  base +152.0 ps at the worst address pin; the change takes at most 41.2 ps
   equivalence:  patched RTL against the ECO lane's netlist, and the routed netlist, both proved

The flat setup end is the composer's overlap compare, which keeps
+21.75 ps in the composer's own run and loses 3.4 ps in flat timing. The
skew follows from the top's tree, which reaches the clock pins of lanes 0
and 2 at 283.2 ps at SS and those of lanes 1 and 3 at 273.7 ps (the flow's
clock report), on top of a lane tree 12 ps longer than the composer's. Flat
hold at FF still has +7.46 ps, so no path fails, but the hold budgets of the
plan assume the floor. Both items are in ``signoff/pending``.

Not done
--------

- No clean-checkout ``make signoff``, hand-off, DRC seed run or checksum
  file was made from these layouts.
- The g1150 grade and the w6 derivative were not laid out again.
- The composer's routed setup step changed the flavour of 1,071 cells. Its
  SLVT share is 14.0% (14.2% in release 1.2) and its power 34.55 mW
  (34.16 mW).
