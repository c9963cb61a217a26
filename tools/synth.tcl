lassign $argv top out_dir file_list sdc_file
set blackboxes [lrange $argv 4 end]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? min($::env(SYNTH_THREADS), 4) : 4}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 0.32}]
set_thread_count $threads

# LIBRARIES
# Slow corner, three threshold flavours mixed. The SRAM views come last because
# the first file sets the units.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$sram.lef
}
flow_source $platform/setRC.tcl

# LAYOUT ESTIMATE
# Port budgets count from the mean clock arrival at the registers, so inputs
# gain no clock tree depth in the estimate.
set_layout_estimate -figures {latency 0 latency_buffers 0}

# CELL CHOICE
# Every flop must have a scan twin (DFFHQN to SDFH), so the flop with a Q output,
# the set-reset flop, falling-edge flops and latches stay out. Scan flops are
# swapped in by the layout, and clock gates come only from the RTL wrapper.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# REGISTERS
# Registers keep their RTL names and stored polarity, constant and equal ones
# included, so that the sign-off RTL check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# RTL
set files {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend files $line
  }
}
close $list_file

set box_options {}
foreach box $blackboxes {
  lappend box_options -blackbox $box
}
set define_options {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend define_options -define $define
  }
}
read_rtl -top $top {*}$box_options {*}$define_options {*}$files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# The layout clocks every SRAM about 70 ps ahead of the flops around it, for
# hold at its inputs, so paths into the SRAMs get that much less time.
set srams [get_cells -quiet *u_macro]
if {[llength $srams]} {
  set_path_margin 70 -to $srams
}

# Clock gates whose enable is constant in some mode would otherwise be removed.
# They all sit in the clock-gate wrapper, as its instance u_icg.
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
# High effort also builds at medium effort and keeps the faster netlist.
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_cell_usage > $out_dir/synth_cells.txt
write_register_record $out_dir/synth_registers.tsv

# THRESHOLD SHARE
set flavour_count [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
    dict incr flavour_count $flavour
  }
}
set standard_cells 0
dict for {flavour count} $flavour_count {
  incr standard_cells $count
}
set slvt_share [expr {$standard_cells ? double([dict get $flavour_count SL]) / $standard_cells : 0.0}]
set share_file [open $out_dir/synth_vt.txt w]
puts $share_file "standard_cells $standard_cells"
dict for {flavour count} $flavour_count {
  puts $share_file "[dict get {L lvt R rvt SL slvt} $flavour]_cells $count"
}
puts $share_file [format "slvt_share %.4f" $slvt_share]
puts $share_file "slvt_limit $slvt_limit"
close $share_file
if {$slvt_share > $slvt_limit} {
  error [format "SLVT cells are %.1f%% of %d, above the limit of %.0f%%" [expr {100 * $slvt_share}] $standard_cells [expr {100 * $slvt_limit}]]
}

write_netlist $out_dir/synth.v
