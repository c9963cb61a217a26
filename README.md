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
GDS, then reduced to 640 pixels). `doc/lane_routed.png` shows one lane.

**Status: signed off on the frozen RTL.** `make signoff`, run end to end from
a clean checkout of commit d18177a, gives SIGNOFF PASS for `hamal_lane`,
`hamal_composer` and `hamal_sfm`, and the project's own checks pass (run
record `runs/make-signoff-2.rst`). `signoff/pending` is empty. Each figure below
names the run record under `runs/` that made it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, lane / composer / top | 0.943 ns, slack at least 0 | +1.0 / +5.1 / +11.2 ps | make-signoff-2 |
| hold at FF, lane / composer / top | slack at least 0 | +10.2 / +11.2 / +11.6 ps | make-signoff-2 |
| flat timing across the hierarchy, SS and FF, both modes | slack at least 0 | +9.1 ps setup (func, SS), +11.4 ps hold (FF) | flat-timing check, make-signoff-2 |
| utilization, lane / composer | 56% | 55.9% / 55.4% | make-signoff-2, targets check |
| plain top channels | at most 10 um | 8.21, 8.66, 8.64 um | targets check, make-signoff-2 |
| top outline and aspect | 1.52 to 1.68 | 495.9 x 304.6 um, 1.628 | top back end |
| SLVT share, lane / composer / top | at most 32% | 7.4% / 11.6% / 6.9% | targets check, make-signoff-2 |
| static IR drop, lane / composer / top | 1% / 1% / 2% | 0.51% / 0.56% / 0.98% | make-signoff-2, ir-drop |
| cells, lane (`NUM_WALKERS` = 8) / composer / top own | estimates 18,000 / 21,000 / 10,000 | 7,200 / 47,103 / 10,996 synthesized | synthesis of the frozen RTL |
| throughput, workload run | at least 3.95 bytes a cycle | 3.989 | bench |
| lane cycles for a 1,500-byte fragment | at most 1,515 | 1,504 | bench |
| compose latency | at most 13 cycles | 12 | bench |
| chain cycles per map | at most 1.0 | 1.0 | bench |
| mutants caught, lane / composer / top | 85% of 30, 70% of 20 in control | 97%, 95% / 93%, 100% / 93%, 95% | bench-closure |
| line and branch coverage | 90% | 100% at every level | make-signoff-2 |
| scan chains | about 400 flops at most | 8 lane chains (at most 365 flops), 30 composer (396), 10 top (329); all 72 shift through at the top | scan-shift check, make-signoff-2 |

Known weaknesses: the mutation runs leave survivors at every level (listed
in `runs/bench-closure.rst`), the lane's figure counts its own port
testbench, which a release run leaves out, the testbench runs take about 38 s
of their 40 s budget, the lane's setup slack at SS is +1.0 ps, the top's
DRC runs on 310 of its 1,550 windows as the sign-off command samples them,
and the top's drop analysis takes each partition as one load spread over the
shapes of its supply pins (see `runs/ir-drop.rst`).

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
bench and mutation checks at every level, the lane through global placement
with its floorplan check and an equivalence proof of its netlist, the
four-state reset simulation, the chain assertion check (the composer's tag
store with a forced double hit, which must fail exactly once), and the early
sign-off run of every level.
`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command on each level, one at a time, and then the project's own
checks (flat timing, scan shift, targets, four-state reset), which run even
where a level fails. It took 71 and 85 minutes with `SIGNOFF_CORES=12`.
`make handoff` gathers the views for chip integration and reads its
constraints back against the sign-off run (`runs/handoff-sdc.rst`).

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
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | the plan, the interface specification, integration notes, the review table |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the team's tools |
