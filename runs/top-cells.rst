The top's cell growth
=====================

The top's own logic synthesized to 10,996 cells and came out of the layout
with 19,732 (make-signoff-2), 79% more, where the lane grew by 27% and the
composer by 23%. We counted both by kind with ``scripts/cell_kinds.py``, from
the synthesized netlist and the final DEF. Like the sign-off command's placed
count, the count leaves out the partitions, the taps and the fill.

.. list-table:: Cells of the top by kind
   :header-rows: 1

   * - kind
     - synthesized
     - placed (make-signoff-2)
     - growth
   * - logic
     - 7,903
     - 7,880
     - -23
   * - flops
     - 3,091
     - 3,091
     - 0
   * - hold buffers and delay cells
     - 0
     - 2,530
     - +2,530
   * - repeaters (slew, setup, ports, scan enable)
     - 0
     - 6,012
     - +6,012
   * - clock tree
     - 0
     - 206
     - +206
   * - ties
     - 2
     - 13
     - +11
   * - placed cells
     - 10,996
     - 19,732
     - +8,736
   * - taps (not counted)
     - 0
     - 9,568
     -

Repeaters
---------

The repeaters are 69% of the growth, and hold repair most of the rest. We
followed each repeater through the buffers around it to the cells that drive
and load its net, on the make-signoff-2 database. Of the 6,004 that this walk
reached:

- 2,650 are on the map wires from the lanes to the composer (1,337 for slew
  and load, 1,313 from setup repair). These 1,060 nets (valid, 208 data and
  56 descriptor bits a lane) cross the plain channels and, from lanes 0 and
  2, the other lane. The plan puts a repeater in each channel they cross.
- 1,526 are on nets between the top's own cells. The dispatcher and egress
  strips are 14.3 um wide and run the height of the die (305 um), so their
  nets are long.
- 537 are between the input ports and the top's logic, and 1,291 between
  the other ports, the partitions and the top's logic.

These are the wires that the plan's floorplan makes long. Fewer would need a
different floorplan, which is frozen.

Hold cells
----------

``make hold-cells`` found the worst hold path through each hold cell at FF
and at SS (``func`` mode, sign-off parasitics). A cell counts as spare where
that path keeps at least 8 ps at both corners with all hold cells on it taken
out.

.. list-table:: Hold cells of make-signoff-2 by the path they sit on
   :header-rows: 1

   * - path
     - cells
     - spare
     - needed
   * - a register back to itself (the egress queues holding their words)
     - 1,359
     - 1,359
     - 0
   * - register to register
     - 559
     - 559
     - 0
   * - input port to register
     - 297
     - 21
     - 276
   * - partition output (composer results) to register
     - 202
     - 202
     - 0
   * - register to output port
     - 58
     - 58
     - 0
   * - scan, register or port to a scan input
     - 55
     - 16
     - 39
   * - all
     - 2,530
     - 2,215
     - 315

The cells that are needed guard the ingress inputs into the dispatcher's
skid and beat registers (260 cells), ``match_ready`` and ``rescan_ready`` into
the egress output registers (16) and 39 scan hops. No hold cell sits on a path
between two partitions. The port paths need them because each port's input
delay of 0 counts from the reference register, 326 ps down the top's clock
tree at FF, and the skid registers are clocked up to 42 ps after it. The 5%
derates act on both latencies in full, since a port path gets no credit for
the clock buffers that its reference and its capture register share.

Most hold cells came from global routing. After the tree, with the 8 ps
margin, the flow added 234. At global routing its log reports 35 endpoints
under the margin, and 2,298 cells added. With every hold cell taken out of
the database after global routing, the flow's own view (both corners,
placement estimates) has 288 endpoints under 8 ps: 248 dispatcher input
registers, 24 egress output registers and 16 scan inputs. None of them is a
register's own feedback. The router's hold repair also delays ends that
already meet a positive margin, and a margin just under 0 stops that.

The remaining cells come from the top's clock insertion. Its tree runs 17
levels of ``BUFx12`` (about 560 ps at SS) so that the top's registers line up
with the registers inside the partitions, whose latency the Liberty views
carry (about 240 ps in the lane and 300 ps in the composer, by their sign-off
reports). A short tree would put the top's registers that far ahead of the
partitions' and move the same hold need onto the dispatcher's wires into the
lanes. We did not try it.

Trial
-----

We laid out the top again in our own build on the partitions' final views of
make-signoff-2. First with ``HOLD_SLACK_MARGIN`` unchanged (8 ps), which gave
the make-signoff-2 top cell for cell. Then with a margin of -0.01 ps at global
routing only (set by a hook before global routing, not kept), and with
-0.01 ps both after the tree and at global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-2 (8 ps)
     - -0.01 ps at global routing
     - -0.01 ps throughout
   * - hold cells
     - 2,530
     - 263
     - 324
   * - repeaters
     - 6,012
     - 6,012
     - 6,254
   * - placed cells (growth over synthesis)
     - 19,732 (+79%)
     - 17,465 (+59%)
     - 17,768 (+62%)
   * - flow's final report, setup / hold (ps)
     - +15.3 / +11.4
     - -0.4 / +8.4
     - +5.3 / +9.4
   * - sign-off timing, setup SS / hold FF (ps)
     - +11.2 / +11.6
     - not run
     - +3.5 / +8.9
   * - flat timing, setup SS func (ps)
     - +9.1
     - not run
     - -2.3

Both trials kept hold (+8.4 and +9.4 ps in the flow's report). At sign-off
the second is limited by the ingress inputs (+8.9 ps at
``u_dispatcher.u_buffer.skid_beat[45]``). Setup moved by up to
16 ps between runs that differ only in hold cells, at the ``match_ready`` paths
of the egress, which the worst-paths record describes:

.. code-block:: text

   u_egress.u_match_queue.stored[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1406.15 1408.45   -2.30 (VIOLATED)
   u_egress.u_match_queue.out_record[33]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1395.02 1395.84   -0.83 (VIOLATED)

The sign-off timing run of the second trial passed (``--only timing``, 8 of 8
checks), but flat timing across the hierarchy, which ``make signoff`` runs,
failed at SS by 2.3 ps, and the first trial missed setup in the flow's own
report. We therefore do not change the margin. The cause can be removed at its
source, but only once the ``match_ready`` paths have more setup slack than
the run-to-run spread. The top's configuration is unchanged. Our build was
laid out again with it, cell for cell as make-signoff-2, and flat timing there
gave +9.08 ps of setup at SS, as in make-signoff-2.

Not run on the trials: the rest of the top's sign-off (DRC, LVS, IR drop,
gate-level simulation), and the partitions, which did not change. The spare
count takes every hold cell's delay off its path and ignores the small change
in load and slew that removing it makes.
