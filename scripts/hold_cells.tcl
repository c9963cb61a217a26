# LIBRARIES, NETLIST AND CONSTRAINTS
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach liberty $::env(HOLD_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(HOLD_NETLIST)
link_design $::env(HOLD_LEVEL)
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)

# WORST HOLD PATH THROUGH EACH HOLD CELL
# One line a cell: the path's first and last pin, its hold slack and the delay
# of all hold cells on it, in ps.
set out [open $::env(HOLD_OUT) w]
set cells [get_cells -quiet $::env(HOLD_PATTERN)]
if {![llength $cells]} {
  error "no cell matches $::env(HOLD_PATTERN)"
}
foreach cell $cells {
  set name [get_full_name $cell]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  with_output_to_variable text [list report_checks -path_delay min -through $output -format full -digits 3]
  set pins {}
  set hold_delay 0.0
  foreach line [split $text \n] {
    if {[string match {*data arrival time*} $line]} {
      break
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\(} $line - delay pin]} {
      lappend pins $pin
      if {[string match $::env(HOLD_PATTERN) [file dirname $pin]]} {
        set hold_delay [expr {$hold_delay + $delay}]
      }
    }
  }
  if {![regexp {(-?[0-9.]+)\s+slack} $text - slack] || [llength $pins] < 2} {
    puts $out "$name\tunconstrained"
    continue
  }
  puts $out [join [list $name [lindex $pins 0] [lindex $pins end] $slack $hold_delay] \t]
}
close $out
puts "hold_cells: [llength $cells] cells written to $::env(HOLD_OUT)"
