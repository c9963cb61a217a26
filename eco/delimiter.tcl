# DELIMITER CHANGE ON THE ROUTED LANE
# Starts from the base lane's final database and adds the DELIMITER register,
# one hit flop per walker pair and a gate on every walker's entry bits. Every
# cell of the base keeps its place and size.

# DESIGN AND TIMING
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(SDC_HELPERS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The scan enable stays free, as in the base flow, so that the new shift
# paths get hold repair too.
unset_case_analysis [get_ports scan_en]

set out $::env(ECO_OUT)
set block [ord::get_db_block]
set db [ord::get_db]

read_spef $::env(ECO_START_SPEF)
report_worst_slack -max > $out/timing_before.rpt
report_worst_slack -min >> $out/timing_before.rpt
report_tns >> $out/timing_before.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $out/timing_before.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $out/timing_before.rpt

set base_instances {}
foreach inst [$block getInsts] {
  dict set base_instances [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

source $::env(ECO_POINTS)
remove_fillers
source $::env(HAMAL_SCRIPTS)/global_route_prepare.tcl
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# NETLIST EDITS
set new_instances {}
set touched_nets {}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the base lane"
  }
  return $inst
}

proc pin_net {instance pin} {
  set net [[[find_instance $instance] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$instance/$pin is not connected"
  }
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# A new cell with its inputs on the given nets and its output on a new net of
# the same name.
proc add_cell {master_name name connections {output Y}} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_instances $inst
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set net [odb::dbNet_create $::block "${name}_net"]
  [$inst findITerm $output] connect $net
  touch $net
  return $net
}

# The loads of a net move to a new net, driven by a gate of the old one.
proc gate_net {net master_name name other_pin other_net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads $iterm
  }
  if {[llength [$net getBTerms]] > 0} {
    error "[$net getName] reaches a port"
  }
  set gated [add_cell $master_name $name [list A $net $other_pin $other_net]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  touch $net
  return $gated
}

set station u_registers.u_station

# Register decode: the station's flops give the address inverted (QN).
for {set bit 0} {$bit < 16} {incr bit} {
  set address_n($bit) [pin_net "$station.reg_address\[$bit\]\$_DFFE_PP_" QN]
}
set match_low [add_cell AND5x1_ASAP7_75t_R eco_delimiter_address_low \
  [list A $address_n(0) B $address_n(1) C $address_n(2) D $address_n(3) E $address_n(6)]]
set match_middle [add_cell AND5x1_ASAP7_75t_R eco_delimiter_address_middle \
  [list A $address_n(7) B $address_n(8) C $address_n(9) D $address_n(10) E $address_n(11)]]
set match_high [add_cell AND4x1_ASAP7_75t_R eco_delimiter_address_high \
  [list A $address_n(12) B $address_n(13) C $address_n(14) D $address_n(15)]]
set match_ones [add_cell NOR2x1_ASAP7_75t_R eco_delimiter_address_ones \
  [list A $address_n(4) B $address_n(5)]]
set hit_address [add_cell AND4x1_ASAP7_75t_R eco_delimiter_address \
  [list A $match_low B $match_middle C $match_high D $match_ones]]
set hit_address_n [add_cell INVx1_ASAP7_75t_R eco_delimiter_address_n [list A $hit_address]]

set write_n [pin_net "$station.reg_write\$_DFF_P_" QN]
set read_n [pin_net "$station.reg_read\$_DFF_P_" QN]
set write [add_cell NOR2x1_ASAP7_75t_R eco_delimiter_write [list A $hit_address_n B $write_n]]
set write_skip [add_cell INVx1_ASAP7_75t_R eco_delimiter_write_n [list A $write]]
set read_skip [add_cell OR2x2_ASAP7_75t_R eco_delimiter_read_n [list A $hit_address_n B $read_n]]

# DELIMITER register: class in bits 4:0, enable in bit 8. The flops are
# created first so that their QN nets exist for the feedback. They take the
# register names that synthesis of the changed RTL gives, with the brackets
# escaped as in the base database, so that the netlist, the DEF and the
# parasitics all read them as one name.
proc add_flop {name net_name} {
  set master [$::db findMaster SDFHx1_ASAP7_75t_R]
  set inst [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} $name]]
  lappend ::new_instances $inst
  set net [odb::dbNet_create $::block $net_name]
  [$inst findITerm QN] connect $net
  touch $net
  return $inst
}

proc connect_data {inst net} {
  [$inst findITerm D] connect $net
  touch $net
}

for {set bit 0} {$bit < 5} {incr bit} {
  set class_flop($bit) [add_flop "u_registers.delimiter_class\[$bit\]\$_DFFE_PP_" eco_delimiter_class_${bit}_n]
  set class_n($bit) [[$class_flop($bit) findITerm QN] getNet]
}
set enable_flop [add_flop "u_registers.delimiter_enable\$_DFFE_PP_" eco_delimiter_enable_n]
set enable_n [[$enable_flop findITerm QN] getNet]

