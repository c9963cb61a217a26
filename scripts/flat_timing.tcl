set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set build $::env(FLAT_BUILD)
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : {}}]
set report [open $::env(FLAT_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "flat_timing: $text"
}

proc need {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  return $path
}

# Each level's parasitics are its sign-off run's extraction of the corner,
# which the hand-off carries too. The flow's own extraction put up to 13 ps
# more on the composer's worst path, so the flat view read less margin than
# the partition was signed off with.
proc parasitics {level corner} {
  return [need $::env(FLAT_SIGNOFF)/$level$::env(FLAT_SIGNOFF_SUFFIX)/parasitics/$corner.spef]
}

# PARTITION EXCEPTIONS
# A partition's exceptions name its own cells, and the top's constraints cannot
# reach them. Each partition SDC is therefore run in a separate interpreter that
# records its exceptions, which are then applied inside every instance.
# Clocks, port delays, drivers, loads and case analysis are the top's. An
# exception on a partition port joins the top's exception of the same kind that
# ends or starts at that pin, with the two budgets added, and otherwise gives
# way to the real path at the top.
proc read_exceptions {sdc {lenient 0}} {
  set reader [interp create]
  $reader eval [list set lenient $lenient]
  $reader eval {
    set exceptions {}
    proc object {kind arguments} {
      foreach argument $arguments {
        if {[string match -* $argument]} {
          error "option $argument of get_$kind"
        }
      }
      list ::object $kind [concat {*}$arguments]
    }
    proc get_ports {args} { object ports $args }
    proc get_pins {args} { object pins $args }
    proc get_cells {args} { object cells $args }
    proc get_clocks {args} { object clocks $args }
    proc get_lib_cells {args} { object lib_cells $args }
    proc all_inputs {args} { list ::object ports * }
    proc all_outputs {args} { list ::object ports * }
    proc all_clocks {args} { list ::object clocks * }
    proc at_mean_arrival {clock} { list -clock $clock }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_timing_derate set_disable_timing} {
      proc $command {args} "lappend ::exceptions \[list $command \$args\]"
    }
    foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
                     set_input_delay set_output_delay set_input_transition set_propagated_clock
                     set_max_transition set_max_capacitance set_max_fanout source} {
      proc $command {args} {}
    }
    if {$lenient} {
      proc unknown {args} {}
    } else {
      proc unknown {args} { error "cannot apply [lindex $args 0] inside a partition" }
    }
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  $reader eval $text
  set exceptions [$reader eval {set exceptions}]
  interp delete $reader
  return $exceptions
}

# An exception's value, options and objects by the side they stand on
proc split_exception {arguments} {
  set value {}
  set options {}
  set objects {}
  set side {}
  foreach argument $arguments {
    if {[lindex $argument 0] eq "::object"} {
      lappend objects $side [lrange $argument 1 2]
    } elseif {$argument in {-from -to -through}} {
      set side $argument
    } elseif {[string is double -strict $argument]} {
      set value $argument
    } else {
      lappend options $argument
    }
  }
  return [list $value [lsort $options] $objects]
}

proc compose_boundary {command arguments instance top_exceptions} {
  lassign [split_exception $arguments] value options objects
  if {[llength $objects] != 2 || [lindex $objects 1 0] ne "ports" || [lindex $objects 0] ni {-from -to}} {
    return 0
  }
  set port_side [lindex $objects 0]
  set facing [expr {$port_side eq "-from" ? "-to" : "-from"}]
  set pins [get_pins -quiet [lmap pattern [lindex $objects 1 1] { string cat $instance / $pattern }]]
  set applied 0
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach exception $top_exceptions {
      lassign $exception top_command top_arguments
      lassign [split_exception $top_arguments] top_value top_options top_objects
      if {$top_command ne $command || $top_options ne $options || [llength $top_objects] != 4} {
        continue
      }
      if {![dict exists $top_objects $port_side] || ![dict exists $top_objects $facing]} {
        continue
      }
      lassign [dict get $top_objects $facing] near_kind near_patterns
      lassign [dict get $top_objects $port_side] far_kind far_patterns
      if {$near_kind ne "pins" || $far_kind ne "clocks"} {
        continue
      }
      set matched 0
      foreach pattern $near_patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      set words $options
      if {$value ne ""} {
        set words [linsert $words 0 [expr {$value + $top_value}]]
      }
      lappend words $port_side [get_clocks $far_patterns] -through $pin
      $command {*}$words
      note "joined at $name: $command [lrange $words 0 end-4] $port_side $far_patterns -through $name"
      incr applied
    }
  }
  return $applied
}

