# DELIMITER SET
# The delimiter change as the placement ECO of release 1.1 built it, in
# clusters where that change placed its cells: entry gates at each SRAM's read
# selects, the hit compare beside each quarter of the address-stage class
# copies, and the register decode beside the ring station's address and data.

proc is_register {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]}
}

proc read_select_cells {sram depth} {
  set found [dict create]
  set pending {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] 1]
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net level
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [is_register $inst] || [dict exists $found [$inst getName]]} {
        continue
      }
      dict set found [$inst getName] $inst
      if {$level >= $depth} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  dict values $found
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
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set index 0
foreach sram $srams {
  set cells [read_select_cells $sram $::env(SPARE_SELECT_DEPTH)]
  place_cluster spare_entry$index $::env(SPARE_ENTRY_KINDS) [centre_of $cells]
  incr index
}

# HIT COMPARE
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set flops {}
  for {set bit [expr {5 * $quarter}]} {$bit < 5 * $quarter + 5} {incr bit} {
    lappend flops {*}[named "^u_class_stage\\.address_class\\\[$bit\\\]"]
  }
  place_cluster spare_compare$quarter $::env(SPARE_COMPARE_KINDS) [centre_of $flops]
}

# REGISTER DECODE
set flops [concat [named {^u_registers\.u_station\.reg_address}] [named {^u_registers\.u_station\.reg_write_data}]]
place_cluster spare_register $::env(SPARE_REGISTER_KINDS) [centre_of $flops]
