set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0

proc report {verdict name detail} {
  global failures
  puts [format "%-4s  %s: %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc check {name ok detail} {
  report [expr {$ok ? "pass" : "FAIL"}] $name $detail
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc percent {fraction} {
  return [format %.1f%% [expr {100.0 * $fraction}]]
}

proc count {value} {
  return [regsub -all {\d(?=(\d{3})+$)} $value {&,}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc load {path} {
  if {![file isfile $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

# physical-only cells carry no signal: taps, fill, decap, end caps and diodes
proc physical_only {master} {
  return [regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]
}

# standard cells of one level: logic and physical-only cells by master, and their areas
proc census {block} {
  set logic {}
  set physical {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[physical_only $master]} {
      dict incr physical [$master getName]
      continue
    }
    dict incr logic [$master getName]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [list $logic $physical $area]
}

proc total {counts {pattern *}} {
  set sum 0
  dict for {name number} $counts {
    if {[string match $pattern $name]} {
      incr sum $number
    }
  }
  return $sum
}

proc named {counts} {
  set words {}
  dict for {name number} $counts {
    lappend words "$name [count $number]"
  }
  return [expr {[llength $words] ? [join $words ", "] : "none"}]
}

set top [load [file join $root [setting TARGETS_TOP_ODB build/sfu_top/results/asap7/sfu_top/base/6_final.odb]]]
set part [load [file join $root [setting TARGETS_PART_ODB build/sfu_part/results/asap7/sfu_part/base/6_final.odb]]]
set dbu [$top getDbUnitsPerMicron]
if {[$part getDbUnitsPerMicron] != $dbu} {
  error "the partition database has [$part getDbUnitsPerMicron] units per um, the top $dbu"
}
set tech [[$top getDataBase] getTech]
set die [$top getDieArea]

# partition instances at the top
set partitions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq [$part getName]} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  error "the top holds no instance of [$part getName]"
}
set copies [llength $partitions]

lassign [census $top] top_logic top_physical top_area
lassign [census $part] part_logic part_physical part_area

# SLVT share of the standard cells, physical-only cells left out
set slvt_limit 0.25
set top_cells [total $top_logic]
set part_cells [total $part_logic]
set top_slvt [total $top_logic *_SL]
set part_slvt [total $part_logic *_SL]
set all_cells [expr {$top_cells + $copies * $part_cells}]
set all_slvt [expr {$top_slvt + $copies * $part_slvt}]
foreach {level slvt cells} [list sfu_top $top_slvt $top_cells sfu_part $part_slvt $part_cells "all levels" $all_slvt $all_cells] {
  set share [expr {$cells ? double($slvt) / $cells : 0.0}]
  check "SLVT share, $level" [expr {$cells > 0 && $share <= $slvt_limit}] \
    "[percent $share], [count $slvt] of [count $cells] cells, limit [percent $slvt_limit]"
}

# partition utilization: cells of class CORE over the core less the macros
set core [$part getCoreArea]
set macro_area 0.0
foreach inst [$part getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set free [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilization [expr {$part_area / $free}]
# The 54% start figure cannot be measured once repair and the clock tree have added cells,
# so the final figure is held to the floorplan check's band.
set utilization_start 0.54
namespace eval part_floorplan {
  source [file join $::root flow/sfu_part/floorplan.tcl]
}
lassign $part_floorplan::floorplan_utilization lowest highest
check "partition utilization" [expr {$utilization >= $lowest && $utilization <= $highest}] \
  "[percent $utilization] of [count [format %.0f [expr {$free / $dbu / $dbu}]]] um2 free core (start target [percent $utilization_start]), allowed [percent $lowest] to [percent $highest]"

# partition row: size, one row, all placed
set partition_count 8
set partition_size {108.864 221.4}
set pdie [$part getDieArea]
set master [[lindex $partitions 0] getMaster]
set faults {}
lassign $partition_size width height
if {abs([um [$pdie dx]] - $width) > 0.001 || abs([um [$pdie dy]] - $height) > 0.001} {
  lappend faults "partition die [um [$pdie dx]] x [um [$pdie dy]] um"
}
if {[$master getWidth] != [$pdie dx] || [$master getHeight] != [$pdie dy]} {
  lappend faults "top's view [um [$master getWidth]] x [um [$master getHeight]] um"
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set row [[[lindex $partitions 0] getBBox] yMin]
foreach inst $partitions {
  if {[[$inst getBBox] yMin] != $row} {
    lappend faults "[$inst getName] at y [um [[$inst getBBox] yMin]]"
  }
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] not placed"
  }
}
check "partition row" [expr {$copies == $partition_count && [llength $faults] == 0}] \
  "$copies of $partition_count instances of [um [$pdie dx]] x [um [$pdie dy]] um at y [um $row][expr {[llength $faults] ? ", wrong: [join $faults {, }]" : ""}]"

# keep-out box at fractions of the die
lassign {0.62 0.40 30.0 {M1 M2 M3 M4 M5 M6 M7}} across up side layers
set half [expr {round($side * $dbu / 2.0)}]
set x [expr {[$die xMin] + round($across * [$die dx])}]
set y [expr {[$die yMin] + round($up * [$die dy])}]
set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
lassign $box kx1 ky1 kx2 ky2

# channels between neighbours, and the gap that holds the keep-out with a channel on each side
set channel_limit 12.0
set channel_width 8.0
set gaps 0
for {set index 1} {$index < $copies} {incr index} {
  set west [[lindex $partitions [expr {$index - 1}]] getBBox]
  set east [[lindex $partitions $index] getBBox]
  set names "[[lindex $partitions [expr {$index - 1}]] getName] to [[lindex $partitions $index] getName]"
  set space [expr {[$east xMin] - [$west xMax]}]
  if {[$west xMax] <= $kx1 && [$east xMin] >= $kx2} {
    incr gaps
    set left [expr {$kx1 - [$west xMax]}]
    set right [expr {[$east xMin] - $kx2}]
    set least [expr {round($channel_width * $dbu)}]
    check "gap $names" [expr {$left >= $least && $right >= $least}] \
      "[um $space] um, keep-out [um $left] um from the west and [um $right] um from the east, at least $channel_width um each"
  } else {
    check "channel $names" [expr {$space > 0 && $space <= round($channel_limit * $dbu)}] \
      "[um $space] um, limit $channel_limit um"
  }
}
if {$gaps != 1} {
  report FAIL "gap" "$gaps spaces between partitions hold the keep-out, expected one"
}

# keep-out: no instance outline
set intruders {}
foreach inst [$top getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$box]} {
    lappend intruders [$inst getName]
  }
}
check "keep-out cells" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] instances inside [lmap value $box {um $value}][expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# keep-out: no metal on the listed layers
set levels {}
foreach name $layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "the technology has no routing layer $name"
  }
  lappend levels [$layer getRoutingLevel]
}

proc via_levels {via} {
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

proc listed {touched} {
  global levels
  foreach level $touched {
    if {$level in $levels} {
      return 1
    }
  }
  return 0
}

set shapes {wires 0 vias 0 "special wires" 0 "special vias" 0 fill 0}
set routed 0
foreach net [$top getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {![overlaps $shape {*}$box]} {
          continue
        }
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          if {[listed [via_levels $via]]} {
            dict incr shapes vias
          }
        } elseif {[listed [[$shape getTechLayer] getRoutingLevel]]} {
          dict incr shapes wires
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps $sbox {*}$box]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[listed [via_levels $via]]} {
          dict incr shapes "special vias"
        }
      } elseif {[listed [[$sbox getTechLayer] getRoutingLevel]]} {
        dict incr shapes "special wires"
      }
    }
  }
}
foreach fill [$top getFills] {
  if {[overlaps [$fill getRect] {*}$box] && [listed [[$fill getTechLayer] getRoutingLevel]]} {
    dict incr shapes fill
  }
}

