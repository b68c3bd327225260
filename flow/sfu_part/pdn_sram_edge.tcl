# After pdngen (POST_PDN_TCL of the partition): no strap via stacks in front of the SRAM pin edges.
# The SRAMs stand on the M4 track grid from the macro placement (macros.tcl), so every later stage,
# placement and global routing among them, sees the final grid.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
# The supply straps' via stacks (M2 to M5) in the strip in front of an SRAM's pin edge leave no M4
# track where a router worker's boundary falls inside a strap pair, and the pins' nets could not be
# routed there (DRT-0255). The stacks in that strip come out; the rails stay fed by the straps
# on either side, and the straps by their M6 vias.
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round(4.0 * $dbu)}]
set margin [expr {round(1.0 * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} { continue }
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
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
}
puts "pdn_sram_edge: $removed strap vias taken out in front of SRAM pin edges"
if {$removed == 0} { error "pdn_sram_edge: no strap via found in front of any SRAM" }

# the via stacks taken out above leave their M3 and M4 landing pads behind, unconnected; they go too
set removed 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - round(4.0 * $dbu)}]
  set x2 [$box xMin]
  set y1 [expr {[$box yMin] - round(1.0 * $dbu)}]
  set y2 [expr {[$box yMax] + round(1.0 * $dbu)}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M3 M4}} { continue }
        if {[$shape xMin] < $x1 || [$shape xMax] > $x2 || [$shape yMin] < $y1 || [$shape yMax] > $y2} { continue }
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
}
puts "pdn_sram_edge: $removed strap via pads taken out in front of SRAM pin edges"
