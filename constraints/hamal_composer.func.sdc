# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is typical only, so its delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# MODE
# Functional mode: scan muxes pass functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# Timing views of the composer are written with PORT_DRIVERS=0, because the driver of
# the clock port would otherwise be counted into every arc of the view.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# CORE_CLK PORTS
# Each side of a partition boundary takes at most 30% of the period (283 ps), so
# 660 ps lie outside the composer and the top wire and skew get 377 ps.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {lane*_map_valid lane*_map_data* lane*_map_desc* bind_valid bind_flow* flush result_ready}]
set core_outputs [get_ports {lane*_map_ready result_valid result_data* open_flows}]
set_input_delay {*}$core_outside -max 660 $core_inputs
set_output_delay {*}$core_outside -max 660 $core_outputs

# HOLD BUDGETS
# Each partition output changes no earlier than 25 ps after its reference at
# FF. A minimum output delay of -17 ps holds it there, because the 8 ps
# uncertainty is counted once, on the receiving side. No input takes credit.
set_input_delay {*}$core_outside -min 0 [get_ports {lane*_map_valid lane*_map_data* lane*_map_desc*}]
set_input_delay {*}$core_outside -min 0 [get_ports {bind_valid bind_flow* flush result_ready}]
set_output_delay {*}$core_outside -min -17 $core_outputs

# RING_CLK PORTS
# The same 30% split of the 8 ns ring period.
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 5600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5600 $ring_outputs
set_output_delay {*}$ring_outside -min -47 $ring_outputs

# SCAN PORTS
# The chains are idle in this mode but still reach flops, so each chain's ports
# keep the budget of its clock (chains 0 to 28 on core_clk, chain 29 on ring_clk).
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 29} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max 660 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 660 $core_scan_out
set_output_delay {*}$core_outside -min -17 $core_scan_out
set_input_delay {*}$ring_outside -max 5600 [get_ports {scan_in[29]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[29]}]
set_output_delay {*}$ring_outside -max 5600 [get_ports {scan_out[29]}]
set_output_delay {*}$ring_outside -min -47 [get_ports {scan_out[29]}]

# RAW RESETS
# Both resets are asynchronous and each meets only its two-flop synchronizer,
# so the wire is bounded by one period of that clock and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CONFIGURATION CROSSING, RING_CLK TO CORE_CLK
# The operation, address and data of a request leave ring_clk registers on the
# edge that raises the request level, and stay until its acknowledge is back.
# The core side copies them into its own flops one cycle after its synchronizer
# puts out the request, at least two core periods after the request was first
# sampled, so two core periods bound them and hold is not checked.
set held_request [get_cells {*request_write$* *request_address* *request_data*}]
set_max_delay 1886 -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
set_false_path -hold -from $held_request -to [get_clocks core_clk]

# The request level and the synchronized ring reset, which resets the core
# side of the crossing, enter their core_clk synchronizers.
set request_sync [get_cells {*u_request_sync.stage1* *u_access_reset_sync.stage1*}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# CONFIGURATION CROSSING, CORE_CLK TO RING_CLK
# The acknowledge and core-alive levels enter their ring_clk synchronizers.
set level_syncs [get_cells {*u_acknowledge_sync.stage1* *u_alive_sync.stage1*}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $level_syncs
set_false_path -hold -from [get_clocks core_clk] -to $level_syncs

# Register reads: read_hold loads on the core_clk edge that raises the
# acknowledge, and the ring side reads it only after the acknowledge has passed
# two ring_clk flops, so the word is quasi-static there.
set read_hold [get_cells *read_hold*]
set_max_delay 943 -ignore_clock_latency -from $read_hold -to [get_clocks ring_clk]
set_false_path -hold -from $read_hold -to [get_clocks ring_clk]

# The quiesced port is a core_clk level from the top that only a ring_clk
# synchronizer reads, so it has no input delay. Our side of its wire gets 30% of
# the core period, as a partition port would.
set_max_delay 283 -ignore_clock_latency -from [get_ports quiesced]
set_false_path -hold -from [get_ports quiesced]

# The composer's own open_flows level enters the ring_clk synchronizer that,
# with quiesced, decides whether a configuration write is refused.
set state_syncs [get_cells *u_open_sync.stage1*]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $state_syncs
set_false_path -hold -from [get_clocks core_clk] -to $state_syncs