proc apply_exceptions {exceptions instance {top_exceptions {}}} {
  set applied 0
  foreach exception $exceptions {
    lassign $exception command arguments
    set words {}
    set objects 0
    set boundary 0
    foreach argument $arguments {
      if {[lindex $argument 0] ne "::object"} {
        lappend words $argument
        continue
      }
      lassign $argument - kind patterns
      incr objects
      switch $kind {
        ports { set boundary 1 }
        clocks { lappend words [get_clocks $patterns] }
        lib_cells { lappend words [get_lib_cells $patterns] }
        cells {
          set cells [get_cells [lmap pattern $patterns { string cat $instance / $pattern }]]
          if {![llength $cells]} {
            error "$command on $patterns matches nothing in $instance"
          }
          lappend words $cells
        }
      }
    }
    if {$boundary} {
      incr applied [compose_boundary $command $arguments $instance $top_exceptions]
      continue
    }
    # Derates without objects are the top's, like the other global settings.
    if {!$objects} {
      continue
    }
    $command {*}$words
    incr applied
  }
  return $applied
}

# SLACK
proc figure {command side} {
  with_output_to_variable text [list $command -$side -digits 2]
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} $text - value]} {
    error "cannot read '$text' of $command"
  }
  return $value
}

if {[catch {
  note "level $level, mode $mode, corner $corner"

  # LIBRARIES
  foreach lef $::env(FLAT_LEFS) {
    read_lef [need $lef]
  }
  foreach liberty $::env(FLAT_LIBS) {
    read_liberty [need $liberty]
  }

  # NETLISTS
  foreach partition $partitions {
    read_verilog [need $build/$partition/final/final.v]
  }
  read_verilog [need $build/$level/final/final.v]
  link_design -hier $level
  note "netlists [join [lmap name [concat $partitions $level] { string cat $build/$name/final/final.v }] {, }]"

  # PARASITICS
  set spef [parasitics $level $corner]
  read_spef $spef
  note "parasitics $level: $spef"
  set instances {}
  foreach partition $partitions {
    set spef [parasitics $partition $corner]
    # Linking keeps the hierarchy and names each further copy's module after
    # its instance (hamal_lane_u_lane1).
    set copies {}
    foreach cell [get_cells -filter "ref_name =~ $partition*" *] {
      set name [get_full_name $cell]
      if {[get_property $cell ref_name] in [list $partition ${partition}_$name]} {
        lappend copies $name
      }
    }
    if {![llength $copies]} {
      error "no instance of $partition in $level"
    }
    foreach instance $copies {
      read_spef -path $instance $spef
      lappend instances $partition $instance
      note "parasitics $instance: $spef"
    }
  }

  # Outputs left open (the carry of an adder, say) have no wire and count as
  # unannotated, so only drivers with a load are held against the SPEF.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers.*Found \d+ partially unannotated drivers} $annotation]} {
    error "cannot read the parasitic annotation: $annotation"
  }
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] drivers without parasitics: [lrange $bare 0 9]"
  }

  # CONSTRAINTS
  # Port budgets count from the built tree, so the SDC is read after the parasitics.
  set ::clock_tree_built 1
  set sdc [need $::env(FLAT_SDC_DIR)/$level.$mode.sdc]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  note "constraints $sdc"
  set top_exceptions [read_exceptions $sdc 1]
  foreach {partition instance} $instances {
    set sdc [need $::env(FLAT_SDC_DIR)/$partition.$mode.sdc]
    set count [apply_exceptions [read_exceptions $sdc] $instance $top_exceptions]
    note "exceptions in $instance: $count from $sdc"
  }

  # FLAT_EXTRA names a script that reads more from the same session, such as
  # the boundary figures of the hold budgets.
  if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
    source [need $::env(FLAT_EXTRA)]
  }

  # RESULTS
  set failed 0
  foreach {side check} {max setup min hold} {
    set worst [figure report_worst_slack $side]
    set total [figure report_tns $side]
    note [format "%-5s WNS %9.2f ps  TNS %10.2f ps" $check $worst $total]
    if {$worst < 0} {
      incr failed
    }
  }
  foreach side {max min} {
    with_output_to_variable paths [list report_checks -path_delay $side -group_path_count 10 -format end]
    puts $report $paths
  }
} error]} {
  note "FAIL $error"
  close $report
  exit 1
}

if {$failed} {
  note "FAIL negative slack in $mode at $corner"
  close $report
  exit 1
}
note "PASS"
close $report
