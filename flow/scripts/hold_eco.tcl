# HOLD AFTER ROUTING
# The routed clock tree took up to 25 ps more hold slack on some port paths
# than the estimates after the tree and at global routing allowed for. Ends
# under ROUTE_HOLD_ECO_MARGIN on the routed layout's own extraction therefore
# get hold cells here. Every routed cell keeps its place and size.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/6_hold_eco.spef
write_spef $eco_spef
read_spef $eco_spef

# The port budgets count from the register nearest the registers' mean clock
# arrival, which the constraints pick as they are read. Read above, before
# any parasitics, they can pick one whose routed arrival at FF lies 6 ps
# from the mean, and repair then pads every input path by that much. With
# HOLD_ECO_REFERENCE_EXTRACTED they are read again on the extraction, and the
# parasitics after them, since the port loads they set need it.
if {[info exists ::env(HOLD_ECO_REFERENCE_EXTRACTED)] && $::env(HOLD_ECO_REFERENCE_EXTRACTED)} {
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  read_spef $eco_spef
}

# The margin is taken as extra hold uncertainty, since a repair margin of 0
# or more also pads ends that already meet it.
set_clock_uncertainty -hold [expr {8 + $::env(ROUTE_HOLD_ECO_MARGIN)}] [all_clocks]

# INTERNAL ENDS
# A large margin serves the ends that ports or partitions feed, whose
# reference moves between the level alone and flat timing. A register whose
# data and scan inputs come only from this level's own registers is timed
# the same way in both, so with HOLD_ECO_INTERNAL_MARGIN its clock pin gets
# that smaller margin. The scan enable, held by case analysis at sign-off,
# and the test mode are left out of the sources.
set internal_clock_pins {}
if {[info exists ::env(HOLD_ECO_INTERNAL_MARGIN)] && $::env(HOLD_ECO_INTERNAL_MARGIN) ne ""} {
  set sources {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_en* [get_full_name $port]] && ![string match test_mode* [get_full_name $port]]} {
      lappend sources $port
    }
  }
  set blocks [get_cells -quiet -filter "ref_name =~ hamal_*"]
  if {$blocks ne ""} {
    foreach pin [get_pins -of_objects $blocks -filter "direction == output"] {
      lappend sources $pin
    }
  }
  set boundary [dict create]
  foreach end [get_fanout -from $sources -endpoints_only -flat] {
    if {[get_property $end is_port]} {
      continue
    }
    dict set boundary [get_full_name [get_cells -of_objects $end]] 1
  }
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $boundary [get_full_name $cell]]
        && ![string match hamal_* [get_property $cell ref_name]]} {
      lappend internal_clock_pins $pin
    }
  }
  utl::info FLW 1042 "[llength $internal_clock_pins] registers fed by this level's registers alone keep $::env(HOLD_ECO_INTERNAL_MARGIN) ps, [dict size $boundary] cells fed across the boundary keep $::env(ROUTE_HOLD_ECO_MARGIN) ps"
  set_clock_uncertainty -hold [expr {8 + $::env(HOLD_ECO_INTERNAL_MARGIN)}] $internal_clock_pins
}
set report $::env(REPORTS_DIR)/6_hold_eco.rpt
report_worst_slack -min > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report

set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] 1
}
remove_fillers
set_routing_layers -clock $::env(HOLD_ECO_CLOCK_LAYERS)
set_routing_layers -signal $::env(HOLD_ECO_SIGNAL_LAYERS)
global_route -start_incremental

set locked {}
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set kept [$inst getName] 1
  }
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set delay_cells [get_lib_cells $::env(HOLD_ECO_DELAY_CELLS)]
unset_dont_use $delay_cells
# the hold cell choice of the tree stage
if {[info exists ::env(HOLD_EXCLUDED_CELLS)]} {
  set_dont_use [get_lib_cells -quiet $::env(HOLD_EXCLUDED_CELLS)]
}
repair_timing -hold -hold_margin -0.01 -setup_margin $::env(HOLD_ECO_SETUP_MARGIN) \
  -skip_gate_cloning -skip_pin_swap -skip_last_gasp
# An end whose whole repair to the margin would take its setup below
# HOLD_ECO_SETUP_MARGIN is left as it is. With HOLD_ECO_SECOND_MARGIN such
# ends are repaired again towards that smaller margin, which their setup can
# pay for.
if {[info exists ::env(HOLD_ECO_SECOND_MARGIN)] && $::env(HOLD_ECO_SECOND_MARGIN) ne ""} {
  set_clock_uncertainty -hold [expr {8 + $::env(HOLD_ECO_SECOND_MARGIN)}] [all_clocks]
  if {[llength $internal_clock_pins] > 0
      && $::env(HOLD_ECO_INTERNAL_MARGIN) < $::env(HOLD_ECO_SECOND_MARGIN)} {
    set_clock_uncertainty -hold [expr {8 + $::env(HOLD_ECO_INTERNAL_MARGIN)}] $internal_clock_pins
  }
  report_worst_slack -min >> $report
  repair_timing -hold -hold_margin -0.01 -setup_margin $::env(HOLD_ECO_SETUP_MARGIN) \
    -skip_gate_cloning -skip_pin_swap -skip_last_gasp
}
set_dont_use $delay_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added {}
set touched {}
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]]} {
    $inst setDoNotTouch 0
  }
  if {![dict exists $routed [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 1040 "[llength $added] hold cells added after routing, [dict size $touched] nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/6_hold_eco_drc.rpt -verbose 1
filler_placement $::env(HOLD_ECO_FILL_CELLS)
global_connect
check_placement

read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SETUP_ECO_PASSES)] && $::env(SETUP_ECO_PASSES) > 0} {
  source $::env(HAMAL_SCRIPTS)/setup_eco.tcl
}
