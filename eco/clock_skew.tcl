# Clock edits for eco/round.tcl (ECO_EDITS_TCL) at the top: a register group whose launched paths miss
# hold gets more delay stages in the chain between the trunk and its root, so that its clock reaches the
# registers later. The groups were set at the slow corner to their partition's clock pin plus the
# partition's port-register latency (flow/sfu_top/clock_groups.tcl). In the top's sixth layout the south
# groups launched into the partitions' stream inputs too early at FF (hold -19.6 to -37.0 ps), with
# 240 ps or more of setup on those paths at SS and 69.6 ps or more of hold at the same registers' data
# inputs at FF; their scan inputs from other groups had 14 to 36 ps.
#
# ECO_HOLD_ENDS    the tables of eco/hold_ends.tcl, one for each mode and corner
# A group takes stages only when the paths they worsen can bear it: the setup of the paths it launches
# out of the group, timed path by path in this session, loses at most ECO_CLOCK_COST a stage and must
# keep ECO_HOLD_KEEP; the hold of the paths
# it captures from outside the group loses at most ECO_CLOCK_STEP_MAX a stage, and an input that this puts
# under the margin must have the setup slack for the buffers that eco/hold_fix.tcl then gives it. Paths
# inside the group keep their slack. The stage's key hashes this file, so a change here reruns the round.
set settings {
  ECO_HOLD_MARGIN 5
  ECO_CLOCK_CELL BUFx4_ASAP7_75t_L
  ECO_CLOCK_STEP 13
  ECO_CLOCK_STEP_MAX 15
  ECO_CLOCK_COST 28
  ECO_HOLD_KEEP 30
  ECO_HOLD_STEP 8
  ECO_HOLD_COST 35
  ECO_PORT_WINDOW 46.85
  ECO_PORT_MARGIN 5
}
# ECO_HOLD_MARGIN     hold slack to reach at every corner and mode (ps), as eco/hold_fix.tcl
# ECO_CLOCK_CELL      the groups' own delay cell (flow/sfu_top/clock_groups.tcl)
# ECO_CLOCK_STEP      the least delay that one stage adds at FF (ps): 13.3 to 13.6 ps a stage of the
#                     chains in the hold report at FF of the sixth layout
# ECO_CLOCK_STEP_MAX  the most delay that one stage adds at FF (ps)
# ECO_CLOCK_COST      the most delay that one stage adds at SS (ps): 23 to 26.6 ps a stage at SS
# ECO_HOLD_KEEP       setup slack that the launched paths keep (ps)
# ECO_HOLD_STEP       ECO_HOLD_COST: eco/hold_fix.tcl's delay buffer, at least this hold delay at FF and at
#                     most this setup delay at SS (ps); a captured input from outside the group that the
#                     stages put under the margin must have the setup slack for the buffers that
#                     eco/hold_fix.tcl then puts in front of it
# ECO_PORT_WINDOW     sign-off's window for registers on port paths about the mean clock arrival of all
#                     the clock's registers, 5% of the period (ps)
# ECO_PORT_MARGIN     kept inside that window (ps)
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
if {![info exists ::env(ECO_HOLD_ENDS)] || $::env(ECO_HOLD_ENDS) eq ""} { error "clock_skew: ECO_HOLD_ENDS is not set" }
set margin $::env(ECO_HOLD_MARGIN)
set step $::env(ECO_CLOCK_STEP)
set step_max $::env(ECO_CLOCK_STEP_MAX)
set cost $::env(ECO_CLOCK_COST)
set keep $::env(ECO_HOLD_KEEP)
set hold_step $::env(ECO_HOLD_STEP)
set hold_cost $::env(ECO_HOLD_COST)
set master [[ord::get_db] findMaster $::env(ECO_CLOCK_CELL)]
if {$master eq "NULL"} { error "clock_skew: no master $::env(ECO_CLOCK_CELL)" }

# the least hold and setup slack of each endpoint over the tables
set hold [dict create]
set setup [dict create]
foreach table $::env(ECO_HOLD_ENDS) {
  if {![file exists $table]} { error "clock_skew: $table is missing" }
  set handle [open $table]
  set rows 0
  foreach line [split [read $handle] \n] {
    if {$line eq ""} { continue }
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double [lindex $fields 1]] || ![string is double [lindex $fields 2]]} {
      error "clock_skew: $table: unreadable line '$line'"
    }
    lassign $fields pin slack late
    if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} { dict set hold $pin $slack }
    if {![dict exists $setup $pin] || $late < [dict get $setup $pin]} { dict set setup $pin $late }
    incr rows
  }
  close $handle
  if {$rows == 0} { error "clock_skew: $table has no endpoint" }
}

