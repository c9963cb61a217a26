include = "signoff/hamal_sfm_eco.limits.toml"
design = "designs/hamal_sfm_eco.json"

[vars]
views = "flow/abstract"
lane = "build/hamal_lane_eco"
composer = "build/hamal_composer_eco"

# Power feed points stand for the processor's grid: M9 strap crossings every
# 43.2 um across and at eight rows up the die, where the top grid's straps
# meet, with VSS 2.6 um west of VDD.
[power]
workload = "test=workload +ring_ns=8"
sources.VDD = [
  ["M9", 8.0, 8.0], ["M9", 8.0, 51.2], ["M9", 8.0, 94.4], ["M9", 8.0, 137.6],
  ["M9", 8.0, 180.8], ["M9", 8.0, 224.0], ["M9", 8.0, 267.2], ["M9", 8.0, 288.8],
  ["M9", 51.2, 8.0], ["M9", 51.2, 51.2], ["M9", 51.2, 94.4], ["M9", 51.2, 137.6],
  ["M9", 51.2, 180.8], ["M9", 51.2, 224.0], ["M9", 51.2, 267.2], ["M9", 51.2, 288.8],
  ["M9", 94.4, 8.0], ["M9", 94.4, 51.2], ["M9", 94.4, 94.4], ["M9", 94.4, 137.6],
  ["M9", 94.4, 180.8], ["M9", 94.4, 224.0], ["M9", 94.4, 267.2], ["M9", 94.4, 288.8],
  ["M9", 137.6, 8.0], ["M9", 137.6, 51.2], ["M9", 137.6, 94.4], ["M9", 137.6, 137.6],
  ["M9", 137.6, 180.8], ["M9", 137.6, 224.0], ["M9", 137.6, 267.2], ["M9", 137.6, 288.8],
  ["M9", 180.8, 8.0], ["M9", 180.8, 51.2], ["M9", 180.8, 94.4], ["M9", 180.8, 137.6],
  ["M9", 180.8, 180.8], ["M9", 180.8, 224.0], ["M9", 180.8, 267.2], ["M9", 180.8, 288.8],
  ["M9", 224.0, 8.0], ["M9", 224.0, 51.2], ["M9", 224.0, 94.4], ["M9", 224.0, 137.6],
  ["M9", 224.0, 180.8], ["M9", 224.0, 224.0], ["M9", 224.0, 267.2], ["M9", 224.0, 288.8],
  ["M9", 267.2, 8.0], ["M9", 267.2, 51.2], ["M9", 267.2, 94.4], ["M9", 267.2, 137.6],
  ["M9", 267.2, 180.8], ["M9", 267.2, 224.0], ["M9", 267.2, 267.2], ["M9", 267.2, 288.8],
  ["M9", 310.4, 8.0], ["M9", 310.4, 51.2], ["M9", 310.4, 94.4], ["M9", 310.4, 137.6],
  ["M9", 310.4, 180.8], ["M9", 310.4, 224.0], ["M9", 310.4, 267.2], ["M9", 310.4, 288.8],
  ["M9", 353.6, 8.0], ["M9", 353.6, 51.2], ["M9", 353.6, 94.4], ["M9", 353.6, 137.6],
  ["M9", 353.6, 180.8], ["M9", 353.6, 224.0], ["M9", 353.6, 267.2], ["M9", 353.6, 288.8],
  ["M9", 396.8, 8.0], ["M9", 396.8, 51.2], ["M9", 396.8, 94.4], ["M9", 396.8, 137.6],
  ["M9", 396.8, 180.8], ["M9", 396.8, 224.0], ["M9", 396.8, 267.2], ["M9", 396.8, 288.8],
  ["M9", 440.0, 8.0], ["M9", 440.0, 51.2], ["M9", 440.0, 94.4], ["M9", 440.0, 137.6],
  ["M9", 440.0, 180.8], ["M9", 440.0, 224.0], ["M9", 440.0, 267.2], ["M9", 440.0, 288.8],
  ["M9", 483.2, 8.0], ["M9", 483.2, 51.2], ["M9", 483.2, 94.4], ["M9", 483.2, 137.6],
  ["M9", 483.2, 180.8], ["M9", 483.2, 224.0], ["M9", 483.2, 267.2], ["M9", 483.2, 288.8],
]
sources.VSS = [
  ["M9", 5.4, 5.4], ["M9", 5.4, 48.6], ["M9", 5.4, 91.8], ["M9", 5.4, 135.0],
  ["M9", 5.4, 178.2], ["M9", 5.4, 221.4], ["M9", 5.4, 264.6], ["M9", 5.4, 286.2],
  ["M9", 48.6, 5.4], ["M9", 48.6, 48.6], ["M9", 48.6, 91.8], ["M9", 48.6, 135.0],
  ["M9", 48.6, 178.2], ["M9", 48.6, 221.4], ["M9", 48.6, 264.6], ["M9", 48.6, 286.2],
  ["M9", 91.8, 5.4], ["M9", 91.8, 48.6], ["M9", 91.8, 91.8], ["M9", 91.8, 135.0],
  ["M9", 91.8, 178.2], ["M9", 91.8, 221.4], ["M9", 91.8, 264.6], ["M9", 91.8, 286.2],
  ["M9", 135.0, 5.4], ["M9", 135.0, 48.6], ["M9", 135.0, 91.8], ["M9", 135.0, 135.0],
  ["M9", 135.0, 178.2], ["M9", 135.0, 221.4], ["M9", 135.0, 264.6], ["M9", 135.0, 286.2],
  ["M9", 178.2, 5.4], ["M9", 178.2, 48.6], ["M9", 178.2, 91.8], ["M9", 178.2, 135.0],
  ["M9", 178.2, 178.2], ["M9", 178.2, 221.4], ["M9", 178.2, 264.6], ["M9", 178.2, 286.2],
  ["M9", 221.4, 5.4], ["M9", 221.4, 48.6], ["M9", 221.4, 91.8], ["M9", 221.4, 135.0],
  ["M9", 221.4, 178.2], ["M9", 221.4, 221.4], ["M9", 221.4, 264.6], ["M9", 221.4, 286.2],
  ["M9", 264.6, 5.4], ["M9", 264.6, 48.6], ["M9", 264.6, 91.8], ["M9", 264.6, 135.0],
  ["M9", 264.6, 178.2], ["M9", 264.6, 221.4], ["M9", 264.6, 264.6], ["M9", 264.6, 286.2],
  ["M9", 307.8, 5.4], ["M9", 307.8, 48.6], ["M9", 307.8, 91.8], ["M9", 307.8, 135.0],
  ["M9", 307.8, 178.2], ["M9", 307.8, 221.4], ["M9", 307.8, 264.6], ["M9", 307.8, 286.2],
  ["M9", 351.0, 5.4], ["M9", 351.0, 48.6], ["M9", 351.0, 91.8], ["M9", 351.0, 135.0],
  ["M9", 351.0, 178.2], ["M9", 351.0, 221.4], ["M9", 351.0, 264.6], ["M9", 351.0, 286.2],
  ["M9", 394.2, 5.4], ["M9", 394.2, 48.6], ["M9", 394.2, 91.8], ["M9", 394.2, 135.0],
  ["M9", 394.2, 178.2], ["M9", 394.2, 221.4], ["M9", 394.2, 264.6], ["M9", 394.2, 286.2],
  ["M9", 437.4, 5.4], ["M9", 437.4, 48.6], ["M9", 437.4, 91.8], ["M9", 437.4, 135.0],
  ["M9", 437.4, 178.2], ["M9", 437.4, 221.4], ["M9", 437.4, 264.6], ["M9", 437.4, 286.2],
  ["M9", 480.6, 5.4], ["M9", 480.6, 48.6], ["M9", 480.6, 91.8], ["M9", 480.6, 135.0],
  ["M9", 480.6, 178.2], ["M9", 480.6, 221.4], ["M9", 480.6, 264.6], ["M9", 480.6, 286.2],
]

