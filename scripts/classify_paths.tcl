# SETUP ENDS BY CAUSE
# Every core_clk end that misses setup at the slow corner, with its worst
# path, sorted into the classes of the plan's speed grade section by the
# names of its start and end.
foreach liberty $::env(CLASSIFY_LIBS) {
  read_liberty $liberty
}
read_db $::env(CLASSIFY_ODB)
source $::env(SDC_HELPERS)
if {$::env(CLASSIFY_STAGE) ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLASSIFY_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLASSIFY_STAGE) eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

set level $::env(CLASSIFY_LEVEL)
proc classify {level start end} {
  set start_port [expr {[string first / $start] < 0}]
  set end_port [expr {[string first / $end] < 0}]
  switch $level {
    hamal_lane {
      if {[string match *u_table.u_macro/addr_in* $end]} { return "walker loop" }
      if {[string match */u_macro/* $end]} { return "SRAM inputs" }
      if {$start_port || $end_port} { return "partition ports" }
    }
    hamal_composer {
      if {[regexp {u_compose[._]|\.compose_} $end]} { return "composition" }
      if {[string match */u_macro/* $end]} { return "SRAM inputs" }
      if {$start_port || $end_port} { return "partition ports" }
    }
    hamal_sfm {
      set start_block [regexp {^u_(lane[0-3]|composer)/} $start]
      set end_block [regexp {^u_(lane[0-3]|composer)/} $end]
      if {[regexp {^u_lane[0-3]/map_} $start] && [regexp {^u_composer/lane[0-3]_map_} $end]} { return "map wires" }
      if {[regexp {^u_composer/lane[0-3]_map_ready} $start] && [regexp {^u_lane[0-3]/map_ready} $end]} { return "map wires" }
      if {$start_block && $end_block} { return "crossings" }
      if {$start_block || $end_block} { return "crossings" }
      if {$start_port || $end_port} { return "top ports" }
    }
  }
  return "internal"
}

set counts [dict create]
set worst [dict create]
set examples [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
foreach path $paths {
  set slack [expr {[get_property $path slack] * 1.0}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set class [classify $level $start $end]
  dict incr counts $class
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set examples $class "$start -> $end"
  }
}

set out [open $::env(CLASSIFY_REPORT) w]
puts $out [format "%-16s %6s %10s  %s" class ends "worst ps" "worst path"]
foreach class [lsort [dict keys $counts]] {
  puts $out [format "%-16s %6d %10.1f  %s" $class [dict get $counts $class] [dict get $worst $class] [dict get $examples $class]]
}
puts $out "total [llength $paths] failing ends at SS after $::env(CLASSIFY_STAGE)"
close $out
