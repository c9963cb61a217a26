# PARTITION VIEWS
# One corner per session, so the clock-to-output of one corner never leaks
# into the view of another. The constraints are read afresh without port
# drivers, whose delay would otherwise be counted into every arc, and after
# the parasitics, since the port budgets count from the built tree.
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
read_spef $::env(ABSTRACT_SPEF)

source $::env(SDC_HELPERS)
set ::env(PORT_DRIVERS) 0
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ABSTRACT_SPEF)

set design [[ord::get_db_block] getName]
report_checks -path_delay min_max -format end -group_path_count 3
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/${design}_$::env(ABSTRACT_CORNER).lib
# SUPPLY PINS
# Each long strap on the pin layer is cut into shapes of the given length. The
# metal is the same, and the top's drop analysis, which draws a block's current
# at the middle of each shape, then spreads it along the strap.
proc segment_supply_pins {layer_name length} {
  set block [ord::get_db_block]
  set step [expr {round($length * [$block getDbUnitsPerMicron])}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          if {[$layer getName] ne $layer_name || $y1 - $y0 < 2 * $step} {
            odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
            continue
          }
          for {set y $y0} {$y < $y1} {incr y $step} {
            odb::dbBox_create $pin $layer $x0 $y $x1 [expr {min($y + $step, $y1)}]
          }
        }
        $pin setPlacementStatus $status
      }
    }
  }
}

if {$::env(ABSTRACT_CORNER) eq "slow"} {
  if {$::env(ABSTRACT_SUPPLY_SEGMENT) ne ""} {
    segment_supply_pins $::env(PDN_PIN_LAYER) $::env(ABSTRACT_SUPPLY_SEGMENT)
  }
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
