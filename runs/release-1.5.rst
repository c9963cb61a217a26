Release 1.5: the 1.06 GHz levels of both revisions on the repaired station
==========================================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` ran from a clean
clone of commit d6ef511, inside the project's folder, with an empty build
folder and an empty HOME, from 01:37 to 03:55 (138 minutes). Beside it ran
the DRC seed runs 4 and 5 of the delimiter top, and layout and sign-off runs
of the g1150 grade in another clone (record 'The g1150 grade on the
repaired station'), three sign-off runs at most at any time. The call built
every level of both revisions (the delimiter lane by the metal-only change
on the routed base lane), ran the six sign-offs with the release bars one
at a time, and then the own checks of both revisions. It ended with exit
status 0.

The six final DEFs equal those of the working build whose levels were
signed off one by one with ``--record`` (records 'Ring station under a core
reset: repair and new layouts' and 'Station repair layouts: flat timing
closed') and those of the earlier release call from commit 7218060 (record
'Release run of the station repair layouts at 1.06 GHz: first attempts'),
by SHA-256. The commits from 7218060 to d6ef511 change settings of the
g1150 grade and the w6 part, records and documents, and the delimiter
change's script, whose 1.06 GHz result is the same DEF.

.. code-block:: text

   SIGNOFF PASS hamal_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_composer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_sfm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hamal_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_composer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_sfm_eco: 31 passed; not applicable: antenna, rebuilt, faults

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
     - +26.70
     - +29.14
     - +27.98
     - +27.66
     - +29.14
     - +27.98
   * - hold at FF (ps)
     - +9.66
     - +5.96
     - +10.09
     - +9.60
     - +5.96
     - +10.09
   * - static IR drop
     - 0.680%
     - 0.561%
     - 0.878%
     - 0.680%
     - 0.561%
     - 0.878%
   * - power (mW)
     - 58.32
     - 34.56
     - 274.65
     - 58.33
     - 34.56
     - 274.69
   * - placed cells
     - 9,776
     - 58,430
     - 17,451
     - 9,776
     - 58,430
     - 17,451
   * - cells added, removed, resized, moved; nets routed again
     -
     -
     -
     - 0, 0, 0, 0; 319
     - 0, 0, 0, 0; 0
     - 0, 0, 0, 0; 0

The testbench's ring runs (``ring`` and ``reset_ring``) passed at every
level in the ``bench`` check (RTL) and in the ``gatesim`` check on the
synthesized and the final netlist.

Own checks
----------

.. code-block:: text

   flat timing, base:  func SS setup +22.86 ps, hold +22.89 ps; func FF hold +10.09 ps;
                       shift SS hold +22.89 ps, shift FF hold +10.09 ps; reference skew worst
                       -15.47 ps (lane 1 to the composer, floor -25 ps)
   flat timing, delimiter: func SS setup +23.91 ps, hold +22.89 ps; func FF hold +10.09 ps;
                       shift SS hold +22.89 ps, shift FF hold +10.09 ps
   scan shift:         PASS hamal_lane 8 chains, hamal_composer 30, hamal_sfm 72, 0 faults,
                       in both revisions
   targets:            all checks passed (SLVT 4.8% / 14.4% / 6.9%, utilization 56.13% / 55.53%,
                       IR 0.680% / 0.561% / 0.878%, the top's 17,281 cells without its 170
                       spares, spares 298 / 572 / 170, reach 53.1 / 21.4 / 56.5 um)
   four-state reset:   XCHECK PASS (base), XCHECK PASS (patched RTL)
   SRAM pins:          PASS at every level of both revisions
   grid and macros:    PASS, 0 faults
   shared masks:       SHARED MASKS PASS (19 layers below M1, all the same)
   walker loop:        base worst pin +152.0 ps; the change takes at most 41.2 ps
                       (g_walker[6] addr_in[4], 224.9 -> 183.7 ps), PASS
   equivalence:        patched RTL to its synthesis, and that synthesis to the routed delimiter
                       lane: the equivalence checker exited 0 on both

DRC seeds
---------

The release run's own draw at each top (310 of 1,550 windows) judged no
marker. Seeds 2 to 5 (``signoff run signoff/LEVEL.toml --only drc --seed N
-j 3``, each with its own ``--out``) ran on the working build, whose final
DEFs are those above: at the base top in the record 'Release run of the
station repair layouts at 1.06 GHz: first attempts', at the delimiter top
seeds 2 and 3 there and seeds 4 and 5 beside this call (PASS drc, 3 of 3
items, 4,448 and 4,649 s). ``scripts/drc_windows.py`` over the release
draw and the four seeds: 828 of the 1,550 windows (53.4%) judged together
at each top, 722 never.

Hand-off and digests
--------------------

``make handoff`` (empty HOME) then wrote both revisions' views from the
release build. Its rules merged the partitions' GDS again and wrote their
views again, and with them rebuilt the tops' and the delimiter levels'
final files; every rebuilt final DEF equals the one that the release run
signed off (SHA-256 against each run's ``report.json``), and the merged GDS
differ only in their stream dates (the digests below, which zero them,
equal those of the working build).

.. code-block:: text

   base:       18 of 18 SDCs PASS, worst slack within 0.001 ps of sign-off
   delimiter:  18 of 18 SDCs PASS, worst slack within 0.001 ps of sign-off

``make layout-sums`` on the release build wrote the digests that
``runs/release-1.5.sums`` holds (generated by that target, with a header
line naming the build); run again after the hand-off against that file:
``PASS all 6 levels equal runs/release-1.5.sums``.

The hand-off notes (``doc/handoff.rst``) that this hand-off copied, from
commit d6ef511, still gave release 1.2's figures and lane chain lengths; a
later commit gives release 1.5's. The views, netlists, SPEF, GDS and SDCs
of the hand-off are those of the release build above.
