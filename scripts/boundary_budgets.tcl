# BOUNDARY FIGURES FOR THE HOLD BUDGETS
# Sourced by flat_timing.tcl (FLAT_EXTRA) once the flat design, its parasitics
# and the top's constraints are read. For every pin of every partition instance
# it writes one line to BOUNDARY_OUT:
#
#   instance pin direction clock arrival_ps reference_ps origin origin_arrival_ps
#
# arrival_ps is the earliest data arrival at the instance's pin, reference_ps the mean clock arrival at the instance's registers, both from
# the clock edge at the top's clock port. For an input, origin names where the
# data comes from at the top, walking back through single-input cells (the
# top's repeaters and delay cells): INSTANCE/PIN of another partition, a top
# cell, or a port. Times are the early corner's when the session is FF.
# Per clock and owner (each instance and the top itself) BOUNDARY_CLOCKS gets
# the count, least, mean and greatest register clock arrival.

proc boundary_arrival {pin} {
  # earliest data arrival in ps at a leaf pin, per clock: {clock ps ...}
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\s*\((\S+) ([\^v])\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line - clock edge rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$edge ne "^"} {
      continue
    }
    set values {}
    foreach value [list $rise_early $fall_early] {
      if {[string is double -strict $value]} {
        lappend values $value
      }
    }
    if {![llength $values]} {
      continue
    }
    set ps [tcl::mathfunc::min {*}$values]
    if {![dict exists $found $clock] || $ps < [dict get $found $clock]} {
      dict set found $clock $ps
    }
  }
  return $found
}

