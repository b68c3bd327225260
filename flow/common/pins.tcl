# ports that match the patterns, buses in bit order
proc pins_ports {patterns} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set keyed {}
  foreach name $names {
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      set base $name
      set bit -1
    }
    lappend keyed [list $base $bit $name]
  }
  return [lmap entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc pins_side_layer {side} {
  return [expr {$side in {north south} ? "M5" : "M4"}]
}

# track centres along an edge, in DBU
proc pins_tracks {side} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer [pins_side_layer $side]]
  set grid [$block findTrackGrid $layer]
  return [expr {$side in {north south} ? [$grid getGridX] : [$grid getGridY]}]
}

proc pins_place_one {name side position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [pins_side_layer $side]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set length 0.3
  set along [expr {$position / double($dbu)}]
  switch $side {
    north {set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width $length]}
    south {set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size [list $width $length]}
    west {set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list $length $width]}
    east {set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list $length $width]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  lappend ::pins_used($side) $position
}

# the free track nearest to a point, in DBU
proc pins_nearest_track {side target} {
  set best {}
  set used [expr {[info exists ::pins_used($side)] ? $::pins_used($side) : {}}]
  foreach track [pins_tracks $side] {
    if {$track in $used} {
      continue
    }
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "pins: no free track left on the $side edge"
  }
  return $best
}

# ports spread evenly along an edge between two points in um, each on a free track; returns the positions in DBU
proc pins_spread {names side from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $names]
  if {$count == 0} {
    error "pins: nothing to place on the $side edge between $from and $to"
  }
  set step [expr {($to - $from) / double($count)}]
  set positions {}
  foreach name $names {
    set target [expr {round(($from + ([llength $positions] + 0.5) * $step) * $dbu)}]
    set track [pins_nearest_track $side $target]
    pins_place_one $name $side $track
    lappend positions $track
  }
  return $positions
}

# ports placed on given tracks, in DBU
proc pins_at {names side positions} {
  foreach name $names position $positions {
    pins_place_one $name $side $position
  }
}
