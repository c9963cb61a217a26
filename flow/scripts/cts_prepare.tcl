# CLOCK WIRES
# The tree is routed on M5 and above, not at the platform's average clock RC.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAMs leave the clock while the register tree is built, and get their
# own early branch from it afterwards (sram_branch.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACRO_MASTERS)} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 1000 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"

# SETUP RESERVE
# Ends that a later metal-only change will lengthen keep SETUP_RESERVE ps of
# setup beyond the repair margin, as uncertainty at their clock pins. The
# stages after the tree read it from the SDC that this stage writes, and
# sign-off times these ends without it.
if {[info exists ::env(SETUP_RESERVE_PINS)] && $::env(SETUP_RESERVE_PINS) ne ""} {
  set reserve_pins [get_pins $::env(SETUP_RESERVE_PINS)]
  set_clock_uncertainty -setup [expr {30 + $::env(SETUP_RESERVE)}] $reserve_pins
  utl::info FLW 1002 "[llength $reserve_pins] clock pins keep $::env(SETUP_RESERVE) ps of setup in reserve"
}

# CLOCK GATE COPIES
# A gate in front of many registers sits high in its own subtree and checks
# its enable against an early clock, and the ready inputs reach such enables.
# Each gate with more than CLOCK_GATE_FANOUT registers is therefore copied,
# one copy for each group of nearby registers, so that every copy stands at
# the leaf level of the tree.
proc split_by_place {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set places {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend places [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap place $places {lindex $place 0}]]
  set ys [lsort -integer [lmap place $places {lindex $place 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lmap place [lsort -integer -index $axis $places] {lindex $place 2}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]
}

# The gates also move to LVT, whose enable setup is the shorter, or to the
# flavour CLOCK_GATE_FLAVOR where that is set.
set block [ord::get_db_block]
set gate_flavour [expr {[info exists ::env(CLOCK_GATE_FLAVOR)] ? $::env(CLOCK_GATE_FLAVOR) : "L"}]
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set fast_master [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$gate getMaster] getName] _$gate_flavour]]
  if {$fast_master ne "NULL"} {
    $gate swapMaster $fast_master
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_by_place $sinks $::env(CLOCK_GATE_FANOUT)]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$copies"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy_$copies"]
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      $sink disconnect
      $sink connect $net
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
utl::info FLW 1003 "$copies clock gate copies for gates over $::env(CLOCK_GATE_FANOUT) registers"

# PORT REGISTERS
# A register behind an input port pays its setup time, and one in front of an
# output port its clock-to-output, out of the inside share of the port. The
# registers at the ports named by PORT_REGISTER_PORTS, and the buffers and
# inverters between them and their ports, take the threshold flavour
# PORT_REGISTER_FLAVOR. Every flavour has the same footprint, so the
# placement stands.
proc flavour_swap {inst flavour} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[A-Z]+$} $master -> base] || [$inst isDoNotTouch]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$twin eq "NULL" || [$twin getName] eq $master} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# registers whose D or SI a net reaches through repeaters, and the repeaters
proc port_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D SI}} {
      lappend found $inst
    } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set behind [port_loads [[$inst findITerm Y] getNet]]
      if {[llength $behind]} {
        lappend found $inst {*}$behind
      }
    }
  }
  return $found
}

# the register that drives a net through repeaters, and the repeaters
proc port_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
      return [list $inst]
    }
    if {[is_repeater $inst] && [[$inst findITerm A] getNet] ne "NULL"} {
      set ahead [port_driver [[$inst findITerm A] getNet]]
      if {[llength $ahead]} {
        return [list $inst {*}$ahead]
      }
    }
  }
  return {}
}

if {[info exists ::env(PORT_REGISTER_FLAVOR)]} {
  set swapped 0
  foreach port [get_ports $::env(PORT_REGISTER_PORTS)] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set insts [port_loads $net]
    } else {
      set insts [port_driver $net]
    }
    foreach inst $insts {
      incr swapped [flavour_swap $inst $::env(PORT_REGISTER_FLAVOR)]
    }
    # Repair would take the input buffers back to slower flavours while
    # their paths have slack, before the hold cells go in after routing.
    if {[$bterm getIoType] eq "INPUT"} {
      foreach inst $insts {
        if {[is_repeater $inst]} {
          $inst setDoNotTouch 1
        }
      }
    }
  }
  utl::info FLW 1004 "$swapped port registers and repeaters set to flavour $::env(PORT_REGISTER_FLAVOR)"
}
