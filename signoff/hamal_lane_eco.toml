include = "signoff/hamal_lane_eco.limits.toml"
design = "designs/hamal_lane_eco.json"

[files]
synth = "build/hamal_lane_eco/synth/synth.v"
def = "build/hamal_lane_eco/final/final.def"
gds = "build/hamal_lane_eco/final/final.gds"

# The change is a metal-only ECO on the routed base lane. It is made of the
# base lane's spare cells, and its flops are spare flops that already sit on
# core_clk leaves and in the scan chains.
[frozen]
start = "build/hamal_lane/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "the delimiter revision shares every base-layer mask with the base, so it may change connections and wires only"

# The lane's own ports, frag_* and map_*, against the model's maps and the
# port rules of the interface specification, on the revision's copy.
[[extra_bench]]
top = "hamal_lane_tb"
files = ["build/eco/src/tb/hamal_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+case=stall +lane=1 +ready=random",
  "+case=walkers +lane=2 +ready=random +gaps=20",
  "+case=abandon +lane=3 +reset_at=40",
  "+case=every_slot +lane=0 +ready=random +gaps=10",
]

[[mode]]
name = "func"
sdc = ["constraints/hamal_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hamal_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Partition port budgets: the other side of each port and the top wire take 70% of the period.
# For hold, every output changes no earlier than 25 ps after its reference at
# FF (55 ps on ring_clk), and no input takes credit.
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [-0.047, 5.6]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.66]
output_ns = [-0.017, 0.66]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [-0.017, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
workload = "test=workload +ring_ns=8"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "raw resets from outside, each sampled by its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["quiesced"]
reason = "core_clk level from the top, read only in ring_clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_station.request", "u_registers.u_station.acknowledge", "u_registers.u_station.core_alive"]
reason = "levels of the ring station's four-phase handshake, each through two flops"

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

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "tied at the top, so it never changes"

# Release 1.2: a metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.1: a setup guard band at SS that a chip integrator can spend.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020
