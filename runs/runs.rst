Runs
====

Each row is one run that decided something. Setup figures are at SS, hold
at FF. Sign-off runs give the sign-off command's figures, the others the
flow's own reports. Area is the die area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - trial-placement
     - lane
     - detailed placement
     - -30.8
     - -44
     - not run
     - not run
     - not run
     - 22,902
   * - trial-placement
     - composer
     - detailed placement
     - -167.7
     - -111,700
     - not run
     - not run
     - not run
     - 26,590
   * - trial-placement
     - top
     - detailed placement
     - -368
     - -1,294
     - not run
     - not run
     - not run
     - 158,450
   * - lane-route
     - lane
     - routed
     - +8.6
     - 0
     - +4.9
     - 0 (173 before)
     - 0
     - 22,902
   * - lane-signoff-1
     - lane
     - sign-off
     - +1.0
     - 0
     - +10.2
     - 0
     - 0
     - 23,291
   * - composer-timing
     - composer
     - sign-off slack
     - +3.9 (-56.7 before)
     - 0 (-13,600 before)
     - +13.3
     - 0
     - 0
     - 26,705
   * - top-backend
     - top
     - routed, merged GDS
     - -412 (+7.8 besides quiesced)
     - -1,870
     - +9.3
     - 0
     - 0
     - 151,045
   * - lane-signoff-1 (second run)
     - lane
     - SIGNOFF PASS
     - +1.0
     - 0
     - +10.2
     - 0
     - 0
     - 23,291
   * - composer-signoff
     - composer
     - sign-off, IR drop 1.0019%
     - +3.5
     - 0
     - +6.9
     - 0
     - 0
     - 26,706
   * - top-signoff-1
     - top
     - sign-off, stopped in DRC
     - +7.8
     - 0
     - +9.0
     - 0
     - not run
     - 151,045
   * - top-signoff-2
     - top
     - sign-off, IR drop 8.37%
     - +40.2
     - 0
     - +11.9
     - 0
     - not finished
     - 151,045
   * - make-signoff-1
     - lane
     - SIGNOFF PASS
     - +1.0
     - 0
     - +10.2
     - 0
     - 0
     - 23,291
   * - make-signoff-1
     - composer
     - SIGNOFF PASS (strap pitch 5.4 um, drop 0.56%)
     - +5.1
     - 0
     - +11.2
     - 0
     - 0
     - 26,706
   * - make-signoff-1
     - top
     - sign-off, V6 spacing and record failed
     - +57.3
     - 0
     - +3.6
     - 0
     - 46,990 (V6.S)
     - 151,042
   * - top-signoff-3
     - top
     - sign-off, DRC clean; levels failed on stale partition runs
     - +11.2
     - 0
     - +11.6
     - 0
     - 0
     - 151,042
   * - make-signoff-2
     - lane
     - SIGNOFF PASS
     - +1.0
     - 0
     - +10.2
     - 0
     - 0
     - 23,291
   * - make-signoff-2
     - composer
     - SIGNOFF PASS
     - +5.1
     - 0
     - +11.2
     - 0
     - 0
     - 26,706
   * - make-signoff-2
     - top
     - SIGNOFF PASS
     - +11.2
     - 0
     - +11.6
     - 0
     - 0
     - 151,042
   * - handoff-sdc
     - all levels
     - hand-off SDCs read back, 18 of 18 within 0.52 ps of sign-off
     - +0.97 (lane)
     - 0
     - +10.36 (lane)
     - not run
     - not run
     - unchanged
   * - top-cells (hold margin -0.01 ps, not kept)
     - top
     - routed, sign-off timing; flat timing failed (-2.3 ps)
     - +3.5
     - 0
     - +8.9
     - not read
     - not run
     - 151,042
   * - delimiter-eco-1
     - lane (ECO)
     - routed, flow timing; gates pulled into the logic strip
     - -29.7
     - -52
     - +10.4
     - 0 after reroute
     - 0 (router)
     - 23,291
   * - delimiter-eco-2
     - lane (ECO)
     - routed, flow timing; gates pushed out of the channels
     - -31.0
     - -31
     - +10.7
     - 0 after reroute
     - 0 (router)
     - 23,291
   * - delimiter-eco-3
     - lane (ECO)
     - routed, sign-off failed on parasitics (names) and the base bench
     - +0.8
     - 0
     - +10.4
     - 0 after reroute
     - 0
     - 23,291
   * - delimiter-eco-4
     - lane (ECO)
     - SIGNOFF PASS, 168 cells added
     - +0.84
     - 0
     - +10.4
     - 0 after reroute
     - 0
     - 23,291
   * - make-signoff-3
     - lane
     - SIGNOFF PASS, release bars
     - +1.03
     - 0
     - +10.16
     - 0
     - 0
     - 23,291
   * - make-signoff-3
     - composer
     - SIGNOFF PASS, release bars
     - +5.14
     - 0
     - +11.24
     - 0
     - 0
     - 26,706
   * - make-signoff-3
     - top
     - SIGNOFF PASS, release bars
     - +11.20
     - 0
     - +11.65
     - 0
     - 0
     - 151,042
   * - make-signoff-3
     - delimiter lane
     - SIGNOFF PASS, release bars
     - +0.84
     - 0
     - +10.43
     - 0
     - 0
     - 23,291
   * - make-signoff-3
     - delimiter composer
     - SIGNOFF PASS (recording run), then with the release bars
     - +5.14
     - 0
     - +11.24
     - 0
     - 0
     - 26,706
   * - make-signoff-3
     - delimiter top
     - SIGNOFF PASS (recording run), then with the release bars
     - +11.20
     - 0
     - +11.65
     - 0
     - 0
     - 151,042
   * - egress-paths, setup margin 30
     - top
     - routed, sign-off timing
     - +30.10
     - 0
     - +11.68
     - 0
     - 0
     - 151,042
   * - egress-paths, route hold margin -0.01
     - top
     - routed, sign-off timing
     - +31.30
     - 0
     - +7.35
     - 0
     - 0
     - 151,042
   * - hold-budgets b15
     - lane
     - routed, sign-off timing
     - +36.44
     - 0
     - +8.43
     - 0
     - 0
     - 23,291
   * - hold-budgets b15
     - composer
     - routed, sign-off timing
     - +31.3
     - 0
     - +8.4
     - 0
     - 0
     - 26,706
   * - hold-budgets b15
     - top on the b15 partitions
     - routed, sign-off timing
     - +42.26
     - 0
     - +6.29
     - 0
     - 0
     - 151,042
   * - delimiter-eco-2
     - delimiter lane
     - routed, sign-off timing and frozen
     - +36.46
     - 0
     - +8.47
     - 0
     - 0
     - 23,291
   * - release-1.1
     - lane
     - SIGNOFF PASS with the release bars
     - +36.44
     - 0
     - +8.43
     - 0
     - 0
     - 23,291
   * - release-1.1
     - composer
     - SIGNOFF PASS with the release bars
     - +31.29
     - 0
     - +8.44
     - 0
     - 0
     - 26,706
   * - release-1.1
     - top
     - SIGNOFF PASS with the release bars
     - +42.26
     - 0
     - +6.29
     - 0
     - 0
     - 151,042
   * - release-1.1
     - delimiter lane
     - SIGNOFF PASS with the release bars
     - +36.46
     - 0
     - +8.47
     - 0
     - 0
     - 23,291
   * - release-1.1
     - delimiter composer
     - SIGNOFF PASS with the release bars
     - +31.29
     - 0
     - +8.44
     - 0
     - 0
     - 26,706
   * - release-1.1
     - delimiter top
     - SIGNOFF PASS with the release bars
     - +42.26
     - 0
     - +6.29
     - 0
     - 0
     - 151,042
   * - spares-1
     - lane
     - sign-off logic, timing, layout; 298 spares
     - +32.8
     - 0
     - +6.9
     - 0
     - 0
     - 23,291
   * - spares-1
     - composer
     - sign-off logic, timing, layout; 572 spares
     - +27.6
     - 0
     - +6.5
     - 0
     - 0
     - 26,706
   * - spares-1
     - top
     - sign-off timing, placement, routing; 170 spares, 17,627 cells without
     - +43.3
     - 0
     - +8.5
     - 0
     - 0
     - 151,042
   * - metal-eco
     - lane (ECO)
     - sign-off logic, timing, layout; 0 cells changed, 157 spares taken
     - +32.2
     - 0
     - +7.2
     - 0
     - 0
     - 23,291
   * - release-1.2
     - lane
     - SIGNOFF PASS, release bars
     - +32.79
     - 0
     - +6.94
     - 0
     - 0
     - 23,291
   * - release-1.2
     - composer
     - SIGNOFF PASS, release bars
     - +27.60
     - 0
     - +6.48
     - 0
     - 0
     - 26,706
   * - release-1.2
     - top
     - SIGNOFF PASS, release bars
     - +43.27
     - 0
     - +8.45
     - 0
     - 0
     - 151,042
   * - release-1.2
     - lane (ECO)
     - SIGNOFF PASS, release bars
     - +32.22
     - 0
     - +7.18
     - 0
     - 0
     - 23,291
   * - release-1.2
     - composer (ECO)
     - SIGNOFF PASS, release bars
     - +27.60
     - 0
     - +6.48
     - 0
     - 0
     - 26,706
   * - release-1.2
     - top (ECO)
     - SIGNOFF PASS, release bars
     - +43.27
     - 0
     - +8.45
     - 0
     - 0
     - 151,042
   * - drc-seeds
     - top
     - drc seeds 2 to 5, 310 of 1,550 windows each
     - not run
     - not run
     - not run
     - not run
     - 0 judged markers
     - 151,042
   * - drc-seeds
     - top (ECO)
     - drc seeds 2 to 5, 310 of 1,550 windows each
     - not run
     - not run
     - not run
     - not run
     - 0 judged markers
     - 151,042
   * - grade-first-placement
     - lane, 1.15 GHz grade
     - routed
     - -30.2
     - -665.5
     - +5.0
     - 0
     - router 0, sign-off not run
     - 23,291
   * - grade-first-placement
     - composer, 1.15 GHz grade
     - routed
     - -67.2
     - -16,235
     - +4.1
     - 0
     - router 0, sign-off not run
     - 26,706
   * - grade-first-placement
     - top, 1.15 GHz grade
     - after the tree
     - -86.2
     - -6,499
     - +0.9
     - not run
     - not run
     - 151,042
   * - lane-g1150
     - lane, 1.15 GHz grade
     - sign-off (all but record)
     - +4.4
     - 0
     - +3.0
     - 0
     - 0
     - 23,291
   * - composer-g1150
     - composer, 1.15 GHz grade
     - routed
     - +0.5
     - 0
     - +6.1
     - 0
     - router 0, sign-off not run
     - 26,706
   * - grade-signoff-1
     - lane, 1.15 GHz grade
     - sign-off, SIGNOFF PASS
     - +4.4
     - 0
     - +3.0
     - 0
     - 0
     - 23,291
   * - grade-signoff-1
     - composer, 1.15 GHz grade
     - sign-off, SIGNOFF PASS
     - +3.2
     - 0
     - +4.9
     - 0
     - 0
     - 26,706
   * - grade-signoff-1
     - top, 1.15 GHz grade
     - sign-off without DRC, then DRC alone
     - +12.3
     - 0
     - +6.6
     - 0
     - 0
     - 151,042
   * - grade-signoff-1
     - delimiter top, 1.15 GHz grade
     - sign-off, levels failed (run too early), passed alone
     - +12.3
     - 0
     - +6.6
     - 0
     - 0
     - 151,042
   * - top-g1150-scan-ports
     - top, 1.15 GHz grade, first partition views
     - routed, sign-off timing only (failed: the composer view's own
       min_period, -67.2 ps)
     - +33.2
     - 0
     - +2.7
     - 0
     - router 0, sign-off not run
     - 151,042
   * - grade-closure-2
     - top, 1.15 GHz grade, hold step on the extraction's reference
     - routed, sign-off slack only; flat timing passed (hold +4.89 ps)
     - +8.8
     - 0
     - +15.0
     - 0
     - not run
     - 151,042
   * - grade-closure-2
     - composer, chains of 397 (attempt 2, not taken)
     - routed, sign-off slack only
     - +7.4
     - 0
     - +4.6
     - 0
     - not run
     - 26,706
   * - grade-closure-2
     - top on that composer (attempt 2, not taken)
     - routed, sign-off slack only; flat hold failed (-10.76 ps)
     - +8.8
     - 0
     - +6.1
     - 0
     - not run
     - 151,042
   * - grade-closure-2
     - as above, partition clock pins one buffer later (attempt 3, not
       taken)
     - routed, sign-off slack only; flat setup failed (-8.15 ps)
     - +7.8
     - 0
     - +7.8
     - 0
     - not run
     - 151,042
   * - release-1.3
     - lane, 1.15 GHz grade
     - release run, SIGNOFF PASS
     - +4.4
     - 0
     - +3.0
     - 0
     - 0
     - 23,291
   * - release-1.3
     - composer, 1.15 GHz grade
     - release run, SIGNOFF PASS
     - +3.2
     - 0
     - +4.9
     - 0
     - 0
     - 26,706
   * - release-1.3
     - top, 1.15 GHz grade
     - release run, SIGNOFF PASS
     - +8.8
     - 0
     - +15.0
     - 0
     - 0
     - 151,042
   * - release-1.3
     - delimiter lane, 1.15 GHz grade
     - release run, SIGNOFF PASS
     - +5.2
     - 0
     - +3.0
     - 0
     - 0
     - 23,291
   * - release-1.3
     - delimiter composer, 1.15 GHz grade
     - release run, SIGNOFF PASS
     - +3.2
     - 0
     - +4.9
     - 0
     - 0
     - 26,706
   * - release-1.3
     - delimiter top, 1.15 GHz grade
     - release run, SIGNOFF PASS
     - +8.8
     - 0
     - +15.0
     - 0
     - 0
     - 151,042
   * - w6-first-placement
     - lane, w6
     - routed (flow)
     - +31.5
     - 0
     - +5.1
     - 0
     - 0
     - 18,050
   * - w6-first-placement
     - composer, w6
     - routed (flow); sign-off timing +12.9
     - +12.4
     - 0
     - +10.3
     - 0
     - 0
     - 26,689
   * - w6-first-placement
     - top, w6
     - routed (flow)
     - +46.2
     - 0
     - +9.6
     - 0
     - 0
     - 125,266
   * - w6-closure
     - lane, w6
     - SIGNOFF PASS
     - +35.1
     - 0
     - +6.2
     - 0
     - 0
     - 18,050
   * - w6-closure
     - composer, w6
     - SIGNOFF PASS
     - +33.2
     - 0
     - +5.5
     - 0
     - 0
     - 26,689
   * - w6-closure
     - top, w6
     - SIGNOFF PASS
     - +62.2
     - 0
     - +7.9
     - 0
     - 0
     - 125,266
   * - w6-closure
     - delimiter lane, w6
     - SIGNOFF PASS
     - +35.3
     - 0
     - +6.2
     - 0
     - 0
     - 18,050
   * - station-reset
     - composer, routed setup step before
     - flow, routed
     - -16.3
     - -16
     - +5.9
     - 0
     - 0
     - 26,706
   * - station-reset
     - composer, routed setup step after
     - flow, routed
     - +11.4
     - 0
     - +5.9
     - 0
     - 0
     - 26,706
   * - station-reset
     - lane
     - SIGNOFF PASS
     - +26.7
     - 0
     - +9.7
     - 0
     - 0
     - 23,291
   * - station-reset
     - composer
     - SIGNOFF PASS
     - +21.8
     - 0
     - +5.7
     - 0
     - 0
     - 26,706
   * - station-reset
     - top
     - SIGNOFF PASS
     - +41.2
     - 0
     - +6.0
     - 0
     - 0
     - 151,042
   * - station-reset
     - delimiter lane
     - SIGNOFF PASS
     - +27.7
     - 0
     - +9.6
     - 0
     - 0
     - 23,291
   * - station-reset
     - delimiter composer
     - SIGNOFF PASS
     - +21.8
     - 0
     - +5.7
     - 0
     - 0
     - 26,706
   * - station-reset
     - delimiter top
     - SIGNOFF PASS
     - +41.2
     - 0
     - +6.0
     - 0
     - 0
     - 151,042

   * - flat-closure
     - composer, routed setup step, 400 paths an end
     - flow, routed
     - +11.4
     - 0
     - +5.9
     - 0
     - 0
     - 26,706
   * - flat-closure
     - top, clock pin buffers (trial)
     - flow, routed
     - +27.4
     - 0
     - +10.4
     - 0
     - 0
     - 151,042
   * - flat-closure
     - top, as built
     - flow, routed
     - +24.0
     - 0
     - +10.3
     - 0
     - 0
     - 151,042
   * - flat-closure
     - composer
     - SIGNOFF PASS
     - +29.1
     - 0
     - +6.0
     - 0
     - 0
     - 26,706
   * - flat-closure
     - top
     - SIGNOFF PASS
     - +28.0
     - 0
     - +10.1
     - 0
     - 0
     - 151,042
   * - flat-closure
     - delimiter composer
     - SIGNOFF PASS
     - +29.1
     - 0
     - +6.0
     - 0
     - 0
     - 26,706
   * - flat-closure
     - delimiter top
     - SIGNOFF PASS
     - +28.0
     - 0
     - +10.1
     - 0
     - 0
     - 151,042

   * - w6-station-trial
     - w6 lane
     - SIGNOFF PASS
     - +36.3
     - 0
     - +5.0
     - 0
     - 0
     - 18,050
   * - w6-station-trial
     - w6 composer
     - SIGNOFF FAIL (electrical, goals)
     - +11.7
     - 0
     - +6.4
     - 0
     - 0
     - 26,689

   * - w6-station-closure
     - w6 composer
     - SIGNOFF PASS
     - +38.1
     - 0
     - +5.1
     - 0
     - 0
     - 26,689
   * - w6-station-closure
     - w6 lane
     - SIGNOFF PASS
     - +36.3
     - 0
     - +5.0
     - 0
     - 0
     - 18,050
   * - w6-station-closure
     - w6 delimiter lane
     - SIGNOFF PASS
     - +36.4
     - 0
     - +4.6
     - 0
     - 0
     - 18,050
   * - w6-station-closure
     - w6 delimiter composer
     - SIGNOFF PASS
     - +38.1
     - 0
     - +5.1
     - 0
     - 0
     - 26,689
   * - w6-station-closure
     - w6 top
     - SIGNOFF PASS
     - +25.5
     - 0
     - +8.2
     - 0
     - 0
     - 125,266
   * - w6-station-closure
     - w6 delimiter top
     - SIGNOFF PASS
     - +25.5
     - 0
     - +8.2
     - 0
     - 0
     - 125,266
   * - g1150-station
     - g1150 lane
     - SIGNOFF PASS
     - +6.3
     - 0
     - +4.3
     - 0
     - 0
     - 23,291
   * - g1150-station
     - g1150 composer
     - SIGNOFF PASS
     - +6.2
     - 0
     - +2.2
     - 0
     - 0
     - 26,706
   * - g1150-station
     - g1150 top
     - SIGNOFF FAIL (goals: placed cells)
     - +16.0
     - 0
     - +10.8
     - 0
     - 0
     - 151,042
   * - g1150-station
     - g1150 top (commit 912b552)
     - SIGNOFF PASS; own checks: flat hold FAIL
     - +16.0
     - 0
     - +9.6
     - 0
     - 0
     - 151,042
   * - g1150-station
     - g1150 top and delimiter top (commit 782c392)
     - SIGNOFF PASS, both
     - +13.5
     - 0
     - +8.6
     - 0
     - 0
     - 151,042
   * - g1150-station
     - g1150 delimiter lane and composer
     - SIGNOFF PASS, both
     - +6.3, +6.2
     - 0
     - +4.3, +2.2
     - 0
     - 0
     - 23,291; 26,706
   * - station-release-1
     - lane, composer, top, delimiter lane
     - SIGNOFF PASS (release bars); the delimiter composer and top stopped
     - +26.7, +29.1, +28.0, +27.7
     - 0
     - +9.7, +6.0, +10.1, +9.6
     - 0
     - 0
     - 23,291; 26,706; 151,042; 23,291
   * - release-1.5
     - all six levels, both revisions
     - SIGNOFF PASS (release bars), one call
     - +26.7, +29.1, +28.0, +27.7, +29.1, +28.0
     - 0
     - +9.7, +6.0, +10.1, +9.6, +6.0, +10.1
     - 0
     - 0
     - 23,291; 26,706; 151,042; 23,291; 26,706; 151,042

The records:

- trial-placement.rst
- lane-route.rst
- lane-signoff-1.rst
- composer-timing.rst
- top-backend.rst
- top-signoff-1.rst
- composer-signoff.rst
- top-signoff-2.rst
- ir-drop.rst
- make-signoff-1.rst
- mutants-2.rst
- make-signoff-2.rst
- handoff-sdc.rst
- worst-paths.rst (the worst endpoints of make-signoff-2, no new run)
- top-cells.rst
- delimiter-eco.rst
- bench-closure.rst
- make-signoff-3.rst
- egress-paths.rst
- hold-budgets.rst
- flat-view.rst
- delimiter-eco-2.rst
- release-1.1.rst
- shared-masks.rst
- spares-1.rst
- metal-eco.rst
- drc-seeds.rst
- release-1.2.rst
- grade-first-placement.rst
- lane-g1150.rst
- composer-g1150.rst
- grade-signoff-1.rst
- top-g1150-scan-ports.rst
- grade-closure-2.rst
- release-1.3.rst
- w6-first-placement.rst
- w6-closure.rst
- station-reset.rst
- flat-closure.rst
- w6-station-trial.rst
- station-release-1.rst
- w6-station-closure.rst
- g1150-station.rst
- release-1.5.rst
