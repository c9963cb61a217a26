# SETUP MARGIN FROM THE TREE ON
# A grade may aim repair lower from here on than at the floorplan, where the
# margin also shapes the placement.
if {[info exists ::env(TREE_SETUP_SLACK_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_SLACK_MARGIN)
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# SRAM BRANCH
source $::env(HAMAL_SCRIPTS)/report_clocks.tcl
source $::env(HAMAL_SCRIPTS)/sram_branch.tcl
report_clocks 4_tree

# LATE CLOCKS
# A gate or register that a ready input reaches checks it against its own
# clock, which may arrive well ahead of the port budgets' reference. Where the
# paths out of it have setup to spare, buffers ahead of its clock pin move it
# later. Each entry is PATTERN:BUFFERS, and a gate's pattern covers its copies.
# PATTERN:BUFFERS:PIN names another clock pin, such as a partition's.
if {[info exists ::env(LATE_CLOCK_CELLS)] && $::env(LATE_CLOCK_CELLS) ne ""} {
  set late_cells 0
  foreach entry $::env(LATE_CLOCK_CELLS) {
    lassign [split $entry :] pattern count pin_name
    if {$pin_name eq ""} {
      set pin_name CLK
    }
    foreach cell [get_cells $pattern] {
      set load [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$pin_name eq "CLK"} {
        set place [$inst getLocation]
      } else {
        # a partition's clock pin: the buffers stand at the pin
        set box [[$inst findITerm $pin_name] getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      set location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]]
      for {set step 0} {$step < $count} {incr step} {
        set buffer [insert_buffer -buffer_cell $::env(LATE_CLOCK_BUFFER) -load_pins $load -location $location \
          -buffer_name late_clock_buffer -net_name late_clock]
        set load [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"]
      }
      incr late_cells
    }
  }
  utl::info FLW 1032 "$late_cells gates and registers clocked later by $::env(LATE_CLOCK_BUFFER) buffers"
  estimate_parasitics -placement
}

# SETUP AND HOLD
# The scan enable is left free from here on, so that the shift paths from
# each QN to the next SI get hold repair with the rest. The sign-off modes
# hold it again.
unset_case_analysis [get_ports scan_en]

# PORT DRIVERS
# The buffers at the output ports drive the top's longest wires. With a hold
# budget at the outputs, repair left them weak (BUFx2 where release 1.0 had
# BUFx3), which cost the top a repeater on many map wires. They are set to
# PORT_DRIVER_CELL and kept from repair, so any hold cell goes ahead of them.
set driver_master [[ord::get_db] findMaster $::env(PORT_DRIVER_CELL)]
set port_drivers {}
foreach port [get_ports -filter "direction == output"] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $driver_master
      lappend port_drivers [get_cells -of_objects $pin]
    }
  }
}
set_dont_touch $port_drivers
utl::info FLW 1030 "[llength $port_drivers] output port buffers set to $::env(PORT_DRIVER_CELL) and kept from repair"

# SPARE FLOPS
# The tree now clocks them, so they join the other spares in being kept.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
utl::info FLW 1031 "$spare_flops spare flops kept from repair"
repair_timing_helper -setup

# Delay cells are freed for hold alone, so that SRAM inputs driven straight
# from a register get one cell instead of a chain of buffers.
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# HOLD CELL CHOICE
# A hold cell is paid at the slow corner for the delay that it gives at the
# fast one. HOLD_EXCLUDED_CELLS keeps the cells that cost most there for
# their fast delay out of hold repair.
set excluded_cells {}
if {[info exists ::env(HOLD_EXCLUDED_CELLS)]} {
  foreach cell [get_lib_cells -quiet $::env(HOLD_EXCLUDED_CELLS)] {
    if {![get_property $cell dont_use]} {
      lappend excluded_cells $cell
    }
  }
}
unset_dont_use $delay_cells
if {[info exists ::env(HOLD_EXCLUDED_CELLS)]} {
  set_dont_use [get_lib_cells -quiet $::env(HOLD_EXCLUDED_CELLS)]
}

# PORT HOLD AFTER ROUTING
# The ports named by HOLD_AFTER_ROUTE_PORTS get their hold cells after
# routing alone. Their need moves by up to 10 ps at the fast corner from the
# tree's estimate to the routed layout, and cells added at both stages pad
# most of them past it. Their nets, up to the register behind the input
# buffer, are kept from hold repair here.
set held_nets {}
if {[info exists ::env(HOLD_AFTER_ROUTE_PORTS)]} {
  foreach port [get_ports -quiet $::env(HOLD_AFTER_ROUTE_PORTS)] {
    set nets [get_nets -quiet -of_objects $port]
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    foreach net $nets {
      set db_net [[ord::get_db_block] findNet [get_full_name $net]]
      if {$db_net ne "NULL" && ![$db_net isDoNotTouch]} {
        $db_net setDoNotTouch 1
        lappend held_nets $db_net
      }
    }
  }
}

# Hold cells kept from later repair, where KEEP_HOLD_CELLS is set: setup
# repair on the global routes otherwise took them out or made them faster,
# which hold repair then paid for again with more cells.
set keep_hold [expr {[info exists ::env(KEEP_HOLD_CELLS)] && $::env(KEEP_HOLD_CELLS)}]
set before_hold {}
if {$keep_hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before_hold [$inst getName] 1
  }
}
repair_timing_helper -hold
set_dont_use $delay_cells
if {[llength $excluded_cells]} {
  unset_dont_use $excluded_cells
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
if {$keep_hold} {
  set kept_hold 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept_hold
    }
  }
  utl::info FLW 1033 "$kept_hold hold cells kept from later repair"
}

# CLOCK BUFFER SPACING
# With CLOCK_BUFFER_PADDING (sites on each side), the tree's buffers are
# legalized apart from each other and their neighbours, so that no cluster of
# them draws its current from a few rail segments.
if {[info exists ::env(CLOCK_BUFFER_PADDING)] && $::env(CLOCK_BUFFER_PADDING) > 0} {
  set padded_masters [get_lib_cells $::env(CLOCK_BUFFER_PADDING_MASTERS)]
  set_placement_padding -masters $padded_masters -left $::env(CLOCK_BUFFER_PADDING) -right $::env(CLOCK_BUFFER_PADDING)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clocks 4_cts

set report $::env(REPORTS_DIR)/4_cts_paths.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay min -fields {slew cap} -digits 1 >> $report
utl::info FLW 1011 "tree timing in $report"
