source /opt/signoff/sdc.tcl
source $::env(FLOW_COMMON)/clock_leaves.tcl
source $::env(FLOW_BLOCK)/partition_clock.tcl

# The tree stage sets the trunk's trims and the groups' delay chains from placement estimates. In run
# sfu_top_route_1 extraction put the partition pins 47 ps apart where the estimate had 16.5, and the
# groups 20 to 150 ps later than estimated, so both are set again here from the global routes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx10_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set trim_delay 27.0

proc slow_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow] * 1e12}]
}

proc chain_length {index} {
  set block [ord::get_db_block]
  set stages 0
  while {[$block findInst clktop_group${index}_delay[expr {$stages + 1}]] ne "NULL"} { incr stages }
  return $stages
}

# mean register arrival of each group, in ps
proc group_means {groups} {
  set block [ord::get_db_block]
  foreach index $groups {
    foreach net [clock_leaf_nets $block clktop_group${index}_out] { set owner([$net getName]) $index }
    set total($index) 0.0
    set count($index) 0
  }
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || ![info exists owner([$net getName])]} { continue }
    set index $owner([$net getName])
    set total($index) [expr {$total($index) + [dict get $corners slow] * 1e12}]
    incr count($index)
  }
  set means {}
  foreach index $groups {
    if {$count($index) == 0} { error "post_grt: group $index has no timed register" }
    dict set means $index [expr {$total($index) / $count($index)}]
  }
  return $means
}

proc report_clock_targets {label parts groups} {
  set means [group_means $groups]
  foreach name $parts { puts [format "post_grt: %s, %s clock pin %.1f ps" $label $name [slow_arrival $name/clk_core]] }
  foreach index $groups {
    set target [expr {[slow_arrival [group_part $parts $index]/clk_core] + $::part_port_latency}]
    puts [format "post_grt: %s, group %d, %d delay stages, registers %.1f ps, target %.1f ps" \
      $label $index [chain_length $index] [dict get $means $index] $target]
  }
}

# partitions west to east; group N hangs from the trunk buffer of the Nth
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sfu_part"} { lappend parts [list [lindex [$inst getLocation] 0] [$inst getName]] }
}
set parts [lmap item [lsort -integer -index 0 $parts] {lindex $item 1}]
# groups 8 and up stand in the south strip, on the partition of their number less 8
set groups {}
for {set index 0} {$index < 2 * [llength $parts]} {incr index} {
  if {[$block findInst clktop_group$index] ne "NULL"} { lappend groups $index }
}
proc group_part {parts index} { lindex $parts [expr {$index % [llength $parts]}] }

estimate_parasitics -global_routing
sta::worst_slack_cmd max
report_clock_targets "global route" $parts $groups

# each chain stage is worth the mean delay of the stages that the tree stage placed
set spans 0.0
set stages 0
foreach index $groups {
  set length [chain_length $index]
  if {$length == 0} { continue }
  set spans [expr {$spans + [slow_arrival clktop_group$index/A] - [slow_arrival clktop_group${index}_delay1/A]}]
  incr stages $length
}
if {$stages == 0} { error "post_grt: no delay stage to measure" }
set stage_delay [expr {$spans / $stages}]
puts [format "post_grt: %.1f ps a delay stage" $stage_delay]

# Edits are routed incrementally, keeping the congestion that the margin east of the last partition
# leaves, as the first route did. Afterwards a global routing estimate alone leaves the edited nets
# marked stale, and repair stops on EST-0104, so a placement estimate clears them first.
proc route_edits {name} {
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$name.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

proc add_stage {cell name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  return $out
}

# Every partition pin gets a trim buffer of its own first, since pins that share a trunk net with the
# group chains move with every change there; then the early pins take more.
global_route -start_incremental
foreach name $parts {
  set iterm [[$block findInst $name] findITerm clk_core]
  if {[string match clktrunk_trim_* [[$iterm getNet] getName]]} { continue }
  lassign [pin_centre $iterm] x y
  $iterm connect [add_stage $trunk_cell clktrunk_trim_${name}_route0 [$iterm getNet] $x [expr {$y + round(3.0 * $dbu)}]]
  puts "post_grt: $name clock pin behind a trim of its own"
}
route_edits trims

global_route -start_incremental
set pins {}
foreach name $parts { dict set pins $name [slow_arrival $name/clk_core] }
set latest [tcl::mathfunc::max {*}[dict values $pins]]
dict for {name arrival} $pins {
  set iterm [[$block findInst $name] findITerm clk_core]
  lassign [pin_centre $iterm] x y
  set count [expr {round(($latest - $arrival) / $trim_delay)}]
  for {set stage 1} {$stage <= $count} {incr stage} {
    $iterm connect [add_stage $trunk_cell clktrunk_trim_${name}_route$stage [$iterm getNet] $x [expr {$y + round((3.0 + $stage) * $dbu)}]]
  }
  puts [format "post_grt: %s clock pin %.1f ps, %d more trims" $name $arrival $count]
}
route_edits pins

# the newest chain stage stands next to the group's root, so stages are taken off and put on there
global_route -start_incremental
set means [group_means $groups]
foreach index $groups {
  set target [expr {[slow_arrival [group_part $parts $index]/clk_core] + $::part_port_latency}]
  set change [expr {round(($target - [dict get $means $index]) / $stage_delay)}]
  set length [chain_length $index]
  set root [$block findInst clktop_group$index]
  for {} {$change < 0 && $length > 0} {incr change} {
    set stage [$block findInst clktop_group${index}_delay$length]
    set out [[$stage findITerm Y] getNet]
    [$root findITerm A] connect [[$stage findITerm A] getNet]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $out
    incr length -1
  }
  for {} {$change > 0} {incr change -1} {
    incr length
    set input [$root findITerm A]
    $input connect [add_stage $delay_cell clktop_group${index}_delay$length [$input getNet] {*}[$root getLocation]]
  }
  puts [format "post_grt: group %d, %d delay stages for a target of %.1f ps" $index $length $target]
}
route_edits groups

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup repair would take out the buffers that repair_design has just put on long nets: in run
# sfu_top_route_2's second global route it removed all 46, and the nets into the sequencer's K sample
# came back with 0.9 ns slews.
estimate_parasitics -global_routing
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
sta::worst_slack_cmd max
report_clock_targets "after repair" $parts $groups
report_tns
report_wns
report_worst_slack -min
