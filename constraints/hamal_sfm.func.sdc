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

# MODE
# Functional mode: scan muxes pass functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# INGRESS
# The reassembly engine sits next to the west edge.
set core_outside [at_mean_arrival core_clk]
set ingress_inputs [get_ports {ingress_tvalid ingress_tdata* ingress_tkeep* ingress_tlast ingress_tid* ingress_tuser*}]
set_input_delay {*}$core_outside -max 380 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 380 [get_ports ingress_tready]
set_output_delay {*}$core_outside -min 0 [get_ports ingress_tready]

# MATCH AND RESCAN
# The policy engine is across the die from the east edge.
set egress_inputs [get_ports {match_ready rescan_ready}]
set egress_outputs [get_ports {match_valid match_data* rescan_valid rescan_data*}]
set_input_delay {*}$core_outside -max 470 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 470 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# RING
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 3600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# Chains 7, 15, 23 and 31 (one in each lane), 61 (the composer's last) and 71
# (the top's last) shift on ring_clk, the others on core_clk. The chains are idle
# in this mode but still reach flops, so their ports keep the tightest budget of
# their clock on this edge.
set ring_chains {7 15 23 31 61 71}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in [get_ports $ring_scan_in]
set ring_scan_out [get_ports $ring_scan_out]
set_input_delay {*}$core_outside -max 380 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 380 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 3600 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 3600 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# RAW RESETS
# Both resets are asynchronous and meet only two-flop synchronizers, here and in
# every partition, so the wire is bounded by one period of that clock and has
# no hold check.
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

# The drained level enters the ring_clk synchronizer that decides whether a
# flush write is refused. The top station takes writes without the quiesced
# rule, so its own quiesced synchronizer is left out of the netlist.
set state_syncs [get_cells *u_drained_sync.stage1*]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $state_syncs
set_false_path -hold -from [get_clocks core_clk] -to $state_syncs

# The quiesced level leaves a core_clk register for each partition, where only
# a ring_clk synchronizer reads it. Each partition bounds its own side at 283 ps,
# and the top's side gets the other 660 ps of the core period.
set quiesced_pins [get_pins {u_lane*/quiesced u_composer/quiesced}]
set_max_delay 660 -ignore_clock_latency -from [get_clocks core_clk] -to $quiesced_pins
set_false_path -hold -from [get_clocks core_clk] -to $quiesced_pins
