# hamal-sfm

hamal-sfm is the speculative fragment pattern matcher of a network security
processor. Fragments of up to 256 flows arrive out of order on a 64-bit
AXI4-Stream port. Four scan lanes walk each fragment from eight start states at
once, at four bytes a core cycle in all, and a composer joins the resulting
transfer maps into one run per flow. The block reports each flow's first match,
a rescan request where the run cannot be resolved, and the flow's close. It is
built for ASAP7 at 1.06 GHz as two hardened partitions (`hamal_lane`, placed
four times with 8 SRAMs each, and `hamal_composer` with 4 SRAMs) and the top
`hamal_sfm`, and a faster speed grade, g1150, runs the same design at
1.15 GHz (see below).

![Routed top](doc/top_routed.png)

The routed top of the station repair layouts, M4 to M6: four lanes in two
rows with the north row mirrored, the composer at the east end, and the
dispatcher and egress strips along the west and east edges (drawn by
`scripts/layout_picture.py` from the merged GDS). `doc/lane_routed.png`
shows one lane with its wiring, and `doc/lane_eco_routed.png` the delimiter
lane with the spare cells that the change takes in red.

**Status: release 1.5, both revisions at 1.06 GHz signed off on the
repaired ring station.** Release 1.5 is commit d6ef511. `make signoff
SIGNOFF_FLAGS=--release`, run end to end from a clean checkout of it with an
empty build folder (run record `runs/release-1.5.rst`), rebuilt both
revisions and gave SIGNOFF PASS at all six levels in one call, and every own
check of both revisions passed. `make handoff` then wrote both revisions'
views from that build: all 36 hand-off SDCs read back within 0.001 ps of
sign-off, and the rebuilt final DEFs equal the signed-off ones. The layouts'
digests are in `runs/release-1.5.sums` (`make layout-sums` compares a build
with them). DRC seeds 2 to 5 passed at both tops; with the release run's
own draw they judged 828 of each top's 1,550 windows. The commits after
d6ef511 change the g1150 top's settings, add two options to flow scripts
that only those settings use (a late clock at a partition's clock pin, and
a smaller hold margin after routing for registers fed by the level's own
registers alone), point `make layout-sums` at release 1.5, and change
documents and records; no 1.06 GHz level was built from them.

Releases 1.0 to 1.3 carry a ring station that answers a register read cut
by a core reset with data 0, and makes a configuration write cut by a core
reset a second time after the reset, which leaves hold set (the design
review, 'Review of the ring station under a core reset'). The repaired
station (commit 7a9ca19) completes such an access during the reset, once;
the testbench's ring runs pass on every level's RTL and on its synthesized
and final netlists in the release run. The g1150 grade and the w6
derivative were laid out again on the repaired RTL; their sections below say
which of their levels are signed off so far.

The block is delivered in two revisions: the base, and the
delimiter revision, whose lanes carry the delimiter reset (`doc/handoff.rst`
says which to choose). Since release 1.2 every level carries planned spare
cells (the plan, spare cells), and the delimiter revision is made from the
base lane's spares by a change of connections and wires alone: no cell is
added, removed, resized or moved, the fill stays, and the two revisions'
merged top GDS files are identical on every layer below M1. The delimiter
revision can therefore share every base-layer mask with the base.

The release 1.5 layouts were first built in the working build from commit
cbdb036 (record `runs/station-reset.rst`), the composer and the top again
from commit 36c7131 (record `runs/flat-closure.rst`), and each level was
signed off there in a whole run of its own that wrote its figures to
`runs/signoff.csv`; the release run rebuilt the same final DEFs. The
composer's routed setup step, which judges a threshold swap on the path it
works on, works 400 paths an end and may swap the flop at the end too; it
took 1,313 cells to a faster flavour and moved none. The top's tree reaches
the four lanes' clock pins within 1.6 ps of each other. Earlier release
calls of these layouts did not end (record `runs/station-release-1.rst`).

Release 1.2 is commit 8a2fefb. `make signoff SIGNOFF_FLAGS=--release`, run
end to end from a clean checkout of it with an empty build folder (run record
`runs/release-1.2.rst`), rebuilt both revisions and gave SIGNOFF PASS at all
six levels in one call, and every own check of both revisions passed. The
delimiter lane's sign-off holds `cells_added`, `cells_removed`,
`cells_resized` and `cells_moved` at 0, and its frozen check keeps
`base_layers` with no exception. `make handoff` then wrote both revisions' views from that build, and all 36 hand-off SDCs read back within 0.001 ps of sign-off, once the writer ran in the sign-off's own timer (commits 5e99ce3 to 3902a95, `runs/release-1.2.rst`). The DRC seeds 2 to 5 ran at
both tops on the same layouts (`runs/drc-seeds.rst`). The figures that moved
were recorded beforehand by runs of their own (`runs/spares-1.rst`,
`runs/metal-eco.rst`). The commits after 8a2fefb add the run's records and
this page. Each figure below names the run record under `runs/` that made it.

