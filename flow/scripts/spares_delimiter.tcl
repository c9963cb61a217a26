# DELIMITER SET
# The cells of the delimiter change by kind, in clusters where the change
# needs them: entry gates at each walker's select outputs, a hit flop in each
# pair's channel, the compare beside each pair's address-stage class copy,
# and the register decode beside the ring station's address and data.

proc is_register {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]}
}

# Cells at exactly DEPTH levels of logic from the SRAM's read data: at 2,
# the 16:1 selects' outputs, which the change gates.
proc read_select_level {sram depth} {
  set level_cells {}
  set seen [dict create]
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 1} {$level <= $depth} {incr level} {
    set level_cells {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [is_register $inst] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        lappend level_cells $inst
      }
    }
    set nets {}
    foreach inst $level_cells {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $level_cells
}

proc centre_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# The database keeps the brackets of register names escaped.
proc named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 1110 "no cell matches $pattern"
  }
  return $found
}

# ENTRY GATES
# Each walker's select outputs span most of its channel's height, so its
# gates come in two clusters, one at the middle of the lower half of its
# selects and one at the upper half.
set select_centres [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_walker\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> walker]} {
    utl::error FLW 1111 "SRAM [$inst getName] belongs to no walker"
  }
  set selects [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} \
    [read_select_level $inst $::env(SPARE_SELECT_DEPTH)]]
  if {[llength $selects] < 2} {
    utl::error FLW 1112 "walker $walker: [llength $selects] select outputs found"
  }
  set half [expr {[llength $selects] / 2}]
  place_cluster spare_entry${walker}a $::env(SPARE_ENTRY_KINDS) [centre_of [lrange $selects 0 [expr {$half - 1}]]]
  place_cluster spare_entry${walker}b $::env(SPARE_ENTRY_KINDS) [centre_of [lrange $selects $half end]]
  dict set select_centres $walker [centre_of $selects]
}

# HIT FLOPS
# A pair's hit flop drives both walkers' gates, so it stands in the pair's
# channel between their selects.
set pairs [expr {[dict size $select_centres] / 2}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  lassign [dict get $select_centres [expr {2 * $pair}]] x1 y1
  lassign [dict get $select_centres [expr {2 * $pair + 1}]] x2 y2
  place_cluster spare_hit$pair $::env(SPARE_HIT_KINDS) [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# HIT COMPARE
# The address-stage class copy of pair p is element p of an unpacked array,
# which synthesis flattens with element 0 in the top bits: bits 5(P-1-p) to
# 5(P-1-p)+4 of address_class, for P pairs.
for {set pair 0} {$pair < $pairs} {incr pair} {
  set flops {}
  set low [expr {5 * ($pairs - 1 - $pair)}]
  for {set bit $low} {$bit < $low + 5} {incr bit} {
    lappend flops {*}[named "^u_class_stage\\.address_class\\\[$bit\\\]"]
  }
  place_cluster spare_compare$pair $::env(SPARE_COMPARE_KINDS) [centre_of $flops]
}

# CLASS FAN-OUT
# With SPARE_FANOUT_KINDS, the class bits and the enable reach the compares
# of each half of the pairs through a repeater of their own, from a cluster
# at the centre of that half's compares. Where the pairs' class copies lie
# far apart across the lane, one buffer from the register cluster cannot
# drive all four compares within the slew limit.
if {[info exists ::env(SPARE_FANOUT_KINDS)] && $::env(SPARE_FANOUT_KINDS) ne ""} {
  set half_pairs [expr {$pairs / 2}]
  foreach {side first last} [list 0 0 [expr {$half_pairs - 1}] 1 $half_pairs [expr {$pairs - 1}]] {
    set flops {}
    for {set pair $first} {$pair <= $last} {incr pair} {
      set low [expr {5 * ($pairs - 1 - $pair)}]
      for {set bit $low} {$bit < $low + 5} {incr bit} {
        lappend flops {*}[named "^u_class_stage\\.address_class\\\[$bit\\\]"]
      }
    }
    place_cluster spare_fanout$side $::env(SPARE_FANOUT_KINDS) [centre_of $flops]
  }
}

# REGISTER DECODE
set flops [concat [named {^u_registers\.u_station\.reg_address}] [named {^u_registers\.u_station\.reg_write_data}]]
place_cluster spare_register $::env(SPARE_REGISTER_KINDS) [centre_of $flops]
