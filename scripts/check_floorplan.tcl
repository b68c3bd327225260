source $::env(FLOW_COMMON)/scan.tcl
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$::env(FLOW_BLOCK)/floorplan.tcl"}]
source $settings
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# utilization of the free core by standard cells
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
lassign $floorplan_utilization lowest highest
check utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
  "[format %.3f $utilization] of the free core, allowed $lowest to $highest"

# pin sides
set misplaced {}
set counted 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set side ""
  dict for {edge patterns} $floorplan_sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name (no side set)"
    continue
  }
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (not placed)"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set ok [switch $side {
    north {expr {[$box yMax] == [$die yMax]}}
    south {expr {[$box yMin] == [$die yMin]}}
    west {expr {[$box xMin] == [$die xMin]}}
    east {expr {[$box xMax] == [$die xMax]}}
  }]
  if {!$ok} {
    lappend misplaced "$name (expected $side, at [um [$box xMin]] [um [$box yMin]])"
  }
  incr counted
}
check "pin sides" [expr {[llength $misplaced] == 0}] \
  "$counted ports on their edges[expr {[llength $misplaced] ? ", wrong: [lrange $misplaced 0 9]" : ""}]"

# chain ports in the band below the north edge, each output level with its input
if {[info exists floorplan_chain_band]} {
  set outside {}
  set uneven {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match chain_* $name] || [llength [$port getBPins]] == 0} {
      continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    if {[$box yMin] < [$die yMax] - round($floorplan_chain_band * $dbu)} {
      lappend outside $name
    }
    if {[regsub {^chain_in_} $name chain_out_ partner]} {
      set other [$block findBTerm $partner]
      if {$other eq "NULL" || [[[lindex [$other getBPins] 0] getBBox] yMin] != [$box yMin]} {
        lappend uneven $name
      }
    }
  }
  check "chain band" [expr {[llength $outside] == 0 && [llength $uneven] == 0}] \
    "outside the upper $floorplan_chain_band um: [llength $outside], input and output at different heights: [llength $uneven]"
}

# macros: placed, fixed, inside the core and in the set orientation
set macros 0
set wrong {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {[$inst getOrient] ne $floorplan_macro_orientation} {
    lappend wrong "[$inst getName] in [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend wrong "[$inst getName] outside the core"
  }
}
check macros [expr {$macros > 0 && [llength $wrong] == 0}] \
  "$macros macros, orientation $floorplan_macro_orientation[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"

# keep-out: a square at fractions of the die, free of cells and of metal on the listed layers
if {[info exists floorplan_keepout]} {
  lassign $floorplan_keepout across up side layers
  set half [expr {round($side * $dbu / 2.0)}]
  set x [expr {[$die xMin] + round($across * [$die dx])}]
  set y [expr {[$die yMin] + round($up * [$die dy])}]
  set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$box]} {
      lappend intruders [$inst getName]
    }
  }
  set shapes 0
  set levels [lmap layer $layers {layer_number $layer}]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![overlaps $wire {*}$box]} {
          continue
        }
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          set touched [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
          set touched [list [[$wire getTechLayer] getRoutingLevel]]
        }
        foreach level $touched {
          if {$level in $levels} {
            incr shapes
            break
          }
        }
      }
    }
  }
  set hard 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [overlaps [$blockage getBBox] {*}$box]} {
      set hard 1
    }
  }
  set covered {}
  foreach obstruction [$block getObstructions] {
    set obox [$obstruction getBBox]
    if {[$obox xMin] <= [lindex $box 0] && [$obox yMin] <= [lindex $box 1] && [$obox xMax] >= [lindex $box 2] && [$obox yMax] >= [lindex $box 3]} {
      lappend covered [[$obox getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer $layers {
    if {$layer ni $covered} {
      lappend missing $layer
    }
  }
  check keep-out [expr {[llength $intruders] == 0 && $shapes == 0 && $hard && [llength $missing] == 0}] \
    "box [lmap value $box {um $value}], cells inside [llength $intruders], supply shapes inside $shapes, placement blockage $hard, layers without routing blockage: $missing"
}

# routing layers of the flow and of the pins
lassign $floorplan_layers lowest highest
check "routing layers" [expr {$::env(MIN_ROUTING_LAYER) eq $lowest && $::env(MAX_ROUTING_LAYER) eq $highest}] \
  "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), set $lowest to $highest"
set above {}
set supply_layers {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$port getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > [layer_number $highest]} {
        lappend above [$port getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check "pin layers" [expr {[llength $above] == 0 && $supply_layers eq [list $floorplan_supply_layer]}] \
  "signal pins above $highest: [llength $above], supply pins on $supply_layers, set $floorplan_supply_layer"

# scan chains: each from its scan_in to its scan_out through scan flops of one clock
# the walk passes the buffers and inverters that placement inserts on chain nets
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found $port
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained {}
set chain_faults {}
dict for {clock indices} $::env(SCAN_CHAINS) {
  foreach index $indices {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL"} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        lappend chain_faults "chain $index branches or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      set next [lindex $next 0]
      if {[string match *dbBTerm* $next]} {
        set end [$next getName]
        break
      }
      if {[dict exists $chained [$next getName]]} {
        lappend chain_faults "[$next getName] twice"
        break
      }
      dict set chained [$next getName] $index
      if {[scan_clock_port $next] ne $clock} {
        lappend chain_faults "[$next getName] on chain $index is not clocked by $clock"
      }
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend chain_faults "chain $index ends at '$end', not scan_out\[$index\]"
    } elseif {$length == 0 || [scan_first_stage $last]} {
      lappend chain_faults "chain $index is empty or ends on a synchronizer's first stage"
    }
    puts "      chain $index ($clock): $length flops"
  }
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
check "scan chains" [expr {[llength $chain_faults] == 0 && $unchained == 0 && $plain == 0}] \
  "[dict size $chained] flops on chains, scan flops off any chain $unchained, flops without scan $plain[expr {[llength $chain_faults] ? ", faults: [lrange $chain_faults 0 4]" : ""}]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
