include = "signoff/hamal_composer_eco.limits.toml"
design = "designs/hamal_composer_eco.json"

[files]
synth = "build/hamal_composer/synth/synth.v"
def = "build/hamal_composer_eco/final/final.def"
gds = "build/hamal_composer_eco/final/final.gds"


# The composer's layout is the base revision's, carried into the revision as
# its own DEF.
[frozen]
start = "build/hamal_composer/final/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the delimiter change is inside the lane, so the composer keeps every cell, wire and pin"

[[mode]]
name = "func"
sdc = ["constraints/hamal_composer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hamal_composer.shift.sdc"]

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
from = ["u_pipeline.open_flows"]
reason = "core_clk level that, with quiesced, lets the station refuse a start-state write; read in ring_clk through two flops"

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

[[allow]]
what = "unread_input"
names = ["lane0_map_desc[55]", "lane1_map_desc[55]", "lane2_map_desc[55]", "lane3_map_desc[55]"]
reason = "descriptor bit 55 is reserved"

# Release 1.1: a setup guard band at SS that a chip integrator can spend.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020
