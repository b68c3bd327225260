source $::env(FLOW_BLOCK)/floorplan.tcl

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
  set bottom [expr {$bottom + [[$inst getMaster] getHeight] + round($floorplan_macro_gap * $dbu)}]
}
