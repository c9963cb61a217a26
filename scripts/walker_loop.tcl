# WALKER LOOP SLACK
# Setup slack at the SS corner into the walkers' SRAM address pins, for the
# base lane and for the delimiter revision's lane. The base must keep the
# plan's reserve at every pin, and the revision may take no more than that
# reserve from the worst path at any pin.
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

# eight address pins on each walker's SRAM
set walkers [llength [get_cells -hierarchical *u_table.u_macro]]
set expected [expr {8 * $walkers}]
set pins [get_pins -hierarchical *u_table.u_macro/addr_in*]
if {$walkers < 6 || [llength $pins] != $expected} {
  error "[llength $pins] SRAM address pins found on $walkers walkers, $expected expected"
}

# WORST PATH AT EACH ADDRESS PIN
set slacks [dict create]
set worst {}
foreach pin $pins {
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  set slack [expr {[get_property $path slack] * 1.0}]
  dict set slacks [get_full_name $pin] [list $slack [get_full_name [get_property $path startpoint]]]
  if {$worst eq {} || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $pin]]
  }
}
lassign $worst slack start end
set line [format "%-8s %7.1f ps  %s -> %s" $::env(LOOP_ROLE) $slack $start $end]

# The base run keeps its slacks for the run of the change, which judges both
# pin by pin.
set table $::env(LOOP_REPORT).pins
if {$::env(LOOP_ROLE) eq "base"} {
  set report [open $::env(LOOP_REPORT) w]
  puts $report $line
  close $report
  set pin_file [open $table w]
  dict for {pin entry} $slacks {
    puts $pin_file "$pin [lindex $entry 0]"
  }
  close $pin_file
  exit
}
set report [open $::env(LOOP_REPORT) r]
set base_line [gets $report]
close $report
if {![regexp {^base\s+(-?[0-9.]+) ps} $base_line -> base_slack]} {
  error "no base slack in $::env(LOOP_REPORT)"
}
set base_slacks [dict create]
set pin_file [open $table r]
foreach entry [split [string trim [read $pin_file]] "\n"] {
  dict set base_slacks [lindex $entry 0] [lindex $entry 1]
}
close $pin_file
if {[dict size $base_slacks] != $expected} {
  error "[dict size $base_slacks] base address pins in $table, $expected expected"
}
set spent {}
dict for {pin entry} $slacks {
  set difference [expr {[dict get $base_slacks $pin] - [lindex $entry 0]}]
  if {$spent eq {} || $difference > [lindex $spent 0]} {
    set spent [list $difference $pin [dict get $base_slacks $pin] [lindex $entry 0] [lindex $entry 1]]
  }
}
set faults 0
set report [open $::env(LOOP_REPORT) a]
puts $report $line
puts $report [format "spent    %7.1f ps of the %s ps reserve at %s (%.1f -> %.1f ps, from %s)" \
  {*}[lrange $spent 0 0] $reserve {*}[lrange $spent 1 end]]
if {$base_slack < $reserve} {
  puts $report "FAIL the base keeps less than the reserve"
  incr faults
}
if {$slack < 0 || [lindex $spent 0] > $reserve} {
  puts $report "FAIL the change spends more than the reserve"
  incr faults
}
puts $report [expr {$faults ? "FAIL walker loop: $faults faults" : "PASS walker loop"}]
close $report
