# Clock edits for the second kit-update round of the top (eco/round.tcl, ECO_EDITS_TCL), after
# eco/hold_snapshot.tcl and before eco/hold_shift.tcl, so that the hold tables move with them.
#
# 1. Partition clock pins that the trunk reaches early. Every partition's port registers must stand
#    within 30 ps of their common mean in flat timing (scripts/flat_sta.tcl). Inside a partition they
#    span about 44 ps, and more of them stand late than early, so the earliest partition's pin must lie
#    within about 5 ps of the partitions' mean pin. After the first round the pins spanned 18.1 ps at SS
#    (u_part_7 the earliest, u_part_3 the latest), and flat timing found 36.5 ps against 30. The edit
#    predicts the flat figure from the pins (ECO_TRIM_LOW, ECO_TRIM_HIGH) and, one edit a pass, keeps the
#    trim buffer in front of a pin, or the other master for the trunk buffer that drives a pin alone,
#    that lowers it most, so long as the paths that partition launches keep ECO_TRIM_KEEP of setup.
#
# 2. Register groups whose port registers stand too early. The update slows the long trunk and the
#    groups' delay chains, which set the mean clock arrival, more than the short runs to the stream
#    registers of groups 8 to 15. After the first round (runs/sfu_top_kit_eco_1) those registers stood
#    up to 38.3 ps (SS), 51.9 ps (TT) and 63.5 ps (FF) before the mean against a window of 46.85 ps. A
#    group whose port registers stand more than the window less ECO_PORT_MARGIN before the mean, at the
#    slow or the fast corner of this session, takes one more stage between its chain and its root, as
#    flow/sfu_top/clock_groups.tcl builds them, while the latest of its registers stays inside the
#    window less the margin after the stage, by the stage delay last measured. Up to ECO_KIT_STAGES a
#    group; the arrivals are measured again after each pass.
#
# The partitions' pins go first, since a resized trunk buffer moves the mean that the groups are set
# against.
#
# The stages and trims are placed at their root or pin and legalized by the round. What they do to hold
# is left to eco/hold_shift.tcl and eco/hold_fix.tcl.
set settings {
  ECO_PORT_WINDOW 46.85
  ECO_PORT_MARGIN 8
  ECO_KIT_CELL BUFx4_ASAP7_75t_L
  ECO_KIT_STAGES 4
  ECO_KIT_STEP_SLOW 26
  ECO_KIT_STEP_FAST 15
  ECO_TRIM_CELLS {BUFx10_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
  ECO_TRIM_LOW 25.4
  ECO_TRIM_HIGH 18.4
  ECO_TRIM_KEEP 25
  ECO_TRIM_LEVELS 3
}
# ECO_PORT_WINDOW    sign-off's window for port registers about the mean clock arrival, 5% of the period (ps)
# ECO_PORT_MARGIN    kept inside that window at the slow and the fast corner (ps)
# ECO_KIT_CELL       the groups' delay cell (flow/sfu_top/clock_groups.tcl)
# ECO_KIT_STAGES     the most stages a group takes in this edit
# ECO_KIT_STEP_*     a stage's delay before one is measured (ps): about 25 ps at SS and 14 ps at FF at the
#                    update's capacitance (runs/sfu_top_kit_eco_1)
# ECO_TRIM_CELLS     the masters tried for a trim, and for a buffer that drives a partition's pin alone
# ECO_TRIM_LOW       how far a partition's earliest port register stands before the flat mean when the
#                    pins are equal (ps), from the first round's flat timing
# ECO_TRIM_HIGH      how far its latest stands after it (ps), likewise
# ECO_TRIM_KEEP      setup slack that the paths a trimmed partition launches keep (ps)
# ECO_TRIM_LEVELS    how many trunk buffers above a pin may take another master
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [expr {$::env(ECO_PORT_WINDOW) - $::env(ECO_PORT_MARGIN)}]
foreach cell [concat $::env(ECO_KIT_CELL) $::env(ECO_TRIM_CELLS)] {
  if {[[ord::get_db] findMaster $cell] eq "NULL"} { error "kit_clock: no master $cell" }
}

# the group of a clock net: the clktop_groupN root that its driver chain starts from, "" if none
proc kit_clock_group {net} {
  if {[info exists ::kit_clock_net_group([$net getName])]} { return $::kit_clock_net_group([$net getName]) }
  set found ""
  set walk $net
  for {set level 0} {$level < 40 && $walk ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$walk getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    if {[regexp {^clktop_group(\d+)$} [$inst getName] -> index]} { set found $index; break }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { break }
    set walk [$input getNet]
  }
  set ::kit_clock_net_group([$net getName]) $found
  return $found
}

# whether the register takes data from a top input port or drives a top output port, scan ports aside
proc kit_clock_on_port {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { continue }
    foreach start [get_fanin -to $pin -flat -startpoints_only -levels 40] {
      if {[$start is_top_level_port] && ![string match scan_* [get_full_name $start]]} { return 1 }
    }
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $pin -flat -endpoints_only -levels 40] {
      if {[$end is_top_level_port] && ![string match scan_* [get_full_name $end]]} { return 1 }
    }
  }
  return 0
}

