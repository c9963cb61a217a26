Delimiter ECO on the release 1.1 lane
=====================================

The base lane was laid out again for release 1.1 (hold-budgets b15), so the
delimiter revision was made again by ``eco/delimiter.tcl`` on its routed
database (``make hamal_lane_eco-final``, 4 threads). The script finds the
entry nets, the leaves and the chain positions by query (delimiter ECO
record), and none of its edits changed. One setting was added: the global
routing hook that it sources now reads the route-stage hold margin
(``ROUTE_HOLD_SLACK_MARGIN``), so the ECO's make rule passes that setting
on. The ECO's own hold repair keeps its margin of 15 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (delimiter-eco-4)
     - release 1.1
   * - cells added
     - 168
     - 146
   * - entry gates, compare, decode and read-back, flops
     - 64, 28, 29, 10
     - 64, 24, 33, 10
   * - repair buffers and hold cells
     - 37
     - 15 (14 ``load_slew`` buffers, 1 ``HB1xp67``)
   * - cells moved, resized or removed
     - 0
     - 0
   * - scan chains
     - 368/367/367/366/365/365/365/133
     - 368/367/367/366/365/365/365/133
   * - setup at SS, hold at FF, sign-off timing (ps)
     - +0.84 / +10.43
     - +36.46 / +8.47
   * - walker loop, base and changed (ps)
     - 91.5 / 71.3
     - 172.9 / 132.2
   * - walker-loop slack spent, of the 60 ps kept
     - 20.2
     - 40.7

The base lane now keeps 172.9 ps on the walker loop, so the 60 ps that the
plan keeps for the change are there. The change spent 40.7 ps of them, twice
as much as in release 1.0, because the worst path after the change starts at
another select-class flop (``select_class[15]`` into walker 0's
``addr_in[1]``) whose entry gate sits further from the walker's channel.

Checks on this build: the frozen check of the revision's sign-off
configuration (7 of 7 items, ``signoff run --only timing,frozen``), the
grid and macros (23,315 shapes in each, 0 missing, 0 added), the walker loop,
and equivalence of the changed RTL to its synthesis and of that synthesis to
the routed lane (both proved). The scan-shift check with the new chain
lengths, the SRAM pins and flat timing of the revision run in ``make
signoff`` (release 1.1 record).
