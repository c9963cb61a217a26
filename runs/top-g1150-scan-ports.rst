The top at 869 ps: scan ports beside the partitions
===================================================

The first layout of the top for the 1.15 GHz grade, on the grade's first
partition views, missed setup at SS on 168 ends after the tree. All figures
are at SS in ``func`` for setup and at FF for hold. The partition views were
not changed.

.. list-table:: Failing setup ends after the tree, by class (``make GRADE=g1150 hamal_sfm-classify CLASSIFY_STAGE=cts``)
   :header-rows: 1

   * - class
     - ends
     - worst (ps)
     - worst path
   * - crossings
     - 44
     - -91.3
     - ``scan_in[21]`` to ``u_lane2/scan_in[5]``
   * - top ports
     - 123
     - -82.1
     - ``match_ready`` to ``u_egress.u_match_queue.out_record[39]``
   * - internal
     - 1
     - -1.6
     - ``u_core_reset_sync.stage2`` to ``u_egress.u_match_queue.stored[5]``

Cause
-----

The lanes' scan inputs are on their west edges (x = 14.3 um for lanes 0 and
2), but the top's scan ports stood in the one ordered group of south ports,
which the pin placer had put at x = 342 to 359 um. Each scan input therefore
ran about 335 um along the south channel and then up the dispatcher strip,
eight ``BUFx6f`` in a row:

.. code-block:: text

   665.4 1045.4  input external delay (380 ps from the reference register, late)
         1370.9  u_lane2/scan_in[5] (hamal_lane), after 8 repeaters
   350.4 1189.4  u_lane2/core_clk, early, less 30 ps uncertainty
    90.2 1279.7  library setup time (the view's setup is -90.2 ps)
         -91.3   slack (VIOLATED)

The lane takes 161 ps of the port inside (its view's -90.2 ps plus its 251 ps
of tree), within its 209 ps, so 234 ps were left for the top's wire and it took
325 ps. The composer's scan ports lost the same way on a shorter wire. No
setting of the tree or of repair shortens that wire, and because repair after
the tree goes by the worst end, it gave up on the whole design (RSZ-9930,
"taken back"), which also left the ``match_ready`` and ``rescan_ready`` paths
where placement had left them.

Fix
---

The floorplan's pin step now fixes each port named by
``PARTITION_PIN_PORTS`` that is wired straight to one partition pin on the
first free track beside that pin's place along its edge, outward from the
partition, before the other ports are placed. Only the grade sets the
variable (``scan_in* scan_out*``), and without it the pins land where they did
before, pin for pin. The 124 scan ports of the lanes and the composer now
stand in the dispatcher strip and in the two channels west and east of lanes
1 and 3, and below the egress strip.

The clock, reset and ring ports left in the group then land at x = 244 um
instead of 342 um. The top's tree is shorter (registers' mean 545 ps at SS
after the tree, against 622 ps), so every port path loses less to the 5%
derates, and repair after the tree met the ready paths.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (first layout)
     - after
   * - failing ends after the tree (crossings, top ports, internal)
     - 168 (44, 123, 1)
     - 0
   * - WNS / TNS after the tree, flow (ps)
     - -86.2 / -6,499
     - +30.3 / 0
   * - setup / hold, routed flow report (ps)
     - not routed
     - +36.8 / +11.4
   * - setup / hold, sign-off timing (ps)
     - not run
     - +33.2 / +2.7
   * - flat timing, top's own paths, flow parasitics (ps)
     - not run
     - +19.2 / +11.9
   * - worst hold-budget skew, lane to composer (floor -25 ps)
     - not run
     - -21.2
   * - top's placed cells without spares, after the tree / routed
     - 15,136 / not routed
     - 14,628 / 16,738
   * - SLVT share, routed
     - not routed
     - 9.6%

Sign-off's worst setup path is now ``ingress_tkeep[0]`` to
``u_dispatcher.u_buffer.out_beat[65]`` (+33.2 ps), and its worst hold paths
are ``match_ready`` into the match queue's registers (+2.7 ps). The sign-off
run (``--only timing``) failed one item, ``min_period`` of
``u_composer/core_clk`` (-67.2 ps), which is the composer view's own period,
and flat timing fails at ``u_composer/u_pipeline.compose_overlap``
(-61.6 ps), inside the composer. Both belong to the composer's own closure.
In the flow's routed timing the lanes' scan inputs keep +103.7 ps at worst,
the composer's +108.7 ps, and the scan outputs +76.2 ps (lanes) and +41.0 ps
(composer).

Tried and not kept
------------------

- The ports as groups in regions of the south edge beside each pin. The pin
  placer found no free places in some regions (PPL-0076), because its trial
  placement of the unplaced partitions covered them. Placing the partitions
  first made it work, but the fixed places are simpler and leave the other
  ports to the placer as before.
- The clock ports beside the composer's clock pins, since the composer's
  tree inside is 69 ps longer than a lane's. In one run with the scan ports
  in regions the clock ports had landed at x = 243 um and the composer came
  out 27 ps late at FF, which failed the hold-budget skew floor (-30.5 ps).
  With the clock ports beside the composer the tree was 616 ps long again, and
  the routed top gave +27.3 / +6.5 ps (sign-off +26.1 / +2.4 ps), 17,393
  cells and a skew of -19.7 ps, against +36.8 / +11.4 ps, 16,738 cells and
  -21.2 ps without it.
- A synthesis margin of 100 ps on ``match_ready`` and ``rescan_ready``, so
  that a ready meets only the last mux before each queue register, as the RTL
  means. With the clock ports beside the composer it cut the ready logic from
  333 to 226 ps in synthesis's estimate, but the short paths then needed hold
  cells on each bit, because the input's minimum delay of 0 asks for about
  65 ps of path at FF. The routed top gave +15.9 / +3.7 ps against
  +27.3 / +6.5 ps without the margin, so it was not kept.

Not run
-------

The rest of the top's sign-off (DRC, LVS, IR drop, power, placement, routing,
gate-level simulation), flat timing with the sign-off's parasitics (the flat
figures above use the flow's own extraction of every level), and the
delimiter revision's top.