# {group {slow {low high early_port} fast {...}}}: offsets from the mean in ps of every register of each
# group, and the earliest offset of its port registers among those outside the window
proc kit_clock_groups {} {
  global window
  lassign [::clock_arrival::measure clk_core] name pins means
  foreach corner {slow fast} {
    if {![dict exists $means $corner]} { error "kit_clock: no mean clock arrival at the $corner corner" }
  }
  set found {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set index [kit_clock_group [$iterm getNet]]
    if {$index eq ""} { continue }
    set early 0
    foreach corner {slow fast} {
      set offset [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
      if {![dict exists $found $index $corner]} { dict set found $index $corner [list $offset $offset 1e9] }
      lassign [dict get $found $index $corner] low high port
      dict set found $index $corner [list [expr {min($low, $offset)}] [expr {max($high, $offset)}] $port]
      if {$offset < -$window} { set early 1 }
    }
    if {$early && [kit_clock_on_port [$pin instance]]} {
      foreach corner {slow fast} {
        set offset [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
        lassign [dict get $found $index $corner] low high port
        dict set found $index $corner [list $low $high [expr {min($port, $offset)}]]
      }
    }
  }
  return $found
}

proc kit_clock_stage {index stage} {
  global block
  set root [$block findInst clktop_group$index]
  if {$root eq "NULL"} { error "kit_clock: no root clktop_group$index" }
  set input [$root findITerm A]
  set net [$input getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_KIT_CELL)] clktop_group${index}_kit_delay$stage]
  if {$inst eq "NULL"} { error "kit_clock: clktop_group${index}_kit_delay$stage exists already" }
  $inst setLocation {*}[$root getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block clktop_group${index}_kit_delay${stage}_out]
  if {$out eq "NULL"} { error "kit_clock: net clktop_group${index}_kit_delay${stage}_out exists already" }
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  $input connect $out
}

# 1. the partitions' clock pins, at the slow corner (the latest arrival of the session), in ps
proc kit_clock_pins {} {
  set found {}
  foreach pin [get_pins u_part_*/clk_core] {
    dict set found [get_full_name [$pin instance]] [get_property $pin arrival_max_rise]
  }
  if {![dict size $found]} { error "kit_clock: no partition clock pin" }
  return $found
}
# The flat check's farthest offset, predicted from the pins: inside a partition the port registers
# stand from ECO_TRIM_LOW before their mean to ECO_TRIM_HIGH after it, by the flat timing of the first
# round (mean 975.9 ps, partitions' port registers 939.4 to 1002.0 ps, each 43.7 to 43.8 ps wide), so the
# farthest is the larger of ECO_TRIM_LOW plus the mean pin less the earliest pin, and ECO_TRIM_HIGH plus
# the latest pin less the mean pin.
proc kit_clock_spread {arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [expr {max($::env(ECO_TRIM_LOW) + $mean - [tcl::mathfunc::min {*}$values],
                    $::env(ECO_TRIM_HIGH) + [tcl::mathfunc::max {*}$values] - $mean)}]
}
proc kit_clock_launched {part} {
  set paths [find_timing_paths -from [get_cells $part] -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "kit_clock: no path launched from $part" }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}
