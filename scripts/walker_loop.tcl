# WALKER LOOP SLACK
# Worst setup slack at the SS corner into the walkers' SRAM address pins, for
# the base lane and for the delimiter revision's lane. The base must keep the
# plan's reserve, and the revision may spend no more than that reserve.
set reserve $::env(LOOP_RESERVE)
foreach lef $::env(LOOP_LEFS) {
  read_lef $lef
}
foreach liberty $::env(LOOP_LIBS) {
  read_liberty $liberty
}

read_def $::env(LOOP_DEF)
source $::env(SDC_HELPERS)
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LOOP_SPEF)

set pins [get_pins -hierarchical *u_table.u_macro/addr_in*]
if {[llength $pins] != 64} {
  error "[llength $pins] SRAM address pins found, 64 expected"
}
set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
set slack [expr {[get_property $path slack] * 1.0}]
set line [format "%-8s %7.1f ps  %s -> %s" $::env(LOOP_ROLE) $slack \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

# The base run keeps its slack for the run of the change, which judges both.
if {$::env(LOOP_ROLE) eq "base"} {
  set report [open $::env(LOOP_REPORT) w]
  puts $report $line
  close $report
  exit
}
set report [open $::env(LOOP_REPORT) r]
set base_line [gets $report]
close $report
if {![regexp {^base\s+(-?[0-9.]+) ps} $base_line -> base_slack]} {
  error "no base slack in $::env(LOOP_REPORT)"
}
set spent [expr {$base_slack - $slack}]
set faults 0
set report [open $::env(LOOP_REPORT) a]
puts $report $line
puts $report [format "spent    %7.1f ps of the %s ps reserve" $spent $reserve]
if {$base_slack < $reserve} {
  puts $report "FAIL the base keeps less than the reserve"
  incr faults
}
if {$slack < 0 || $spent > $reserve} {
  puts $report "FAIL the change spends more than the reserve"
  incr faults
}
puts $report [expr {$faults ? "FAIL walker loop: $faults faults" : "PASS walker loop"}]
close $report
