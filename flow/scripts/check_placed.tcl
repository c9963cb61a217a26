# CONSTRAINTS
# Any register or port without a constraint stops the flow. An endpoint that is
# reached only from input ports bounded by set_max_delay (raw resets, tied
# straps) is timed by that bound alone and passes, and so do the scan outputs
# until the chains are stitched.
set bounded_ports {}
set sdc_file [open $::env(RESULTS_DIR)/1_2_yosys.sdc]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_max_delay\s.*-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> patterns]} {
    foreach port [get_ports $patterns] {
      lappend bounded_ports [get_full_name $port]
    }
  }
}
close $sdc_file

set setup_report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops \
  > $setup_report
set report_file [open $setup_report]
set setup_lines [split [string trim [read $report_file]] "\n"]
close $report_file

set gaps {}
set in_endpoints 0
foreach line $setup_lines {
  # library messages that linking a new cell kind prints into the report
  if {[regexp {^\[WARNING STA-1122\]} $line]} {
    continue
  }
  if {[regexp {^Warning:} $line]} {
    set in_endpoints [regexp {unconstrained endpoint} $line]
    lappend gaps $line
    continue
  }
  set name [string trim $line]
  if {$in_endpoints && [string match $::env(UNSTITCHED_SCAN_PORTS) $name]} {
    continue
  }
  if {$in_endpoints && $name ne ""} {
    set excused 1
    foreach start [get_fanin -to [get_pins -quiet $name] -startpoints_only] {
      if {[get_full_name $start] ni $bounded_ports} {
        set excused 0
      }
    }
    if {$excused && [llength [get_pins -quiet $name]] > 0} {
      continue
    }
  }
  lappend gaps $line
}
set gaps [lsearch -all -inline -not -regexp $gaps {^Warning: There (is|are) [0-9]+ unconstrained}]
if {[llength $gaps] > 0} {
  puts [join $gaps "\n"]
  utl::error FLW 940 "check_setup found gaps in the constraints, see $setup_report"
}
utl::info FLW 942 "every endpoint is constrained ([llength $bounded_ports] ports bounded by set_max_delay alone)"

# SUPPLIES
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  utl::error FLW 941 "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# MACROS
source $::env(HAMAL_SCRIPTS)/check_macros.tcl

# CHANNEL BLOCKAGES
source $::env(HAMAL_SCRIPTS)/channel_soften.tcl
