Metal-only ECO of the delimiter change
======================================

The delimiter revision is now made of the base lane's spare cells.
``eco/delimiter.tcl`` runs on the routed base lane with its spares
(``make hamal_lane_eco-final``, 4 threads). Each cell of the change takes the
nearest free spare of its kind from its own clusters of the delimiter set,
its inputs leave the tie net, and only the nets whose pins changed are routed
again. No cell is created, moved or resized, and the fill stays, so the
script runs neither placement nor fill. Repair may take only free spares of
the delimiter set. The script then judges its own result on the routed
extraction and fails on a slew or capacitance violation, setup under 20 ps,
or a hold miss through the change.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (placement ECO, delimiter-eco-2)
     - metal-only ECO
   * - cells added, removed, resized, moved
     - 146, 0, 0, 0
     - 0, 0, 0, 0
   * - spare cells taken
     -
     - 157 of 265 (the general set untouched)
   * - entry gates, compare and enable gates, decode and read-back, flops
     - 64, 24, 33, 10
     - 64 (LVT), 28, 29, 10
   * - buffers
     - 14 ``load_slew`` buffers and 1 hold cell, added by repair
     - 26 by plan (6 ``BUFx4`` class and enable fan-out, 4 hit drivers, 16
       entry-cluster hit buffers), none by repair
   * - scan chains
     - 368/367/367/366/365/365/365/133 (base 364/365/365/364/365/365/365/133)
     - 367/367/367/368/367/367/368/133, the base's
   * - nets routed again (sign-off frozen check)
     -
     - 301
   * - router violations, detailed routing time
     - 0
     - 0, under a second
   * - setup at SS, hold at FF, sign-off timing (ps)
     - +36.46 / +8.47
     - +32.22 / +7.18 (base +32.79 / +6.94)
   * - walker loop: worst path of the lane, base and changed
     - 172.9 / 132.2 ps
     - 149.6 / 117.0 ps
   * - walker loop: most taken at one address pin, of the 60 ps kept
     - 40.7 ps (measured as the difference of the two worst paths)
     - 37.7 ps at walker 6 ``addr_in[5]`` (171.0 to 133.2 ps)
   * - frozen check
     - 7 of 7, placement and clock tree with the new flops excepted
     - 7 of 7 with ``base_layers``, no exception
   * - merged top GDS, layers below M1
     - 13 layers differ (shared-mask record)
     - 19 of 19 equal

.. list-table:: Spares taken by kind
   :header-rows: 1

   * - kind
     - taken
     - in the lane
   * - ``AND2x2`` (LVT)
     - 64
     - 64
   * - ``AND2x2``, ``AND4x1``, ``AND5x1``, ``OR2x2``, ``BUFx4``
     - 4, 2, 6, 7, 6
     - 4, 2, 6, 7, 6
   * - ``XNOR2x1``
     - 20
     - 28
   * - ``NOR2x1``, ``INVx1``
     - 9, 3
     - 17, 11
   * - ``AOI22x1``, ``AO22x1``
     - 5, 1
     - 13, 9
   * - ``BUFx2``, ``HB1xp67``
     - 20, 0
     - 34, 30
   * - ``SDFHx1``
     - 10
     - 18
   * - ``NAND2x1``, ``OAI22x1``
     - 0, 0
     - 8, 8

Checks on this build: the revision's sign-off logic, timing and layout groups
(frozen 7 of 7, equiv, rtl, electrical, slack, power and IR all passed,
``--only logic,timing,layout``), the walker-loop check, the grid and macros
(0 shapes missing or added), the shared-mask check (``make shared-masks``,
284 s on 4 threads) and the routed equivalence of the changed lane to the
synthesis of the patched RTL (``make eqcheck-routed-hamal_lane_eco``,
equivalent). That last proof needs the register map that the ECO writes: the
prover pairs registers by name, and without the map it was inconclusive on
the first spare build (design review C4). The sign-off's own ``equiv`` and
``rtl`` pair the spare flops with the patched RTL's registers unaided.

Runs before this one
--------------------

- First spare lane, first script: 139 spares, 0 cells changed, but 32 pins
  over the 320 ps slew limit at SS on the class nets (``SDFHx1`` QN driving
  four compares across the lane). The script did not judge its result.
- Slew repair by nearest spare buffer: 14 buffers, three in a row on each
  hit net, and eight cells taken from the general set. The walker-loop check
  then compared the two worst paths and read 50.8 ps spent, where the worst
  single pin lost 78.5 ps (design review C1 to C3).
- Second spare plan, before the compare and enable gates moved into the
  logic strip: the enable reached the four hit clusters in the channels at
  562 ps of slew, and the script failed on five violations.

Not run here: gate-level simulation and scan shift of the revision, which
the release run covers.
