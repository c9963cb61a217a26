Setup on the egress ready inputs, and the top's hold cells
==========================================================

``match_ready`` and ``rescan_ready`` enter on the east edge and reach the
egress queues' port registers (``out_record``, ``stored``, ``held``,
``out_valid``, the pointers and the count) through the last mux of each
queue. Their budget is an input delay of 470 ps counted from the reference
register that the constraints pick near the mean clock arrival. In release
1.0 (make-signoff-3) these were the top's worst setup paths, at +11.2 ps at
sign-off and +9.1 ps in flat timing, against the +20 ps we want at both. The
top also placed 19,732 cells of its own, 2,530 of them hold cells. All
figures below are at SS in ``func`` for setup and at FF for hold.

Cause
-----

The release path at sign-off, with the clock tree left out:

.. code-block:: text

   0.0009    0.5980 ^ u_dispatcher.g_feeder[1].u_feeder.entry_data[131]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.4700    1.0680 ^ input external delay
   0.0346    1.1039 ^ input3217/Y (BUFx4_ASAP7_75t_R)
   0.0064    1.1103 v _12499_/Y (INVx2_ASAP7_75t_SL)
   0.0354    1.1456 v _12500_/Y (OR2x6_ASAP7_75t_SL)
   0.0335    1.1792 v _12547_/Y (OR3x1_ASAP7_75t_SL)
   0.0282    1.2073 v rebuffer6014/Y (BUFx3_ASAP7_75t_SL)
   0.0391    1.2464 v load_slew10052/Y (BUFx3_ASAP7_75t_SL)
   0.0790    1.3254 v _12794_/Y (OA332x1_ASAP7_75t_R)
   0.0555    1.3809 v _12796_/Y (AO32x1_ASAP7_75t_R)
   0.0113    1.3922 ^ _12797_/Y (OAI21x1_ASAP7_75t_L)
   0.0011    1.4675 ^ u_egress.u_match_queue.out_record[36]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.0112   slack (MET)

The path spends 324 ps in logic. The reference register is clocked at 598 ps
(late) and the capture register at 524.5 ps (early). About 56 ps of that
73.5 ps is the 5% derate on the 17 levels of the top's tree, which a port
path does not get back, and about 17 ps is the capture register sitting
before the reference in mean arrival. Both are set by the constraints and the
tree.

The logic had room. The port's input buffer was an RVT ``BUFx4`` (35 ps for
one load), and the ``OA332``/``AO32`` stage was RVT as well. The flow's
repair aims for a setup slack of 0, and after global routing it read these
paths at +13.2 ps, so it had no reason to touch them. Hold repair works within
the same setup margin, and runs that differed only in hold cells have moved
these paths by up to 16 ps (The top's cell growth, Trial).

Setup margin
------------

We aim the repair at 30 ps (``SETUP_SLACK_MARGIN``). The target is 20 ps,
and the routed layout reads these paths 2 to 6 ps below the flow's estimate
at global routing. At global routing, sign-off and flat timing, release 1.0
read +13.2, +11.2 and +9.1 ps and the margin of 30 +32.1, +30.1 and +29.0 ps.
With a margin of 20 the estimate was +24.3 ps and the flow's extraction
+18.7 ps. A margin of 25 left +22.0 ps on the flow's extraction, too close
once the spread between runs is counted. With 30 the repair moved the input
buffer to SLVT (``BUFx3``, 17 ps), the select's repeater to ``BUFx12f`` and
the ``AO32`` to LVT, and the logic came down to 306 ps.

Before that we tried to bring the egress registers' clock up to the
reference. A hook after the tree put one buffer (``BUFx4`` LVT) between each
leaf and the clock pins of the registers that the ready inputs reach, 24
buffers for 138 registers, 30 to 36 ps later at SS. It failed. The same input
has an input delay of 0 for hold, so the later capture needs as much delay on
the short paths at FF, and the hold repair put that delay on cells that the
long paths share (two hold cells on the ``rescan_ready`` worst path, 54 ps).
Setup gained 5 ps with both inputs moved, for 352 more hold cells, and lost
9 ps where only ``match_ready`` was moved. The hook is not kept.

Hold cells
----------

With the setup paths at +30 ps, the hold cells could go at their source.
After the tree the flow repairs hold to 8 ps on placement estimates (230 to
234 cells). At global routing it repaired hold to 8 ps again and added 2,149
to 2,298 cells, although only 33 to 35 ends were under the margin there. A
positive margin also pads ends that already meet it, and 2,215 of the
release's 2,530 hold cells guard paths that keep 8 ps without them (The top's
cell growth, Hold cells).