# the trunk buffers above a partition's clock pin, nearest first, up to ECO_TRIM_LEVELS of them, that
# drive clock nets only (the trunk, not a group's chain or a register leaf)
proc kit_clock_trunk {part} {
  set found {}
  set net [[[[ord::get_db_block] findInst $part] findITerm clk_core] getNet]
  for {set level 0} {$level < $::env(ECO_TRIM_LEVELS) && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} { break }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}
# a trim buffer in front of a partition's clock pin, as flow/sfu_top/clock_groups.tcl places them
proc kit_clock_trim {part master} {
  global block dbu
  set iterm [[$block findInst $part] findITerm clk_core]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set trim [odb::dbInst_create $block [[ord::get_db] findMaster $master] clktrunk_trim_${part}_kit]
  if {$trim eq "NULL"} { error "kit_clock: clktrunk_trim_${part}_kit exists already" }
  $trim setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2 + round(3.0 * $dbu)}]
  $trim setPlacementStatus PLACED
  [$trim findITerm A] connect $net
  set out [odb::dbNet_create $block clktrunk_trim_${part}_kit_out]
  $out setSigType CLOCK
  [$trim findITerm Y] connect $out
  $iterm connect $out
  return $trim
}
proc kit_clock_untrim {part} {
  global block
  set trim [$block findInst clktrunk_trim_${part}_kit]
  set out [$block findNet clktrunk_trim_${part}_kit_out]
  set net [[$trim findITerm A] getNet]
  [[$block findInst $part] findITerm clk_core] connect $net
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $out
}

