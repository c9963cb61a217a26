# hamal-sfm

hamal-sfm is the speculative fragment pattern matcher of a network security
processor. Fragments of up to 256 flows arrive out of order on a 64-bit
AXI4-Stream port. Four scan lanes walk each fragment from eight start states at
once, at four bytes a core cycle in all, and a composer joins the resulting
transfer maps into one run per flow. The block reports each flow's first match,
a rescan request where the run cannot be resolved, and the flow's close. It is
built for ASAP7 at 1.06 GHz as two hardened partitions (`hamal_lane`, placed
four times with 8 SRAMs each, and `hamal_composer` with 4 SRAMs) and the top
`hamal_sfm`.

![Routed top](doc/top_routed.png)

The routed top, M4 to M6: four lanes in two rows with the north row mirrored,
the composer at the east end, and the dispatcher and egress strips along the
west and east edges (drawn by `scripts/layout_picture.py` from the merged
GDS, then reduced to 640 pixels). `doc/lane_routed.png` shows one lane, and
`doc/lane_eco_routed.png` the delimiter lane with the change's cells in red.

**Status: release 1.1, both revisions signed off.** The block is delivered
in two revisions: the base, and the delimiter revision, whose lanes carry the
delimiter reset as an ECO on the routed base lane (`doc/handoff.rst` says
which to choose). Release 1.1 is commit a2a0f35. `make signoff
SIGNOFF_FLAGS=--release`, run end to end from a clean checkout of it with an
empty build folder (run record `runs/release-1.1.rst`), rebuilt both
revisions and gave SIGNOFF PASS at all six levels in one call, and every own
check of both revisions passed. `make handoff` then wrote both revisions'
views from that build, and all 36 hand-off SDCs read back within 0.72 ps of
sign-off. The figures that moved were recorded
beforehand by runs of their own (`runs/hold-budgets.rst`). The commits after
a2a0f35 add the run's records and this page. Each figure below names
the run record under `runs/` that made it.

Release 1.1 gives the block a setup guard band of 20 ps at SS at every level
and across the hierarchy, and removes the hold cells that bought nothing:

- The partition ports have hold budgets derived from what the other side
  guarantees at FF (the plan, hold budgets). Every output holds its data 25
  ps after its reference (55 ps on ring_clk), and no input takes credit,
  because the reference skew between a lane and the composer leaves at most
  6 ps. The integration notes state them as the partition port contract, and
  flat timing checks the skew they rest on.
- The flow's repair aims at 25 ps of setup (30 at the top), so hold repair no
  longer spends the port paths' setup; hold repair at global routing only
  mends misses; the output port buffers are kept strong; and a hold step after
  routing gives every end 5 ps on the routed layout's own extraction.
- Flat timing reads each level's sign-off extraction, which gives the
  composer's worst internal path the margin of its own sign-off
  (`runs/flat-view.rst`).

Release 1.0 is commit 1301d82. It is rebuilt, with its own figures, by
`make signoff` from a clean checkout of that commit.

