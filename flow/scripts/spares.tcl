# SPARE CELLS
# Clusters of unconnected cells for later metal-only changes, placed after
# global placement so that scan stitching and the clock tree take the spare
# flops like any other. Every input is tied low by a tie cell of the cluster,
# every output is left open, and all but the flops are kept from repair. A flop
# kept from repair stops the tree builder, so the flops are kept from repair
# only once the tree stands (cts_finish.tcl). The flow sources this inside a
# proc, so the names that the procs below share are made global.
global block db units fences spans core_clock scan_enable
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# A kind is a cell name without its flavour (RVT), or with _L for LVT.
proc spare_master {kind} {
  if {[regexp {^(.*)_(L|SL)$} $kind -> base flavour]} {
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  } else {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_R]
  }
  if {$master eq "NULL"} {
    utl::error FLW 1100 "no spare cell kind $kind"
  }
  return $master
}

# REGIONS
# A cluster inside a fenced region joins that region's group, since
# placement would move any other cell out of it.
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

proc fence_group {x y} {
  foreach fence $::fences {
    lassign $fence x1 y1 x2 y2 group
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $group
    }
  }
  return NULL
}

# ROW SPANS
# Rows stop at the macros' halos, so a point on a row is a place for cells.
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans [list [$box xMin] [$box yMin] [$box xMax]]
}

proc nearest_row_point {x y width} {
  set best {}
  foreach span $::spans {
    lassign $span x1 row_y x2
    set px [expr {min(max($x, $x1), $x2 - $width)}]
    if {$px < $x1} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($row_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $px $row_y]
    }
  }
  if {$best eq {}} {
    utl::error FLW 1101 "no row near ([expr {$x / $units}], [expr {$y / $units}]) for a spare cluster"
  }
  lrange $best 1 2
}

# CLUSTERS
# A cluster's cells go in two rows from the anchor, and detailed placement
# then makes them legal. The flop takes the core_clk root and scan_en, and
# the scan stitch gives it its scan input.
set core_clock [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set ::spare_clusters {}
set ::spare_count 0

proc place_cluster {name kinds anchor} {
  global block units core_clock scan_enable
  set row_height [expr {round(0.27 * $units)}]
  set width 0
  foreach kind $kinds {
    set width [expr {$width + [[spare_master $kind] getWidth]}]
  }
  set row_width [expr {$width / 2 + round(2 * $units)}]
  lassign $anchor ax ay
  lassign [nearest_row_point [expr {$ax - $row_width / 2}] $ay $row_width] x0 y0
  set group [fence_group $x0 $y0]

  set tie [odb::dbInst_create $block [spare_master TIELOx1] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_net]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x0 $y0
  $tie setPlacementStatus PLACED
  set cells [list $tie]

  set x [expr {$x0 + [[$tie getMaster] getWidth]}]
  set y $y0
  set counts [dict create]
  foreach kind $kinds {
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $block [spare_master $kind] ${name}_[string tolower $kind]_$index]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch -- [[$iterm getMTerm] getName] {
        CLK {$iterm connect $core_clock}
        SE {$iterm connect $scan_enable}
        SI {}
        default {$iterm connect $tie_net}
      }
    }
    if {$x - $x0 > $row_width} {
      set x $x0
      set y [expr {$y == $y0 ? $y0 + $row_height : $y0}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    lappend cells $inst
  }

  foreach inst $cells {
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  lappend ::spare_clusters [list $name $x0 $y0]
  incr ::spare_count [llength $cells]
  return $cells
}

# GENERAL SET
# A cluster of SPARE_KINDS at the middle of each field of the SPARE_GRID
# (columns and lines) over the core, moved to the nearest row. Where the
# floorplan names logic strips, the clusters go down the middle of each strip
# instead, SPARE_STRIP_LINES to a strip, since plain channels hold only
# repeaters and clock buffers.
source $::env(FLOORPLAN_DATA)/macros.tcl
set core [$block getCoreArea]
set general 0
if {[info exists logic_strips]} {
  foreach strip $logic_strips {
    lassign $strip x1 x2
    for {set line 0} {$line < $::env(SPARE_STRIP_LINES)} {incr line} {
      set x [expr {round(($x1 + $x2) / 2.0 * $units)}]
      set y [expr {[$core yMin] + round(($line + 0.5) * ([$core yMax] - [$core yMin]) / $::env(SPARE_STRIP_LINES))}]
      place_cluster spare_g$general $::env(SPARE_KINDS) [list $x $y]
      incr general
    }
  }
} else {
  lassign $::env(SPARE_GRID) columns lines
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * ([$core xMax] - [$core xMin]) / $columns)}]
      set y [expr {[$core yMin] + round(($line + 0.5) * ([$core yMax] - [$core yMin]) / $lines)}]
      place_cluster spare_g$general $::env(SPARE_KINDS) [list $x $y]
      incr general
    }
  }
}

# ROW SAMPLES
# Points every 5 um along every row and at its end, with their distance to
# the nearest cluster of the general set.
set samples {}
set step [expr {round(5 * $units)}]
foreach span $spans {
  lassign $span x1 y x2
  for {set x $x1} {$x < $x2} {incr x $step} {
    lappend samples [list $x $y]
  }
  lappend samples [list $x2 $y]
}

proc nearest_general {x y} {
  set nearest {}
  foreach cluster $::spare_clusters {
    lassign $cluster name cx cy
    if {![regexp {^spare_[gc][0-9]+$} $name]} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# CHANNEL SET
# SPARE_CHANNEL_CLUSTERS clusters of repeater kinds (SPARE_CHANNEL_KINDS) go
# where a row point lies farthest from every cluster, one at a time.
if {[info exists ::env(SPARE_CHANNEL_CLUSTERS)]} {
  set distances {}
  foreach sample $samples {
    lappend distances [nearest_general {*}$sample]
  }
  for {set index 0} {$index < $::env(SPARE_CHANNEL_CLUSTERS)} {incr index} {
    set far 0
    set position 0
    foreach distance $distances {
      if {$distance > [lindex $distances $far]} {
        set far $position
      }
      incr position
    }
    lassign [lindex $samples $far] x y
    place_cluster spare_c$index $::env(SPARE_CHANNEL_KINDS) [list [expr {$x + round(2 * $units)}] $y]
    lassign [lindex $::spare_clusters end] name cx cy
    set updated {}
    foreach sample $samples distance $distances {
      lassign $sample sx sy
      lappend updated [expr {min($distance, abs($cx - $sx) + abs($cy - $sy))}]
    }
    set distances $updated
  }
}

# CHANGE SETS
# A level may add clusters for a change that is already planned.
if {[info exists ::env(SPARE_CHANGE_TCL)] && $::env(SPARE_CHANGE_TCL) ne ""} {
  source $::env(SPARE_CHANGE_TCL)
}

# REACH
# Every row point must have a cluster of the general set within SPARE_REACH um.
set worst 0
set worst_at {}
foreach sample $samples {
  set nearest [nearest_general {*}$sample]
  if {$nearest > $worst} {
    set worst $nearest
    lassign $sample x y
    set worst_at [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
}
set reach [expr {$worst / double($units)}]
utl::info FLW 1102 "[llength $::spare_clusters] spare clusters, $::spare_count spare cells, farthest row point [format %.1f $reach] um from a cluster at $worst_at"
if {$reach > $::env(SPARE_REACH)} {
  utl::error FLW 1103 "a row point lies [format %.1f $reach] um from the nearest spare cluster, over SPARE_REACH $::env(SPARE_REACH) um"
}
global_connect