[files]
synth = "build/hamal_sfm/synth/synth.v"
def = "build/hamal_sfm_eco/final/final.def"
gds = "build/hamal_sfm_eco/final/final.gds"

# The top's database is the base revision's. Only the lanes' views and the
# lanes' cells in the merged GDS change.
[frozen]
start = "build/hamal_sfm/final/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the delimiter change is inside the lane, and all four lane instances take the changed lane's views"

[[mode]]
name = "func"
sdc = ["constraints/hamal_sfm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hamal_sfm.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "hamal_lane"
lef = "$lane/$views/hamal_lane.lef"
gds = "$lane/final/final.gds"
lib = { slow = "$lane/$views/hamal_lane_slow.lib", typical = "$lane/$views/hamal_lane_typical.lib", fast = "$lane/$views/hamal_lane_fast.lib" }

[[macro]]
name = "hamal_composer"
lef = "$composer/$views/hamal_composer.lef"
gds = "$composer/final/final.gds"
lib = { slow = "$composer/$views/hamal_composer_slow.lib", typical = "$composer/$views/hamal_composer_typical.lib", fast = "$composer/$views/hamal_composer_fast.lib" }

[routing]
top_supply_layer = "M9"

[[allow]]
what = "constant_output"
names = ["match_data[49]", "match_data[50]", "match_data[51]", "match_data[52]", "match_data[53]", "match_data[54]", "match_data[55]", "match_data[56]", "match_data[57]", "match_data[58]", "match_data[59]", "match_data[60]", "match_data[61]", "match_data[62]", "match_data[63]", "rescan_data[49]", "rescan_data[50]", "rescan_data[51]", "rescan_data[52]", "rescan_data[53]", "rescan_data[54]", "rescan_data[55]"]
reason = "reserved record bits, zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["ingress_tuser[54]", "ingress_tuser[55]"]
reason = "reserved descriptor bits"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.stage1", "u_ring_reset_sync.stage1"]
reason = "raw resets from outside, each sampled by the top's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.ring_rst_n", "u_composer.core_rst_n", "u_composer.ring_rst_n"]
reason = "each partition samples the raw resets through its own two-flop synchronizers, which its own crossing check verifies"

[[crossing]]
scheme = "other"
from = ["u_registers.quiesced"]
to = ["u_lane*.quiesced", "u_composer.quiesced"]
reason = "a core_clk level that each partition reads only through its own ring_clk synchronizer, verified by its own crossing check"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.drained", "u_registers.u_station.request", "u_registers.u_station.acknowledge", "u_registers.u_station.core_alive"]
reason = "the drained level for the flush refusal and the levels of the top station's four-phase handshake, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.stage2"]
reason = "the synchronized ring reset, which resets the core side of the ring station's crossing, through two core_clk flops"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_station.request_address", "u_registers.u_station.request_data", "u_registers.u_station.request_write"]
reason = "held in ring_clk from before the request rises until the acknowledge falls, and copied in core_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_station.read_hold"]
reason = "loaded in core_clk on the edge that raises the acknowledge, and read in ring_clk only after the synchronized acknowledge"

# Release 1.1: a setup guard band at SS that a chip integrator can spend.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

# Release 1.1: the top's hold cells removed where they bought nothing.
# Release 1.2 adds the top's 170 spare cells.
[[goal]]
figure = "placed_cells"
max = 17870