for {set bit 0} {$bit < 5} {incr bit} {
  set data_n [pin_net "$station.reg_write_data\[$bit\]\$_DFFE_PP_" QN]
  connect_data $class_flop($bit) [add_cell AOI22x1_ASAP7_75t_R eco_delimiter_class_next_$bit \
    [list A1 $write A2 $data_n B1 $write_skip B2 $class_n($bit)]]
}

# A core reset clears the enable: the synchronizer's second stage gives the
# reset asserted on its QN.
set data_n [pin_net "$station.reg_write_data\[8\]\$_DFFE_PP_" QN]
set reset [pin_net "u_core_reset_sync.stage2\$_DFF_P_" QN]
set enable_keep_n [add_cell AO22x1_ASAP7_75t_R eco_delimiter_enable_select_n \
  [list A1 $write A2 $data_n B1 $write_skip B2 $enable_n]]
connect_data $enable_flop [add_cell NOR2x1_ASAP7_75t_R eco_delimiter_enable_next \
  [list A $enable_keep_n B $reset]]
set enable [add_cell INVx1_ASAP7_75t_R eco_delimiter_enable [list A $enable_n]]

# Read-back: the base read data is 0 at this address, so each field bit is
# ORed in ahead of the read hold register, whose enable mux it passes.
proc read_back {bit field_n} {
  set hold [find_instance "$::station.read_hold\[$bit\]\$_DFFE_PP_"]
  set data [[$hold findITerm D] getNet]
  set term [add_cell NOR2x1_ASAP7_75t_R eco_delimiter_read_$bit [list A $::read_skip B $field_n]]
  [$hold findITerm D] disconnect
  set next [add_cell OR2x2_ASAP7_75t_R eco_delimiter_read_next_$bit [list A $data B $term]]
  [$hold findITerm D] connect $next
}
for {set bit 0} {$bit < 5} {incr bit} {
  read_back $bit $class_n($bit)
}
read_back 8 $enable_n

# HIT FLOPS
# Each pair compares its own address-stage copy of the class, so the hit
# lines up with the pair's select stage. The flop's QN is the hit inverted,
# which the entry gates take directly.
for {set pair 0} {$pair < 4} {incr pair} {
  set equal {}
  for {set bit 0} {$bit < 5} {incr bit} {
    set address_class_n [pin_net [lindex $eco_address_flops($pair) $bit] QN]
    lappend equal [add_cell XNOR2x1_ASAP7_75t_R eco_delimiter_equal_${pair}_$bit \
      [list A $address_class_n B $class_n($bit)]]
  }
  set all [add_cell AND5x1_ASAP7_75t_R eco_delimiter_equal_$pair \
    [list A [lindex $equal 0] B [lindex $equal 1] C [lindex $equal 2] D [lindex $equal 3] E [lindex $equal 4]]]
  set hit_flop($pair) [add_flop "u_class_stage.delimiter_hit\[$pair\]\$_DFF_P_" eco_delimiter_hit_${pair}_n]
  connect_data $hit_flop($pair) [add_cell AND2x2_ASAP7_75t_R eco_delimiter_hit_next_$pair \
    [list A $all B $enable]]
  set hit_n($pair) [[$hit_flop($pair) findITerm QN] getNet]
}

# ENTRY GATES
# Every next-state bit and the accept bit of a walker go to 0 for a
# delimiter byte.
for {set walker 0} {$walker < 8} {incr walker} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set index 0
    foreach root $eco_entry($walker,$bit) {
      lassign $root net_name sense
      if {$sense ne "true"} {
        error "walker $walker bit $bit: inverted entry net $net_name"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "no net $net_name"
      }
      gate_net $net AND2x2_ASAP7_75t_R eco_delimiter_entry_${walker}_${bit}_$index B $hit_n([expr {$walker / 2}])
      incr index
    }
  }
}

# CLOCK, SCAN ENABLE AND CHAINS
# A new flop takes the nearest ungated core_clk leaf net and the scan enable
# net of its chain neighbour. The chains are traced from the scan inputs.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Timing repair put buffers and inverter pairs into some links.
proc next_flops {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend result $iterm
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set result [concat $result [next_flops [$output getNet]]]
      }
    }
  }
  return $result
}

