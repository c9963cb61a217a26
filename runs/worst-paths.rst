Worst paths at sign-off
=======================

These are the worst endpoints of the make-signoff-2 run at every level, setup
at SS and hold at FF, both in the ``func`` mode. The order comes from the
sign-off command's list of endpoints for that mode and corner, and the paths
from its ``setup.rpt`` and ``hold.rpt``. The walker-loop figures were read on
the same lane database with its hand-off SDC (``func``, slow) and the sign-off
parasitics of SS (handoff-sdc), which give the same worst slack within
0.06 ps.

Each endpoint is put in one of five classes: SRAM read (the path starts at an
SRAM clock), SRAM input (it ends at an SRAM pin), partition port (it starts or
ends at a port of the level), crossing (between ``core_clk`` and
``ring_clk``) and internal. Port budgets count from a reference register near
the mean clock arrival, named below as the reference. Times are in ps.

Lane
----

The lane's +1.0 ps is the ``map_ready`` input, not the walker loop.

.. list-table:: Setup at SS
   :header-rows: 1

   * - endpoint
     - from
     - slack
     - class
   * - ``u_map_builder.map_valid``
     - ``map_ready``
     - +1.0
     - partition port
   * - ``u_map_builder.skid_valid``
     - ``map_ready``
     - +2.6
     - partition port
   * - ``u_map_builder.ends_pending[1]``
     - ``map_ready``
     - +11.6
     - partition port
   * - ``u_map_builder.ends_pending[0]``
     - ``map_ready``
     - +17.1
     - partition port
   * - ``u_map_builder.u_skid_gate.u_icg_copy_27`` (enable)
     - ``map_ready``
     - +17.1
     - partition port

All five are the ready input of the map handshake, which the plan lets reach
register enables. The port has 283 ps on our side of the 660 ps input delay,
and two things spend it:

- Hold cells. The same input has an input delay of 0 for hold, so the flow put
  110 ps of delay cells (``HB3xp67`` and ``BUFx2``) in front of ``map_valid``
  and 43 ps in front of ``skid_valid``. The logic itself is one ``AO32x1``
  (45 ps).
- Clock placement. The reference register, ``u_class_stage.g_word[16].word[2]``,
  sits behind a clock gate at 260 ps, and ``map_valid`` on a plain leaf at
  212 ps, so the capture comes 48 ps early. The clock gate copy on the fifth
  line is clocked 87 ps before the reference.

.. code-block:: text

     0.6600    0.9203 ^ input external delay
     0.0185    0.9416 ^ input2763/Y (BUFx6f_ASAP7_75t_SL)
     0.0762    1.0269 v hold4518/Y (HB3xp67_ASAP7_75t_R)
     0.0340    1.0609 v hold4838/Y (BUFx2_ASAP7_75t_R)
     0.0448    1.1057 v _12285_/Y (AO32x1_ASAP7_75t_R)
               1.1548 ^ u_map_builder.map_valid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.0010   slack (MET)

.. list-table:: Hold at FF
   :header-rows: 1

   * - endpoint
     - from
     - slack
     - class
   * - ``u_byte_stage.byte_last``
     - ``frag_last``
     - +10.2
     - partition port
   * - ``u_byte_stage.byte_value[2]``
     - ``frag_byte[2]``
     - +10.8
     - partition port
   * - ``u_byte_stage.byte_value[0]``
     - ``frag_byte[0]``
     - +12.0
     - partition port
   * - ``u_byte_stage.byte_desc[27]`` (scan input)
     - ``u_byte_stage.byte_desc[25]``
     - +12.4
     - internal (scan shift)
   * - ``u_byte_stage.byte_value[3]``
     - ``frag_byte[3]``
     - +13.1
     - partition port

The byte stage takes ``frag_*`` through one input buffer. Its registers are
clocked 12 to 18 ps after the reference register
(``u_map_builder.output_entry[12]``, 133 ps at FF), and the 8 ps hold
uncertainty comes on top. The scan path is a QN to SI hop whose capture is
clocked 20 ps after its launch.

Walker loop
~~~~~~~~~~~

.. list-table:: Setup at SS into ``g_walker*.u_walker.u_table.u_macro/addr_in``
   :header-rows: 1

   * - from
     - worst endpoint
     - slack
     - against the 60 ps kept
   * - SRAM read data (``rd_out``)
     - ``g_walker[6]``, ``addr_in[4]``
     - +300.6
     - 240.6 over
   * - ``u_class_stage.select_class``
     - ``g_walker[3]``, ``addr_in[4]``
     - +99.5
     - 39.5 over