set inside 0
dict for {kind number} $shapes {
  incr inside $number
}
set blocked {}
foreach obstruction [$top getObstructions] {
  set obox [$obstruction getBBox]
  if {[$obox xMin] <= $kx1 && [$obox yMin] <= $ky1 && [$obox xMax] >= $kx2 && [$obox yMax] >= $ky2} {
    lappend blocked [[$obox getTechLayer] getName]
  }
}
set listing {}
dict for {kind number} $shapes {
  lappend listing "$kind $number"
}
set detail "[join $listing {, }] on [lindex $layers 0] to [lindex $layers end], routing blockages on [expr {[llength $blocked] ? [lsort -unique $blocked] : "no layer"}]"
if {$inside > 0} {
  report FAIL "keep-out metal" $detail
} elseif {$routed == 0} {
  report note "keep-out metal" "no routed net in the database, signal wires not measured, $detail"
} else {
  report pass "keep-out metal" "[count $routed] routed nets, $detail"
}

# pin sides
set sides {
  south {clk_core in_* out_*}
  west {cfg_*}
  north {scan_*}
}
set misplaced {}
set counted 0
set unnamed 0
foreach port [$top getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set edge ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {$edge eq "" && [string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    incr unnamed
    continue
  }
  incr counted
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (not placed)"
    continue
  }
  set pin [[lindex $pins 0] getBBox]
  set ok [switch $edge {
    north {expr {[$pin yMax] == [$die yMax]}}
    south {expr {[$pin yMin] == [$die yMin]}}
    west {expr {[$pin xMin] == [$die xMin]}}
    east {expr {[$pin xMax] == [$die xMax]}}
  }]
  if {!$ok} {
    lappend misplaced "$name (expected $edge, at [um [$pin xMin]] [um [$pin yMin]])"
  }
}
check "pin sides" [expr {$counted > 0 && [llength $misplaced] == 0}] \
  "$counted ports named by the targets, [llength $misplaced] off their edge, $unnamed other ports not judged[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# outline: long side south
