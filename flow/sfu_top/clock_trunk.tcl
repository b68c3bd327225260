source $::env(FLOW_COMMON)/clock_leaves.tcl
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx10_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set trunk_y 233.5
set repeater_span 90.0
set root_net [[$block findBTerm clk_core] getNet]

proc trunk_buffer {cell name x y input_net} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# repeaters every repeater_span along a straight run from x0 y0 to x1 y1; returns the net at its end
proc trunk_run {name x0 y0 x1 y1 net} {
  global trunk_cell repeater_span
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $repeater_span)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {$index / double($count + 1)}]
    set net [trunk_buffer $trunk_cell ${name}_rep$index \
      [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
  }
  return $net
}

# partition pins, west to east
set pins {}
foreach entry $::partition_clock_pins {
  set iterm [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]]
  lassign [pin_centre $iterm] x y
  lappend pins [list [expr {$x / double($dbu)}] $iterm]
}
set pins [lsort -real -index 0 $pins]
if {[llength $pins] != 8} { error "clock_trunk: [llength $pins] partition clock pins, the trunk is built for 8" }

# a binary tree in x: each node sits midway between its two children, so both runs below a node are
# equally long and every pin is reached through the same number of buffers
proc trunk_node {name items} {
  if {[llength $items] == 1} {
    return [list [lindex $items 0 0] [list pin [lindex $items 0 1]]]
  }
  set half [expr {[llength $items] / 2}]
  set west [trunk_node ${name}w [lrange $items 0 [expr {$half - 1}]]]
  set east [trunk_node ${name}e [lrange $items $half end]]
  set x [expr {([lindex $west 0] + [lindex $east 0]) / 2.0}]
  return [list $x [list node $name $west $east]]
}

proc trunk_build {tree x_parent net y} {
  global trunk_cell
  lassign $tree x body
  if {[lindex $body 0] eq "pin"} {
    [lindex $body 1] connect $net
    return
  }
  lassign $body kind name west east
  set net [trunk_run $name $x_parent $y $x $y $net]
  set net [trunk_buffer $trunk_cell $name $x $y $net]
  trunk_build $west $x $net $y
  trunk_build $east $x $net $y
}

# feed from the clock pin, up beside the keep-out to the strip above the partitions
set tree [trunk_node clktrunk $pins]
set root_x [lindex $tree 0]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set feed_x [expr {[$keepout xMax] / double($dbu) + 4.0}]
set net [trunk_buffer $trunk_cell clktrunk_root $pin_x 2.0 $root_net]
set net [trunk_run clktrunk_feed_a $pin_x 2.0 $feed_x 2.0 $net]
set south_feed $net
set net [trunk_run clktrunk_feed_b $feed_x 2.0 $feed_x $trunk_y $net]
set net [trunk_run clktrunk_feed_c $feed_x $trunk_y $root_x $trunk_y $net]
trunk_build $tree $root_x $net $trunk_y

# The top's registers on the clock port go to a group for each partition, the one nearest in x. In the
# strip above the partitions each group hangs from the trunk buffer that drives its partition, so that its
# registers and the partition's share the trunk, and the tree builder makes a local tree for each group.
# The stream registers stand in the strip below the partitions, 230 um away: one tree for both strips had
# leaf wires of 300 ps and left hold at -174 ps (runs/sfu_top_cts_3). The registers below the partitions
# therefore take groups of their own (numbered 8 and up), each on a root in the south strip under its
# partition, fed by a second trunk along that strip from the feed's foot. Only the root and the first
# feed run are common to both trunks; each group's delay chain is set to the same target.
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[[$iterm getInst] getName] ne "clktrunk_root"} { lappend sinks $iterm }
}
set ::partition_pin_x [lmap item $pins {expr {[lindex $item 0] * $dbu}}]
set part_bottom [tcl::mathfunc::min {*}[lmap item $pins {[[[lindex $item 1] getInst] getBBox] yMin}]]
set south_y 4.0
foreach iterm $sinks {
  lassign [pin_centre $iterm] x y
  set nearest 0
  for {set index 1} {$index < [llength $pins]} {incr index} {
    if {abs([lindex $::partition_pin_x $index] - $x) < abs([lindex $::partition_pin_x $nearest] - $x)} { set nearest $index }
  }
  if {$y < $part_bottom} { incr nearest [llength $pins] }
  lappend members($nearest) $iterm
}
set group_nets {}
set south_items {}
array unset ::group_partitions
foreach index [lsort -integer [array names members]] {
  set part [expr {$index % [llength $pins]}]
  lassign [lindex $pins $part] pin_x iterm
  set ::group_partitions($index) [[$iterm getInst] getName]
  if {$index < [llength $pins]} {
    set net [trunk_buffer $trunk_cell clktop_group$index $pin_x [expr {$trunk_y - 1.0}] [$iterm getNet]]
  } else {
    # the root's input joins the south trunk below
    set spare [odb::dbNet_create $block clktop_group${index}_feed]
    $spare setSigType CLOCK
    set net [trunk_buffer $trunk_cell clktop_group$index $pin_x $south_y $spare]
    set input [[$block findInst clktop_group$index] findITerm A]
    $input disconnect
    odb::dbNet_destroy $spare
    lappend south_items [list $pin_x $input]
  }
  foreach sink $members($index) { $sink connect $net }
  lappend group_nets [$net getName]
  puts "clock_trunk: group $index ($::group_partitions($index), [expr {$index < [llength $pins] ? "north" : "south"}]) with [llength $members($index)] registers"
}
if {[llength $south_items]} {
  set south_items [lsort -real -index 0 $south_items]
  set south_tree [trunk_node clksouth $south_items]
  set net [trunk_run clksouth_feed $feed_x [expr {$south_y - 1.0}] [lindex $south_tree 0] [expr {$south_y - 1.0}] $south_feed]
  trunk_build $south_tree [lindex $south_tree 0] $net [expr {$south_y - 1.0}]
  puts "clock_trunk: south trunk to [llength $south_items] groups"
}
global_connect
detailed_placement

# The tree builder clones a root whose sinks lie in far clusters and hangs each clone on the root's
# input net, which the delay chain added after the tree never reaches. In the first build after the
# stream register was added, clones drove the 32 stream registers under each partition about 200 ps
# ahead of their group and took 4,667 hold buffers. The builder clones no fixed driver.
foreach index [array names members] {
  [$block findInst clktop_group$index] setPlacementStatus FIRM
}

# the tree builder takes the groups and the control clock only, and leaves the trunk as it is
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [concat $group_nets clk_cfg]]

