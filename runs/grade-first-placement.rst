First placement of the 1.15 GHz grade
=====================================

Every level of the grade went through the flow with ``core_clk`` at 869 ps
and the 1.06 GHz settings otherwise unchanged: scan flops, clock gates, 5%
OCV and 30 ps setup uncertainty in. The failing ``core_clk`` ends at SS were
sorted by ``make GRADE=g1150 LEVEL-classify`` (``scripts/classify_paths.tcl``)
after placement, with estimated wires and ideal clocks, and after the tree
and its repair. The top ran on the partitions' first views. Commit e4a39e8
and its tools commit 269e5c0.

.. list-table:: Failing setup ends by class, SS
   :header-rows: 1

   * - level
     - class
     - after placement: ends, worst (ps)
     - after the tree: ends, worst (ps)
     - worst path after the tree
   * - lane
     - walker loop
     - 0
     - 0
     - (worst address pin +109.0 ps routed)
   * - lane
     - SRAM inputs
     - 0
     - 0
     -
   * - lane
     - partition ports
     - 3, -71.0
     - 47, -36.2
     - ``map_ready`` to the skid gate's enable
   * - composer
     - composition
     - 107, -97.8
     - 70, -80.9
     - ``decide_start[3]`` to ``compose_overlap``
   * - composer
     - SRAM inputs
     - 0
     - 0
     -
   * - composer
     - partition ports
     - 24, -143.2
     - 828, -76.2
     - ``result_ready`` to the result read gate's enable
   * - composer
     - internal
     - 255, -115.2
     - 113, -54.2
     - ``g_lane[0].data[16]`` to ``result_path_offset[12]``
   * - top
     - map wires
     - 0
     - 0
     -
   * - top
     - crossings
     - 9, -94.3
     - 44, -91.3
     - ``scan_in[21]`` to ``u_lane2/scan_in[5]``
   * - top
     - top ports
     - 10, -175.1
     - 123, -82.1
     - ``match_ready`` to ``u_egress.u_match_queue.out_record[39]``
   * - top
     - internal
     - 42, -87.8
     - 1, -1.6
     - ``u_core_reset_sync.stage2`` to ``u_egress.u_match_queue.stored[5]``

The routed flow reports of the same runs: lane -30.2 ps (TNS -665.5),
composer -67.2 ps (TNS -16,235). The top was not routed on these views.

Causes
------

- Lane ports. ``map_ready`` reaches the skid and output gates' enables and
  the ``frag_ready``, ``idle``, ``map_valid`` and ``ends_pending`` registers,
  whose clocks arrive up to 80 ps before the ports' reference. The ICG's
  enable setup is 45 to 51 ps at SS. ``frag_ready`` also crosses the lane
  from its register near the east edge to the west pin (230 ps with its
  ``BUFx4`` port driver at 61 ps).
- Input registers (lane ``frag_*``, composer ``lane*_map_*``) carry hold
  cells, 105 to 165 ps at SS, because they clock 16 to 23 ps after the
  reference at FF and the derate adds 20 ps more.
- Composer composition. ``stored_overlap`` is two wide comparators that
  synthesis built as a ripple of 18 ``OA222`` cells.
- Top crossings. The top's scan ports stood in the south port group near
  the composer, so the wires to the lanes' scan inputs walked 335 um.
- Top ports. After the worst end had failed, repair after the tree took its
  steps back for the whole design (the ready paths into the egress queues).

The walker loop, the SRAM inputs and the top's map wires did not fail at
any level.
