The composer at 869 ps
======================

The grade's first routed composer missed setup by 67.0 ps (flow report, TNS
-20,560 ps, 1,128 failing ends). After the tree the ends were partition
ports (828), the composition (70) and internal paths (113), see the first
placement record. Each step was judged after the tree and then routed. The
figures are the flow's own SS reports, and hold is at FF.

Map inputs
----------

Most of the map inputs' hold cells were padding past their need. RVT buffers
and delay cells cost 2.2 to 2.7 times their FF delay at SS, SLVT ones 1.8 to
2.0 times, so hold repair now chooses from SLVT buffers and the two smaller
SLVT delay cells (``HOLD_EXCLUDED_CELLS``). That alone made the routed layout
worse: on the global routes the clock reads about 15 ps later at SS (mean
344 ps, against 329 after the tree and 319 routed), setup repair there took
out 838 hold cells and hold repair then put in 1,825. Hold cells are kept
once placed (``KEEP_HOLD_CELLS``), hold repair on the global routes only
mends misses (margin -100), and the ``core_clk`` inputs get their hold cells
after routing alone (``HOLD_AFTER_ROUTE_PORTS``), where their need is known
within a few ps. The hold step after routing read the constraints before
the extraction and so picked a reference register whose routed FF arrival
lay 6.5 ps early, which padded every input by that much. It now reads them
on the extraction (``HOLD_ECO_REFERENCE_EXTRACTED``) and may spend setup
down to 0 (``HOLD_ECO_SETUP_MARGIN``).

Ports, gates and the composition
--------------------------------

- Port registers, the repeaters between them and their ports, and the
  output drivers are SLVT (``PORT_REGISTER_FLAVOR``, ``PORT_DRIVER_CELL``):
  an ``SDFHx1`` sets up in 22 ps at SS against 37 for RVT and drives its
  output in 49 ps against 80. The input buffers are kept from repair, which
  had turned 616 of them back to RVT on the global routes.
- ``result_ready`` reaches the enables of the result port gate and read
  gate, whose clock pins lay about 95 ps ahead of the reference at SS. The
  read gate goes two ``BUFx2`` later and the port gate one (two left
  ``result_data`` at -16.5 ps). Every clock gate is SLVT, whose enable setup
  is 34 to 37 ps at SS against 41 to 45 for LVT.
- ``compose_overlap`` ends the two 32-bit comparisons of ``stored_overlap``,
  a ripple of 18 ``OA222`` (-81 ps after the tree), and the paths out of it
  keep 130 to 166 ps. It is clocked four ``BUFx2`` later (about 95 ps at SS,
  45 at FF). Routed, its input keeps +31 ps of setup and +26 ps of hold.
- The scan ports stand within 4 um on the west and east edges while the
  chains span the 292 um height, so a chain's ends lay up to 120 um from
  its ports. Chains now start and end at the flops nearest their ports
  (``SCAN_ENDS_AT_PORTS``).
- The tree is built of SLVT ``BUFx12`` (tools/layout.mk), which cut its
  latency from 329 to 269 ps at SS and from 200 to 179 ps at FF. Port paths
  pay the derates on the whole latency.

.. list-table:: Steps, flow report
   :header-rows: 1

   * - step
     - after the tree: TNS, failing ends
     - routed: WNS / TNS, failing ends
     - routed hold
   * - first layout
     - -14,263, 1,011
     - -67.0 / -20,560, 1,128
     - +4.0
   * - hold cell choice
     - -6,854
     - -80.3 / -19,052
     - +4.5
   * - hold cells kept, less repair on the global routes
     - -7,151, 748
     - -65.7 / -10,943, 823
     - +4.0
   * - input hold after routing alone
     - -6,179, 263
     - -65.2 / -7,663, 722
     - +3.9
   * - SLVT port registers and drivers, ``compose_overlap`` later
     - -328, 16
     - -31.3 / -911, 133
     - +2.2
   * - result gates later, SLVT gates
     - -903, 56
     - -16.4 / -833, 112
     - +2.9
   * - chain ends at the ports, routed hold on the extraction
     - -23.5, 5
     - -5.1 / -39.9, 21
     - +5.1
   * - SLVT tree
     - 0, 0
     - +1.8 / 0, 0
     - +4.5
   * - final settings (``flow/hamal_composer/g1150.mk``)
     - 0, 0
     - +0.5 / 0, 0
     - +6.1

A two-pass hold step after routing gained 0.8 ps for 759 more cells and was
dropped. Sign-off slack, clocks and electrical on the final layout: setup
+3.2 ps (``scan_in[15]`` to ``g_lane[3].desc[39]``), hold +4.9 ps. Routed,
utilization fell from 56.24% to 55.85% and the hold cells from 3,965 to
3,284, while the SLVT share rose from 15.6% to 28.1% (limit 32%). The
clock skew reads 109 ps at SS, most of it the four buffers ahead of
``compose_overlap`` and the result gates, and the ``result_data`` registers
lie 33 ps from the mean arrival, inside the port skew limit of 43 ps.
