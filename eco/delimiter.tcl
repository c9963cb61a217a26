# DELIMITER CHANGE ON THE ROUTED LANE
# A metal-only change: the DELIMITER register, one hit flop per walker pair
# and a gate on every walker's entry bits are made of the base lane's spare
# cells. Only connections and wires change; every cell, fill included, keeps
# its place and size.

# DESIGN AND TIMING
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The constraints are read after the parasitics: the port budgets count from
# the register nearest the mean clock arrival, picked when they are read, and
# the pick on the routed extraction is the sign-off's.
read_spef $::env(ECO_START_SPEF)
source $::env(SDC_HELPERS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The scan enable stays free, as in the base flow, so that shift paths are
# timed for hold too.
unset_case_analysis [get_ports scan_en]

set out $::env(ECO_OUT)
set block [ord::get_db_block]
set db [ord::get_db]

read_spef $::env(ECO_START_SPEF)
report_worst_slack -max > $out/timing_before.rpt
report_worst_slack -min >> $out/timing_before.rpt
report_tns >> $out/timing_before.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $out/timing_before.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $out/timing_before.rpt

set base_instances {}
foreach inst [$block getInsts] {
  dict set base_instances [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

source $::env(ECO_POINTS)
source $::env(HAMAL_SCRIPTS)/global_route_prepare.tcl
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# SCAN CHAINS BEFORE
# Traced from the scan inputs through the buffers and inverter pairs that
# repair put into some links.
proc next_flops {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend result $iterm
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set result [concat $result [next_flops [$output getNet]]]
      }
    }
  }
  return $result
}

proc chain_lengths {} {
  set lengths {}
  for {set chain 0} {1} {incr chain} {
    set bterm [$::block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      break
    }
    set count 0
    set net [$bterm getNet]
    while {1} {
      set next [next_flops $net]
      if {[llength $next] != 1} {
        break
      }
      incr count
      set net [[[lindex $next 0] getInst] findITerm QN]
      set net [$net getNet]
    }
    lappend lengths $count
  }
  return $lengths
}
set chains_before [chain_lengths]
puts "ECO chains before: $chains_before"

