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

**Status: release 1.0, both revisions signed off.** The block is delivered
in two revisions: the base, and the delimiter revision, whose lanes carry the
delimiter reset as an ECO on the routed base lane (`doc/handoff.rst` says
which to choose). `make signoff`, run end to end from a clean checkout of
commit 1301d82 (run record `runs/make-signoff-3.rst`), rebuilt both and gave
SIGNOFF PASS at every level of the base, with the release bars, and the own
checks of both revisions passed. The delimiter revision's levels were then
signed off on that same build, each once to write its figures to the record
and once with the release bars: SIGNOFF PASS for `hamal_lane_eco`,
`hamal_composer_eco` and `hamal_sfm_eco`. `signoff/pending` is empty.
Release 1.0 is commit 1301d82; the commits after it add the run's records
and documents, the hand-off rules for the revision's top views and a marked
picture of the delimiter lane (`doc/lane_eco_routed.png`). Each figure below
names the run record under `runs/` that made it.

| target | limit | base | delimiter revision | run |
|---|---|---|---|---|
| core clock, setup at SS, lane / composer / top | 0.943 ns, slack at least 0 | +1.0 / +5.1 / +11.2 ps | +0.8 / +5.1 / +11.2 ps | make-signoff-3 |
| hold at FF, lane / composer / top | slack at least 0 | +10.2 / +11.2 / +11.6 ps | +10.4 / +11.2 / +11.6 ps | make-signoff-3 |
| flat timing across the hierarchy, SS and FF, both modes | slack at least 0 | +9.1 ps setup (func, SS), +11.4 ps hold (FF) | +9.5 ps setup, +11.4 ps hold | flat-timing check, make-signoff-3 |
| walker-loop setup slack at SS | the base keeps 60 ps for the change | +91.5 ps | +71.3 ps (20.2 ps spent) | walker-loop check, make-signoff-3 |
| cells the ECO changed in the lane | at most 400 | | 168 added, none moved, resized or removed | delimiter-eco, make-signoff-3 |
| utilization, lane / composer | 56% | 55.9% / 55.4% | 55.9% / 55.4% | make-signoff-3, targets check |
| plain top channels | at most 10 um | 8.21, 8.66, 8.64 um | same layout | targets check, make-signoff-3 |
| top outline and aspect | 1.52 to 1.68 | 495.9 x 304.6 um, 1.628 | same | top back end |
| SLVT share, lane / composer / top | at most 32% | 7.4% / 11.6% / 6.9% | not measured | targets check, make-signoff-3 |
| static IR drop, lane / composer / top | 1% / 1% / 2% | 0.51% / 0.56% / 0.98% | 0.47% / 0.56% / 0.98% | make-signoff-3, ir-drop |
| power, lane / top | | 57.6 / 270.9 mW | 57.6 / 271.0 mW | make-signoff-3 |
| cells, lane (`NUM_WALKERS` = 8) / composer / top own | estimates 18,000 / 21,000 / 10,000 | 7,200 / 47,103 / 10,996 synthesized | 7,273 lane synthesized from the changed RTL | synthesis |
| throughput, workload run | at least 3.95 bytes a cycle | 3.989 | 3.989 | bench |
| lane cycles for a 1,500-byte fragment | at most 1,515 | 1,504 | 1,504 | bench |
| compose latency | at most 13 cycles | 12 | 12 | bench |
| chain cycles per map | at most 1.0 | 1.0 | 1.0 | bench |
| mutants caught, lane / composer / top | 85% of 30, 70% of 20 in control | 93%, 90% / 93%, 100% / 93%, 95% (release runs) | 93%, 90% / 93%, 100% / 93%, 95% | make-signoff-3 |
| line and branch coverage | 90% | 100% at every level | 100% at every level | make-signoff-3 |
| scan chains | about 400 flops at most | 8 lane chains (at most 365 flops), 30 composer (396), 10 top (329); all 72 shift through at the top | lane chains 368 at most, the ten new flops added in pairs; all 72 shift through | scan-shift check, make-signoff-3 |
| routing at the SRAM pins | no router marker | 2,136 lane and 1,159 composer pins reached, none near a marker | same in the delimiter lane | SRAM pin check, make-signoff-3 |

Known weaknesses: the mutation runs leave survivors at every level (listed
in `runs/bench-closure.rst`); the lane's own port testbench catches two more,
but a release run leaves it out; the testbench runs take about 38 s of their
40 s budget; the lane's setup slack at SS is +1.0 ps in the base and +0.8 ps
in the delimiter revision, on the `map_ready` port path; the DRC runs on the
windows that the sign-off command samples (one draw of a fifth of the windows in each sign-off run, and four more draws at each partition level of both revisions, none of which found a marker; the tops had one draw each); the top's drop
analysis takes each partition as one load spread over the shapes of its
supply pins (see `runs/ir-drop.rst`); a routed netlist is proved equal to
the RTL through its synthesized netlist, because the proof straight from the
RTL stays undecided once the clock tree has copied the clock gates.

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
The base part took 79 minutes with `SIGNOFF_CORES=12` (make-signoff-3).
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
| `signoff/` | sign-off configurations of both revisions, locked limits and the pending list |
| `eco/` | the delimiter change: RTL, model and testbench patches, the ECO script and its point finder |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | the plan, the interface specification, integration and hand-off notes, the review tables |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the team's tools |
