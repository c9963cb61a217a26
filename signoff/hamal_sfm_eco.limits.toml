kind = "block"
kit = "asap7"
cells = 20000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["match_*", "rescan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 2.0

[[goal]]
figure = "bench_bytes_per_cycle"
min = 3.95

[[goal]]
figure = "bench_lane_cycles_1500"
max = 1515

[[goal]]
figure = "bench_compose_latency_cycles"
max = 13

[[goal]]
figure = "bench_chain_cycles_per_map"
max = 1.0

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.52
max = 1.68

# Outline at RTL freeze (495.936 x 304.56 um), sized for 56% utilization.
[[goal]]
figure = "die_area_um2"
max = 151100