# SPARE CELLS
# A spare is free while every data input hangs on a tie net of its cluster.
# Each cell of the change takes the free spare of its kind nearest to the pins
# that it connects, from the clusters that the pattern names, and its inputs
# leave the tie net. A kind is a cell name without its flavour (RVT), or with
# _L for LVT.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    lappend spares $inst
  }
}
set used {}
set touched_nets {}
set change_log {}
set register_map {}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_centre {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [place_of [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
       [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

proc master_name {kind} {
  if {[regexp {^(.*)_(L|SL)$} $kind -> base flavour]} {
    return ${base}_ASAP7_75t_$flavour
  }
  return ${kind}_ASAP7_75t_R
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_net [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc take_spare {kind near pattern} {
  lassign $near x y
  set best NULL
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne [master_name $kind] || ![regexp $pattern [$inst getName]]
        || [lsearch -exact $::used $inst] >= 0 || ![is_free $inst]} {
      continue
    }
    lassign [place_of $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $kind in the clusters $pattern"
  }
  lappend ::used $best
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_tie_net [$net getName]]} {
      $net setDoNotTouch 0
      $iterm disconnect
      touch $net
    }
  }
  return $best
}

# A cell of the change: a spare with its inputs on the given nets and its
# output on a new net of the given name.
proc use_spare {kind pattern name connections {extra_nets {}}} {
  set nets $extra_nets
  foreach {pin net} $connections {
    lappend nets $net
  }
  set inst [take_spare $kind [net_centre $nets] $pattern]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm Y] connect $net
  touch $net
  lappend ::change_log "$name [$inst getName]"
  return $net
}

# A buffer of the change: the loads move from the net to a spare buffer's
# output.
proc buffer_loads {net loads pattern name near {kind BUFx2}} {
  set buffer [take_spare $kind $near $pattern]
  set buffered [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  touch $net
  touch $buffered
  lappend ::change_log "$name [$buffer getName]"
  return $buffered
}

proc pin_net {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance in the base lane"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$instance/$pin is not connected"
  }
  return $net
}

# A spare flop keeps its clock leaf and its place in its chain. Its QN net
# already links the chain, and the change's loads join it. The register that
# it stands for in the changed RTL goes into the register map.
proc use_flop {name pattern near_nets} {
  set inst [take_spare SDFHx1 [net_centre $near_nets] $pattern]
  lappend ::change_log "$name [$inst getName]"
  lappend ::register_map [list [$inst getName] $name]
  return $inst
}

proc connect_data {inst net} {
  [$inst findITerm D] connect $net
  touch $net
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set register {^spare_register_}

# REGISTER DECODE
# The station's flops give the address inverted (QN).
set station u_registers.u_station
for {set bit 0} {$bit < 16} {incr bit} {
  set address_n($bit) [pin_net "$station.reg_address\[$bit\]\$_DFFE_PP_" QN]
}
set match_low [use_spare AND5x1 $register eco_delimiter_address_low \
  [list A $address_n(0) B $address_n(1) C $address_n(2) D $address_n(3) E $address_n(6)]]
set match_middle [use_spare AND5x1 $register eco_delimiter_address_middle \
  [list A $address_n(7) B $address_n(8) C $address_n(9) D $address_n(10) E $address_n(11)]]
set match_high [use_spare AND4x1 $register eco_delimiter_address_high \
  [list A $address_n(12) B $address_n(13) C $address_n(14) D $address_n(15)]]
set match_ones [use_spare NOR2x1 $register eco_delimiter_address_ones \
  [list A $address_n(4) B $address_n(5)]]
set hit_address [use_spare AND4x1 $register eco_delimiter_address \
  [list A $match_low B $match_middle C $match_high D $match_ones]]
set hit_address_n [use_spare INVx1 $register eco_delimiter_address_n [list A $hit_address]]

set write_n [pin_net "$station.reg_write\$_DFF_P_" QN]
set read_n [pin_net "$station.reg_read\$_DFF_P_" QN]
set write [use_spare NOR2x1 $register eco_delimiter_write [list A $hit_address_n B $write_n]]
set write_skip [use_spare INVx1 $register eco_delimiter_write_n [list A $write]]
set read_skip [use_spare OR2x2 $register eco_delimiter_read_n [list A $hit_address_n B $read_n]]

# DELIMITER REGISTER
# Class in bits 4:0, enable in bit 8. The flops are taken first so that
# their QN nets exist for the feedback.
for {set bit 0} {$bit < 5} {incr bit} {
  set data_n($bit) [pin_net "$station.reg_write_data\[$bit\]\$_DFFE_PP_" QN]
  set class_flop($bit) [use_flop "u_registers.delimiter_class\[$bit\]\$_DFFE_PP_" $register [list $data_n($bit) $write]]
  set class_n($bit) [[$class_flop($bit) findITerm QN] getNet]
  touch $class_n($bit)
}
set data_n(8) [pin_net "$station.reg_write_data\[8\]\$_DFFE_PP_" QN]
set enable_flop [use_flop "u_registers.delimiter_enable\$_DFFE_PP_" $register [list $data_n(8) $write]]
set enable_n [[$enable_flop findITerm QN] getNet]
touch $enable_n

for {set bit 0} {$bit < 5} {incr bit} {
  connect_data $class_flop($bit) [use_spare AOI22x1 $register eco_delimiter_class_next_$bit \
    [list A1 $write A2 $data_n($bit) B1 $write_skip B2 $class_n($bit)]]
}

# A core reset clears the enable: the synchronizer's second stage gives the
# reset asserted on its QN.
set reset [pin_net "u_core_reset_sync.stage2\$_DFF_P_" QN]
set enable_keep_n [use_spare AO22x1 $register eco_delimiter_enable_select_n \
  [list A1 $write A2 $data_n(8) B1 $write_skip B2 $enable_n]]
connect_data $enable_flop [use_spare NOR2x1 $register eco_delimiter_enable_next \
  [list A $enable_keep_n B $reset]]
set enable [use_spare INVx1 $register eco_delimiter_enable [list A $enable_n]]

# READ-BACK
# The base read data is 0 at this address, so each field bit is ORed in
# ahead of the read hold register, whose enable mux it passes.
proc read_back {bit field_n} {
  set hold [$::block findInst "$::station.read_hold\[$bit\]\$_DFFE_PP_"]
  set data [[$hold findITerm D] getNet]
  set term [use_spare NOR2x1 $::register eco_delimiter_read_$bit [list A $::read_skip B $field_n] [list $data]]
  [$hold findITerm D] disconnect
  set next [use_spare OR2x2 $::register eco_delimiter_read_next_$bit [list A $data B $term]]
  [$hold findITerm D] connect $next
}
for {set bit 0} {$bit < 5} {incr bit} {
  read_back $bit $class_n($bit)
}
read_back 8 $enable_n

# CLASS AND ENABLE FAN-OUT
# The class bits and the enable go to all four compares, across the logic
# strip, so each leaves the register cluster through a BUFx4 of its own.
for {set bit 0} {$bit < 5} {incr bit} {
  set class_far($bit) [buffer_loads $class_n($bit) {} $register eco_delimiter_class_far_$bit \
    [place_of $class_flop($bit)] BUFx4]
}
set enable_far [buffer_loads $enable {} $register eco_delimiter_enable_far [net_centre [list $enable]] BUFx4]

# HIT FLOPS
# Each pair compares its own address-stage copy of the class, so the hit
# lines up with the pair's select stage. The compare and the enable gate
# stand in the logic strip, and the flop in the pair's channel. Its QN is the
# hit inverted, which the entry gates take directly, through a buffer beside
# the flop because its QN also carries the scan link.
for {set pair 0} {$pair < $eco_walkers / 2} {incr pair} {
  set compare "^spare_compare${pair}_"
  set hit "^spare_hit${pair}_"
  set address_class_n {}
  foreach flop $eco_address_flops($pair) {
    lappend address_class_n [pin_net $flop QN]
  }
  set equal {}
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend equal [use_spare XNOR2x1 $compare eco_delimiter_equal_${pair}_$bit \
      [list A [lindex $address_class_n $bit] B $class_far($bit)]]
  }
  set all [use_spare AND5x1 $compare eco_delimiter_equal_$pair \
    [list A [lindex $equal 0] B [lindex $equal 1] C [lindex $equal 2] D [lindex $equal 3] E [lindex $equal 4]]]
  set hit_next [use_spare AND2x2 $compare eco_delimiter_hit_next_$pair [list A $all B $enable_far]]
  set hit_flop($pair) [use_flop "u_class_stage.delimiter_hit\[$pair\]\$_DFF_P_" $hit [list $hit_next]]
  connect_data $hit_flop($pair) $hit_next
  set hit_flop_n [[$hit_flop($pair) findITerm QN] getNet]
  set hit_n($pair) [buffer_loads $hit_flop_n {} $hit eco_delimiter_hit_$pair [place_of $hit_flop($pair)]]
}

# ENTRY GATES
# Every next-state bit and the accept bit of a walker go to 0 for a
# delimiter byte. Each of a walker's two entry clusters takes the pair's hit
# through its own buffer, and each gate takes the hit of its cluster.
for {set walker 0} {$walker < $eco_walkers} {incr walker} {
  set pair [expr {$walker / 2}]
  foreach half {a b} {
    set cluster "^spare_entry${walker}${half}_"
    set buffer [take_spare BUFx2 {0 0} $cluster]
    [$buffer findITerm A] connect $hit_n($pair)
    set walker_hit($half) [odb::dbNet_create $block eco_delimiter_walker_hit_${walker}${half}_n]
    [$buffer findITerm Y] connect $walker_hit($half)
    touch $walker_hit($half)
    lappend change_log "eco_delimiter_walker_hit_${walker}${half} [$buffer getName]"
  }
  touch $hit_n($pair)
  set index 0
  for {set bit 0} {$bit < 8} {incr bit} {
    foreach root $eco_entry($walker,$bit) {
      lassign $root net_name sense
      if {$sense ne "true"} {
        error "walker $walker bit $bit: inverted entry net $net_name"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "no net $net_name"
      }
      if {[llength [$net getBTerms]] > 0} {
        error "$net_name reaches a port"
      }
      set loads [loads_of $net]
      set gate [take_spare AND2x2_L [net_centre [list $net]] "^spare_entry${walker}\[ab\]_"]
      regexp "^spare_entry${walker}(\[ab\])_" [$gate getName] -> half
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect $walker_hit($half)
      set gated [odb::dbNet_create $block eco_delimiter_entry_${walker}_${index}_net]
      [$gate findITerm Y] connect $gated
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $gated
      }
      touch $net
      touch $gated
      lappend change_log "eco_delimiter_entry_${walker}_$index [$gate getName]"
      incr index
    }
  }
}