set chains {}
for {set chain 0} {$chain < [llength [$block getBTerms]]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    break
  }
  set members {}
  set net [$bterm getNet]
  while {1} {
    set next [next_flops $net]
    if {[llength $next] != 1} {
      break
    }
    set inst [[lindex $next 0] getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains $members
}
set chain_lengths {}
foreach members $chains {
  lappend chain_lengths [llength $members]
}
puts "ECO chains before: $chain_lengths"

# The settings order the chains by clock: core_clk first.
set core_chains [lindex $::env(SCAN_CHAINS) 1]

# PLACEMENT
# An entry gate goes where the select that it gates is driven. Every other
# new cell starts at the mean of the placed cells it connects to. All are then
# legalized with every base cell locked.
proc neighbour_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# The walker channels' soft blockages kept the base placement's fill of them
# low. They go now, and each entry gate joins its select's channel region.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

set floating {}
foreach inst $new_instances {
  if {[string match eco_delimiter_entry_* [$inst getName]]} {
    set input [[$inst findITerm A] getNet]
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $inst setLocation {*}[$driver getLocation]
        $inst setPlacementStatus PLACED
        if {[$driver getGroup] ne "NULL"} {
          [$driver getGroup] addInst $inst
        }
      }
    }
  } else {
    lappend floating $inst
  }
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $floating {
    set mean [neighbour_mean $inst]
    if {$mean ne {}} {
      $inst setLocation {*}$mean
      $inst setPlacementStatus PLACED
    }
  }
}

# A hit flop serves one pair, so it joins that pair's channel region.
for {set pair 0} {$pair < 4} {incr pair} {
  set group [[$block findInst eco_delimiter_entry_[expr {2 * $pair}]_0_0] getGroup]
  if {$group ne "NULL"} {
    $group addInst $hit_flop($pair)
  }
}

set flops {}
foreach inst $new_instances {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set clock_flops {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [lsearch -exact $flops $inst] >= 0} {
    continue
  }
  set net [$clock getNet]
  if {$net ne "NULL" && [regexp {^clknet_leaf_[0-9]+_core_clk$} [$net getName]]} {
    lappend clock_flops $inst
  }
}

# Flops join the chains in pairs, so that every chain keeps its inversion
# (each SDFH inverts), and each pair goes to the nearest chain among the
# shortest ones.
set scan_log {}
foreach {first second} $flops {
  set here [location $first]
  set shortest [tcl::mathfunc::min {*}[lrange $chain_lengths 0 [expr {$core_chains - 1}]]]
  set best {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] > $shortest + 1} {
      continue
    }
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set d [distance $here [location [lindex $members $position]]]
      if {$best eq {} || $d < $best_distance} {
        set best [list $chain $position]
        set best_distance $d
      }
    }
  }
  lassign $best chain position
  foreach flop [list $first $second] {
    set members [lindex $chains $chain]
    set before [lindex $members $position]
    set after [lindex $members [expr {$position + 1}]]
    set after_input [$after findITerm SI]
    set link [$after_input getNet]
    $after_input disconnect
    [$flop findITerm SI] connect $link
    $after_input connect [[$flop findITerm QN] getNet]
    touch $link
    set enable_net [[$before findITerm SE] getNet]
    [$flop findITerm SE] connect $enable_net
    touch $enable_net
    lset chains $chain [linsert $members [expr {$position + 1}] $flop]
    lappend scan_log "[$flop getName] chain $chain after [$before getName]"
    incr position
  }
  lset chain_lengths $chain [llength [lindex $chains $chain]]
}

# Clock: the nearest ungated core_clk leaf
foreach flop $flops {
  set here [location $flop]
  set best {}
  foreach other $clock_flops {
    set d [distance $here [location $other]]
    if {$best eq {} || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock_net
  touch $clock_net
}
set chain_lengths {}
foreach members $chains {
  lappend chain_lengths [llength $members]
}
puts "ECO chains after: $chain_lengths"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_instances $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# TIMING REPAIR
# Only new buffers and new cells may change: the base cells are kept.
estimate_parasitics -global_routing
foreach inst [$block getInsts] {
  if {[dict exists $base_instances [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $touched_nets $net] < 0 && ![string match eco_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
report_worst_slack -max > $out/timing_placed.rpt
report_worst_slack -min >> $out/timing_placed.rpt
report_checks -path_delay max -through [get_nets eco_delimiter_*] -format full_clock_expanded >> $out/timing_placed.rpt

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_instances [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_gate_cloning -skip_pin_swap -skip_last_gasp
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_gate_cloning -skip_pin_swap -skip_last_gasp
set_dont_use $delay_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ROUTING
set_thread_count $::env(ECO_THREADS)
detailed_route -output_drc $out/route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULTS
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $base_instances $name]} {
    incr added
    continue
  }
  lassign [dict get $base_instances $name] place master
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$place ne [$inst getLocation]} {
    incr moved
  }
}
set summary [open $out/summary.txt w]
puts $summary "cells_added $added"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "chains [join $chain_lengths { }]"
set lengths [open $out/chains.txt w]
set chain 0
foreach length $chain_lengths {
  puts $lengths "$chain $length"
  incr chain
}
close $lengths
puts $summary [join $scan_log "\n"]
close $summary

write_db $out/final.odb
write_def $out/final.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $out/final.v -remove_cells $physical_only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
read_spef $out/final.spef
report_worst_slack -max > $out/timing_after.rpt
report_worst_slack -min >> $out/timing_after.rpt
report_tns >> $out/timing_after.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $out/timing_after.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $out/timing_after.rpt
