Delimiter ECO on the routed lane
================================

The delimiter revision is made by ``eco/delimiter.tcl`` on the base lane's
routed database (``make hamal_lane_eco-final``). The figures below come from
the run named delimiter-eco-4 in the run table, on the base lane of
make-signoff-2, and from the sign-off run of ``hamal_lane_eco`` on that
result. The end-to-end run make-signoff-3 repeats it from a clean checkout.

How the change is placed
------------------------

- ``eco/delimiter_points.py`` finds, for every walker and entry bit, the net
  that carries the 16:1 select of the SRAM read data. It takes the net whose
  cone is exactly the 16 read-data pins and the pair's four select-class
  flops, and checks its truth table over all 256 combinations. Each of the
  64 bits has exactly one such net, of true polarity, in the base netlist.
- The script adds the register decode, the ``DELIMITER`` flops with their
  load muxes and clear, the read-back terms ahead of the station's read
  register, one compare and hit flop per walker pair, and an AND2 on each of
  the 64 entry nets. The new flops carry the register names that synthesis
  of the changed RTL gives.
- Each entry gate goes on its select's driver, in that walker pair's channel
  region. The walker channels' soft blockages, which kept the base placement
  out of the space reserved for the change, are removed first. Every base
  cell is locked during legalization and repair.
- New flops take the nearest ungated ``core_clk`` leaf net. They join the
  core_clk chains in pairs, so that no chain changes its inversion.
- Incremental global routing, timing repair on the new cells only, detailed
  routing, fill, extraction.

Cells
-----

.. list-table::
   :header-rows: 1

   * - group
     - cells
   * - entry gates (8 walkers x 8 bits)
     - 64
   * - hit compares (4 pairs)
     - 28
   * - register decode, load muxes and clear
     - 16
   * - read-back
     - 13
   * - flops (6 ``DELIMITER``, 4 hit)
     - 10
   * - repair buffers and inverters
     - 36
   * - hold delay cell
     - 1
   * - added
     - 168
   * - moved, resized, removed
     - 0, 0, 0

The sign-off goal ``eco_cells_changed`` is 168 against 400.

Timing and figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base lane (make-signoff-2)
     - delimiter lane (delimiter-eco-4)
   * - setup slack at SS
     - +1.03 ps
     - +0.84 ps
   * - hold slack at FF
     - +10.2 ps
     - +10.4 ps
   * - walker-loop setup slack at SS (own check)
     - +91.5 ps
     - +71.3 ps
   * - power
     - 57.6 mW
     - 57.6 mW
   * - static IR drop
     - 0.51%
     - 0.47%
   * - wire length
     - 152,326 um
     - 155,262 um
   * - utilization
     - 55.9%
     - 55.9%

The worst setup path of both is the ``map_ready`` input into the map
register (``runs/worst-paths.rst``), which the change does not touch. Its
0.2 ps comes from the extraction of the wires rerouted next to it. The walker
loop spent 20.2 ps of the 60 ps that the plan keeps for the change.

What the router changed
-----------------------

- Incremental global routing took 261 nets: the new nets and every net
  whose pins changed (the entry nets, the register and class outputs that
  feed the compares, seven clock leaf nets, the scan links that were cut and
  the scan enables). Its first pass left an overflow of 117 at the channel
  mouths, which rerouting with the neighbouring nets cleared.
- Detailed routing went from 140 violations after its first pass to 0 in
  six passes.
- The power grid and the macros are as in the base. The frozen-grid check
  finds all 23,315 supply shapes and the 8 SRAM placements unchanged.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off of ``hamal_lane_eco``
     - SIGNOFF PASS, 29 checks (frozen: ports, pins, pin order, outline,
       placement and clock tree kept, with the 10 new flops excepted)
   * - equivalence, changed RTL to its synthesis
     - equivalent (full proof)
   * - equivalence, synthesis to the routed ECO netlist
     - equivalent (full proof)
   * - equivalence, changed RTL straight to the routed netlist
     - undecided, as for the base lane's routed netlist: the clock tree's
       copies of the clock gates have no partner in the RTL
   * - walker loop
     - pass, 20.2 of 60 ps spent
   * - power grid and macros against the base
     - pass (fails on a copy with one M5 strap moved by 0.432 um)
   * - scan shift, lane and top
     - pass, lane chains 368, 367, 367, 366, 365, 365, 365 and 133 (fails
       with a table that gives chain 0 as 366)
   * - flat timing, revision's top
     - pass, +9.5 ps setup (func, SS), +11.4 ps hold (FF)
   * - four-state reset check, changed RTL
     - pass
   * - routing at the SRAM pins
     - pass, 2,136 of 2,136 pins reached, no router marker

What failed on the way
----------------------

- delimiter-eco-1: every new cell started at the mean of its pins, which
  pulled the entry gates towards the hit flops in the logic strip (up to
  69 um), and setup missed by 29.7 ps. The chain trace also stopped at
  inverter pairs that repair had put into some scan links.
- delimiter-eco-2: with the gates placed at their drivers, the walker
  channels' soft blockages still pushed them out (88 um), and setup missed by
  31 ps.
- delimiter-eco-3: met timing, but an instance and its output net shared a
  name, which the sign-off's netlist reader refused, and the new flops' names
  were not escaped as the base's are, so 35 nets read as partly extracted.
- The stock band check of the scan lengths cannot hold a change of ten flops
  added in pairs, so the scan check takes the ECO's table of exact lengths.
