foreach name {KIT_CHECK_ODB KIT_CHECK_RULES KIT_CHECK_SPEF KIT_CHECK_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "kit_update_check: $name is not set"
    exit 1
  }
}
foreach name {KIT_CHECK_ODB KIT_CHECK_RULES} {
  if {![file readable $::env($name)]} {
    puts stderr "kit_update_check: cannot read $::env($name)"
    exit 1
  }
}

read_db $::env(KIT_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the rules number metals by routing level, so their names come from the database
set low_band {}
set high_band {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= 3} { lappend low_band [$layer getName] }
  if {$level >= 4 && $level <= 7} { lappend high_band [$layer getName] }
}
if {[lsearch $low_band M2] < 0 || [lsearch $high_band M5] < 0} {
  puts stderr "kit_update_check: M2 or M5 is not at the expected routing level"
  exit 1
}

# wire length per layer, in um, from the decoded path points
proc layer_lengths {decoder wire dbu} {
  $decoder begin $wire
  set lengths [dict create]
  set last {}
  set layer {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} { break }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $step
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
  set result [dict create]
  dict for {name step} $lengths {
    if {$step > 0} { dict set result $name [expr {double($step) / $dbu}] }
  }
  return $result
}

proc band_length {lengths band} {
  set total 0.0
  dict for {name length} $lengths {
    if {[lsearch $band $name] >= 0} { set total [expr {$total + $length}] }
  }
  return $total
}

# an M2 net entirely on M1 to M3 and an M5 net with at most a tenth of its length off M4 to M7,
# each the longest of its kind on its layer
set best(M2) {}
set best(M5) {}
set longest(M2) 0.0
set longest(M5) 0.0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set lengths [layer_lengths $decoder $wire $dbu]
  set total 0.0
  dict for {name length} $lengths { set total [expr {$total + $length}] }
  if {$total <= 0} { continue }
  set low [band_length $lengths $low_band]
  set high [band_length $lengths $high_band]
  set on_m2 [expr {[dict exists $lengths M2] ? [dict get $lengths M2] : 0.0}]
  set on_m5 [expr {[dict exists $lengths M5] ? [dict get $lengths M5] : 0.0}]
  if {$total - $low < 1e-6 && $on_m2 > 0.5 * $total && $on_m2 > $longest(M2)} {
    set longest(M2) $on_m2
    set best(M2) [list [$net getName] $lengths]
  }
  if {$total - $high <= 0.1 * $total && $on_m5 > 0.5 * $total && $on_m5 > $longest(M5)} {
    set longest(M5) $on_m5
    set best(M5) [list [$net getName] $lengths]
  }
}
foreach kind {M2 M5} {
  if {$best($kind) eq ""} {
    puts stderr "kit_update_check: no signal net fits the $kind selection"
    exit 1
  }
}

# extraction as in the final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_CHECK_RULES)
write_spef -nets "[lindex $best(M2) 0] [lindex $best(M5) 0]" $::env(KIT_CHECK_SPEF)

set out [open $::env(KIT_CHECK_NETS) w]
foreach kind {M2 M5} {
  set line [list $kind [lindex $best($kind) 0]]
  dict for {name length} [lindex $best($kind) 1] { lappend line $name [format %.4f $length] }
  puts $out [join $line " "]
}
close $out
