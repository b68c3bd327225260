source $::env(FLOW_BLOCK)/floorplan.tcl

# the distance in database units that moves a macro's signal pin centres up onto the M4 tracks
proc sram_track_shift {block inst} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  if {$grid eq "NULL"} { error "macros: no M4 track grid" }
  set track_y [$grid getGridY]
  if {[llength $track_y] < 2} { error "macros: the M4 track grid has no horizontal tracks" }
  set origin [lindex $track_y 0]
  set pitch [expr {[lindex $track_y 1] - $origin}]
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set box [$iterm getBBox]
    lappend offsets [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $pitch}]
  }
  set offsets [lsort -unique $offsets]
  if {[llength $offsets] != 1} { error "macros: [$inst getName] has pins at several track offsets: $offsets" }
  return [expr {($pitch - [lindex $offsets 0]) % $pitch}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# gamma and beta SRAM in the south-east corner, statistics SRAM above it, both flush with the east core edge
set bottom [$core yMin]
foreach master {fakeram_256x128 fakeregfile_128x64} {
  set insts [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] $master]
  if {[llength $insts] != 1} {
    error "macros: expected one $master, found [llength $insts]"
  }
  set inst [lindex $insts 0 0]
  set x [expr {([$core xMax] - [[$inst getMaster] getWidth]) / double($dbu)}]
  set y [expr {$bottom / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $floorplan_macro_orientation -exact
  # The SRAM pins are 24 nm squares on the west face; half a pitch off the M4 tracks some of their nets
  # could not be routed (DRT-0255). The macro moves up until its pins' centres sit on the M4 tracks,
  # found by query of the track grid and the placed pins.
  set shift [sram_track_shift $block $inst]
  if {$shift != 0} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] lx ly
    $inst setLocation $lx [expr {$ly + $shift}]
    $inst setPlacementStatus $status
    if {[sram_track_shift $block $inst] != 0} { error "macros: [$inst getName] is still off the M4 tracks" }
  }
  puts "macros: [$inst getName] at [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}], moved up [expr {$shift / double($dbu)}] um onto the M4 tracks"
  set bottom [expr {[[$inst getBBox] yMax] + round($floorplan_macro_gap * $dbu)}]
}
