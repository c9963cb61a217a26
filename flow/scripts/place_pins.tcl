source $::env(FLOORPLAN_DATA)/pins.tcl

# PORTS BESIDE PARTITION PINS
# A port named by PARTITION_PIN_PORTS that is wired straight to one partition
# pin leaves its side's group. It is fixed on the first free track outward
# from that pin's place along the edge, so that its wire runs up the channel
# beside the pin. The partitions are not placed yet, so each pin is found from
# its partition's slot and its master's pin shape. The other ports are placed
# around these.
if {[info exists ::env(PARTITION_PIN_PORTS)] && $::env(PARTITION_PIN_PORTS) ne ""} {
  source $::env(FLOORPLAN_DATA)/macros.tcl
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set slot_of [dict create]
  dict for {master slots} $macro_slots {
    set names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        lappend names [$inst getName]
      }
    }
    foreach name [lsort -dictionary $names] slot $slots {
      dict set slot_of $name $slot
    }
  }

  set moved 0
  dict for {side names} $pin_sides {
    if {$side in {bottom top}} {
      set layer [lindex $::env(PIN_LAYERS_VERTICAL) 0]
      set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridX]
    } else {
      set layer [lindex $::env(PIN_LAYERS_HORIZONTAL) 0]
      set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridY]
    }
    set step [expr {$::env(PIN_MIN_DISTANCE) * ([lindex $tracks 1] - [lindex $tracks 0])}]
    set edge [ord::dbu_to_microns [[$block getDieArea] [dict get {bottom yMin top yMax left xMin right xMax} $side]]]
    set used {}
    set kept {}
    foreach name $names {
      set net [[$block findBTerm $name] getNet]
      set inside {}
      foreach pattern $::env(PARTITION_PIN_PORTS) {
        if {[string match $pattern $name] && $net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {[dict exists $slot_of [[$iterm getInst] getName]]} {
              lappend inside $iterm
            }
          }
          break
        }
      }
      if {[llength $inside] != 1} {
        lappend kept $name
        continue
      }

      # the pin's place along the edge, and the way out of its partition
      set iterm [lindex $inside 0]
      lassign [dict get $slot_of [[$iterm getInst] getName]] slot_x slot_y orientation
      set master [[$iterm getInst] getMaster]
      set shape [[$iterm getMTerm] getBBox]
      if {$side in {bottom top}} {
        set size [$master getWidth]
        set along [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set flipped [expr {$orientation in {MY R180}}]
        set origin [expr {round($slot_x * $units)}]
      } else {
        set size [$master getHeight]
        set along [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set flipped [expr {$orientation in {MX R180}}]
        set origin [expr {round($slot_y * $units)}]
      }
      if {$flipped} {
        set along [expr {$size - $along}]
      }
      set way [expr {$along < $size / 2 ? -1 : 1}]
      set target [expr {$origin + $along}]

      # first track outward that keeps the spacing to the ports placed so far
      set nearest [lindex $tracks 0]
      foreach track $tracks {
        if {abs($track - $target) < abs($nearest - $target)} {
          set nearest $track
        }
      }
      set place [expr {$nearest + $way * $step}]
      while {[lsearch -exact [lmap other $used {expr {abs($other - $place) < $step}}] 1] >= 0} {
        set place [expr {$place + $way * $step}]
      }
      lappend used $place
      if {$side in {bottom top}} {
        set location [list [ord::dbu_to_microns $place] $edge]
      } else {
        set location [list $edge [ord::dbu_to_microns $place]]
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      incr moved
    }
    dict set pin_sides $side $kept
  }
  utl::info FLW 910 "$moved ports fixed beside their partition pins"
}

# PIN SIDES
lassign $pin_band band_low band_high
dict for {side names} $pin_sides {
  if {$side eq "bottom" || $side eq "top"} {
    set region "$side:*"
  } elseif {$side eq "right" && [info exists result_band]} {
    lassign $result_band result_low result_high
    set region "$side:$result_low-$result_high"
  } else {
    set region "$side:$band_low-$band_high"
  }
  set_io_pin_constraint -pin_names $names -region $region
  set_io_pin_constraint -pin_names $names -group -order
}

place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -min_distance $::env(PIN_MIN_DISTANCE) -min_distance_in_tracks

# Every port must have landed, and is fixed there so that the placement
# stage keeps it.
set block [ord::get_db_block]
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER FIXED}} {
    incr unplaced
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
if {$unplaced > 0} {
  utl::error FLW 901 "$unplaced ports were left unplaced"
}
