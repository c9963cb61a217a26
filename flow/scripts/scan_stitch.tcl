set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches through the
# clock gates and buffers in front of it.
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        set pin [[$input getMTerm] getName]
        if {[$input isInputSignal] && $pin in {A CLK} && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
        }
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend flops_by_clock $clock $inst
}

# CHAIN PLAN
# SCAN_CHAINS pairs each clock with its number of chains, numbered in that
# order from the port SCAN_FIRST_PORT on; lower ports belong to partitions.
# A chain whose scan_in and scan_out ports lie on opposite edges runs across
# the block, so each clock's flops are cut into bands across that way and
# each band is walked along it in short zigzags. Where both ports lie on one
# edge, each band is walked away from that edge in its one half and back in
# the other.
proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 997 "no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_edge {x y} {
  set die [[ord::get_db_block] getDieArea]
  set distances [list [expr {$x - [$die xMin]}] left [expr {[$die xMax] - $x}] right \
    [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top]
  lindex [lsort -integer -stride 2 -index 0 $distances] 1
}

proc serpentine {members forward zigzag} {
  set bins [dict create]
  foreach member $members {
    dict lappend bins [expr {($forward * [lindex $member 1]) / $zigzag}] $member
  }
  set order {}
  set upward 1
  foreach bin [lsort -integer [dict keys $bins]] {
    set sorted [lsort -integer -index 0 [dict get $bins $bin]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    foreach member $sorted {
      lappend order [lindex $member 2]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
lassign [pin_center "scan_in\[$first_port\]"] in_x in_y
lassign [pin_center "scan_out\[$first_port\]"] out_x out_y
set in_edge [pin_edge $in_x $in_y]
set returning [expr {$in_edge eq [pin_edge $out_x $out_y]}]
if {$returning} {
  set along [expr {$in_edge in {bottom top} ? 1 : 0}]
  set forward [expr {$in_edge in {bottom left} ? 1 : -1}]
} elseif {abs($out_x - $in_x) >= abs($out_y - $in_y)} {
  set along 0
  set forward [expr {$out_x >= $in_x ? 1 : -1}]
} else {
  set along 1
  set forward [expr {$out_y >= $in_y ? 1 : -1}]
}
set across [expr {1 - $along}]
set zigzag [expr {round(2.0 * $units)}]

set chains {}
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 990 "no scan flops on $clock"
  }
  set placed {}
  foreach inst [dict get $flops_by_clock $clock] {
    lappend placed [list [lindex [inst_center $inst] $across] [lindex [inst_center $inst] $along] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $placed [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    if {$returning} {
      set half [expr {[llength $members] / 2}]
      set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $forward $zigzag] \
        [serpentine [lrange $members $half end] [expr {-$forward}] $zigzag]]
    } else {
      set order [serpentine $members $forward $zigzag]
    }
    lappend chains [list $clock $order]
  }
}
set clocks_found [dict keys $flops_by_clock]
foreach {clock count} $::env(SCAN_CHAINS) {
  set clocks_found [lsearch -all -inline -not -exact $clocks_found $clock]
}
if {[llength $clocks_found] > 0} {
  utl::error FLW 991 "scan flops on clocks without chains: $clocks_found"
}

# Bands follow the ports' order along their edge, so chain i takes the band
# that faces scan_in[i] within its clock.
set ordered {}
set index 0
foreach {clock count} $::env(SCAN_CHAINS) {
  set bands [lrange $chains $index [expr {$index + $count - 1}]]
  set ports {}
  for {set i $index} {$i < $index + $count} {incr i} {
    set port [expr {$first_port + $i}]
    lappend ports [list [lindex [pin_center "scan_in\[$port\]"] $across] $port]
  }
  foreach port [lsort -integer -index 0 $ports] band $bands {
    lappend ordered [list [lindex $port 1] {*}$band]
  }
  incr index $count
}
set chains [lsort -integer -index 0 $ordered]

# CHAIN ENDS AT THE PORTS
# Where the scan ports stand together on their edges while the bands span
# the block, a chain's first and last flops lie up to half the block away
# from its ports, and in the functional mode those wires count against the
# port budget. With SCAN_ENDS_AT_PORTS each chain instead starts at the free
# flop of its clock nearest its scan_in port and ends at the one nearest its
# scan_out port, taken out of the chains where they stood. The long wires
# then run between flops of one chain, on a whole shift period.
if {[info exists ::env(SCAN_ENDS_AT_PORTS)] && $::env(SCAN_ENDS_AT_PORTS)} {
  set places [dict create]
  foreach chain $chains {
    foreach inst [lindex $chain 2] {
      dict lappend places [lindex $chain 1] [list {*}[inst_center $inst] $inst]
    }
  }
  proc nearest_flop {places x y taken} {
    set best ""
    set best_distance ""
    foreach place $places {
      lassign $place inst_x inst_y inst
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {($best eq "" || $distance < $best_distance) && ![dict exists $taken [$inst getName]]} {
        set best $inst
        set best_distance $distance
      }
    }
    return $best
  }
  set taken [dict create]
  set ends [dict create]
  foreach chain $chains {
    lassign $chain number clock flops
    lassign [pin_center "scan_in\[$number\]"] in_x in_y
    set head [nearest_flop [dict get $places $clock] $in_x $in_y $taken]
    dict set taken [$head getName] 1
    lassign [pin_center "scan_out\[$number\]"] out_x out_y
    set tail [nearest_flop [dict get $places $clock] $out_x $out_y $taken]
    dict set taken [$tail getName] 1
    dict set ends $number [list $head $tail]
  }
  set moved {}
  foreach chain $chains {
    lassign $chain number clock flops
    lassign [dict get $ends $number] head tail
    set kept {}
    foreach inst $flops {
      if {![dict exists $taken [$inst getName]]} {
        lappend kept $inst
      }
    }
    lappend moved [list $number $clock [concat [list $head] $kept [list $tail]]]
  }
  set chains $moved
  utl::info FLW 993 "scan chains start and end at the flops nearest their ports"
}

# SCAN INPUT TIES
set ties {}
foreach chain $chains {
  foreach inst [lindex $chain 2] {
    set scan_input [$inst findITerm SI]
    set tie_net [$scan_input getNet]
    if {$tie_net ne "NULL"} {
      $scan_input disconnect
      dict set ties [$tie_net getName] $tie_net
    }
  }
}

# SCAN OUTPUT TIES
# The RTL ties every scan_out low, so the ports share one tie net.
set port_count [llength $chains]
foreach chain $chains {
  set bterm [$block findBTerm "scan_out\[[lindex $chain 0]\]"]
  set tie_net [$bterm getNet]
  if {$tie_net ne "NULL"} {
    $bterm disconnect
    dict set ties [$tie_net getName] $tie_net
  }
}

# A tie net that also feeds other loads keeps them, but not the port's name,
# so that netlists and parasitics name it alike.
dict for {name net} $ties {
  if {[string match "scan_out*" $name]} {
    $net rename "scan_tie_[string map {\[ _ \] _} $name]"
  }
}

set removed 0
dict for {name net} $ties {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

# STITCH
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
foreach chain $chains {
  lassign $chain number clock flops
  set in_net [[$block findBTerm "scan_in\[$number\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$number\]"]
    [$block findBTerm "scan_in\[$number\]"] connect $in_net
  }
  set previous $in_net
  # With SCAN_IN_BUFFERS, an input buffer stands halfway between the port and
  # the first flop, as the port buffers stand at the other inputs: the chains
  # are stitched after those were put in, so a chain's first SI met the port
  # with no buffer unless repair happened to put one there.
  if {[info exists ::env(SCAN_IN_BUFFERS)] && $::env(SCAN_IN_BUFFERS)} {
    set first_net [odb::dbNet_create $block "scan_in_chain_$number"]
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$number"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $first_net
    lassign [inst_center [lindex $flops 0]] flop_x flop_y
    lassign [pin_center "scan_in\[$number\]"] port_x port_y
    $in_buffer setLocation [expr {($flop_x + $port_x) / 2}] [expr {($flop_y + $port_y) / 2}]
    $in_buffer setPlacementStatus PLACED
    set previous $first_net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The output buffer stands halfway between the last flop and the port,
  # because the port budget of the functional mode holds for scan_out too.
  # The port's own net name can survive the tie removal above, so the chain
  # then gets a net of its own name.
  set out_net [odb::dbNet_create $block "scan_out\[$number\]"]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out_chain_$number"]
  }
  [$block findBTerm "scan_out\[$number\]"] connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [inst_center [lindex $flops end]] flop_x flop_y
  lassign [pin_center "scan_out\[$number\]"] port_x port_y
  $buffer setLocation [expr {($flop_x + $port_x) / 2}] [expr {($flop_y + $port_y) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 992 "scan chain $number on $clock: [llength $flops] flops"
}
# Buffers and ties that fed only the old scan_out nets are left without
# loads, on nets of their own: remove them, outputs first.
for {set pass 0} {$pass < 2} {incr pass} {
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] != 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set iterm [lindex $iterms 0]
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "TIE*" [[$inst getMaster] getName]] || [string match "BUF*" [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

utl::info FLW 993 "$port_count scan chains stitched, $removed tie cells removed"

# SCAN ENABLE TREE
# Each level groups the loads in square tiles and drives every tile from one
# buffer at its centre, until the port drives few enough.
proc scan_enable_level {loads tile master level} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach load $loads {
    lassign [inst_center [$load getInst]] x y
    dict lappend groups "[expr {$x / $tile}],[expr {$y / $tile}]" $load
  }
  set inputs {}
  set index 0
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [inst_center [$member getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    foreach member $members {
      $member disconnect
      $member connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# The placer's repair has already buffered scan_en in places. That tree is
# taken down to its enable pins, which must all see scan_en uninverted, and
# built again from the pins' locations.
proc scan_enable_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master -> kind]} {
      lappend ::scan_enable_stages $inst
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[scan_enable_sinks $output [expr {$inverted ^ ($kind eq "INV")}]]
    } else {
      if {$inverted} {
        utl::error FLW 995 "[$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
      }
      lappend sinks $iterm
    }
  }
  return $sinks
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set ::scan_enable_stages {}
set loads [scan_enable_sinks $scan_en_net 0]
foreach load $loads {
  $load disconnect
}
foreach inst $::scan_enable_stages {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach load $loads {
  $load connect $scan_en_net
}

set enable_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set tile [expr {round($::env(SCAN_ENABLE_TILE) * $units)}]
set level 0
set sinks [llength $loads]
while {[llength $loads] > $::env(SCAN_ENABLE_FANOUT)} {
  set loads [scan_enable_level $loads $tile $enable_master $level]
  foreach load $loads {
    $load connect $scan_en_net
  }
  set tile [expr {$tile * 3}]
  incr level
}
utl::info FLW 994 "scan_en: $sinks enable pins under $level buffer levels ([llength $::scan_enable_stages] earlier buffers removed)"

# new buffers onto the supply nets
global_connect