Both meet the 60 ps that the plan keeps for the delimiter change. The worst
path into ``addr_in`` is the one from ``select_class``, not the read data,
although the plan's walker-loop budget takes the select controls as settled
early. The class register is launched from a register leaf at 263 ps and the
SRAM captures on its early branch at 152 ps, so the SRAM clock lead costs this
path 111 ps. After the decode (``AND2x2``, ``AND3x2``) it runs through the same
16:1 select (``AO32x1``, ``AO221x1``, ``OR5x1``), next-state ``AO21x1`` and
address mux as the read data. The change's ``AND2x2`` between ``OR5x1`` and
``AO21x1`` (39 ps in the plan's table) would leave about 60 ps on this path and
about 260 ps on the read-data path. The walker tracking registers (match, first
accept state, first offset) have +160 ps from ``select_class`` and +345 ps from
the read data, so the gate on the accept bit fits as well.

The delimiter change does not touch the lane's worst path. ``map_ready`` enters
on the east edge at y = 95.3 um, and the whole path (input buffer, two hold
cells, ``AO32x1``, ``map_valid``) lies within x = 177.2 to 179.1 um and
y = 94.8 to 96.7 um, in the logic strip. The change's AND gates sit in the
walker channels below y = 89.6 um, and the nearest channel (walkers 6 and 7)
ends at x = 163.0 um. The hit register of that pair and its compare, fed by
``u_class_stage.address_class`` (x = 26.8 to 151.5 um, y = 86.4 to 92.3 um),
go at the mouth of that channel, at least 14 um west of the path. The
``DELIMITER`` register joins ``u_registers`` (x = 1.7 to 152.0 um). None of
these wires crosses the path, so we expect the ECO to leave it at +1.0 ps if
its legalization keeps the cells of the path fixed.

Composer
--------

.. list-table:: Setup at SS
   :header-rows: 1

   * - endpoint
     - from
     - slack
     - class
   * - ``u_pipeline.u_inputs.g_lane[1].data[72]``
     - ``lane1_map_data[72]``
     - +5.1
     - partition port
   * - ``u_pipeline.u_inputs.g_lane[1].data[91]``
     - ``lane1_map_data[91]``
     - +5.5
     - partition port
   * - ``u_pipeline.u_inputs.g_lane[1].data[107]``
     - ``lane1_map_data[107]``
     - +5.7
     - partition port
   * - ``u_pipeline.u_inputs.g_lane[1].data[71]``
     - ``lane1_map_data[71]``
     - +5.7
     - partition port
   * - ``u_pipeline.u_inputs.g_lane[1].data[86]``
     - ``lane1_map_data[86]``
     - +5.8
     - partition port

The map inputs go straight into the input register, so logic is not the limit.
Each carries about 136 ps of hold cells for the input delay of 0, and the
input registers of lane 1 are clocked 42 ps before the reference register
(``u_pipeline.u_tags.g_entry[55].start[27]``, 320 ps at SS).

.. list-table:: Hold at FF
   :header-rows: 1

   * - endpoint
     - from
     - slack
     - class
   * - ``u_pipeline.u_flows.g_slot[153].count[1]`` (scan input)
     - ``scan_in[27]``
     - +11.2
     - partition port (scan)
   * - ``u_registers.u_station.input_index[1]``
     - ``ring_in_valid``
     - +13.7
     - partition port (ring)
   * - ``u_pipeline.u_inputs.g_lane[2].data[61]`` (scan input)
     - ``u_pipeline.u_inputs.g_lane[2].data[69]``
     - +14.0
     - internal (scan shift)
   * - ``u_registers.u_station.request_address[7]``
     - ``ring_in_data[7]``
     - +14.2
     - partition port (ring)
   * - ``u_pipeline.u_flows.g_slot[36].count[0]`` (scan input)
     - ``u_pipeline.u_flows.g_slot[27].count[5]``
     - +14.2
     - internal (scan shift)

The ``scan_in[27]`` path already has 53 ps of delay cells, and its register is
clocked 33 ps after the reference. The two ring inputs have no delay cells and
meet hold through their input buffer and enable logic (about 35 ps).

Top
---

.. list-table:: Setup at SS
   :header-rows: 1

   * - endpoint
     - from
     - slack
     - class
   * - ``u_egress.u_match_queue.out_record[36]``
     - ``match_ready``
     - +11.2
     - port
   * - ``u_egress.u_match_queue.out_record[35]``
     - ``match_ready``
     - +12.7
     - port
   * - ``u_egress.u_match_queue.out_record[43]``
     - ``match_ready``
     - +13.5
     - port
   * - ``u_egress.u_match_queue.out_record[46]``
     - ``match_ready``
     - +20.1
     - port
   * - ``u_egress.u_match_queue.out_record[48]``
     - ``match_ready``
     - +20.4
     - port

``match_ready`` is the block's ready input with a 470 ps input delay. It
selects the next record for all 64 bits of the output register, through an
``OR2x6`` with 21 loads, two repeaters and an ``OA332x1``, ``AO32x1`` and
``OAI21x1`` (323 ps from the port to the register). The egress registers are
clocked 73 ps before the reference register
(``u_dispatcher.g_feeder[1].u_feeder.entry_data[131]``, 598 ps at SS).

.. list-table:: Hold at FF
   :header-rows: 1

   * - endpoint (scan input)
     - from
     - slack
     - class
   * - ``u_egress.u_rescan_queue.store[271]``
     - ``u_egress.u_rescan_queue.store[124]``
     - +11.6
     - internal (scan shift)
   * - ``u_dispatcher.g_feeder[0].u_feeder.next_desc[53]``
     - ``u_dispatcher.u_buffer.out_beat[64]``
     - +11.8
     - internal (scan shift)
   * - ``u_egress.u_match_queue.out_record[24]``
     - ``u_egress.u_match_queue.store[24]``
     - +12.5
     - internal (scan shift)
   * - ``u_egress.u_match_queue.store[318]``
     - ``u_egress.u_match_queue.store[316]``
     - +12.7
     - internal (scan shift)
   * - ``u_egress.u_match_queue.store[22]``
     - ``u_egress.u_match_queue.store[171]``
     - +13.4
     - internal (scan shift)

All five are QN to SI hops of the chains, stitched by location, whose capture
register is clocked about 42 ps after the launch at FF. The flow's final report
gave +11.4 ps of hold for the top, and sign-off +11.6 ps.

No level has an SRAM read or SRAM input path, or a crossing, among its five
worst. Not covered here: the ``shift`` mode, the TT corner and hold at SS,
whose worst slacks are larger (make-signoff-2).
