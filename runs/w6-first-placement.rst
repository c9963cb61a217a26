First placement of the six-walker derivative
============================================

Every level of the derivative went through the flow at 1.06 GHz with the
8-walker block's settings, the floorplan script's new outlines and the
lane's three-column spare grid (commit cba3794 and its tools commit
aeeae38). The failing ``core_clk`` ends at SS were sorted by
``make PART=w6 LEVEL-classify`` (``scripts/classify_paths.tcl``) after
placement, with estimated wires and ideal clocks, and with
``CLASSIFY_STAGE=cts`` after the tree and its repair. The top ran on the
first lane's and the first composer's views.

.. list-table:: Failing setup ends by class, SS
   :header-rows: 1

   * - level
     - class
     - after placement: ends, worst (ps)
     - after the tree: ends, worst (ps)
     - worst path
   * - lane
     - all
     - 0
     - 0
     -
   * - composer
     - composition
     - 56, -87.5
     - 2, -18.1
     - ``decide_end`` to ``compose_overlap``
   * - composer
     - internal
     - 79, -79.4
     - 0
     - ``u_map_high`` read data to ``result_path_offset[27]``
   * - composer
     - partition ports
     - 7, -43.5
     - 3, -11.3
     - ``map_ready[1]`` to ``lane1_map_ready``
   * - top
     - crossings
     - 1, -33.7
     - 4, -16.9
     - ``scan_in[20]`` to ``u_lane2/scan_in[4]``
   * - top
     - internal
     - 12, -55.4
     - 0
     - ``u_core_reset_sync.stage2`` to ``u_egress.u_rescan_queue.stored[5]``
   * - top
     - top ports
     - 5, -99.5
     - 0
     - a dispatcher register to ``scan_out[63]``

The walker loop, the SRAM inputs and the map wires failed at no level. The
routed flow reports of the same runs (flow timer, routed extraction):

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - setup (ps)
     - hold (ps)
     - router violations
   * - lane
     - 134.784 x 133.92
     - +31.5
     - +5.1
     - 0
   * - composer
     - 98.064 x 272.16
     - +12.4
     - +10.3
     - 0
   * - top
     - 439.344 x 285.12
     - +46.2
     - +9.6
     - 0

The lane's first delimiter change ended at -24.01 ps at SS on
``read_hold[0]`` and the composer's sign-off timing at +12.9 ps on
``lane1_map_data[137]``. Both are closed in 'Closure of the six-walker
derivative'. The top's south edge band of 4.32 um, where the 8-walker top
placed about 800 repeaters, did not fail placement or routing. The
band holds 406 cells of the routed top across the die's width, and the
other repeaters stand in the strips and the channels.
