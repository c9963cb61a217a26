Release run of the station repair layouts at 1.06 GHz: first attempts
=====================================================================

``make signoff SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` was started from
clean clones with empty build folders and an empty HOME. No attempt ran to
its end, so no release was made.

First call (commit 02eb68b)
---------------------------

The clone stood outside the project's folder, where the sign-off found no
lock to compare: the lane's run passed with ``lock`` not applicable. The
call was stopped after that run and started again from inside the project's
folder.

Second call (commit 7218060)
----------------------------

It rebuilt every level of both revisions. The six final DEFs equal those of
the working build whose levels were signed off one by one (records
'Ring station under a core reset: repair and new layouts' and 'Station
repair layouts: flat timing closed'), by SHA-256. The commits after 02eb68b change settings of the
g1150 grade and the w6 part alone, and the delimiter change's script, whose
1.06 GHz result is the same DEF.

.. code-block:: text

   SIGNOFF PASS hamal_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_composer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_sfm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hamal_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   hamal_composer_eco: stopped after 18 checks passed and 2 not applicable (coverage the last), no verdict
   hamal_sfm_eco: stopped after 19 checks passed and 2 not applicable (power the last), no verdict

The two delimiter runs were stopped by the machine, which ran out of memory
with eight sign-off runs side by side (the release call, two DRC seed runs,
and the w6 and g1150 runs of the records 'Six-walker part w6 on the
repaired station: the composer closed' and 'The g1150 grade on the
repaired station'). Figures of the passing runs: setup at SS lane +26.70,
composer +29.14, top +27.98, delimiter lane +27.66 ps; hold at FF +9.66,
+5.96, +10.09, +9.59 ps; drop 0.680%, 0.561%, 0.878%, 0.680%; power 58.32,
34.56, 274.65, 58.33 mW; the delimiter lane 0 cells added, removed, resized
or moved, 319 nets routed again.

The own checks of both revisions ran in the same call and passed: flat
setup at SS +22.86 ps (base) and +23.91 ps (delimiter), flat hold at FF
+10.09 ps and at SS +22.89 ps in both modes, the reference skew check,
scan shift (lane 8, composer 30, top 72 chains, 0 faults, both revisions),
targets, four-state reset (base and patched RTL), SRAM pins, grid and
macros, shared masks, walker loop, and both equivalence proofs of the
delimiter lane.

Third call (commit 8eb53a3)
---------------------------

Started with the machine otherwise lighter, and stopped by hand in the
lane's sign-off run, since the whole call would not have ended within the
working session.

DRC seeds on the same layouts
-----------------------------

``signoff run signoff/hamal_sfm.toml --only drc --seed N -j 3`` (N = 2 to
5) ran at the base top of the working build, whose DEFs are those above:

.. code-block:: text

   seed 2: PASS drc, 3 of 3 items, 3,934 s      seed 3: PASS drc, 3 of 3 items, 3,956 s
   seed 4: PASS drc, 3 of 3 items, 5,485 s      seed 5: PASS drc, 3 of 3 items, 5,667 s

``scripts/drc_windows.py`` over the second call's own draw at the base top
and the four seeds: 310 windows each; 310, 166, 151, 116 and 85 new; 828 of
the 1,550 windows (53.4%) judged together, 722 never. At the delimiter top
(``signoff/hamal_sfm_eco.toml``) seeds 2 and 3 passed (3 of 3 items, 5,371
and 5,357 s), 489 windows together, and seeds 4 and 5 were stopped to free
memory; the release call's own draw there did not run.

Not done
--------

- A release call that ends, the hand-off, and a checksum file from it.
- DRC seeds 4 and 5 at the delimiter top.
