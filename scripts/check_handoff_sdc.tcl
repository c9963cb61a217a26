set report [open $::env(CHECK_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "check_handoff_sdc: $text"
}

proc need {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  return $path
}

proc figure {command side} {
  with_output_to_variable text [list $command -$side -digits 4]
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} $text - value]} {
    error "cannot read '$text' of $command"
  }
  return $value
}

# Sign-off's worst slack of this mode and corner, in ns in its facts file
proc signed_off {facts side} {
  set file [open [need $facts]]
  set text [read $file]
  close $file
  if {![regexp -line "^worst\t$side\t(-?\[0-9.\]+)\$" $text - value]} {
    error "no worst $side slack in $facts"
  }
  return [expr {$value * 1000.0}]
}

if {[catch {
  note "level $::env(CHECK_LEVEL), constraints $::env(CHECK_SDC), parasitics $::env(CHECK_SPEF)"

  # LIBRARIES AND NETLIST
  foreach lef $::env(CHECK_LEFS) {
    read_lef [need $lef]
  }
  foreach liberty $::env(CHECK_LIBS) {
    read_liberty [need $liberty]
  }
  read_verilog [need $::env(CHECK_NETLIST)]
  link_design $::env(CHECK_LEVEL)

  # CONSTRAINTS AND PARASITICS
  # Nothing but the hand-off file is read: no helper procedures, no variables.
  read_sdc [need $::env(CHECK_SDC)]
  read_spef [need $::env(CHECK_SPEF)]
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]} {
    error "cannot read the parasitic annotation: $annotation"
  }
  note "unannotated drivers $unannotated"

  # AGAINST SIGN-OFF
  set failed 0
  foreach {side check} {max setup min hold} {
    set worst [figure report_worst_slack $side]
    set reference [signed_off $::env(CHECK_FACTS) $side]
    set apart [expr {abs($worst - $reference)}]
    set verdict [expr {$apart <= $::env(CHECK_TOLERANCE) ? "same" : "DIFFERENT"}]
    note [format "%-5s worst %9.3f ps, sign-off %9.3f ps, apart %6.3f ps: %s" \
      $check $worst $reference $apart $verdict]
    if {$verdict ne "same"} {
      incr failed
    }
  }
  foreach side {max min} {
    with_output_to_variable paths [list report_checks -path_delay $side -group_path_count 5 -format end]
    puts $report $paths
  }
} error]} {
  note "FAIL $error"
  close $report
  exit 1
}

if {$failed} {
  note "FAIL worst slack differs from sign-off by more than $::env(CHECK_TOLERANCE) ps"
  close $report
  exit 1
}
note "PASS"
close $report
