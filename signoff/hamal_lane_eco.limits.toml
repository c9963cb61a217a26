kind = "block"
kit = "asap7"
cells = 36000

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

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 1.0

[power]
macro_mw = { fakeram_256x128 = 4.0 }

# Outline at RTL freeze (179.712 x 129.6 um), sized for 56% utilization.
[[goal]]
figure = "die_area_um2"
max = 23300