# CLASS FAN-OUT BY HALVES
# Where the lane has fan-out clusters (spare_fanout0 for the lower half of
# the pairs, spare_fanout1 for the upper), each class bit and the enable
# reach each half's compares through a BUFx4 of that half's cluster, so that
# no one wire spans all four compares.
set fanout_halves 0
foreach inst $spares {
  if {[regexp {^spare_fanout[01]_} [$inst getName]]} {
    set fanout_halves 1
  }
}
if {$fanout_halves} {
  set half_pairs [expr {$eco_walkers / 4}]
  set nets {}
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend nets $class_far($bit) eco_delimiter_class_half_$bit
  }
  lappend nets $enable_far eco_delimiter_enable_half
  foreach {net name} $nets {
    set halves [dict create 0 {} 1 {}]
    foreach iterm [loads_of $net] {
      if {![regexp {^spare_compare([0-9]+)_} [[$iterm getInst] getName] -> pair]} {
        error "[$net getName] reaches [[$iterm getInst] getName] outside the compares"
      }
      dict lappend halves [expr {$pair >= $half_pairs}] $iterm
    }
    foreach half {0 1} {
      set loads [dict get $halves $half]
      if {[llength $loads] == 0} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm $loads {
        lassign [place_of [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
      set centre [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      buffer_loads $net $loads "^spare_fanout${half}_" ${name}_$half $centre BUFx4
    }
  }
}

# GLOBAL ROUTE OF THE CHANGE
proc reroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
reroute $touched_nets
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max > $out/timing_routed_global.rpt
report_worst_slack -min >> $out/timing_routed_global.rpt
report_checks -path_delay max -through [get_nets eco_delimiter_*] -format full_clock_expanded >> $out/timing_routed_global.rpt

# Repair takes spares from the delimiter set only, so the general set stays
# whole for later fixes.
set delimiter_set {^spare_(entry|hit|compare|register|fanout)}

proc report_lines {command} {
  sta::redirect_string_begin
  eval $command
  split [sta::redirect_string_end] "\n"
}

# The iterm of a pin named by the timer.
proc pin_iterm {name} {
  set pin [get_pins $name]
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  $inst findITerm [get_property $pin lib_pin_name]
}

# SLEW REPAIR WITH SPARES
# A net of the change whose slew at any load exceeds ECO_MAX_SLEW ps at
# global routing keeps its loads near the driver and its scan link, and hands
# the others to the free spare buffer nearest to them.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
proc slow_nets {} {
  set nets {}
  foreach line [report_lines {report_check_types -max_slew -violators}] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields end] ne "(VIOLATED)" || [string first / [lindex $fields 0]] <= 0} {
      continue
    }
    set net [[pin_iterm [lindex $fields 0]] getNet]
    if {[lsearch -exact $::touched_nets $net] >= 0 && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}
set slew_buffers 0
set reach [expr {round(15 * [$block getDbUnitsPerMicron])}]
for {set round 0} {$round < 3} {incr round} {
  set nets [slow_nets]
  if {[llength $nets] == 0} {
    break
  }
  global_route -start_incremental
  foreach net $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [place_of $driver] dx dy
    set far {}
    foreach iterm [loads_of $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      lassign [place_of [$iterm getInst]] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set far_nets {}
    foreach iterm $far {
      lappend far_nets [$iterm getNet]
    }
    buffer_loads $net $far $delimiter_set eco_delimiter_slew_$slew_buffers [net_centre [lsort -unique $far_nets]]
    incr slew_buffers
  }
  reroute $touched_nets
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# HOLD REPAIR WITH SPARES
# An end of a path through the change (through a pin of a spare in use) under
# ECO_HOLD_MARGIN ps at the fast corner gets the nearest free spare delay cell
# in front of it.
proc hold_ends {margin} {
  set ends {}
  set changed [get_pins [lmap inst $::used {string cat [$inst getName] /*}]]
  foreach line [report_lines [list report_checks -path_delay min -through $changed -group_path_count 100000 \
      -endpoint_path_count 1 -format end -slack_max $margin -corner fast]] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields end] in {(MET) (VIOLATED)} && [string first / [lindex $fields 0]] > 0} {
      lappend ends [list [lindex $fields 0] [lindex $fields end-1]]
    }
  }
  return $ends
}
set hold_cells 0
for {set round 0} {$round < 4} {incr round} {
  set ends [hold_ends $::env(ECO_HOLD_MARGIN)]
  if {[llength $ends] == 0} {
    break
  }
  global_route -start_incremental
  foreach end $ends {
    lassign $end pin_name slack
    set iterm [pin_iterm $pin_name]
    set net [$iterm getNet]
    set delay [take_spare HB1xp67 [place_of [$iterm getInst]] $delimiter_set]
    $iterm disconnect
    [$delay findITerm A] connect $net
    set delayed [odb::dbNet_create $block eco_delimiter_hold_${hold_cells}_net]
    [$delay findITerm Y] connect $delayed
    $iterm connect $delayed
    touch $net
    touch $delayed
    lappend change_log "eco_delimiter_hold_$hold_cells [$delay getName] before $pin_name ($slack ps)"
    incr hold_cells
  }
  reroute $touched_nets
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# ROUTING
set_thread_count $::env(ECO_THREADS)
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# RESULTS
# Every base cell, spare and fill cell must stand where it stood, with its
# size and status.
set added 0
set resized 0
set moved 0
set removed 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_instances $name]} {
    incr added
    continue
  }
  lassign [dict get $base_instances $name] place master status
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$place ne [$inst getLocation] || $status ne [$inst getPlacementStatus]} {
    incr moved
  }
}
foreach name [dict keys $base_instances] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
set chains_after [chain_lengths]
puts "ECO chains after: $chains_after"

# Spares stay kept from repair, the ones in use too, and so do the tie nets
# that still have loads.
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}

write_db $out/final.odb
write_def $out/final.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $out/final.v -remove_cells $physical_only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
read_spef $out/final.spef
report_worst_slack -max > $out/timing_after.rpt
report_worst_slack -min >> $out/timing_after.rpt
report_tns >> $out/timing_after.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $out/timing_after.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $out/timing_after.rpt

# JUDGEMENT
# On the routed extraction: no slew or capacitance violation, setup at least
# ECO_SETUP_GOAL ps, and hold through the change at least 0 at the fast
# corner.
set faults {}
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
set violators 0
foreach line [report_lines {report_check_types -max_slew -max_capacitance -violators}] {
  if {[lindex [regexp -all -inline {\S+} $line] end] eq "(VIOLATED)"} {
    incr violators
  }
}
if {$violators > 0} {
  lappend faults "$violators slew or capacitance violations"
}
set setup [lindex [regexp -all -inline {\S+} [lindex [report_lines {report_worst_slack -max}] 0]] end]
if {![string is double -strict $setup] || $setup < $::env(ECO_SETUP_GOAL)} {
  lappend faults "setup at the slow corner $setup ps"
}
set hold [hold_ends 0]
if {[llength $hold] > 0} {
  lappend faults "[llength $hold] hold misses through the change"
}

set kinds {}
set used_kinds {}
foreach inst $spares {
  set kind [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {}]
  set kind [regsub {_ASAP7_75t_L$} $kind {_L}]
  dict incr kinds $kind
  if {[lsearch -exact $used $inst] >= 0} {
    dict incr used_kinds $kind
  }
}
set summary [open $out/summary.txt w]
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "spares_used [llength $used] of [llength $spares]"
puts $summary "slew_buffers $slew_buffers"
puts $summary "hold_cells $hold_cells"
puts $summary "setup $setup"
puts $summary "chains before $chains_before"
puts $summary "chains after $chains_after"
puts $summary "faults [expr {[llength $faults] ? [join $faults {; }] : {none}}]"
foreach kind [lsort [dict keys $kinds]] {
  set taken [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
  puts $summary "spare $kind $taken of [dict get $kinds $kind]"
}
puts $summary [join $change_log "\n"]
close $summary

set names [open $out/spares_used.txt w]
foreach inst $used {
  puts $names [$inst getName]
}
close $names
set registers [open $out/registers.txt w]
foreach entry $register_map {
  puts $registers [join $entry " "]
}
close $registers
set lengths [open $out/chains.txt w]
set chain 0
foreach length $chains_after {
  puts $lengths "$chain $length"
  incr chain
}
close $lengths

if {$added || $removed || $resized || $moved || $chains_before ne $chains_after} {
  lappend faults "cells added, removed, resized or moved, or a scan chain changed"
}
if {[llength $faults] > 0} {
  error "the change fails: [join $faults {; }] (see $out/summary.txt)"
}
