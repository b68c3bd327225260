source /opt/signoff/sdc.tcl
source $::env(FLOW_COMMON)/clock_leaves.tcl
source $::env(FLOW_BLOCK)/partition_clock.tcl

# each group of top registers takes its partition's clock pin arrival plus the arrival of the partition's
# port registers behind that pin, through a chain of buffers between the trunk and the group's root
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx4_ASAP7_75t_L
set trunk_cell BUFx10_ASAP7_75t_L
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# {group {pin arrival, register mean}} at the slow corner, in ps; a register belongs to the group whose
# root's tree reaches it (groups 8 and up are the south strip's, on the partition of their number less 8)
proc group_arrivals {} {
  global block
  estimate_parasitics -placement
  set groups [lsort -integer [array names ::group_partitions]]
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
  set found {}
  foreach index $groups {
    if {$count($index) == 0} { error "clock_groups: group $index has no timed register" }
    set pin [get_property [get_pins $::group_partitions($index)/clk_core] arrival_max_rise]
    dict set found $index [list $pin [expr {$total($index) / $count($index)}]]
  }
  return $found
}

proc group_delay {index} {
  global block dbu delay_cell
  set root [$block findInst clktop_group$index]
  set input [$root findITerm A]
  set net [$input getNet]
  set stage [incr ::group_stages($index)]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] clktop_group${index}_delay$stage]
  $inst setLocation {*}[$root getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block clktop_group${index}_delay${stage}_out]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  $input connect $out
}

# partition pins that the trunk reaches early take a buffer in front of them, up to two, to close the
# spread that unequal runs leave
proc pin_arrivals {} {
  estimate_parasitics -placement
  set found {}
  foreach entry $::partition_clock_pins {
    set name [lindex $entry 0]
    dict set found $name [get_property [get_pins $name/clk_core] arrival_max_rise]
  }
  return $found
}

set trims {}
for {set round 0} {$round < 2} {incr round} {
  set arrivals [pin_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set grown 0
  dict for {name arrival} $arrivals {
    if {$arrival > $latest - 12.0} { continue }
    set iterm [[$block findInst $name] findITerm clk_core]
    set net [$iterm getNet]
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] clktrunk_trim_${name}_$round]
    lassign [pin_centre $iterm] x y
    $trim setLocation $x [expr {$y + round(3.0 * $dbu)}]
    $trim setPlacementStatus PLACED
    [$trim findITerm A] connect $net
    set out [odb::dbNet_create $block clktrunk_trim_${name}_${round}_out]
    $out setSigType CLOCK
    [$trim findITerm Y] connect $out
    $iterm connect $out
    incr grown
  }
  if {$grown == 0} { break }
}
global_connect
detailed_placement
dict for {name arrival} [pin_arrivals] {
  puts [format "clock_groups: %s clock pin %.1f ps" $name $arrival]
}

set insertion $::part_port_latency
foreach index [array names ::group_partitions] { set ::group_stages($index) 0 }
set arrivals [group_arrivals]
for {set round 0} {$round < 60} {incr round} {
  set grown 0
  dict for {index values} $arrivals {
    lassign $values pin mean
    if {$mean < $pin + $insertion - 12.0} {
      group_delay $index
      incr grown
    }
  }
  if {$grown == 0} { break }
  set arrivals [group_arrivals]
}
global_connect
detailed_placement
set arrivals [group_arrivals]
dict for {index values} $arrivals {
  lassign $values pin mean
  puts [format "clock_groups: group %d, %d delay stages, partition pin %.1f ps, registers %.1f ps, target %.1f ps" \
    $index $::group_stages($index) $pin $mean [expr {$pin + $insertion}]]
}
