The lane at 869 ps
==================

The grade's first routed lane missed setup by 30.2 ps (flow report), all of
it on partition ports (first placement record). The walker loop kept
109 ps. Each step below was judged after the tree and then routed; the
sign-off figures are ``signoff run signoff/hamal_lane-g1150.toml --only
timing``.

Ready paths
-----------

``map_ready`` reaches the skid gate's and the output gate's enables and the
``frag_ready``, ``idle``, ``map_valid``, ``ends_pending`` and ``skid_valid``
registers. Their clocks arrive up to 80 ps before the ports' reference:

.. code-block:: text

   271.3  931.3  input external delay (660 from the reference, late)
         1013.2  u_map_builder.u_skid_gate.u_icg_copy_21/ENA, after 82 ps
   187.9 1056.9  u_icg_copy_21/CLK (early)
          -45.4  library setup time, -30.0 uncertainty
          -31.6  slack (VIOLATED)

The 264 skid registers keep over 250 ps of setup on both sides, and the
others 37 to 370 ps on their outgoing paths. Buffers ahead of their clock
pins (``LATE_CLOCK_CELLS`` in ``cts_finish.tcl``) move them later: two
``BUFx2`` for the skid gate and ``skid_valid``, one for the rest. Sign-off's
port skew limit (43 ps at SS) held for every one.

``frag_ready`` crosses the lane from its register, which ``map_ready``
feeds at the east edge, to its pin on the west edge. The output buffers are
now SLVT ``BUFx6f`` (61 ps for the ``BUFx4`` before), and repair may size
scan flops (``SDFH`` only).

Input registers
---------------

The byte stage takes ``frag_*`` straight into its registers, which clock
16 ps after the reference at FF from second-level leaves. Their hold cells
(two ``HB2xp67``, 107 ps at SS) left them 4.6 to 6.4 ps short at SS. Hold
margin 8 ps (15 ps at 1.06 GHz) and setup repair aimed at 10 ps (25) let the
routed hold step spend the setup that it needs. Moving the byte stage one
leaf earlier removed its hold cells but put it 47 to 60 ps before the mean,
over sign-off's port skew limit of 43 ps, with every buffer tried for the
earlier branch (``BUFx12``, ``BUFx4``, ``BUFx3``, ``BUFx2``), so it was
dropped. The last ends are closed after routing (``setup_eco.tcl``): cells
on ends under 6 ps of setup take a faster threshold flavour, which keeps
footprint and wires, where hold through them keeps 3 ps at FF. It swapped
58 cells.

.. list-table:: Steps, ps (flow report routed; sign-off timing where run)
   :header-rows: 1

   * - step
     - routed WNS / TNS
     - routed hold
     - sign-off setup / hold
     - what failed
   * - first layout
     - -30.2 / -665.5
     - +5.0
     - not run
     - skid gate enable, byte stage
   * - hold margin 8
     - -27.4 / -619.5
     - +3.6
     - not run
     - skid gate enable
   * - skid gate two buffers later, SLVT port drivers, flops sized, five
       more registers and the output gate later
     - -7.8 / -56.4
     - -5.9
     - -6.4 / -3.9
     - byte stage (9 ends), hold into ``ends_pending[0]``
   * - byte stage one leaf earlier (four buffers tried)
     - +4.5 to -16.8
     - -2.7 to +5.0
     - -3.5 to +5.9 / -1.9 to +0.5
     - port skew 46.5 to 59.8 ps (limit 43.5)
   * - setup aim 10, ``skid_valid`` two buffers later
     - -5.6 / -14.6
     - +1.9
     - -4.9 / +3.3
     - byte stage (7 ends)
   * - hold margin 5
     - -5.9 / -52.2
     - -1.1
     - -5.5 / -1.5
     - taken back
   * - setup step after routing (58 cells to a faster flavour)
     - +3.9 / 0
     - +1.9
     - +4.4 / +3.0
     -

The routed lane's worst walker address pin keeps 128.3 ps, and the
delimiter change takes at most 40.0 ps at any pin. Utilization is 56%
routed (13,087 um2 of cells, flow report).