proc boundary_owner {name} {
  foreach {partition instance} $::instances {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return top
}

# REGISTER CLOCK ARRIVALS
# As the sign-off command's port budgets count them: the registers that a
# rising edge clocks, midway between early and late, macros and clock gates
# left out.
set clock_sums {}
foreach clock [list core_clk ring_clk] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text - early late]} continue
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set ps [expr {($early + $late) / 2}]
    set owner [boundary_owner [get_full_name $pin]]
    dict lappend clock_sums [list $clock $owner] $ps
  }
}
set clock_out [open $::env(BOUNDARY_CLOCKS) w]
set reference {}
dict for {key values} $clock_sums {
  lassign $key clock owner
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set reference $clock $owner $mean
  puts $clock_out [format "%s %s %d %.2f %.2f %.2f" $clock $owner [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
close $clock_out
note "register clock arrivals in $::env(BOUNDARY_CLOCKS)"

# ORIGIN OF AN INPUT AT THE TOP
proc boundary_driver {net} {
  # the pin that drives a net at its own level: a cell's output, another
  # instance's output pin, or a port
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [list pin $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    return [list port $port]
  }
  return {}
}

proc boundary_origin {found} {
  for {set step 0} {$step < 64} {incr step} {
    if {![llength $found]} {
      return {none {}}
    }
    lassign $found kind driver
    if {$kind eq "port"} {
      return [list "port:[get_full_name $driver]" {}]
    }
    set name [get_full_name $driver]
    set owner [boundary_owner $name]
    if {$owner ne "top"} {
      return [list $name $driver]
    }
    set cell [$driver instance]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return [list "top:[get_property $cell ref_name]:[get_full_name $cell]" $driver]
    }
    set found [boundary_driver [get_nets -of_objects $inputs]]
  }
  return {loop {}}
}

set out [open $::env(BOUNDARY_OUT) w]
set lines 0
foreach {partition instance} $instances {
  foreach hier_pin [get_pins -quiet $instance/*] {
    set pin_name [string range [get_full_name $hier_pin] [string length $instance/] end]
    set direction [get_property $hier_pin direction]
    # A pin held by case analysis (STA-0130, the scan enable in a mode) or
    # left open outside (STA-0132) has no arrival; its line names the message.
    set unread {}
    if {[catch {boundary_arrival $hier_pin} arrivals]} {
      if {![regexp {STA-013[02]} $arrivals unread]} {
        error "report_arrival on [get_full_name $hier_pin]: $arrivals"
      }
      set arrivals {}
    }
    set origin -
    set origin_pin {}
    if {$direction eq "input"} {
      set net [get_nets -quiet -of_objects $hier_pin]
      if {[llength $net]} {
        lassign [boundary_origin [boundary_driver $net]] origin origin_pin
      }
    }
    if {![dict size $arrivals]} {
      puts $out "$instance $pin_name $direction - - - [expr {$unread ne {} ? $unread : $origin}] -"
      incr lines
      continue
    }
    dict for {clock ps} $arrivals {
      set ref [expr {[dict exists $reference $clock $instance] ? [format %.2f [dict get $reference $clock $instance]] : "-"}]
      set origin_ps -
      if {[llength $origin_pin]} {
        set origin_arrivals [boundary_arrival $origin_pin]
        if {[dict exists $origin_arrivals $clock]} {
          set origin_ps [format %.2f [dict get $origin_arrivals $clock]]
        }
      }
      puts $out [format "%s %s %s %s %.2f %s %s %s" $instance $pin_name $direction $clock $ps $ref $origin $origin_ps]
      incr lines
    }
  }
}
close $out
note "boundary pins: $lines lines in $::env(BOUNDARY_OUT)"

# REFERENCE SKEW BETWEEN THE LEVELS
# The sign-off's output check counts a sender's guarantee from its reference
# register's early arrival, and the receiver's input check counts its credit
# from its own reference early, against a capture register taken late. Across
# the hierarchy the top's tree adds its early and late spread at the
# receiver's clock pin, less the common-path credit of the tree that the two
# references share. For each ordered pair of owners this writes
#   clock sender receiver skew_ps credit_ps sender_reference receiver_reference
# where skew is sender reference early, less receiver reference early and the
# spread at its clock pin, plus that credit. The reference of an owner is its
# register nearest the mean, as the port budgets take it.
proc boundary_clock_window {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text - early late]} {
    return {}
  }
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return {}
  }
  return [list $early $late]
}

# The clock pins from a register back to the clock port, through buffers,
# clock gates and the partition's own port.
proc boundary_clock_path {pin} {
  set path {}
  for {set step 0} {$step < 200} {incr step} {
    lappend path [get_full_name $pin]
    set driver {}
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] eq [get_full_name $pin]} continue
        set direction [get_property $other direction]
        if {($direction eq "output" && ![get_property $other is_hierarchical])
            || ($direction eq "input" && [get_property $other is_hierarchical])} {
          set driver $other
        }
      }
    }
    # Inside a partition the net of a port has the port's name, and its pin
    # list leaves out the instance's own pin.
    if {![llength $driver]} {
      foreach net [get_nets -quiet -of_objects $pin] {
        set port_pin [get_pins -quiet [get_full_name $net]]
        if {[llength $port_pin] && [get_property $port_pin is_hierarchical]} {
          set driver $port_pin
        }
      }
    }
    if {![llength $driver]} {
      return $path
    }
    if {[get_property $driver is_hierarchical]} {
      lappend path [get_full_name $driver]
      set pin $driver
      continue
    }
    lappend path [get_full_name $driver]
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set next {}
    foreach input $inputs {
      if {[get_property $input is_clock]} {
        set next $input
      }
    }
    if {![llength $next]} {
      set next [lindex $inputs 0]
    }
    set pin $next
  }
  error "no clock port behind [lindex $path 0]"
}

# late less early at the last clock pin that two register clock pins share
proc boundary_common_credit {first second clock} {
  set theirs [boundary_clock_path $second]
  foreach name [boundary_clock_path $first] {
    if {$name in $theirs} {
      set window [boundary_clock_window [get_pins $name] $clock]
      if {[llength $window]} {
        return [expr {[lindex $window 1] - [lindex $window 0]}]
      }
    }
  }
  return 0.0
}

set skew_out [open $::env(BOUNDARY_SKEW) w]
foreach clock [list core_clk ring_clk] {
  set windows {}
  set owners top
  foreach {partition instance} $instances {
    lappend owners $instance
  }
  foreach owner $owners {
    if {![dict exists $reference $clock $owner]} continue
    set mean [dict get $reference $clock $owner]
    set best {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[boundary_owner [get_full_name $pin]] ne $owner} continue
      set window [boundary_clock_window $pin $clock]
      if {![llength $window]} continue
      set gap [expr {abs([tcl::mathop::+ {*}$window] / 2 - $mean)}]
      if {![llength $best] || $gap < [lindex $best 0]} {
        set best [list $gap $pin $window]
      }
    }
    if {![llength $best]} continue
    set spread 0.0
    if {$owner ne "top"} {
      set pin_window [boundary_clock_window [get_pins $owner/$clock] $clock]
      if {[llength $pin_window]} {
        set spread [expr {[lindex $pin_window 1] - [lindex $pin_window 0]}]
      }
    }
    dict set windows $owner [list {*}[lindex $best 2] $spread [get_full_name [lindex $best 1]]]
  }
  dict for {sender sent} $windows {
    dict for {receiver received} $windows {
      if {$sender eq $receiver} continue
      lassign $sent sender_early - - sender_pin
      lassign $received receiver_early - receiver_spread receiver_pin
      set credit [boundary_common_credit [get_pins $sender_pin] [get_pins $receiver_pin] $clock]
      set skew [expr {$sender_early - ($receiver_early + $receiver_spread) + $credit}]
      puts $skew_out [format "%s %s %s %.2f %.2f %s %s" $clock $sender $receiver $skew $credit $sender_pin $receiver_pin]
    }
  }
}
close $skew_out
note "reference skew between levels in $::env(BOUNDARY_SKEW)"