The top now repairs hold at global routing with a margin of -0.01 ps
(``ROUTE_HOLD_SLACK_MARGIN``, applied by the global routing hook), so that
step mends only ends that miss hold outright (62 cells for 13 ends). The 8 ps
margin after the tree is unchanged, and the partitions keep their settings.
Setup held, since hold repair keeps the 30 ps setup margin too.

Results
-------

Sign-off is ``signoff run --only timing`` (run 0 on release 1.0, runs 1 and 2
on the two changes), flat timing is ``make flat-timing``, and the flow's
extraction column is the committed constraints
read on the top's own final SPEF with the partitions' views, which is how the
attempts were judged. Flat figures are those of the top's own paths. The
worst flat path in every run is inside the composer
(``u_composer/u_pipeline.compose_overlap``, +16.13 ps with the composer's
flow extraction), which the top does not change and which the sign-off's
extraction of the composer reads at +29.60 ps (below).

.. list-table:: Setup at SS and hold at FF (ps), cells of the top
   :header-rows: 1

   * - attempt
     - setup, sign-off
     - setup, flat
     - setup, flow's extraction
     - hold, sign-off
     - hold, flat
     - hold, flow's extraction
     - placed cells
     - hold cells
   * - release 1.0 (margins 0 and 8)
     - +11.20 (run 0)
     - +9.08
     - +13.45
     - +11.65 (run 0)
     - +11.36
     - +11.36
     - 19,732
     - 2,530
   * - setup margin 20
     - not run
     - not run
     - +18.74
     - not run
     - not run
     - +11.95
     - 20,123
     - 2,626
   * - margin 20, late capture on both ready inputs
     - not run
     - not run
     - +23.60
     - not run
     - not run
     - +8.37
     - 20,536
     - 2,978
   * - margin 20, late capture on ``match_ready``
     - not run
     - not run
     - +9.76
     - not run
     - not run
     - +10.53
     - 20,056
     - 2,569
   * - margin 20, route hold margin -0.01
     - not run
     - not run
     - +18.20
     - not run
     - not run
     - +9.55
     - 17,847
     - 350
   * - margin 20, late capture on ``match_ready``, route hold margin -0.01
     - not run
     - not run
     - +12.27
     - not run
     - not run
     - +6.95
     - 17,857
     - 370
   * - margin 25, route hold margin -0.01
     - not run
     - not run
     - +21.95
     - not run
     - not run
     - +6.74
     - 17,539
     - 304
   * - margin 35
     - not run
     - not run
     - +35.21
     - not run
     - not run
     - +11.87
     - 19,633
     - 2,421
   * - margin 35, route hold margin -0.01
     - not run
     - not run
     - +33.69
     - not run
     - not run
     - +7.16
     - 17,749
     - 288
   * - margin 30 (first change)
     - +30.10 (run 1)
     - +29.03
     - +30.07
     - +11.68 (run 1)
     - +11.92
     - +11.92
     - 19,566
     - 2,379
   * - margin 30, route hold margin -0.01 (second change)
     - +31.30 (run 2)
     - +28.48
     - +32.33
     - +7.35 (run 2)
     - +10.33
     - +9.58
     - 17,479
     - 292

Every attempt started from the release placement, since the changes act from
the tree on, and was routed to the end. The release settings run the same way
gave the release database again. The two changes were then laid out again
from the floorplan with ``make hamal_sfm-final``, which gave the same
databases as their attempts. All eight timing checks of runs 0, 1 and 2
passed. Run 2's worst paths:

.. code-block:: text

   setup/func/SS  0.0313 ns (at least 0), match_ready to u_egress.u_match_queue.out_record[6]$_DFFE_PP_/D
   hold/func/FF   0.007354 ns (at least 0), ingress_tdata[47] to u_dispatcher.u_buffer.skid_beat[47]$_DFFE_PP_/D
   hold/shift/FF  0.007354 ns (at least 0), ingress_tdata[47] to u_dispatcher.u_buffer.skid_beat[47]$_DFFE_PP_/D

Hold now binds on the ingress inputs, as in the trial of The top's cell
growth. Flat timing of the second change with the sign-off's extraction of
the top in place of the flow's gave +30.09 ps of setup on the top's own paths
and +6.82 ps of hold (``skid_beat[47]``). That comparison marks itself
failed, because the sign-off's SPEF names two unread ports
(``ingress_tuser[54]`` and ``[55]``) that the routed netlist lacks. Its slack
figures are not affected.