set block [ord::get_db_block]

# the group of a register: the root whose tree drives its clock pin (clktop_groupN, its leaves
# clkbuf_*_clktop_groupN_out)
proc register_group {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {clktop_group(\d+)} [[$iterm getInst] getName] -> index]} { return $index }
  }
  return ""
}

# whether every start point of the paths into a pin is a register of the group
proc same_group_starts {pin index} {
  set starts [get_fanin -to $pin -flat -startpoints_only]
  if {[llength $starts] == 0} { return 0 }
  foreach start $starts {
    if {[$start is_top_level_port]} { return 0 }
    set inst [sta::sta_to_db_inst [$start instance]]
    if {$inst eq "NULL" || [register_group $inst] ne $index} { return 0 }
  }
  return 1
}

# hold misses by launching group: each endpoint under the margin, traced back to its start registers
set need [dict create]
set launched [dict create]
dict for {name slack} $hold {
  if {$slack >= $margin} { continue }
  set pin [get_pins $name]
  if {$pin eq ""} { error "clock_skew: no pin $name in the database" }
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    if {[$start is_top_level_port]} { continue }
    set inst [sta::sta_to_db_inst [$start instance]]
    if {$inst eq "NULL"} { continue }
    set index [register_group $inst]
    if {$index eq ""} { continue }
    set short [expr {$margin - $slack}]
    if {![dict exists $need $index] || $short > [dict get $need $index]} { dict set need $index $short }
  }
}

# each group's stages, bounded by the hold it captures and the setup it launches
set edits {}
# Registers on port paths must stay within ECO_PORT_WINDOW of the mean clock arrival at every corner. The
# hold count alone left three south groups 48 to 52 ps before the mean at FF (a stage takes 13 ps there
# and about 25 ps at SS). A group whose registers take data from an input port takes the count that puts
# them inside the window at both corners of this session, if there is one at or above its hold count,
# else the largest that keeps them inside at SS.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
lassign [::clock_arrival::measure clk_core] clock_name clock_pins clock_means
if {![dict exists $clock_means slow] || ![dict exists $clock_means fast]} { error "clock_skew: no mean clock arrival at the slow and the fast corner" }
proc port_arrivals {members} {
  # {slow {min max} fast {min max}} over the members that take data from an input port, in ps; empty if none
  set found {}
  foreach cell $members {
    set from_port 0
    set clk ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} { set clk $pin; continue }
      if {$from_port || [get_property $pin direction] ne "input"} { continue }
      foreach start [get_fanin -to $pin -flat -startpoints_only -levels 40] {
        if {[$start is_top_level_port] && ![string match scan_* [get_full_name $start]]} { set from_port 1; break }
      }
    }
    if {!$from_port || $clk eq "" || ![dict exists $::clock_pins $clk]} { continue }
    dict for {corner seconds} [dict get $::clock_pins $clk] {
      set t [expr {$seconds * 1e12}]
      if {![dict exists $found $corner]} { dict set found $corner [list $t $t] } else {
        lassign [dict get $found $corner] low high
        dict set found $corner [list [expr {min($low, $t)}] [expr {max($high, $t)}]]
      }
    }
  }
  return $found
}
set ::clock_pins $clock_pins
set window [expr {$::env(ECO_PORT_WINDOW) - $::env(ECO_PORT_MARGIN)}]
set mean_slow [expr {[dict get $clock_means slow] * 1e12}]
set mean_fast [expr {[dict get $clock_means fast] * 1e12}]

