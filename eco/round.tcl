source $::env(SCRIPTS_DIR)/load.tcl

# the routed database before fill, 5_2_route.odb unless ECO_START names another in the results folder
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "5_2_route.odb"}]
load_design $start 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Parasitics come from extract.tcl, run in a session of its own. extract_parasitics rewrites the
# routed wires it reads: in run sfu_part_eco_1 the router, run after it in the same session, read the
# untouched routes as about 897,000 violations, and its checker found 39,750 in one 20 x 20 um window
# where the database as written by the route stage gave 25.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_before.spef
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# every net's pins and every instance's place and master, to find what the edits touch
proc eco_snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return [list $nets $insts]
}

# the block's own scripts at three points of the round, each a list of scripts in ECO_HOOK_<point>:
# PLACE before the new and changed cells are placed, PLACED after it, GLOBAL after the incremental global
# route; a partition round sets none
proc eco_hook {point} {
  if {[info exists ::env(ECO_HOOK_$point)]} {
    foreach script $::env(ECO_HOOK_$point) { uplevel #0 [list source $script] }
  }
}

remove_fillers
lassign [eco_snapshot $block] nets_before insts_before
global_route -start_incremental

# the block's own edits (a list of scripts), then repair of what extraction shows; ECO_REPAIR=0 makes a null round, which
# must route with no violation
if {[info exists ::env(ECO_EDITS_TCL)]} {
  foreach edits $::env(ECO_EDITS_TCL) { uplevel #0 [list source $edits] }
}
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
}

# only new and changed cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before [$inst getName]] &&
      [dict get $insts_before [$inst getName]] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
eco_hook PLACE
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
eco_hook PLACED

# wires of every net whose pins changed, moved or were resized are routed again
lassign [eco_snapshot $block] nets_after insts_after
set dirty [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set dirty $name 1 }
}
dict for {name place} $insts_after {
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $place} { continue }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] 1 }
  }
}
# ECO_NEIGHBOR_UM: the signal nets of the cells within that distance of a new or moved cell are routed
# again too, so that the router can move the wires that crowd the new pins; without it the router has to
# fit the new nets among wires that keep their place (runs/sfu_part_eco_1)
if {[info exists ::env(ECO_NEIGHBOR_UM)] && $::env(ECO_NEIGHBOR_UM) > 0} {
  set reach [expr {round($::env(ECO_NEIGHBOR_UM) * [$block getDbUnitsPerMicron])}]
  set bucket [expr {20 * [$block getDbUnitsPerMicron]}]
  set areas [dict create]
  set touched 0
  dict for {name place} $insts_after {
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $place} { continue }
    set box [[$block findInst $name] getBBox]
    set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    for {set bx [expr {[lindex $area 0] / $bucket}]} {$bx <= [lindex $area 2] / $bucket} {incr bx} {
      for {set by [expr {[lindex $area 1] / $bucket}]} {$by <= [lindex $area 3] / $bucket} {incr by} {
        dict lappend areas $bx,$by $area
      }
    }
    incr touched
  }
  set neighbours 0
  set before [dict size $dirty]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bucket}],[expr {([$box yMin] + [$box yMax]) / 2 / $bucket}]
    if {![dict exists $areas $key]} { continue }
    set near 0
    foreach area [dict get $areas $key] {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} { set near 1; break }
    }
    if {!$near} { continue }
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
      dict set dirty [$net getName] 1
    }
  }
  puts "eco: $neighbours cells within $::env(ECO_NEIGHBOR_UM) um of $touched new or moved cells add [expr {[dict size $dirty] - $before}] signal nets"
}
# The router stops without a single guide, so a round with no edit routes a few two-pin signal nets again,
# spread over the block, to show that it reads the routed database with no violation.
if {[dict size $dirty] == 0} {
  set candidates {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" &&
        [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} { lappend candidates $net }
  }
  set step [expr {max(1, [llength $candidates] / 20)}]
  for {set index 0} {$index < [llength $candidates]} {incr index $step} {
    dict set dirty [[lindex $candidates $index] getName] 1
  }
  puts "eco: no edit, [dict size $dirty] two-pin nets routed again"
}
set destroyed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $dirty] nets changed, $destroyed routed nets to route again"
# the routed block is full in places, so the changed nets may overflow there; detailed routing settles them
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_hook GLOBAL

# Every other net keeps its wires and the guides of the route stage, which the database stores. With the
# guides cleared (runs/sfu_part_eco_1) the router could not move the wires around the new pins, and its
# count stood at 156, most of them spacing between clock nets it had touched and the rails; with the
# guides kept it may rip up and route again any net in a window with a violation, as the route stage does.
if {[info exists ::env(ECO_CLEAR_GUIDES)] && $::env(ECO_CLEAR_GUIDES)} {
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $dirty [$net getName]]} { continue }
    $net clearGuides
    incr kept
  }
  puts "eco: guides cleared on $kept nets that keep their wires"
}

# the placed and globally routed round, for a look at the router's start
orfs_write_db $::env(OBJECTS_DIR)/5_4_eco_pre_drt.odb

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend arguments -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
detailed_route {*}$arguments

# diodes for rerouted long nets, each round routed again, as the route stage does
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$arguments
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} { error "eco: the design has unrouted nets" }
set handle [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $violations routing violations after detailed routing"
if {$violations} { error "eco: detailed routing left $violations violations" }

# the routed round before fill, the start of a later round
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_RESULT)] ? $::env(ECO_RESULT) : "5_route.odb"}]

# the slack that the final extraction should confirm, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_after.spef
}
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