| target | limit | release 1.1, base | release 1.1, delimiter | release 1.0, base / delimiter | run |
|---|---|---|---|---|---|
| setup at SS in func, lane / composer / top | at least +20 ps (1.1 goal) | +36.4 / +31.3 / +42.3 ps | +36.5 / +31.3 / +42.3 ps | +1.0 / +5.1 / +11.2 ps, +0.8 / +5.1 / +11.2 ps | release-1.1 |
| hold at FF, lane / composer / top | at least 0 | +8.4 / +8.4 / +6.3 ps | +8.5 / +8.4 / +6.3 ps | +10.2 / +11.2 / +11.6 ps, +10.4 / +11.2 / +11.6 ps | release-1.1 |
| flat timing across the hierarchy: setup at SS in func, hold at FF and SS in both modes | at least +20 ps setup, 0 hold | +30.0 ps setup; hold +7.2 ps (FF), +28.7 ps (SS) | +29.5 ps setup; hold +7.2 ps (FF), +28.7 ps (SS) | +9.1 ps, +11.4 ps (the flow's extraction) | flat-timing check, release-1.1 |
| reference skew between a lane and the composer at FF (hold budgets) | at least -25 ps | -22.6 ps (lane 2 to the composer) | -22.1 ps (lane 2 to the composer) | not checked | flat-timing check, release-1.1 |
| the top's placed cells | at most 17,700 (1.1 goal) | 17,686 | 17,686 | 19,732 | release-1.1, targets check |
| hold and delay cells, lane / composer / top | counted | 358 / 2,473 / 336 | lane 359 | 406 / 2,787 / 2,530 | hold-budgets, egress-paths |
| walker-loop setup slack at SS | the base keeps 60 ps for the change | +172.9 ps | +132.2 ps (40.7 ps spent) | +91.5 ps, +71.3 ps | walker-loop check, delimiter-eco-2 |
| cells the ECO changed in the lane | at most 400 | | 146 added, none moved, resized or removed | 168 added | delimiter-eco-2 |
| utilization, lane / composer | 56% | 55.9% / 55.2% | same layouts | 55.9% / 55.4% | targets check, release-1.1 |
| SLVT share, lane / composer / top | at most 32% | 6.0% / 14.0% / 7.8% | not measured | 7.4% / 11.6% / 6.9% | targets check, release-1.1 |
| static IR drop, lane / composer / top | 1% / 1% / 2% | 0.65% / 0.56% / 0.91% | 0.67% / 0.56% / 0.91% | 0.51% / 0.56% / 0.98% | release-1.1 |
| power, lane / top | | 57.6 / 270.7 mW | 57.6 / 270.8 mW | 57.6 / 270.9 mW | release-1.1 |
| top outline and aspect | 1.52 to 1.68 | 495.9 x 304.6 um, 1.628 | same | same | top back end |
| throughput, lane cycles for 1,500 bytes, compose latency, chain cycles per map | 3.95 bytes a cycle, 1,515, 13, 1.0 | 3.989, 1,504, 12, 1.0 | same | same | bench |
| mutants caught, lane / composer / top | 85% of 30, 70% of 20 in control | 93%, 90% / 93%, 100% / 93%, 95% (release runs) | same | same | release-1.1 |
| line and branch coverage | 90% | 100% at every level | same | same | release-1.1 |
| scan chains | about 400 flops at most | 8 lane chains (at most 365 flops), 30 composer (396), 10 top (329); all 72 shift through at the top | lane chains 368 at most; all 72 shift through | same | scan-shift check, release-1.1 |
| routing at the SRAM pins | no router marker | every SRAM pin reached, 0 router markers, at all three levels | same in the delimiter lane | 2,136 lane and 1,159 composer pins | SRAM pin check, release-1.1 |

What is open:

- DRC: each sign-off run judges one draw of the windows (a fifth at
  each level). Seed 2 ran at both tops (`hamal_sfm` and `hamal_sfm_eco`, 310
  of 1,550 windows each, 66 and 71 minutes on 3 cores, no marker in a judged rule);
  seeds 3 to 5 at the tops were not run, since one seed takes over an hour
  on the cores left beside the release run (`runs/release-1.1.rst`).
- The composer keeps 2,473 hold cells, most of them on its map inputs, because
  the derivation leaves those inputs no credit (the design review, B1).
- The hold step after routing is a repair on the flow's own extraction; the
  sign-off reads a few ps less (lane +9.6 ps in the flow's report, +8.4 ps at
  sign-off).
- The port registers' clock arrival was not moved: in mean arrival they lie
  within 15 ps of the reference, and the rest of the 42 to 73 ps that the
  release 1.0 reports showed is the 5% derate on both latencies. Two tree
  moves were tried and dropped (hold-budgets b3, egress-paths).
- From release 1.0 and still open: the mutation survivors
  (`runs/bench-closure.rst`), the lane port testbench left out of release
  runs, the testbench runs near their 40 s budget, the DRC judged on sampled
  windows, the top's drop analysis with one load per partition, and the
  routed-netlist proof through the synthesized netlist.

The lane comes out at 40% of its cell estimate even with the largest allowed
`NUM_WALKERS`, and the composer at 2.2 times its estimate; the design plan
gives the reasons. Nothing was added or cut to reach a size.

## RTL freeze

The RTL is frozen at commit beff0be. The frozen outline is a die of
495.936 x 304.56 um (151,045 um2, aspect 1.628), which the top's sign-off
holds as a goal, with the lane at 179.7 x 129.6 um (55.9% utilization) and
the composer at 91.6 x 291.6 um (55.4%). From here on an RTL change needs a
reason from a report, a review finding or a failing test.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the sign-off command's lock, design,
bench and mutation checks at every level, the same lock, design and bench
checks of the delimiter revision's lane on its patched copy with that copy's
model tests, the lane through global placement with its floorplan check and
an equivalence proof of its netlist, the four-state reset simulation, the
chain assertion check (the composer's tag store with a forced double hit,
which must fail exactly once), and the early sign-off run of every level.

`make signoff` rebuilds both revisions from a clean checkout to GDS: every
base level, then the delimiter lane by its ECO script (`eco/delimiter.tcl`)
on the base lane's routed database, with the RTL, model and testbench
patches of `eco/` applied to a copy under `build/eco/src`, and the
revision's composer and top. It then runs the sign-off command on each level
of both revisions, one at a time, and the own checks (flat timing, scan
shift, targets, four-state reset and SRAM pins for both; the grid and macro
comparison, the walker loop and the equivalence proofs for the ECO lane),
which run even where a level fails. `SIGNOFF_FLAGS=--release` applies the
release bars, and a level's first run needs `--record` in a run of its own.
Both revisions took 130 minutes with `SIGNOFF_CORES=12` (release-1.1).
`make handoff` gathers the views of both revisions for chip integration into
`build/handoff/base` and `build/handoff/delimiter`, and reads their
constraints back against the sign-off runs (`runs/handoff-sdc.rst`).

The project needs the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Verilator, Python 3
with pytest, and the team's synthesis, place-and-route, simulation and
equivalence tools. `tools/README.rst` names them with their versions and says
which one runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, wrappers, ring station), `lane/`, `composer/`, `top/` |
| `tb/` | the self-checking top testbench, the lane testbench on the lane's own ports, and the SRAM models |
| `model/` | the Python reference model and the test-case generator |
| `tests/` | model tests, generated cases, the four-state and scan benches |
| `constraints/` | SDC for each level in the `func` and `shift` modes |
| `flow/` | layout settings by stage, the floorplan generator and the flow's Tcl hooks |
| `scripts/` | floorplan, targets and flat-timing checks, layout pictures |
| `signoff/` | sign-off configurations of both revisions and the locked limits (open items would go to `tb/pending`) |
| `eco/` | the delimiter change: RTL, model and testbench patches, the ECO script and its point finder |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | the plan, the interface specification, integration and hand-off notes, the review tables |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the team's tools |
