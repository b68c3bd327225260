source $::env(SCRIPTS_DIR)/load.tcl

# the routed database before fill: fill and decap cells were placed over the routes, and the router
# reads every such overlap as a violation when it is run again
load_design 5_2_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# extracted parasitics at both corners, as sign-off times them
proc extracted_timing {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
  }
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -violators
}

define_process_corner -ext_model_index 0 X
extracted_timing before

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

remove_fillers
lassign [eco_snapshot $block] nets_before insts_before
global_route -start_incremental

# the block's own edits, then repair of what extraction shows
if {[info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne ""} {
  uplevel #0 [list source $::env(ECO_EDITS_TCL)]
}
repair_design_helper
repair_timing_helper -hold

# only new and changed cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before [$inst getName]] &&
      [dict get $insts_before [$inst getName]] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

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
set destroyed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $dirty] nets changed, $destroyed routed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# the router takes every net that has guides, and would route the whole block again over its wires
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $dirty [$net getName]]} { continue }
  $net clearGuides
  incr kept
}
puts "eco: guides cleared on $kept nets that keep their wires"

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  {*}$arguments -verbose 1
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the slack that the final extraction should confirm
extracted_timing after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
