# SETUP AFTER ROUTING
# Ends under SETUP_ECO_TARGET ps of setup on the routed layout's extraction,
# which reads up to 4 ps above the sign-off's, get faster threshold flavours
# of the cells on their worst paths, SETUP_ECO_END_PATHS paths an end. A
# flavour keeps the footprint and pins, so no wire changes. A swap stays only
# where the worked path gains, the end's worst path loses nothing, and hold
# through the cell keeps SETUP_ECO_HOLD_MARGIN at the fast corner. Judging the
# worked path, not the end alone, lets parallel paths of equal delay (two
# compare chains into one flop) gain one after the other. With
# SETUP_ECO_END_FLOPS set, the flop at the end of a worked path may take a
# faster flavour too (a shorter setup time), where its end gains and hold at
# its data pin and through its outputs keeps the margin.
set setup_spef $::env(RESULTS_DIR)/6_setup_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $setup_spef
read_spef $setup_spef

set faster {R L L SL}
set hold_margin $::env(SETUP_ECO_HOLD_MARGIN)
set target $::env(SETUP_ECO_TARGET)
set end_paths [expr {[info exists ::env(SETUP_ECO_END_PATHS)] ? $::env(SETUP_ECO_END_PATHS) : 1}]
set end_flops [expr {[info exists ::env(SETUP_ECO_END_FLOPS)] && $::env(SETUP_ECO_END_FLOPS)}]

# a cell's faster flavour, or "" where it has none
proc setup_eco_faster {inst} {
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] || $flavour eq "SL"} {
    return ""
  }
  set next [dict get {R L L SL} $flavour]
  set cells [get_lib_cells -quiet */$stem$next]
  if {$cells eq ""} {
    return ""
  }
  return [list $master [lindex $cells 0]]
}

# the worst hold slack at a pin set, or "" where no path is timed
proc setup_eco_hold {args} {
  set paths [find_timing_paths -path_delay min {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
set swapped 0
set refused 0
for {set pass 1} {$pass <= $::env(SETUP_ECO_PASSES)} {incr pass} {
  set tried [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count $end_paths -slack_max $target]
  if {[llength $paths] == 0} {
    break
  }
  set pass_swaps 0
  foreach path $paths {
    set end [get_property $path endpoint]
    if {$end_flops && ![get_property $end is_port]} {
      set cell [get_cells -of_objects $end]
      set name [get_full_name $cell]
      set inst [[ord::get_db_block] findInst $name]
      set swap [expr {[dict exists $tried $name] ? "" : [setup_eco_faster $inst]}]
      dict set tried $name 1
      if {$swap ne "" && [regexp {^S?DFF|^SDF} [lindex $swap 0]]} {
        lassign $swap master next
        set end_before [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack]
        replace_cell $cell $next
        set end_after [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack]
        set hold_in [setup_eco_hold -to $end]
        set hold_out [setup_eco_hold -through [get_pins -of_objects $cell -filter "direction == output"]]
        if {$end_after > $end_before
            && ($hold_in eq "" || $hold_in >= $hold_margin)
            && ($hold_out eq "" || $hold_out >= $hold_margin)} {
          incr swapped
          incr pass_swaps
        } else {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          incr refused
        }
      }
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] || $flavour eq "SL"} {
        continue
      }
      set next [dict get $faster $flavour]
      if {[get_lib_cells -quiet */$stem$next] eq ""} {
        continue
      }
      set before [get_property [lindex [find_timing_paths -through $pin -to $end -path_delay max] 0] slack]
      set end_before [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack]
      replace_cell $cell [lindex [get_lib_cells */$stem$next] 0]
      set after [get_property [lindex [find_timing_paths -through $pin -to $end -path_delay max] 0] slack]
      set end_after [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack]
      set hold [find_timing_paths -through $pin -path_delay min]
      if {$after > $before && $end_after >= $end_before
          && ([llength $hold] == 0 || [get_property [lindex $hold 0] slack] >= $hold_margin)} {
        incr swapped
        incr pass_swaps
      } else {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        incr refused
      }
    }
  }
  if {$pass_swaps == 0} {
    break
  }
}
set remaining [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $target]]
utl::info FLW 1041 "setup after routing: $swapped cells to a faster flavour, $refused swaps taken back, $remaining ends still under $::env(SETUP_ECO_TARGET) ps"
