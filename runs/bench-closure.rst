Testbench closure of the base revision
======================================

A reading of the signed-off base revision found four places where the
testbench or the specification fell short of the plan. They are cases 7 to 10
of the design review table. The RTL changed only by simulation lines, so the
signed-off netlists and layouts stand.

Cause and fix
-------------

- The composer's one-hit assertion on the chain search had been removed,
  because it fired in gate-level runs that start from all ones before the
  synchronized reset reached the tag store. It is back as ``chain_single``,
  disabled until the synchronized reset has been seen low and outside
  synthesis. A search of the history of ``rtl/`` and ``tb/`` found no other
  assertion or bench check that was removed or weakened: the other changes to
  checks made them stricter (the ring ready window from 5 to 6 cycles, the
  latency run's fixed stages from 5 to 3).
- The lane's ports were seen only through the composer. A lane testbench now
  drives ``frag_*``, ``map_ready`` and the ring of one lane, and checks every
  map against the model's map of its fragment and against the port rules that
  the interface specification now states. It runs beside the lane's sign-off
  bench, with four runs of about 1 s in all.
- No run gave a record offset above about 2^16. The wide case, played by the
  abandon run, has an anchored run of 66,000 bytes whose match at 65,600 is
  reached through the carry of the low offset half, and whose abandoned
  record is at 66,000. Four flows at the top of the offset range join, pend,
  overlap and wrap. The specification now says that offsets wrap at 2^32, and
  the model does the same.
- The repeated table write after a core reset is now a stated interval with
  its derivation, and the lane asserts (``table_write_alone``) that a table
  write never meets a walker read. The reset_core run cuts a table write to
  lane 0 at each of 16 core cycles across its handshake.

A trace of the lane during the reset_core run gave, in every one of the nine
cuts that repeat the write:

.. code-block:: text

   table_write 4 cycles after the lane's synchronized reset rises
   first walker read 6 cycles after it

that is, the SRAM written at the seventh ``core_clk`` edge after
``core_rst_n`` rises and first read at the ninth. Synthesis of the composer
and of the lane gives the same netlists as before the change, byte for byte,
and the mutation check reads the same design (same draw, same cell count).

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - chain assertion check
     - the tag store without the assertion, as it was before
     - ``FAIL the double-hit run did not fail``
   * - ``chain_single``
     - two pending tags that answer one search (``+double_hit=1``)
     - fires once, at 13.5 ns, run exits 1
   * - ``table_write_alone``
     - a copy of the RTL in which ``table_write`` comes two cycles later
     - fires in the reset_core run at 9.66 us
   * - lane map against the model
     - one expected map of the stall case with bit 0 flipped
     - ``map_data ... model ...``, BENCH FAIL
   * - lane port rules
     - the two lane mutants above
     - both caught by the stall run of the lane testbench
   * - wide case records
     - flow 83's expected abandon as it would be without the wrap (offset
       100, state 3)
     - ``expected rescan{flow 83 ... offset 100}, seen ... offset 0``

Figures
-------

Mutation figures (caught of drawn, all and control) from the sign-off
command's mutation check. The lane's before figures come from its run on the
unchanged testbench (lane-mutants-1), the others from make-signoff-2. The
after figures come from the final runs with lock, design, bench, coverage and
mutants at each level (LEVEL.final), where coverage stayed at 100% of lines
and branches at every level and every check passed.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
     - survivors after
   * - lane
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 12, 107
   * - composer
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 4, 26
   * - top
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 7, 14, 108

.. code-block:: text

   lane 12      hamal_lane_walker.sv:53 table_write stuck at 0 in '!table_write' (walker 0's use_next)
   lane 107     hamal_ring_station.sv:263 taken stuck at 1 in 'request_core && taken'
   composer 4   hamal_composer_results.sv:49 g_slot[5].record[43] stuck at 0 (offset bit 25)
   composer 26  hamal_composer_flows.sv:113 g_slot[110].count[4] inverted in 'count[b-1] == bound'
   top 7        hamal_egress_queue.sv:78 u_rescan_queue.stored_if_hold[7] stuck at 0
   top 14       hamal_lane_registers.sv:129 u_lane2 table_write keeps its value in reset
   top 108      hamal_composer_pipeline.sv:494 run_abandoned stuck at 0 in decide_drop

The lane's two former survivors (map_ready in the map register's free term,
walker 7's accept state on empty cycles) are caught by the stall run of the
lane testbench. The lane testbench's four runs take about 1.1 s in all.

Top testbench runs under the sign-off command (Verilator wall time,
hamal_lane.final):

.. list-table::
   :header-rows: 1

   * - run
     - core cycles before
     - core cycles after
     - seconds after
   * - workload
     - 12,204
     - 12,204
     - 2.26
   * - latency
     - 5,447
     - 5,447
     - 0.98
   * - chain
     - 5,618
     - 5,618
     - 1.31
   * - rescan
     - 30,681
     - 30,681
     - 3.75
   * - abandon
     - 35,311
     - 55,135
     - 6.99
   * - backpressure
     - 10,267
     - 10,267
     - 1.20
   * - ring
     - 27,436
     - 27,436
     - 2.63
   * - slots
     - 14,051
     - 14,051
     - 2.02
   * - reset_core
     - 9,288
     - 12,587
     - 1.41
   * - reset_ring
     - 10,677
     - 10,677
     - 1.39
   * - reset_both
     - 5,491
     - 5,491
     - 1.01
   * - config
     - 93,635
     - 93,635
     - 12.94
   * - total
     - 260,106
     - 283,229
     - 37.9

The same runs took 37.2 s in all before the change when run one after another
on a loaded machine, and the sign-off command then noted 41 s. The total
moves by a few seconds with the load on the machine, so the 40 s budget has
little room left.

Open
----

- The survivors above remain, for the reasons in mutants-2. Lane 12 matters
  only when a table write meets a walker step, which ``table_write_alone``
  now shows never happens. Top 14 keeps ``table_write`` for one cycle into a
  reset, which rewrites the same word.
- The lane testbench is an extra bench, so it does not count at a release,
  where the lane's figure is 28 of 30 and 18 of 20 as before. Gate-level runs
  use the top testbench only, so the lane's port checks do not run on the
  lane's netlist.
- Record offsets are seen up to bit 16. Higher bits need anchored runs of
  128 KiB and more, and the composer's survivor at bit 25 stays. A start-set
  miss above 2^16 is not in any case.
- A run at the top of the offset range is never anchored, so it ends only by
  abandonment, whose record has offset 0. Its offsets show at the ports only
  through the joins, overlaps and closes that they cause.
- The table write cut covers lane 0 only. The other lanes' stations take the
  same path at other ring cycles.
- Gate-level simulation, equivalence and the layout checks were not run,
  since the netlists did not change. The four-state reset check, the chain
  assertion check and the model tests pass.
