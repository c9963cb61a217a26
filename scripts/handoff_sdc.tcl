# LIBRARIES AND LAYOUT
# The port budgets count from the register nearest the mean clock arrival,
# and that register differs from corner to corner. Each session therefore
# loads one corner, with the sign-off's parasitics of that corner, on the
# handed-off netlist.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS AFTER THE TREE
source $::env(SDC_HELPERS)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# WRITE
# The written file keeps the reference pins. A timer that reads it takes each
# pin's latency at the corner it loads, as sign-off did.
set output $::env(HANDOFF_OUT)
write_sdc -no_timestamp -digits 6 $output

# A port delay without a reference pin was read before the tree, and would
# count from the ideal clock edge.
set file [open $output]
set text [read $file]
close $file
set delays 0
set unreferenced {}
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  incr delays
  if {![string match {*-reference_pin*} $line]} {
    lappend unreferenced $line
  }
}
if {$delays == 0 || [llength $unreferenced]} {
  file delete $output
  error "$delays port delays, [llength $unreferenced] without a reference pin: [lrange $unreferenced 0 2]"
}
puts "handoff_sdc: $delays port delays written to $output"