# an edit {trim part master} or {swap buffer master}, made; it returns what undoes it
proc kit_clock_apply {edit} {
  global block
  lassign $edit kind name master
  if {$kind eq "trim"} {
    kit_clock_trim $name $master
    return [list untrim $name]
  }
  set driver [$block findInst $name]
  set own [[$driver getMaster] getName]
  $driver swapMaster [[ord::get_db] findMaster $master]
  return [list swap $name $own]
}
proc kit_clock_undo {undo} {
  global block
  lassign $undo kind name master
  if {$kind eq "untrim"} {
    kit_clock_untrim $name
  } else {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
}

# Greedy: each pass times every edit (a new trim of each master in ECO_TRIM_CELLS in front of a pin, or
# another of those masters for a trunk buffer above a pin), undoes it, and keeps the one that lowers the
# predicted spread most, if the paths that the partitions launch keep ECO_TRIM_KEEP of setup or lose none.
proc kit_clock_launch_all {} {
  set found {}
  foreach pin [get_pins u_part_*/clk_core] {
    set part [get_full_name [$pin instance]]
    dict set found $part [kit_clock_launched $part]
  }
  return $found
}
set arrivals [kit_clock_pins]
set spread [kit_clock_spread $arrivals]
puts [format "kit_clock: partition clock pins %s ps at SS, predicted spread %.1f ps" \
  [join [lmap {part time} $arrivals { format "%s %.1f" $part $time }] ", "] $spread]
set trims 0
set swaps 0
set trimmed {}
for {set pass 0} {$pass < 8} {incr pass} {
  set launched [kit_clock_launch_all]
  set candidates {}
  set seen {}
  foreach part [dict keys $arrivals] {
    set edits {}
    if {$part ni $trimmed} {
      foreach master $::env(ECO_TRIM_CELLS) { lappend edits [list trim $part $master] }
    }
    foreach driver [kit_clock_trunk $part] {
      if {[$driver getName] in $seen} { continue }
      lappend seen [$driver getName]
      foreach master $::env(ECO_TRIM_CELLS) {
        if {$master ne [[$driver getMaster] getName]} { lappend edits [list swap [$driver getName] $master] }
      }
    }
    foreach edit $edits {
      set undo [kit_clock_apply $edit]
      set value [kit_clock_spread [kit_clock_pins]]
      kit_clock_undo $undo
      if {$value < $spread - 0.2} { lappend candidates [list $value {*}$edit] }
    }
  }
  set best ""
  foreach candidate [lsort -real -index 0 $candidates] {
    set undo [kit_clock_apply [lrange $candidate 1 end]]
    set after [kit_clock_launch_all]
    set fits 1
    dict for {part slack} $after {
      if {$slack < $::env(ECO_TRIM_KEEP) && $slack < [dict get $launched $part] - 0.1} { set fits 0 }
    }
    if {$fits} { set best $candidate; break }
    kit_clock_undo $undo
  }
  if {$best eq ""} { break }
  lassign $best value kind name master
  set own [lindex $undo 2]
  if {$kind eq "trim"} {
    lappend trimmed $name
    incr trims
    set what "$name takes a trim $master"
  } else {
    incr swaps
    set what "trunk buffer $name $own > $master"
  }
  set arrivals [kit_clock_pins]
  set spread [kit_clock_spread $arrivals]
  puts [format "kit_clock: %s: predicted spread %.1f ps, least setup of the partitions' launched paths %.1f ps" \
    $what $spread [tcl::mathfunc::min {*}[dict values $after]]]
}
puts [format "kit_clock: partition clock pins %s ps at SS, predicted spread %.1f ps" \
  [join [lmap {part time} $arrivals { format "%s %.1f" $part $time }] ", "] $spread]
# 2. the groups' stages
set step [dict create slow $::env(ECO_KIT_STEP_SLOW) fast $::env(ECO_KIT_STEP_FAST)]
set stages [dict create]
set groups [kit_clock_groups]
for {set pass 0} {$pass < $::env(ECO_KIT_STAGES)} {incr pass} {
  set grown {}
  dict for {index corners} $groups {
    set early 0
    set room 1
    foreach corner {slow fast} {
      lassign [dict get $corners $corner] low high port
      if {$port < -$window} { set early 1 }
      if {$high + [dict get $step $corner] > $window} { set room 0 }
    }
    if {!$early} { continue }
    set line [format "kit_clock: group %s, registers at %.1f to %.1f ps (SS) and %.1f to %.1f ps (FF) from the mean, port registers from %.1f / %.1f ps" \
      $index {*}[lrange [dict get $corners slow] 0 1] {*}[lrange [dict get $corners fast] 0 1] \
      [lindex [dict get $corners slow] 2] [lindex [dict get $corners fast] 2]]
    if {!$room} { puts "$line: no room for a stage"; continue }
    dict incr stages $index
    kit_clock_stage $index [dict get $stages $index]
    puts "$line: stage [dict get $stages $index]"
    lappend grown $index
  }
  if {![llength $grown]} { break }
  set before $groups
  set groups [kit_clock_groups]
  # the stage delay as measured, the least over the grown groups at each corner, from their latest registers
  foreach corner {slow fast} {
    set least 1e9
    foreach index $grown {
      set moved [expr {[lindex [dict get $groups $index $corner] 1] - [lindex [dict get $before $index $corner] 1]}]
      set least [expr {min($least, $moved)}]
    }
    if {$least > 0 && $least < 1e9} { dict set step $corner [expr {max([dict get $step $corner], $least)}] }
  }
}
dict for {index corners} $groups {
  if {![dict exists $stages $index]} { continue }
  puts [format "kit_clock: group %s, %d stages, registers at %.1f to %.1f ps (SS) and %.1f to %.1f ps (FF) from the mean" \
    $index [dict get $stages $index] {*}[lrange [dict get $corners slow] 0 1] {*}[lrange [dict get $corners fast] 0 1]]
}

global_connect
puts "kit_clock: [tcl::mathop::+ 0 {*}[dict values $stages]] stages on [dict size $stages] groups, $trims partition clock pins trimmed, $swaps trunk buffers resized"