set aspect_target 4.0
set aspect_tolerance 0.05
set ratio [expr {double([$die dx]) / [$die dy]}]
check "aspect ratio" [expr {abs($ratio - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
  "[um [$die dx]] x [um [$die dy]] um, [format %.2f $ratio]:1 with the long side south, target $aspect_target:1 within [percent $aspect_tolerance]"

# placed cells against the corrected plan: about 84,000 a partition and 23,000 at the top at first
# synthesis, about 757,000 placed in all (doc/plan.rst); the first estimate of 204,000 did not hold
set cell_budget 757000
set cell_tolerance 0.10
set limit [expr {round($cell_budget * (1 + $cell_tolerance))}]
check "placed cells" [expr {$all_cells <= $limit}] \
  "[count $all_cells] = [count $top_cells] at the top + $copies x [count $part_cells], [format %.2f [expr {double($all_cells) / $cell_budget}]] times the budget of [count $cell_budget] (limit [count $limit])"
report note "physical-only cells" \
  "[count [expr {[total $top_physical] + $copies * [total $part_physical]}]] not counted above, at the top [named $top_physical], in each partition [named $part_physical]"

# masters banned by the kit update
# SDF and ICG cells are not on the list. The flow keeps them out only of its own choices.
set banned {
  *xp33_ASAP7* BUFx12_ASAP7* BUFx12f_ASAP7* BUFx16f_ASAP7* BUFx24_ASAP7* INVx11_ASAP7* INVx13_ASAP7*
  CKINVDCx11_ASAP7* CKINVDCx12_ASAP7* CKINVDCx14_ASAP7* CKINVDCx16_ASAP7* CKINVDCx20_ASAP7*
  DFFHQx4_ASAP7*
}
foreach {level counts} [list sfu_top $top_logic sfu_part $part_logic] {
  set found {}
  dict for {name number} $counts {
    foreach pattern $banned {
      if {[string match $pattern $name]} {
        dict incr found $name $number
        break
      }
    }
  }
  check "banned masters, $level" [expr {[dict size $found] == 0}] \
    "[count [total $found]] instances[expr {[dict size $found] ? ": [named $found]" : ""}]"
}

if {$failures > 0} {
  puts "check_targets: $failures targets missed"
  exit 1
}
puts "check_targets: all targets met"
