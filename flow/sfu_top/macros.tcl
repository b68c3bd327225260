source $::env(FLOW_BLOCK)/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the top pin that a net comes from, back through the stream register and any buffer or inverter
proc source_port {net depth} {
  if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
  if {$depth == 0} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    foreach pin {D A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [source_port [$input getNet] [expr {$depth - 1}]] }
    }
  }
  return ""
}

# partition k is the one whose in_data pins take in_data[32k+31:32k]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sfu_part"} {
    continue
  }
  set port [source_port [[$inst findITerm "in_data\[0\]"] getNet] 4]
  if {$port eq "" || ![regexp {^in_data\[([0-9]+)\]$} [$port getName] -> bit]} {
    error "macros: [$inst getName] in_data\[0\] does not come from a top in_data pin"
  }
  lappend partitions [list [expr {$bit / 32}] $inst]
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 8} {
  error "macros: expected 8 partitions, found [llength $partitions]"
}

# the gap after partition 4 is sized so that the keep-out centre falls at its set fraction of the die
lassign $floorplan_keepout across up side layers
set master [[lindex $partitions 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set centre [expr {$across * [$die dx] / double($dbu)}]
set before [expr {$floorplan_west_margin + ($floorplan_gap_after + 1) * $width + $floorplan_gap_after * $floorplan_channel}]
set gap [expr {2 * ($centre - $before)}]
if {$gap < $side + 2 * $floorplan_channel} {
  error "macros: the gap of $gap um cannot hold the $side um keep-out; widen the die"
}
set east [expr {[$die dx] / double($dbu) - $before - $gap - (7 - $floorplan_gap_after) * ($width + $floorplan_channel) + $floorplan_channel}]
if {$east < 0} {
  error "macros: the partitions overrun the east edge by [expr {-$east}] um"
}
puts "macros: gap [format %.3f $gap] um between partitions $floorplan_gap_after and [expr {$floorplan_gap_after + 1}], east margin [format %.3f $east] um"

# on the M4 and M5 track pitch, so that partition pins sit on top-level tracks
set pitch 0.048
set x $floorplan_west_margin
foreach entry $partitions {
  lassign $entry index inst
  set snapped [expr {round($x / $pitch) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $snapped $floorplan_south_margin] -orientation $floorplan_macro_orientation -exact
  set x [expr {$x + $width + ($index == $floorplan_gap_after ? $gap : $floorplan_channel)}]
}

# keep-out: no cells and no metal from M1 to M7
set half [expr {$side / 2.0}]
set x1 [expr {$centre - $half}]
set y1 [expr {$up * [$die dy] / double($dbu) - $half}]
set x2 [expr {$x1 + $side}]
set y2 [expr {$y1 + $side}]
create_blockage -region [list $x1 $y1 $x2 $y2]

# rows are taken out across the gap at the keep-out's height, so that no tap lands inside it
set reach [expr {round(($gap - $side) / 2.0 * $dbu)}]
set cut [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $cut 1] || [$box yMin] >= [lindex $cut 3] || [$box xMax] <= [lindex $cut 0] || [$box xMin] >= [lindex $cut 2]} {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set west_sites [expr {([lindex $cut 0] - $origin_x) / $width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $width
  }
  set east_x [expr {$origin_x + (([lindex $cut 2] - $origin_x + $width - 1) / $width) * $width}]
  set east_sites [expr {([$box xMax] - $east_x) / $width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $width
  }
}
foreach layer $layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
