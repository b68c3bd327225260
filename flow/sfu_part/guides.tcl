set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

# the lanes below a northern band that keeps the edge registers and the chain hop
set band_bottom [expr {$top - 0.2 * ($top - $bottom)}]

# lane 0 west and lane 1 east, split so that both get the same free area beside the SRAM column
set sram_area 0.0
foreach inst [find_macros] {
  set sram_area [expr {$sram_area + [[$inst getMaster] getWidth] * ([[$inst getMaster] getHeight] + 2.0 * $dbu) / double($dbu * $dbu)}]
}
set split [expr {($left + $right - $sram_area / ($band_bottom - $bottom)) / 2.0}]

# names may carry escaped brackets and slashes, so only the lane index is matched
set guides [list \
  {lanes*\[0*} [list $left $bottom $split $band_bottom] \
  {lanes*\[1*} [list $split $bottom $right $band_bottom]]