Release 1.1 is commit a2a0f35 and release 1.0 commit 1301d82. Each is
rebuilt, with its own figures, by `make signoff` from a clean checkout of
its commit (records `runs/release-1.1.rst` and `runs/make-signoff-3.rst`).
Release 1.2 is rebuilt the same way from 8a2fefb; the 1.06 GHz layouts
built from release 1.3 (8e59c08) equal release 1.2's at all six levels
(`make layout-sums`, `runs/release-1.3.rst`).

| target | limit | release 1.5, base | release 1.5, delimiter | release 1.2, base / delimiter | run |
|---|---|---|---|---|---|
| setup at SS in func, lane / composer / top | at least +20 ps | +26.7 / +29.1 / +28.0 ps | +27.7 / +29.1 / +28.0 ps | +32.8 / +27.6 / +43.3 ps; +32.2 / +27.6 / +43.3 ps | station-reset, flat-closure |
| hold at FF, lane / composer / top | at least 0 | +9.7 / +6.0 / +10.1 ps | +9.6 / +6.0 / +10.1 ps | +6.9 / +6.5 / +8.5 ps; +7.2 / +6.5 / +8.5 ps | station-reset, flat-closure |
| flat timing across the hierarchy: setup at SS in func, hold at FF and SS in both modes | at least +20 ps setup, 0 hold | +22.86 ps setup; hold +10.09 ps (FF), +22.89 ps (SS) | +23.91 ps setup; hold +10.09 ps (FF), +22.89 ps (SS) | +37.7 ps setup; hold +8.5 ps (FF), +33.4 ps (SS); +36.9 ps setup; hold +8.5 ps (FF), +33.4 ps (SS) | flat-timing check, flat-closure |
| reference skew between a lane and the composer at FF | at least -25 ps | -15.47 ps (lane 1 to the composer) | -14.75 ps (lane 1 to the composer) | -16.9 ps (the composer to lane 0) | flat-timing check, flat-closure |
| cells the delimiter change adds, removes, resizes or moves | 0 (1.2 goal) |  | 0, 0, 0, 0; 162 spares taken | 0, 0, 0, 0; 157 spares taken | station-reset |
| merged top GDS, layers below M1 | identical in both revisions | 19 of 19 layers equal |  | 19 of 19 layers equal | shared-mask check, station-reset |
| scan chains of the lane | the same lengths in both revisions | 367, 367, 368, 367, 368, 367, 368 and 133 | the same | 367, 367, 367, 368, 367, 367, 368 and 133 | scan-shift check, station-reset |
| walker loop at SS | the base keeps 60 ps at every address pin, the change takes at most 60 | +152.0 ps at the worst pin | at most 41.2 ps taken at one pin | +149.6 ps at the worst pin; at most 37.7 ps taken at one pin | walker-loop check, station-reset |
| spare cells, lane / composer / top | share within the plan (3.5%, 1.1%, 1.1%) | 298 / 572 / 170 (3.05%, 0.98%, 0.97%) | 162 of the lane's 265 taken | 298 / 572 / 170 (3.1%, 1.0%, 1.0%); 157 of the lane's 265 (ties not counted) taken, 108 free | targets check, station-reset |
| spare reach, lane / composer / top | 60 / 35 / 65 um | 53.1 / 21.4 / 56.5 um |  | 53.0 / 21.3 / 56.8 um | targets check, flat-closure |
| the top's placed cells without its spares | at most 17,700 | 17,281 (17,451 with them) | the same | 17,627 (17,797 with them) | targets check, flat-closure |
| utilization, lane / composer | 56%, within 1% | 56.1% / 55.5% | same layouts | 56.0% / 55.5% | targets check, station-reset |
| SLVT share, lane / composer / top | at most 32% | 4.8% / 14.4% / 6.9% | not measured | 4.2% / 14.2% / 9.0%; not measured | targets check, flat-closure |
| static IR drop, lane / composer / top | 1% / 1% / 2% | 0.68% / 0.56% / 0.88% | 0.68% / 0.56% / 0.88% | 0.82% / 0.56% / 0.92% | station-reset, flat-closure |
| power, lane / top |  | 58.3 / 274.7 mW | 58.3 / 274.7 mW | 58.1 / 272.8 mW | station-reset, flat-closure |
| top outline and aspect | 1.52 to 1.68 | 495.9 x 304.6 um, 1.628 | same | 495.9 x 304.6 um, 1.628 | top back end |
| throughput (round robin over the TIDs with data, one beat a turn), lane cycles for 1,500 bytes, compose latency, chain cycles per map | 3.95 bytes a cycle, 1,515, 13, 1.0 | 3.989, 1,504, 12, 1.0 | same | 3.989, 1,504, 12, 1.0 | bench |
| mutants caught, lane / composer / top | 85% of 30, 70% of 20 in control | 93%, 90% / 93%, 100% / 93%, 95% (the design's own bench alone) | 93%, 90% / 93%, 100% / 93%, 95% | 93%, 90% / 93%, 100% / 93%, 95% | station-reset |
| line and branch coverage | 90% | 100% at every level | same | 100% at every level | station-reset |
| routing at the SRAM pins | no router marker | every pin reached, 0 router markers | every pin reached, 0 router markers | every pin reached, 0 router markers (lane 2,136, composer 1,159, top 2,799 pins) | SRAM pin check, station-reset |
| DRC at both tops, seeds 2 to 5 | no marker | the release run's draw and seeds 2 to 5: 0 judged markers, 310 of 1,550 windows each, 828 together | the same at `hamal_sfm_eco`, 828 together | seeds 2 to 5 and the release's draw: 0 judged markers, 310 of 1,550 windows each; the same at `hamal_sfm_eco` | station-reset |

What is open:

- No flow step holds the partitions' clock pins together at the top: the
  present tree reaches them within 1.6 ps of each other, and the
  flat-timing check is what shows a tree that does not
  (`runs/flat-closure.rst`). The g1150 top needed a buffer set by hand
  ahead of two lanes' clock pins (`runs/g1150-station.rst`).
- The g1150 grade's release in force (1.3) and the w6 part's records carry
  or describe layouts as the two sections below say: on the repaired
  station every level of both is signed off in whole runs, and neither has
  a release run of these layouts (`runs/g1150-station.rst`,
  `runs/w6-station-closure.rst`).
- The scan chains are stitched after the port buffers are put in, so a
  chain's first flop meets its `scan_in` port directly unless repair puts a
  cell there. The 1.06 GHz and g1150 composers pass the sign-off's port
  buffer check by the hold cells in front of them; only the w6 composer sets
  `SCAN_IN_BUFFERS`, which gives every chain its own input buffer
  (`runs/w6-station-closure.rst`).
- The delimiter change's slew repair gives a slow net one buffer at the
  centre of its far loads, which cannot help where those loads lie far
  apart. The g1150 lane's fan-out clusters stand in for it there
  (`runs/g1150-station.rst`).
- The delimiter test sweeps its cut accesses at the 2 ns ring clock of the
  reset run. The specified 8 ns clock is swept only for the lane STATUS read
  and the CONTROL write, in the ring run.
- The floorplan check holds the lane's routing layer to its limit. The
  composer's and the top's layer settings are held by no check of their own.
- Two mutation survivors now stand for other reasons than in
  `runs/mutants-2.rst`: both concern the lane's table write strobe, which
  follows the station's own reset (`runs/station-reset.rst`).

Carried from release 1.2:

- DRC: each draw judges 310 of the 1,550 windows of a top. The five draws
  of each top (the release run's and seeds 2 to 5) passed and covered 830
  windows together, so 720 windows of each top (46%) were never judged by
  the deck (`scripts/drc_windows.py`, `runs/drc-seeds.rst`).
- The delimiter set is sized for this change: all 64 LVT `AND2x2` of the
  entry clusters are taken, and a second change on the entry bits would
  need cells of the general set. Test patterns must be generated again for
  the delimiter revision, whose ten spare flops now carry logic.
- At the top the general set serves hold, scan, ring and slack-rich fixes.
  A detour to a spare up to 57 um away costs a path roughly 50 to 150 ps at SS (the
  plan, general set).
- The top has 419 cells left under its 17,700 without spares in the station
  repair layout (73 in release 1.2, `runs/spares-1.rst`).
- The lane's drop rose from 0.65% to 0.82% of VDD, its hold at FF from +8.4
  to +6.9 ps and its setup from +36.4 to +32.8 ps, all within their limits.
- Carried from release 1.1: the composer keeps most of its hold cells on its
  map inputs, the port registers' clock arrival was not moved, and the SRAM
  pin check reads the main route's report rather than the post-route hold
  step's.
- Carried from release 1.0: the mutation survivors (`runs/bench-closure.rst`),
  the lane port testbench left out of release runs, the testbench runs near
  their 40 s budget, the top's drop analysis with one load per partition, and
  the routed-netlist proof through the synthesized netlist.

The lane comes out at 40% of its cell estimate even with the largest allowed
`NUM_WALKERS`, and the composer at 2.2 times its estimate; the design plan
gives the reasons. Nothing was added or cut to reach a size.

## The 1.15 GHz grade (g1150)

The grade runs `core_clk` at 869 ps (1.15 GHz) in `func`, with the same RTL,
outlines, floorplan and pins, so twelve blocks inspect 442 Gb/s against
407 Gb/s at 1.06 GHz. `make GRADE=g1150 signoff` builds it in `build/g1150`
from constraints that `scripts/grade_sdc.py` writes from the 1.06 GHz ones
(`constraints/g1150/`), with the grade's settings in `flow/LEVEL/g1150.mk`,
and signs it off with the configurations `signoff/LEVEL-g1150.toml`, which
include the same locked limits and hold the period and 0 ps of setup as
goals. Plain `make signoff` builds and signs off the 1.06 GHz grade as
before. The derivation is in the design plan ('Speed grade g1150').

![Routed top of the grade](doc/top_g1150_routed.png)

The grade's routed top from the release run's build (M4 to M6, drawn by
`scripts/layout_picture.py` from the merged GDS): the same floorplan as at
1.06 GHz.

**Status: release 1.3 is the grade's release in force, with the ring
station before its repair. On the repaired station every level of both
revisions is signed off in a whole run of its own; no release run of these
layouts has been made.** The grade's levels were laid out again on the
repaired RTL (record `runs/g1150-station.rst`). The lane now builds its tree
of SLVT buffers, spaced six sites apart, takes SLVT hold cells only and
swaps end flops after routing; its delimiter set has two fan-out clusters
for the class bits; and the composer's hold step after routing keeps 8 ps
of setup. At the top, the hold step after routing keeps 20 ps only at ends
that ports or partitions feed and 5 ps at registers fed by the top's own
registers alone, its tree repairs hold to 5 ps, and one buffer ahead of
lanes 1 and 3's `core_clk` pins brings them to lanes 0 and 2. The lane and
the composer were built from a clean clone of commit 8eb53a3; the top and
the delimiter top on their views with the top's settings of commit 782c392.
A clean clone of commit 445ab40 with an empty build folder rebuilt all six
levels with the same final DEFs and GDS digests.
The six whole sign-off runs wrote their record rows: lane setup +6.34 ps,
hold +4.28 ps, drop 0.893%; composer +6.18 ps, +2.16 ps, 0.578%; top
+13.47 ps, +8.62 ps, 1.274%, 17,803 placed cells against 17,870; the
delimiter levels with 0 cells added, removed, resized or moved. The grade's
own checks on these layouts: flat setup at SS +36.99 ps, flat hold at FF
+4.27 ps, worst reference skew -22.17 ps; the scan-shift check fails at the
composer and the top on the composer's chain lengths, as in release 1.3
(below); the delimiter revision's own checks are given in the record.

Release 1.3 is commit 8e59c08. `make GRADE=g1150 signoff SIGNOFF_FLAGS=--release`,
run end to end from a clean checkout of it with an empty build folder (run
record `runs/release-1.3.rst`), built both revisions of the grade and gave
SIGNOFF PASS at all six levels of the grade in one call; every own check
passed except the scan-shift check at the composer and the top, which fails
on the composer's chain lengths, a missed target (below). The hand-off of both revisions of the grade (`make GRADE=g1150
handoff-revision`, base and delimiter) ran on copies of that build, and all
36 hand-off SDCs read back within 0.001 ps of the release run's sign-off;
the base hand-off built the base levels again, with the same final DEFs.
DRC seeds 2 and 3 ran at the grade's two tops on the same layouts
(`runs/drc-seeds.rst`). The 1.06 GHz grade is unchanged: a clean checkout of
the same commit rebuilt all six of its levels with the final DEF and GDS of
release 1.2 (`make layout-sums` against `runs/release-1.2.sums`), so release
1.2's sign-off stands for it. The commits after 8e59c08 add the run's
records and this page.

| target (g1150) | limit | release 1.3, base | release 1.3, delimiter | release 1.2 (1.06 GHz), base | run |
|---|---|---|---|---|---|
| period of `core_clk` in `func` | 869 ps | 869 ps at every level | 869 ps | 943 ps | release-1.3 |
| setup at SS in func, lane / composer / top | at least 0 (1.06 GHz: +20 ps) | +4.4 / +3.2 / +8.8 ps | +5.2 / +3.2 / +8.8 ps | +32.8 / +27.6 / +43.3 ps | release-1.3 |
| hold at FF, lane / composer / top | at least 0 | +3.0 / +4.9 / +15.0 ps | +3.0 / +4.9 / +15.0 ps | +6.9 / +6.5 / +8.5 ps | release-1.3 |
| flat timing: setup at SS in func, hold at FF and SS in both modes | at least 0 | +37.3 ps setup; hold +4.89 ps (FF), +11.67 ps (SS) | +18.9 ps setup; hold +4.55 ps (FF), +10.89 ps (SS) | +37.7 ps; +8.5 ps (FF), +33.4 ps (SS) | flat-timing check, release-1.3 |
| reference skew between a lane and the composer at FF | at least -25 ps | -14.5 ps (the composer to lane 3) | -14.2 ps (the composer to lane 3) | -16.9 ps | flat-timing check |
| walker loop at SS | the base keeps 60 ps at every address pin, the change takes at most 60 | +128.3 ps at the worst pin | at most 40.0 ps taken at one pin | +149.6 ps; 37.7 ps taken | walker-loop check, release-1.3 |
| cells the delimiter change adds, removes, resizes or moves | 0 | | 0, 0, 0, 0 (303 nets routed again) | 0, 0, 0, 0 | hamal_lane_eco-g1150, release-1.3 |
| merged top GDS, layers below M1 | identical in both revisions | 19 of 19 layers equal | | 19 of 19 layers equal | shared-mask check, release-1.3 |
| scan chains | every chain shifts, lengths as planned | every chain shifts; lane 8 of 8 as planned; composer and top: 29 `core_clk` chains 377 to 399 flops where 397 are planned, **missed** | lane chains as the change lists them; composer and top as the base, **missed** | as planned | scan-shift check, release-1.3 |
| routing at the SRAM pins | no router marker | every pin reached at all three levels | every pin reached | the same | SRAM pin check, release-1.3 |
| four-state reset | no unknown control output | passed | passed (patched RTL) | passed | xcheck, release-1.3 |
| SLVT share, lane / composer / top | at most 32% | 10.9% / 28.1% / 8.3% | the same cells | 4.2% / 14.2% / 9.0% | targets check, release-1.3 |
| utilization, lane / composer | 56%, within 1% | 56.1% / 55.8% | the same | 56.0% / 55.5% | targets check, release-1.3 |
| spare cells and reach, lane / composer / top | 3.5% / 1.1% / 1.1%; 60 / 35 / 65 um | 298 / 572 / 170 (3.1%, 1.0%, 1.0%); 53.6 / 22.4 / 57.0 um | 157 of the lane's 265 taken | 298 / 572 / 170; 53.0 / 21.3 / 56.8 um | targets check, release-1.3 |
| the top's placed cells without its spares | at most 17,700 | 17,175 (17,345 with its 170 spares) | the same | 17,627 | targets check, release-1.3 |
| static IR drop, lane / composer / top | 1% / 1% / 2% | 0.78% / 0.59% / 1.02% | 0.79% / 0.59% / 1.02% | 0.82% / 0.56% / 0.92% | release-1.3 |
| power, lane / composer / top | | 60.2 / 36.6 / 284.2 mW | 60.2 / 36.6 / 284.3 mW | 58.1 / 34.2 / 272.8 mW | release-1.3 |
| DRC at both tops | no judged marker | the release run's draw and seeds 2 and 3: 0 judged markers, 310 of 1,550 windows each, 643 windows together | the same: 0 judged markers in each of the three draws, 643 windows together | 0; 830 windows together (five draws) | release-1.3, drc-seeds |
| throughput of twelve blocks | | 442 Gb/s at 1.15 GHz (3.989 bytes a cycle a block) | the same | 407 Gb/s at 1.06 GHz | bench |

The IR check uses the locked SRAM powers, given for 1.06 GHz; with the
SRAMs' power scaled to 1.15 GHz the lane's drop is about 0.82% (an
estimate, the plan's 'Speed grade g1150').

What is open for the grade:

- The composer's scan chains are 377 to 399 flops long where the plan gives
  397 each, so the scan-shift check fails at the composer and the top (every
  chain shifts). The step that starts and ends each chain at the flops
  nearest its ports takes those flops out of other chains. Three attempts
  were made (`runs/grade-closure-2.rst`): with chains of 397 the composer
  passes, but the top built on its views missed flat hold by 10.76 ps, and
  with the partitions' clock pins a buffer later at the top, flat setup by
  8.15 ps. The top's input ports are judged against the die-wide reference
  in flat timing and against the top's own alone, and these two move apart
  by about 18 ps more at SS than at FF; only a top that keeps more than
  that between setup at SS and hold at FF on its ready and ingress inputs
  passes both.
- The grade keeps no setup guard band (its target is 0 ps), and the margins
  are thin: lane +4.4 ps, composer +3.2 ps, top +8.8 ps at sign-off; flat
  hold +4.89 ps at FF. On the repaired station the lane gives +6.34 ps, the
  composer +6.18 ps with its scan inputs at +2.16 ps of hold, and flat hold
  at FF is +4.27 ps.
- Release 1.3 carries the station before its repair. The repaired
  station's layouts of the grade are signed off level by level; their
  clean-checkout release run and hand-off have not been run, and DRC seeds
  2 and 3 ran at the base top alone (631 of 1,550 windows judged with its
  own draw; `runs/g1150-station.rst`). Its top keeps 67 cells below its cell goal
  (17,803 of 17,870 with the spares).
- DRC: each draw judges 310 of the 1,550 windows of a top; the grade's three
  draws covered 643 windows of the base top together (643 of
  the delimiter top), so 907 were never judged at the grade.
- The record rows of the grade (`runs/signoff.csv`) are those of the
  repaired station's whole runs, while release 1.3's figures stand in the
  table above; a release run of the repaired layouts compares with those
  rows.

## The six-walker derivative (w6)

The derivative is a cheaper part with six walkers a lane, and so six
SRAMs a lane and 28 in the block instead of 36, on a die 17% smaller. It
runs at 1.06 GHz from the same RTL, constraints and locked limits, in both
revisions. `make signoff PART=w6` builds it in `build/w6`, with the lanes'
walker count set by the one RTL macro `HAMAL_LANE_WALKERS` (default 8), its
floorplan settings in `flow/LEVEL/w6.mk`, its cases in `tests/cases-w6`
(written by `model/gen_cases.py --walkers 6`), and signs it off with the
configurations `signoff/LEVEL-w6.toml`, which `scripts/part_configs.py`
writes from the 1.06 GHz ones with the derivative's goals (die area,
utilization) and its top's power feed points. The
derivation is in the design plan ('Six-walker derivative w6'), its review
in the design review ('Review of the six-walker derivative').

![Routed top of the derivative](doc/top_w6_routed.png)

The derivative's routed top at the same scale as the 8-walker top above
(M4 to M6, drawn by `scripts/layout_picture.py` from the merged GDS of the
working build of the repaired station, whose top passed its sign-off): lanes of three walker pairs, the composer
redrawn to the lower lane rows, and both logic strips widened to keep the
aspect.

**Status: on the repaired station every level of both revisions is signed
off one by one, and every own check of both revisions passes. Release 1.4
is not made.** The composer laid out on the repaired station
missed the setup reserve at its result port's clock gates and one port
buffer; both gates now go one buffer later and every chain's `scan_in` has
its own buffer (record `runs/w6-station-closure.rst`). On the working build
the lane, the composer, the delimiter lane and the delimiter composer gave
SIGNOFF PASS in whole runs that wrote their record rows (composer setup
+38.07 ps, hold +5.09 ps), and so did the top in its third run (setup
+25.47 ps, hold +8.15 ps, drop 0.872%, 215.38 mW); its first failed only the
check that its lane's own run had judged the same GDS, since that run had
been started again, and its second was stopped by the machine running out
of memory. The delimiter top passed too (30 passed, no cell changed). The
own checks of both revisions passed on these layouts (flat setup at SS
+28.53 ps base and +30.06 ps delimiter, flat hold at FF +3.07 and +3.12 ps,
reference skew worst -18.71 ps). The record rows of all
six levels are the repaired station's, and so are the table's figures
unless a row says otherwise. Before the repair, each of the six levels gave SIGNOFF PASS in a whole run
of its own on the working build (records `runs/w6-first-placement.rst`,
`runs/w6-closure.rst`), and those runs wrote the derivative's rows of
`runs/signoff.csv`. The clean-checkout release run
(`make signoff PART=w6 SIGNOFF_FLAGS=--release`) has not been run. The
8-walker layouts built from clean clones of commits 0eb8240 and aa9f9d7 of
this work, with empty build folders, equal release 1.2 and release 1.3 at
all six levels each (`make layout-sums` against `runs/release-1.2.sums` and
`runs/release-1.3.sums`).

| target (w6) | limit | w6, base | w6, delimiter | release 1.2 (8 walkers), base | run |
|---|---|---|---|---|---|
| die of the top | at most 128,000 um2, aspect 1.52 to 1.68 | 439.344 x 285.12 um, 125,266 um2 (17.1% less), 1.541 | the same | 495.936 x 304.56 um, 151,042 um2, 1.628 | targets check |
| SRAMs | 24 in the lanes, 4 in the composer | 6 a lane, 4 in the composer, 28 in all; every pin reached, 0 router markers | the same | 36 | targets and SRAM pin checks |
| utilization, lane / composer | 56%, within 1% | 55.82% / 55.96% | the same | 56.0% / 55.5% | targets check |
| setup at SS in func, lane / composer / top | at least +20 ps | +36.34 / +38.07 / +25.47 ps | +36.37 / +38.07 / +25.47 ps | +32.8 / +27.6 / +43.3 ps | w6-station-closure |
| hold at FF, lane / composer / top | at least 0 | +4.96 / +5.09 / +8.15 ps | +4.62 / +5.09 / +8.15 ps | +6.9 / +6.5 / +8.5 ps | w6-station-closure |
| flat timing: setup at SS, hold at FF and SS | at least +20 ps, 0 | +28.53 ps; +3.07 ps (FF), +27.64 ps (SS) | +30.06 ps; +3.12 ps (FF), +29.25 ps (SS) | +37.7 ps; +8.5 ps, +33.4 ps | flat-timing check, w6-station-closure |
| reference skew between a lane and the composer at FF | at least -25 ps | -18.71 ps (the composer to lane 2) | -18.78 ps (the composer to lane 2) | -16.9 ps | flat-timing check, w6-station-closure |
| die-wide reference less the top's own, SS / FF | (moving together) | +6.3 / +5.4 ps (layouts before the repair; not measured on the repaired ones) | | (g1150: about 18 ps apart) | w6-closure |
| cells the delimiter change adds, removes, resizes or moves | 0 | | 0, 0, 0, 0; 128 of the lane's 210 spares taken (48 of 48 LVT `AND2x2`) | 0, 0, 0, 0 | hamal_lane_eco-w6 |
| walker loop at SS | the base keeps 60 ps at every address pin, the change takes at most 60 | +178.8 ps at the worst pin | at most 40.7 ps taken at one pin | +149.6 ps; 37.7 ps taken | walker-loop check |
| scan chains | every chain shifts, lengths as planned | lane 342 or 343 (7) and 133; composer 397 (29) and 109; top as planned | the same lane chains | as planned | scan-shift check |
| SLVT, lane / composer / top | at most 32% | 5.3% / 20.3% / 4.0% | the same cells | 4.2% / 14.2% / 9.0% | targets check |
| spares, lane / composer / top | 3.5% / 1.1% / 1.1%; reach 60 / 35 / 65 um | 235 / 572 / 170 (2.8%, 1.0%, 1.0%); 54.1 / 21.4 / 51.9 um | | 298 / 572 / 170 | targets check |
| the top's placed cells without its spares | at most 17,700 | 16,416 | the same | 17,627 | targets check |
| static IR drop, lane / composer / top | 1% / 1% / 2% | 0.711% / 0.574% / 0.872% | 0.711% / 0.574% / 0.872% | 0.82% / 0.56% / 0.92% | w6-station-closure |
| power, lane / composer / top | | 43.62 / 34.50 / 215.38 mW | 43.62 / 34.50 / 215.40 mW | 58.1 / 34.2 / 272.8 mW | w6-station-closure |
| rescan rate at 8 / 6 walkers | (no target) | sustained workload 20.83% / 25.28%; boundaries in eight start states 0% / 32.35% | the same | | `model/rescan_rate.py` |
| throughput, lane cycles for 1,500 bytes, compose latency, chain cycles | 3.95, 1,515, 13, 1.0 | 3.989, 1,504, 12, 1.0 | the same | the same | bench |
| mutants caught, lane / composer / top | 85% of 30, 70% of 20 in control | 96.7%, 95% / 93.3%, 100% / 93.3%, 95% (the design's own bench alone) | passed | 93%, 90% / 93%, 100% / 93%, 95% | hamal_LEVEL-w6 runs of w6-station-closure |
| line and branch coverage | 90% | 100% at every level | the same | the same | w6-station-closure |
| DRC at both tops | no judged marker | each level's own draw on the repaired layouts: 0 judged markers; seeds 2 and 3 ran on the layouts before the repair (256 of 1,276 windows each, 518 together) | the same | 0; 830 of 1,550 together | drc-seeds |
| hand-off SDCs read back (layouts before the repair) | within 1 ps of sign-off | 18 of 18 within 0.000 ps | 18 of 18 within 0.001 ps | 36 of 36 within 0.001 ps | hand-off check |

What is open for the derivative:

- Release 1.4 is not made: the clean-checkout run
  `make signoff PART=w6 SIGNOFF_FLAGS=--release`, the checksum comparison
  of both released builds from that run's commit, and the hand-off and DRC
  seeds from its build have not been run. The figures above come from each
  level's own whole sign-off on the working build; the hand-off read-back
  and DRC seeds 2 and 3 ran on the working build's layouts before the
  repair, and not on the repaired ones.
- DRC: each draw judges 256 of the 1,276 windows of a w6 top. The three
  draws of the base top covered 518 windows together, so 758 (59%) were
  never judged (`scripts/drc_windows.py`).
- The w6 composer carries 3,869 hold cells (2,319 in the 8-walker one),
  most of them small SLVT cells that the map inputs get after routing.
- The six-walker lane keeps its read-back reserve as a flow setting on six
  named ends; a change of those register names in the RTL would need the
  setting to follow.
- Nothing checks in hardware that the host programs start states 6 and 7
  equal to 0 and 1; a host that breaks the rule gets wrong records without
  a rescan (the interface specification states the rule).
- The delimiter patch of the model gained the walker count so that its
  cases can be written at six walkers; its 8-walker cases are unchanged.


## RTL freeze

The RTL is frozen at commit beff0be. The frozen outline is a die of
495.936 x 304.56 um (151,045 um2, aspect 1.628), which the top's sign-off
holds as a goal, with the lane at 179.7 x 129.6 um (55.9% utilization) and
the composer at 91.6 x 291.6 um (55.4%). From here on an RTL change needs a
reason from a report, a review finding or a failing test.
Since the freeze the lanes took their walker count from one package setting
(commit 3b8eccd, the same netlists at 8 walkers), and the ring station's
crossing was repaired for a failing ring run (commit 7a9ca19, design review
X1).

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
It also checks that the g1150 and w6 configurations are up to date with the
files they are written from, and runs the lock, design and bench checks of
the w6 lane and top on the six-walker cases. CI took 33 minutes on a clean
clone of commit 6c5d0d3 with an empty HOME and `SIGNOFF_CORES=4`, beside
four sign-off runs.

`make signoff` rebuilds both revisions from a clean checkout to GDS: every
base level with its spare cells, then the delimiter lane by its metal-only
ECO script (`eco/delimiter.tcl`) on the base lane's routed database, with the
RTL, model and testbench
patches of `eco/` applied to a copy under `build/eco/src`, and the
revision's composer and top. It then runs the sign-off command on each level
of both revisions, one at a time, and the own checks (flat timing, scan
shift, targets, four-state reset and SRAM pins for both; the grid and macro
comparison, the shared-mask comparison of the two merged tops, the walker
loop and the equivalence proofs for the ECO lane),
which run even where a level fails. `SIGNOFF_FLAGS=--release` applies the
release bars, and a level's first run needs `--record` in a run of its own.
Both revisions took 176 minutes with `SIGNOFF_CORES=10` beside other runs (release-1.2), and 130 with 12 cores alone (release-1.1); the grade's took 163 minutes with `SIGNOFF_CORES=8` beside other runs (release-1.3).
`make handoff` gathers the views of both revisions for chip integration into
`build/handoff/base` and `build/handoff/delimiter`, and reads their
constraints back against the sign-off runs (`runs/handoff-sdc.rst`). `GRADE=g1150` and `PART=w6` select the
grade or the derivative for every one of these targets, in their own build
folders.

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
| `tests/` | model tests, generated cases (`cases/`, and `cases-w6/` for the six-walker derivative), the four-state and scan benches |
| `constraints/` | SDC for each level in the `func` and `shift` modes |
| `flow/` | layout settings by stage, the floorplan generator and the flow's Tcl hooks |
| `scripts/` | floorplan, targets and flat-timing checks, layout pictures |
| `signoff/` | sign-off configurations of both revisions, of the g1150 grade and of the w6 derivative, and the locked limits. Open items go to `signoff/pending` and `tb/pending`, a row each with its figure and cause, under `LEVEL:CHECK` for a sign-off check and under a key without a colon for one of the project's own checks |
| `eco/` | the delimiter change: RTL, model and testbench patches, the ECO script and its point finder |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | the plan, the interface specification, integration and hand-off notes, the review tables |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the team's tools |
