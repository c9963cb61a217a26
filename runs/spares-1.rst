Spare cells: first layouts at every level
=========================================

Each level was laid out again from global placement on, with the spare plan
of the design plan ('Spare cells'), at 4 threads (the top at 5 and 6). The
placement step creates the clusters after global placement, ties their
inputs low, keeps them from repair, and checks the reach. The figures below
are from the flow's placement log, the targets check on the routed DEF, and
sign-off runs of the logic, timing and layout groups of each level
(``signoff run ... --only logic,timing,layout``, or ``timing,placement,routing``
at the top).

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - share of placed cells
     - reach, placement / routed
   * - lane
     - 8 general, 25 of the delimiter set
     - 298 (88 + 210)
     - 3.13% of 9,517
     - 56.8 / 53.0 um (limit 60)
   * - composer
     - 52 general
     - 572
     - 0.98% of 58,308
     - 23.1 / 21.3 um (limit 35)
   * - top
     - 6 in the strips, 26 of repeaters in the channels
     - 170
     - 0.95% of 17,802
     - 59.1 / 56.8 um (limit 65)

Every spare input sits on its own cluster's tie net, every output is open,
and every spare flop is on a ``core_clk`` leaf and in a chain (lane 18 of 18,
composer 52 of 52, top 6 of 6). The flops are kept from repair once the tree
stands. The post-route hold step now restores the dont-touch marks that it
found, where it used to clear every mark.

.. list-table:: Sign-off figures, release 1.1 and the spare layouts
   :header-rows: 1

   * - figure
     - lane 1.1
     - lane
     - composer 1.1
     - composer
     - top 1.1
     - top
   * - setup at SS, func (ps)
     - +36.4
     - +32.8
     - +31.3
     - +27.6
     - +42.3
     - +43.3
   * - hold at FF (ps)
     - +8.4
     - +6.9
     - +8.4
     - +6.5
     - +6.3
     - +8.5
   * - placed cells
     - 9,203
     - 9,509
     - 57,497
     - 58,304
     - 17,686
     - 17,797 (17,627 without spares)
   * - static IR drop
     - 0.65%
     - 0.82%
     - 0.56%
     - 0.56%
     - 0.91%
     - not run here
   * - utilization (targets check)
     - 55.85%
     - 56.03%
     - 55.18%
     - 55.45%
     -
     -
   * - SLVT share
     - 6.0%
     - 4.2%
     - 14.0%
     - 14.2%
     - 7.8%
     - 9.0%

Sign-off passed every check that these runs included at all three levels,
equivalence and the RTL comparison among them, with the spare flops in the
netlist. The lane's drop rose from 0.65% to 0.82% of VDD, still under its 1%
limit.

Attempts
--------

- Lane, first plan: the delimiter set's entry clusters at the middle of a
  four-level cone from ``rd_out``, the hit flops in the compare clusters in
  the logic strip. The review of the spare plan (C1 to C3 of the design
  review) found the change spending up to 80 ps of the walker loop's 60 and
  chaining buffers on the hit nets. The second plan puts two entry clusters
  per walker at its select outputs and a hit cluster in each pair's channel.
- Top, 4 x 4 grid over the core: a row point at the east edge lay 146 um
  from the nearest cluster (the first limit was 150 um), and clusters stood
  in the plain channels.
- Top, 6 x 3 grid: reach 98.5 um, 17,476 cells without spares, but half the
  clusters, with their flops, stood in plain channels (C8).
- Top, five full clusters in each logic strip and 14 repeater clusters in
  the channels: reach 76.5 um, but 17,816 cells without spares, over the
  17,700 goal. The dispatcher's ingress registers took 520 hold cells in all
  (303 on the 6 x 3 grid). With the lane's views of the first plan the same
  setting gave 17,443 cells, so the new lane views also cost the top about
  370 cells.
- Top, three full clusters a strip and 26 in the channels: 17,627 cells
  without spares (311 hold cells), reach 59.1 um. This is the plan.

Not run here: DRC, LVS, the bench and gate-level simulation, which the
release run covers.