With the sign-off's extraction of the composer in place of the flow's (from a
sign-off run of the unchanged composer with ``--only parasitics``), flat
timing of the second change passed with +29.60 ps of setup overall
(``compose_overlap``), +30.59 ps on the top's own paths and +11.09 ps of
hold. The top's own figure moves with the composer's extraction, because the
reference register follows the mean arrival over the partitions' registers
as well.

.. list-table:: Hold cells of the top by master
   :header-rows: 1

   * - master
     - release 1.0
     - margin 30
     - margin 30, route hold margin -0.01
   * - ``BUFx2`` (RVT, LVT, SLVT)
     - 1,957
     - 1,785
     - 48
   * - ``BUFx4`` RVT
     - 349
     - 369
     - 19
   * - ``BUFx3`` SLVT
     - 1
     - 0
     - 0
   * - ``HB1xp67``
     - 38
     - 46
     - 46
   * - ``HB2xp67``
     - 16
     - 20
     - 20
   * - ``HB3xp67``
     - 78
     - 76
     - 76
   * - ``HB4xp67``
     - 91
     - 83
     - 83
   * - all
     - 2,530
     - 2,379
     - 292

.. list-table:: Hold cells by the path they guard (spare: the path keeps 8 ps at SS and FF without its hold cells)
   :header-rows: 1

   * - path
     - release 1.0, cells / spare
     - margin 30, cells / spare
     - margin 30, route hold margin -0.01, cells / spare
   * - a register back to itself
     - 1,359 / 1,359
     - 1,140 / 1,140
     - 0
   * - register to register
     - 559 / 559
     - 645 / 645
     - 0
   * - input port to register
     - 297 / 21
     - 300 / 14
     - 268 / 44
   * - partition output to register
     - 202 / 202
     - 182 / 182
     - 0
   * - register to output port
     - 58 / 58
     - 54 / 54
     - 0
   * - scan, register or port to a scan input
     - 55 / 16
     - 58 / 13
     - 24 / 1
   * - all
     - 2,530 / 2,215
     - 2,379 / 2,048
     - 292 / 45

The path table comes from the hold-cell script, run in a session of our own
on each routed database with the committed constraints and the sign-off
parasitics of runs 0, 1 and 2, in place of the hand-off files that ``make
hold-cells`` reads. For release 1.0 it gives the figures of The top's cell
growth exactly. Repeaters and the tree are unchanged, with 6,003 repeaters
and 206 clock buffers in both changes against 6,012 and 206.

Not run
-------

- The rest of the top's sign-off on the new layout (DRC, LVS, IR drop, power,
  gate-level simulation, size, placement, routing, antennas and the record).
  The router reported 0 violations and 0 antenna violations.
- The delimiter revision's top, which reuses the base top's database, and
  the hand-off views of the top. Neither was built again.
- The sign-off record still holds the release figures of the top. Setup
  moved by 20.1 ps, more than 2% of the period, and the cell area fell from
  2,628 to 2,454 um2, so the next whole sign-off of the top needs a
  recording run.
- A shorter top tree, and cloning the 21-load select by location. The repair
  reached the target without either, and a short tree would move the hold
  need onto the dispatcher's wires into the lanes (The top's cell growth, Hold
  cells).

On the release 1.1 partitions
-----------------------------

The top was laid out again on the partitions of hold-budgets b15, with the
same settings (setup margin 30 ps, hold margin 8 ps after the tree and just
under 0 at global routing), now shared with the partitions, and with the two
steps that came with them: the output port buffers set to ``BUFx4`` and kept
from repair, and the hold step after routing, which found nothing to add at
the top. On the b9 partitions, whose map outputs were driven by ``BUFx2``
cells, the same top placed 17,938 cells (6,521 repeaters).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 build
   * - setup at SS, hold at FF (ps), sign-off timing
     - +11.20 / +11.65
     - +42.26 / +6.29 (worst setup ``ingress_tkeep[0]``, ``rescan_ready`` +46.1, ``match_ready`` +49.2)
   * - flat timing, setup at SS and hold at FF (ps)
     - +9.08 / +11.36
     - +30.04 / +7.24
   * - placed cells
     - 19,732
     - 17,686
   * - hold and delay cells
     - 2,530 (BUFx2 1,957, BUFx4 349, HB4 91, HB3 78, HB1 38, HB2 16)
     - 336 (HB4 146, HB3 73, HB2 44, HB1 42, BUFx2 27, BUFx4 4)
   * - repeaters, clock buffers
     - 6,012, 206
     - 6,193, 180

The whole sign-off of this top is in the release 1.1 record.
