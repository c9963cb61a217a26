Closure of the six-walker derivative
====================================

After the first placement (``runs/w6-first-placement.rst``) two ends of the
derivative missed, each by a cause that the 8-walker block had met by
margin. The lane's delimiter change and the composer's map inputs were
closed in one step each, and the top was built again on the final views.
Sign-off figures are the sign-off command's, the others the flow's.

Lane: the read-back of the delimiter change
-------------------------------------------

The change ORs the delimiter register's fields into ``read_hold`` bits 0 to
4 and 8, ahead of the flops, and loads the station's address flops with its
decode. On the first w6 lane it failed its own goal::

    worst slack max -24.01
    u_registers.u_station.read_hold[0]$_DFFE_PP_/D  1077.78 1101.79  -24.01 (VIOLATED)

The base end had 108 ps at sign-off, and the change took about 115 ps of it
(105 ps on the 8-walker lane, whose end had 173 ps). The path is the
station's register read, the lane's longest path at synthesis, and the
plan had kept a reserve for the walker loop only.

1. The six flops were clocked three ``BUFx2`` later (commit ac922b6). The
   change then passed (+32.15 ps), but the lane's view now gave a latest
   clock path of 284 ps at SS where the 8-walker lane's gave 251 ps. The
   top's tree balances that path, so it clocked the lanes' pins as early as
   the composer's, and at FF the lanes' registers came 56 to 72 ps before
   the composer's (flat-timing check, skew floor -25 ps failed at all four
   lanes). The top's sign-off run on those views was stopped.
2. The six ends instead keep 110 ps of setup beyond the repair margin from
   the tree on (``SETUP_RESERVE`` at their clock pins, in
   ``flow/hamal_lane/w6.mk`` and ``flow/scripts/cts_prepare.tcl``). Repair
   gave the read path the room, and the view's latest clock path fell to
   222 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first lane
     - late ``read_hold``
     - setup reserve
   * - delimiter change, worst setup at SS
     - -24.01 ps (failed)
     - +32.15 ps
     - +32.95 ps
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - walker loop, most taken at one address pin
     - not measured
     - 40.5 of 60 ps
     - 39.5 of 60 ps
   * - latest clock path of the lane's view, SS
     - not kept
     - 283.9 ps
     - 222.4 ps
   * - lanes' registers against the composer's at FF (flat)
     - not measured
     - -62 to -77 ps
     - see the top below

The walker-loop check had expected 64 address pins and now counts eight a
walker SRAM.

Composer: hold cells on the map inputs
--------------------------------------

The first w6 composer ended at +12.9 ps of setup at SS in its sign-off
timing run, on ``lane1_map_data[137]``, with three more map inputs under
20 ps::

    slack  max  setup  0.012855  u_pipeline.u_inputs.g_lane[1].data[137]$_DFF_P_/D  lane1_map_data[137]
    slack  max  setup  0.015849  u_pipeline.u_inputs.g_lane[1].data[139]$_DFF_P_/D  lane1_map_data[139]

The path held an ``HB3xp67`` and an ``HB2xp67`` (142 ps at SS) that hold
repair had put in at the tree, on the tree's estimate of FF. The w6
composer now takes the g1150 composer's steps: the ``core_clk`` inputs get
their hold cells after routing alone, on the extraction with the port
reference picked there, and the RVT and LVT hold cells, which cost most at
SS for their FF delay, stay out (``flow/hamal_composer/w6.mk``, commit
0eb8240). The composer was laid out again from the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - first composer
     - hold after routing
   * - setup at SS (sign-off)
     - +12.9 ps (timing run)
     - +33.2 ps
   * - hold at FF (sign-off)
     - +9.2 ps (timing run)
     - +5.5 ps
   * - hold cells in the routed composer
     - not counted
     - 3,869 (2,319 in the 8-walker composer)

The composer's sign-off passed with 28 checks, IR 0.57%, utilization 55.6%,
33.98 mW. The step adds cells: the routed composer holds 3,869 hold cells,
against 2,319 in the 8-walker one, mostly small SLVT ones, and its
utilization stays within 1% of 56%.

Top: the trees and the references
---------------------------------