dict for {index short} $need {
  set stages [expr {int(ceil($short / double($step)))}]
  set group_cells {}
  foreach inst [$block getInsts] {
    if {[register_group $inst] eq $index} { lappend group_cells [get_cells [$inst getName]] }
  }
  if {[llength $group_cells] <= 64} {
    set ports [port_arrivals $group_cells]
    if {[dict exists $ports slow] && [dict exists $ports fast]} {
      lassign [dict get $ports fast] fast_low fast_high
      lassign [dict get $ports slow] slow_low slow_high
      set low [expr {int(ceil(($mean_fast - $window - $fast_low) / double($step)))}]
      set high [expr {int(floor(($mean_slow + $window - $slow_high) / double($cost)))}]
      set hold_count $stages
      if {max($stages, $low) <= $high} {
        set stages [expr {max($stages, $low)}]
      } elseif {$stages > $high && $high >= 0} {
        set stages $high
      }
      puts [format "clock_skew: group %s, port registers at %.1f to %.1f ps (SS, mean %.1f) and %.1f to %.1f ps (FF, mean %.1f): %d to %d stages keep them inside; hold asks %d, %d taken" \
        $index $slow_low $slow_high $mean_slow $fast_low $fast_high $mean_fast $low $high $hold_count $stages]
      if {$stages == 0} { continue }
    }
  }
  set capture_hold 1e9
  set launch_setup 1e9
  set registers 0
  set inside 0
  set buffered 0
  set blocked {}
  set members {}
  foreach inst [$block getInsts] {
    if {[register_group $inst] ne $index} { continue }
    incr registers
    # the tables name pins as the timer does, with no escapes in the instance name; a path between two
    # registers of the group keeps its slack, since both ends take the same stages
    foreach input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set name [get_full_name $input]
      if {![dict exists $hold $name]} { continue }
      if {[same_group_starts $input $index]} { incr inside; continue }
      set slack [dict get $hold $name]
      set capture_hold [expr {min($capture_hold, $slack)}]
      # under the margin after the stages: buffers in front of it, which its setup must afford; the
      # stages give its setup at least their delay at FF
      set after [expr {$slack - $stages * $step_max}]
      if {$after < $margin} {
        set buffers [expr {int(ceil(($margin - $after) / double($hold_step)))}]
        set room [expr {[dict get $setup $name] + $stages * $step - $buffers * $hold_cost}]
        if {$room < $keep} {
          lappend blocked [format "%s hold %.2f -> %.2f ps, setup left %.2f ps" $name $slack $after $room]
        } else {
          incr buffered
        }
      }
    }
    lappend members [get_cells [$inst getName]]
  }
  # the setup of the paths that the group launches out of the group, timed path by path in this session
  # (an endpoint's own slack may come from another launch)
  foreach end [find_timing_paths -from $members -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [$end pin]
    if {![$pin is_top_level_port] && [register_group [sta::sta_to_db_inst [$pin instance]]] eq $index} { continue }
    set launch_setup [expr {min($launch_setup, [$end slack] * 1e12)}]
  }
  if {$capture_hold > 1e6} { error "clock_skew: group $index: no input of its $registers registers is in the hold tables" }
  if {$launch_setup > 1e6} { error "clock_skew: group $index: no path that its $registers registers launch was timed" }
  set left_hold [expr {$capture_hold - $stages * $step_max}]
  set left_setup [expr {$launch_setup - $stages * $cost}]
  puts [format "clock_skew: group %s, %d registers, launched hold short by %.2f ps: %d stages; captured hold %.2f -> %.2f ps (%d inputs fed from the group only left out, %d to take buffers), launched setup %.2f -> %.2f ps" \
    $index $registers $short $stages $capture_hold $left_hold $inside $buffered $launch_setup $left_setup]
  foreach line $blocked { puts "clock_skew: group $index: captured input without the setup for buffers: $line" }
  if {[llength $blocked] || $left_setup < $keep} {
    puts "clock_skew: group $index cannot take $stages stages, left to eco/hold_fix.tcl"
    continue
  }
  lappend edits $index $stages
}

# the stages go between the chain and the group's root, at the root's place; the round places them
foreach {index stages} $edits {
  set root [$block findInst clktop_group$index]
  if {$root eq "NULL"} { error "clock_skew: no root clktop_group$index" }
  set input [$root findITerm A]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [$input getNet]
    set inst [odb::dbInst_create $block $master clktop_group${index}_eco_delay$stage]
    $inst setLocation {*}[$root getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block clktop_group${index}_eco_delay${stage}_out]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    $input connect $out
  }
}
global_connect
puts "clock_skew: [expr {[llength $edits] / 2}] groups given stages, [tcl::mathop::+ 0 {*}[dict values $edits]] in all"
