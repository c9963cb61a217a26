Release 1.3: the 1.15 GHz grade of both revisions
==================================================

``make GRADE=g1150 signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` ran
from a clean checkout of commit 8e59c08 with an empty build folder, from
16:30 to 19:12 (163 minutes), beside the DRC seed runs of the grade's
tops and the base hand-off for part of that time. It built every level of
both revisions of the grade with their spare cells (the delimiter lane by
the metal-only ECO on the grade's routed base lane), ran the six sign-offs
with the release bars one at a time in that one call, and then the own
checks of both revisions. The figures that had moved were recorded
beforehand by runs of their own (records 'Sign-off runs of the grade' and
'The 1.15 GHz grade: flat hold and the composer's chain lengths').

A first call, from 15:45, was stopped: a sign-off run of an earlier call
from the same checkout (commit f1ef707, stopped at 15:30 to record the
moved figures first) was still writing into the build folder when it was
emptied, and the top's sign-off then refused the folder (``SIGNOFF ERROR:
... holds files that signoff did not write``) after the lane and the
composer had passed. The folder was emptied again with no run left, and the
call above started afresh.

.. code-block:: text

   SIGNOFF PASS hamal_lane-g1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_composer-g1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_sfm-g1150: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hamal_lane_eco-g1150: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_composer_eco-g1150: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_sfm_eco-g1150: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Figures of the release run (the sign-off's report of each level)
   :header-rows: 1

   * - figure
     - lane
     - composer
     - top
     - delimiter lane
     - delimiter composer
     - delimiter top
   * - setup at SS, func (ps)
     - +4.41
     - +3.24
     - +8.77
     - +5.17
     - +3.24
     - +8.77
   * - hold at FF (ps)
     - +3.01
     - +4.94
     - +15.01
     - +2.99
     - +4.94
     - +15.01
   * - static IR drop
     - 0.78%
     - 0.59%
     - 1.02%
     - 0.79%
     - 0.59%
     - 1.02%
   * - power (mW)
     - 60.16
     - 36.57
     - 284.24
     - 60.17
     - 36.57
     - 284.27
   * - placed cells
     - 9,543
     - 59,753
     - 17,345
     - 9,543
     - 59,753
     - 17,345
   * - cells added, removed, resized, moved
     -
     -
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0

Own checks
----------

.. code-block:: text

   flat timing, base:  func SS setup +37.29 ps, hold +11.67 ps; func FF hold +4.89 ps;
                       shift SS hold +11.67 ps, shift FF hold +4.89 ps; boundary skew worst
                       -14.45 ps (the composer to lane 3, floor -25 ps)
   flat timing, delimiter: func SS setup +18.86 ps, hold +10.89 ps; func FF hold +4.55 ps;
                       shift SS hold +10.89 ps, shift FF hold +4.55 ps; boundary skew worst
                       -14.22 ps (the composer to lane 3)
   scan shift:         hamal_lane PASS 8 chains; hamal_composer FAIL 30 chains, 29 faults;
                       hamal_sfm FAIL 72 chains, 29 faults (the composer's 29 core_clk chains are
                       377 to 399 flops long where 397 are planned; every chain shifts)
   scan shift, delimiter: hamal_lane PASS 8 chains (the ECO's chain list); hamal_composer and
                       hamal_sfm FAIL as in the base (29 faults each, the composer's lengths)
   targets:            all checks passed (SLVT 10.9% / 28.1% / 8.3%, utilization 56.12% / 55.84%,
                       IR 0.782% / 0.594% / 1.018%, flat hold +11.67 ps SS / +4.89 ps FF,
                       the top's 17,175 cells without its 170 spares, spares 298 / 572 / 170,
                       reach 53.6 / 22.4 / 57.0 um, grade clocks 869 ps in func)
   four-state reset:   XCHECK PASS (base), XCHECK PASS (patched RTL)
   SRAM pins:          PASS at every level
   grid and macros:    23,315 shapes in the base and the change, 0 missing, 0 added
   shared masks:       19 layers below M1 compared, all the same, SHARED MASKS PASS
   walker loop:        base worst pin +128.3 ps; the change takes at most 40.0 ps
                       (g_walker[2] addr_in[4], 178.9 -> 138.8 ps), PASS
   SRAM pins, delimiter: PASS (delimiter lane and top)
   equivalence:        patched RTL to its synthesis, and that synthesis to the routed delimiter
                       lane: the equivalence checker proved both EQUIVALENT (exit 0)

The scan-shift failure is the missed target of the composer's chain
lengths (record 'The 1.15 GHz grade: flat hold and the composer's chain
lengths'); the other own checks passed. The call therefore ended with exit
status 2 (``make: *** [Makefile:91: signoff] Error 1``), from the own
checks of both revisions; all six sign-offs passed.

The 1.06 GHz grade
------------------

A clean checkout of the same commit 8e59c08 built every level of both
revisions of the 1.06 GHz grade (``make hamal_lane-abstract
hamal_composer-abstract``, ``make hamal_sfm-final``, ``make eco-sources
synth-hamal_lane_eco hamal_sfm_eco-final``, ``make eco-levels``) and
``make layout-sums`` compared them with release 1.2:

.. code-block:: text

   grep -v '^#' runs/release-1.2.sums | diff - build/checks/layout.sums
   PASS all 6 levels equal runs/release-1.2.sums

so release 1.2's sign-off stands for that grade.

Hand-off
--------

``make GRADE=g1150 handoff-revision REVISION=base`` ran on a copy of the
release run's build, taken once the three base levels had passed, in a
fresh clone of 8e59c08 (28 minutes). The clone's files were newer than the
copied results, so the hand-off's rules built the base levels again; every
rebuilt final DEF equals the release run's (SHA-256 f1f19395... lane,
890feb2b... composer, f3728294... top). Its 18 SDCs read back against the
release run's sign-off: worst setup and hold of each within 0.001 ps.
``make GRADE=g1150 handoff-revision REVISION=delimiter`` ran once the
release run had ended, on a copy of its build in a copy of its checkout
(file dates kept, so nothing was built again but the delimiter top's views;
14 minutes). The final DEFs are the release run's, and its 18 SDCs read
back within 0.001 ps of the revision's sign-off runs. Both revisions' views
are ``build/g1150/handoff/base`` and ``build/g1150/handoff/delimiter`` of
those builds.

.. code-block:: text

   base:       18 of 18 SDCs within 0.001 ps of sign-off
   delimiter:  18 of 18 SDCs within 0.001 ps of sign-off

DRC seeds
---------

Seeds 2 and 3 ran at both tops of the grade on the same layouts (DRC seed
record): 0 judged markers in each. With the release run's draw they covered
643 of the 1,550 windows of ``hamal_sfm-g1150`` and 643 of
``hamal_sfm_eco-g1150``.

CI
--

``.ci/run`` with an empty ``HOME`` and ``SIGNOFF_CORES=3`` passed on a clean
clone of commit f1ef707 in 38.5 minutes; the commits from there to 8e59c08
change records only.
