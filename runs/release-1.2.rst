Release 1.2: make signoff of both revisions
===========================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` ran from a clean
checkout of commit 8a2fefb with an empty build folder, and took
176 minutes, beside the DRC seed runs of both tops for most of that
time. It rebuilt every level of both revisions with their spare cells (the
delimiter lane by the metal-only ECO on the base lane's routed database), ran
the six sign-offs with the release bars one at a time in that one call, and
then the own checks of both revisions. The figures that had moved were
recorded beforehand by runs of their own (commit 8a2fefb). The base layouts
came out as in the working build of those runs (the same DEFs and netlists).

.. code-block:: text

   SIGNOFF PASS hamal_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_composer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_sfm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hamal_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_composer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_sfm_eco: 31 passed; not applicable: antenna, rebuilt, faults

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
     - +32.79
     - +27.60
     - +43.27
     - +32.22
     - +27.60
     - +43.27
   * - hold at FF (ps)
     - +6.94
     - +6.48
     - +8.45
     - +7.18
     - +6.48
     - +8.45
   * - static IR drop
     - 0.82%
     - 0.56%
     - 0.92%
     - 0.82%
     - 0.56%
     - 0.92%
   * - power (mW)
     - 58.06
     - 34.16
     - 272.79
     - 58.07
     - 34.16
     - 272.82
   * - placed cells
     - 9,509
     - 58,304
     - 17,797
     - 9,509
     - 58,304
     - 17,797
   * - cells added, removed, resized, moved
     - 
     - 
     - 
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     - 
     - 
     - 
     - 301
     - 0
     - 0

The top's power row of the record keeps release 1.0's whole-run figure
(270.90 mW), because a partial run counts no partition power. The whole runs
read 272.79 and 272.82 mW, within the record's 2%. The delimiter composer's rows keep
release 1.1's figures, which lie within 2% of the composer's new ones.

Own checks
----------

.. code-block:: text

   flat timing, base:  func SS setup +37.72 ps, hold +33.37 ps; func FF hold +8.48 ps;
                       shift SS hold +33.37 ps, shift FF hold +8.48 ps; boundary skew worst
                       -16.88 ps (the composer to lane 0, floor -25 ps)
   flat timing, delimiter: func SS setup +36.91 ps, hold +33.37 ps; func FF hold +8.48 ps;
                       boundary skew worst -16.93 ps
   scan shift:         PASS hamal_lane 8 chains, hamal_composer 30, hamal_sfm 72, 0 faults (both revisions)
   targets:            all checks passed (spares 298 / 572 / 170, reach 53.0 / 21.3 / 56.8 um,
                       the top's 17,627 cells without spares, utilization 56.03% / 55.45%,
                       IR 0.824% / 0.561% / 0.924%, SLVT 4.2% / 14.2% / 9.0%)
   four-state reset:   PASS (base and patched RTL)
   SRAM pins:          PASS at every level (lane 2,136, composer 1,159 connected, top 2,799 pins)
   grid and macros:    23,315 shapes in the base and the change, 0 missing, 0 added
   shared masks:       19 layers below M1 compared, all the same, SHARED MASKS PASS
   walker loop:        base worst pin +149.6 ps; the change takes at most 37.7 ps (walker 6 addr_in[5])
   equivalence:        patched RTL to its synthesis, and that synthesis to the routed delimiter
                       lane with the ECO's register map: the equivalence checker, exit 0 (both)

While the revision's own checks ran (the shared-mask comparison and those
after it), the release checkout was moved on to commit 5e99ce3 for the
hand-off. The commits between change only ``tools/README.rst`` and the tool
that writes the hand-off constraints in ``tools/layout.mk``, which none of
those checks runs.

Not run in this release run: DRC seeds 2 to 5 at both tops, which ran beside
it on the same layouts (DRC seed record), and the hand-off, which ran after
it on its build (see below).

Hand-off
--------

``make handoff`` then wrote both revisions' views from this build. The first
attempt wrote the constraints in the place-and-route tool, as release 1.1 did, and 34 of the 36
files read back within 0.82 ps of sign-off. The lane's two TT files (``func``
and ``shift``) read hold 1.16 ps from sign-off, because that tool took another
register nearest the mean clock arrival as the reference of the lane's ports
(``u_class_stage.g_word[56].word[14]`` where sign-off took
``u_class_stage.address_last``). The writer now runs in openroad, the
sign-off's own timer, on the handed-off netlist (commits 5e99ce3 to
3902a95), and takes the sign-off's reference registers. The hand-off
rules rebuilt the partitions' GDS merges and views, and with them the top's
and the revision's layouts, since those depend on the views. Every rebuilt
DEF equals the signed-off one (same checksums at all five levels).

.. code-block:: text

   base:       18 of 18 SDCs within 0.001 ps of sign-off
   delimiter:  18 of 18 SDCs within 0.000 ps of sign-off