The top was built again on the final lane and composer views. Its tree
balances each partition's clock pin by the latest clock path of the
partition's view. With the read-back reserve in place of the late
``read_hold`` clocks, the lanes' registers and the composer's arrive
within 19 ps of each other at FF, and the references that flat timing
uses move together from FF to SS:

.. list-table:: Mean ``core_clk`` arrival at the registers, flat (ps)
   :header-rows: 1

   * - corner
     - top's own
     - composer
     - lanes
     - die-wide
     - die-wide less top's own
   * - SS
     - 534.6
     - 542.3
     - 532.8 to 545.8
     - 540.9
     - +6.3
   * - FF
     - 333.2
     - 339.5
     - 333.8 to 342.4
     - 338.6
     - +5.4

The die-wide reference and the top's own part by 0.9 ps between the
corners, against about 18 ps in the g1150 grade, whose composer had an
SLVT tree under the top's LVT tree. Here every tree is built of the same
LVT ``BUFx12``, and the partitions' views carry their own latency to the
top's tree. The SS figures come from a flat run of ``func`` at SS with the
boundary script (``FLAT_EXTRA``), the FF ones from the flat-timing check.

.. list-table::
   :header-rows: 1

   * - figure
     - top on the lanes with late ``read_hold``
     - top on the final views
   * - flow setup / hold
     - +23.9 / +7.4 ps
     - +61.9 / +8.1 ps
   * - flat setup at SS, hold at FF
     - +36.5 / +5.0 ps
     - +39.3 / +7.9 ps
   * - worst lane-composer reference skew at FF (floor -25 ps)
     - -77.0 ps
     - -18.5 ps

The top's sign-off passed with 29 checks: setup +62.2 ps, hold +7.9 ps,
IR 0.87%, 214.05 mW with its partitions, 16,373 placed cells without its
170 spares. The targets check (``make PART=w6 check-targets``) passed every
item. Its new items for the derivative were seen to fail on a copy of the
layouts with the die 60 um wider (die area 142,373 um2 and aspect 1.751
failed) and with one lane SRAM taken out of the lane's DEF (5 of 6
failed).

Delimiter change at six walkers
-------------------------------

The change is the metal-only ECO of the 8-walker lane, run on the w6 base
lane's routed database from the same RTL and testbench patches (the model's
patch gained the walker count for its cases). The point finder and the ECO
script count three walker pairs from the lane's SRAMs. From the change's
summary (``build/w6/hamal_lane_eco/final/summary.txt``)::

    cells_added 0
    cells_removed 0
    cells_resized 0
    cells_moved 0
    spares_used 128 of 210
    setup 32.95
    chains before 342 343 343 342 343 343 343 133
    chains after 342 343 343 342 343 343 343 133
    spare AND2x2_L 48 of 48

The revision's checks on that lane and the tops built on it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off of the revision's lane, composer and top
     - SIGNOFF PASS (29, 29 and 30 passed), setup +35.3 / +33.2 / +62.2 ps
   * - frozen check with ``base_layers``, no exception
     - passed in the lane's sign-off
   * - grid and macros against the base lane
     - 17,772 grid shapes and 6 SRAMs in both, 0 faults
   * - merged top GDS below the ECO's first layer
     - 19 of 19 layers equal (shared-mask check)
   * - walker loop
     - at most 39.5 ps taken at one address pin, of 60 ps
   * - equivalence with the patched RTL, synthesized and routed
     - both proofs passed
   * - flat timing across the hierarchy
     - setup +39.3 ps at SS, hold +7.86 ps at FF and +31.0 ps at SS
   * - scan shift
     - every chain, with the base's lengths

Hand-off
--------

``make PART=w6 handoff-revision`` wrote both revisions' views from the
working build (``build/w6/handoff/base`` and ``delimiter``). The base
hand-off built the lanes', the composer's and the top's final results again
and the delimiter hand-off the revision's levels, each with a final DEF
identical to the one signed off (the sign-off reports' input digests). Every
hand-off SDC, written in the sign-off's timer from its parasitics, read back
against that sign-off run:

.. list-table::
   :header-rows: 1

   * - revision
     - SDCs
     - largest difference of worst setup or hold
   * - base
     - 18 of 18 passed
     - 0.000 ps
   * - delimiter
     - 18 of 18 passed
     - 0.001 ps
