Six-walker part w6 on the repaired station: the composer closed
==============================================================

The first w6 composer on the repaired station missed sign-off (record
'Six-walker part w6 on the repaired station: first layouts'): +11.66 ps
against the 20 ps setup reserve at the enables of the result port's
clock-gate copies from ``result_ready``, and ``scan_in[12]`` met logic with
no port buffer.

Causes
------

- The gates' clock pins sit at a leaf of the main tree, 100 ps ahead of the
  port budgets' reference register (0.2475 ns against 0.3477 ns at SS),
  which is itself behind a clock gate and a buffer. The read gate, on the
  same input, kept +21.19 ps. The outputs that the port gate's registers
  drive (``result_data``) kept +74 ps or more, and the read gate's more.
- The scan chains are stitched after the flow's port buffers are put in,
  so each chain's first SI met its ``scan_in`` port directly. Repair or hold
  cells happened to stand in front of the other 29 chains' first flops.

Changes (commit c1e0b5b)
------------------------

- ``flow/hamal_composer/w6.mk``: the port gate and the read gate go one
  ``BUFx2`` later (``LATE_CLOCK_CELLS``), as in the g1150 composer.
- ``flow/scripts/scan_stitch.tcl``: with ``SCAN_IN_BUFFERS`` (set for the w6
  composer alone) a buffer stands halfway between each ``scan_in`` port and
  its chain's first flop, as the output buffer stands at ``scan_out``.

The composer was laid out again from the placement on in the working build
at 4 threads: routed setup +23.05 ps in the flow's report (+12.6 before),
five gates clocked later, every ``scan_in`` behind its own buffer. The top
was then built again on the new views (flow setup +25.80 ps), and the
delimiter levels after it, the delimiter lane with the change's script of
commit 39f6194 (no cell added, removed, resized or moved).

Sign-off runs (working build)
-----------------------------

.. code-block:: text

   hamal_composer-w6   first whole run: SIGNOFF FAIL, record alone (excepted endpoints 196
                       against 192 recorded: the five later clocks and the new buffers)
   hamal_composer-w6   SIGNOFF PASS, 28 passed, --record: setup +38.07 ps, hold +5.09 ps,
                       drop 0.574%, 34.50 mW, 60,212 cells
   hamal_lane-w6       SIGNOFF PASS, 28 passed, --record (the lane of the first trial, unchanged):
                       setup +36.34 ps, hold +4.96 ps, drop 0.711%, 43.62 mW, 8,446 cells
   hamal_lane_eco-w6   SIGNOFF PASS, 29 passed, --record: setup +36.37 ps, hold +4.62 ps,
                       cells added, removed, resized, moved 0, 0, 0, 0
   hamal_sfm-w6        first whole run: SIGNOFF FAIL, levels alone: the lane's own run had been
                       started again (with --record) after the top's began, and had emptied
                       its folder; setup +25.47 ps, hold +8.15 ps
   hamal_sfm-w6        second whole run: stopped by the machine, which ran out of memory with
                       eight runs side by side; no verdict
   hamal_sfm-w6        third whole run: SIGNOFF PASS, 29 passed, --record: setup +25.47 ps,
                       hold +8.15 ps, drop 0.872%, 215.38 mW, 16,586 cells
   hamal_sfm_eco-w6    SIGNOFF PASS, 30 passed, --record: setup +25.47 ps, hold +8.15 ps,
                       drop 0.872%, 215.40 mW, cells added, removed, resized, moved 0, 0, 0, 0
   hamal_composer_eco-w6  first whole run: stopped the same way; no verdict
   hamal_composer_eco-w6  SIGNOFF PASS, 29 passed, --record: setup +38.07 ps, hold +5.09 ps,
                       cells added, removed, resized, moved 0, 0, 0, 0

The passing runs wrote the part's rows of ``runs/signoff.csv`` for all six
levels.
The top's first run wrote its rows too, since ``--record`` writes them on a
fail; its third run wrote them again.

Own checks of the base (working build)
--------------------------------------

``make PART=w6 own-checks`` on these layouts passed:

.. code-block:: text

   flat timing:  func SS setup +28.53 ps (reserve +20), hold +27.64 ps; FF hold +3.07 ps;
                 shift SS hold +27.64 ps, FF hold +3.07 ps; reference skew worst -18.71 ps
                 (the composer to lane 2, floor -25 ps)
   scan shift:   PASS hamal_lane 8 chains, hamal_composer 30, hamal_sfm 72, 0 faults
   targets:      all passed: SLVT 5.3% / 20.3% / 4.0%, utilization 55.82% / 55.96%,
                 drop 0.711% / 0.574% / 0.872%, die 125,266 um2 (aspect 1.541), the top's
                 16,416 cells without its 170 spares, spares 235 / 572 / 170, reach
                 54.1 / 21.4 / 51.9 um
   four-state reset: XCHECK PASS
   SRAM pins:    PASS at every level

Own checks of the delimiter revision (working build)
----------------------------------------------------

``make PART=w6 eco-own-checks`` passed: flat setup at SS +30.06 ps, hold
+29.25 ps; flat hold at FF +3.12 ps; reference skew worst -18.78 ps (the
composer to lane 2); scan shift, four-state reset (patched RTL), grid and
macros (0 faults), shared masks (SHARED MASKS PASS), walker loop (base worst
pin +178.8 ps, the change takes at most 40.7 ps of the 60 ps reserve), SRAM
pins, and both equivalence proofs of the delimiter lane (exit 0).

Not run
-------

- The part's clean-checkout release run (release 1.4 stays deferred).
