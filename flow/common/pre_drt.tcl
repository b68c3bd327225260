# Ahead of detailed routing: a check that the layout is the one that placement and global routing saw.
# The SRAMs stand on the M4 track grid (flow/sfu_part/macros.tcl) and no strap via stands in the strip in
# front of their pin edges (flow/sfu_part/pdn_sram_edge.tcl); any SRAM off the grid or via found there
# stops the stage.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set track_y [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set origin [lindex $track_y 0]
set pitch [expr {[lindex $track_y 1] - $origin}]
set depth [expr {round(4.0 * $dbu)}]
set margin [expr {round(1.0 * $dbu)}]
set srams 0
set faults {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} { continue }
  incr srams
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $origin) % $pitch != 0} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] off the M4 tracks"
      break
    }
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $depth}]
  set x2 [$box xMin]
  set y1 [expr {[$box yMin] - $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} { continue }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        if {![regexp {^VIA(23|34|45)} [$via getName]]} { continue }
        if {[$shape xMax] <= $x1 || [$shape xMin] >= $x2 || [$shape yMax] <= $y1 || [$shape yMin] >= $y2} { continue }
        lappend faults "[$via getName] of [$net getName] at [$shape xMin] [$shape yMin] in front of [$inst getName]"
      }
    }
  }
}
if {[info exists ::env(EXPECT_SRAMS)] && $srams != $::env(EXPECT_SRAMS)} {
  lappend faults "$srams SRAMs found, $::env(EXPECT_SRAMS) expected"
}
if {[llength $faults]} { error "pre_drt: [llength $faults] faults: [lrange $faults 0 9]" }
puts "pre_drt: $srams SRAMs on the M4 tracks, no strap via in front of their pin edges"
