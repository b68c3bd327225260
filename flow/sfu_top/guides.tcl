source $::env(FLOW_BLOCK)/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# the keep-out's blockage and the partitions on either side of it bound the compute block
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
}
set west 0
set east [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= [$keepout xMin]} {
    set west [expr {max($west, [$box xMax])}]
  } elseif {[$box xMin] >= [$keepout xMax]} {
    set east [expr {min($east, [$box xMin])}]
  }
  set strip_bottom [$box yMax]
}
set halo 4.0
set left [expr {$west / double($dbu) + $halo}]
set right [expr {$east / double($dbu) - $halo}]

# the sequencer below the keep-out, next to the stream control pins; the control port at the
# west end of the north strip, next to its pins
set guides [list \
  {seq.*} [list $left [expr {[$core yMin] / double($dbu)}] $right [expr {[$keepout yMin] / double($dbu) - 1.0}]] \
  {cfg_port.*} [list [expr {[$core xMin] / double($dbu)}] [expr {$strip_bottom / double($dbu) + 2.0}] 120.0 [expr {[$core yMax] / double($dbu)}]]]
