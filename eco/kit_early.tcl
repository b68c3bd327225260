# Clock edit of the top's fourth kit-update round (eco/round.tcl, ECO_EDITS_TCL, after eco/kit_late.tcl
# and before eco/hold_shift.tcl, so that the hold tables move with it): a partition input pin with less
# than ECO_EARLY_TARGET of setup in this session has its launching register of the top take its clock
# from an earlier leaf net of the same clock: the nearest leaf buffer within ECO_EARLY_REACH whose
# registers arrive at least the shortfall plus ECO_EARLY_WIRE earlier at the slow corner. The move is
# kept only if the pin's setup rises, the register's own inputs keep ECO_EARLY_KEEP of setup, the hold of
# every endpoint that the register launches into keeps ECO_HOLD_MARGIN plus ECO_EARLY_HOLD_EXTRA in the
# tables (moved by the change in this session), and the session's worst setup does not fall.
#
# Why: on the top of the RTL of commit 8560b1f, prm_valid_q[7] (the parameter request's valid for
# u_part_7) stands at x = 612 um, about 355 um west of u_part_7's pin, on a leaf of clock group 5, whose
# own delay chain makes it one of the latest leaves (1,073.5 ps at SS with the update's wires). Its path
# into u_part_7/prm_valid read -21.9 ps of setup after the second kit-update round, and repeaters can
# gain little on it: its four wires are already buffered. The leaves of clock group 4 about 35 um to its
# west arrive 35 to 45 ps earlier, and the register's data input had 287.2 ps of setup. Read in a session
# on the second round's routed database with its extraction (runs/sfu_top_kit_eco_6). eco/kit_late.tcl
# only delays clocks, and it leaves partition pins alone.
#
# In the round after the slew mend (ECO_EARLY_SHARE over 0), a pin's target also counts its edge: the
# target is ECO_EARLY_TARGET plus ECO_EARLY_SHARE of the pin's slew at SS, the budget of eco/pin_path.tcl,
# and where no leaf within reach arrives early enough for all of it, the earliest leaf that gains at
# least ECO_EARLY_PARTIAL is taken (ECO_EARLY_PARTIAL over 0), under the same guards. Why: flat timing of
# the kit-update chain's start (runs/sfu_top_kit_eco_6) reads a partition input's setup 18 to 41 ps worse
# than the top's own view behind a sharp edge and 72.5 to 100.5 ps behind an edge over 300 ps, while the
# fourth round left u_part_7/prm_valid at +14.2 ps in the view; with the defaults (0 and 0) the edit
# is the fourth round's.
#
# Left alone: registers of the top's port paths (other than scan ports), whose clock arrival sign-off
# holds inside a window about the mean; leaves behind a clock gate; SRAMs and partitions.
set settings {
  ECO_HOLD_MARGIN 5
  ECO_EARLY_TARGET 10
  ECO_EARLY_REACH 60
  ECO_EARLY_WIRE 3
  ECO_EARLY_KEEP 60
  ECO_EARLY_HOLD_EXTRA 10
  ECO_EARLY_SHARE 0
  ECO_EARLY_PARTIAL 0
  ECO_EARLY_HOLD_SETUP 0
}
# ECO_EARLY_TARGET     the setup slack that a partition input pin is brought to (ps)
# ECO_EARLY_REACH      the farthest leaf buffer taken, from the register (um, Manhattan)
# ECO_EARLY_WIRE       the delay allowed for the wire that the move adds to the leaf net (ps)
# ECO_EARLY_KEEP       setup slack that the register's own inputs keep after the move (ps)
# ECO_EARLY_HOLD_EXTRA hold kept above ECO_HOLD_MARGIN at each endpoint that the register launches into
#                      (ps), for the mode and corners that this session does not load
# ECO_EARLY_SHARE      the share of the pin's slew at SS added to ECO_EARLY_TARGET (0: none)
# ECO_EARLY_PARTIAL    the least gain of a leaf that does not reach the target (ps; 0: no such move)
# ECO_EARLY_HOLD_SETUP a move that leaves launched endpoints under the hold guard is kept if each of them
#                      has this much setup in the session after it, for eco/hold_fix.tcl later in the
#                      round to take up (ps; 0: such a move is undone)
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] port_path.tcl]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# the least hold slack of each endpoint over the tables (ps)
set hold [eco_least_hold kit_early]

proc kit_early_sig {pin} {
  return [[[sta::sta_to_db_pin $pin] getMTerm] getSigType]
}
proc kit_early_number {value what} {
  if {![string is double -strict $value]} { error "kit_early: no $what" }
  return $value
}
# the register's clock pin
proc kit_early_clock_pin {cell} {
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {[kit_early_sig $pin] eq "CLOCK"} { return $pin }
  }
  error "kit_early: $cell has no clock pin"
}
# the least setup slack of the register's timed inputs other than its clock (ps)
proc kit_early_input_setup {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {[kit_early_sig $pin] eq "CLOCK"} { continue }
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} { set worst [expr {min($worst, $value)}] }
  }
  return $worst
}
# the endpoints that the register launches into, as full names
proc kit_early_ends {cell} {
  set ends {}
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    foreach end [get_fanout -from $pin -flat -endpoints_only] { lappend ends [get_full_name $end] }
  }
  return [lsort -unique $ends]
}
# each endpoint's hold slack in this session (ps); a port or pin without one reads as unset
proc kit_early_session_hold {ends} {
  set values {}
  foreach name $ends {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} { error "kit_early: endpoint $name not found" }
    set value [get_property $object slack_min]
    lappend values [expr {[string is double -strict $value] ? $value : ""}]
  }
  return $values
}
# the least hold the tables would read after the move: each endpoint's table value (its session value
# where no table holds it) moved by its change in this session (ps)
proc kit_early_projected {ends hold before} {
  set least 1e6
  foreach name $ends start $before now [kit_early_session_hold $ends] {
    if {$start eq "" || $now eq ""} { continue }
    set base [expr {[dict exists $hold $name] ? [dict get $hold $name] : $start}]
    set least [expr {min($least, $base + $now - $start)}]
  }
  return $least
}
# the least setup slack in this session of the endpoints that the tables would read under the guard after
# the move (ps; 1e6 where there is none, -1e6 where such an endpoint has no setup slack)
proc kit_early_short_setup {ends hold before guard} {
  set least 1e6
  foreach name $ends start $before now [kit_early_session_hold $ends] {
    if {$start eq "" || $now eq ""} { continue }
    set base [expr {[dict exists $hold $name] ? [dict get $hold $name] : $start}]
    if {$base + $now - $start >= $guard} { continue }
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    set value [get_property $object slack_max]
    if {![string is double -strict $value]} { return -1e6 }
    set least [expr {min($least, $value)}]
  }
  return $least
}
# whether a cell lies on the clock path behind a clock gate
proc kit_early_gated {pin} {
  foreach cell [get_fanin -to $pin -flat -only_cells] {
    if {[string match ICG* [get_property $cell ref_name]]} { return 1 }
  }
  return 0
}

# the leaf nets of the clock near a register: nets whose loads include a register's clock pin, with
# their driver and the latest arrival of those pins at the slow corner (ps)
proc kit_early_leaves {x y reach units} {
  set leaves {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { continue }
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) + abs($iy - $y) > $reach * $units} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
      set latest ""
      foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set load_iterm [sta::sta_to_db_pin $load]
        if {[[$load_iterm getMTerm] getSigType] ne "CLOCK"} { continue }
        set load_master [[$load_iterm getInst] getMaster]
        if {![$load_master isSequential] || [$load_master isBlock]} { continue }
        set value [get_property $load arrival_max_rise]
        if {![string is double -strict $value]} { continue }
        if {$latest eq "" || $value > $latest} { set latest $value }
      }
      if {$latest ne ""} { dict set leaves [$net getName] [list $inst $latest] }
    }
  }
  return $leaves
}

# the setup slack that a pin is brought to (ps)
proc kit_early_target {pin} {
  if {$::env(ECO_EARLY_SHARE) == 0} { return $::env(ECO_EARLY_TARGET) }
  set slew [kit_early_number [get_property $pin slew_max] "slew at [get_full_name $pin]"]
  return [expr {$::env(ECO_EARLY_TARGET) + $::env(ECO_EARLY_SHARE) * $slew}]
}
# the pins are searched up to the largest target that an edge of 1 ns would give
set search [expr {$::env(ECO_EARLY_TARGET) + 1000.0 * $::env(ECO_EARLY_SHARE)}]
set ends {}
foreach path [find_timing_paths -path_delay max -slack_max $search \
    -group_path_count 100000 -endpoint_path_count 1] {
  set end [$path pin]
  set iterm [sta::sta_to_db_pin $end]
  if {$iterm eq "NULL" || $iterm eq ""} { continue }
  if {![[[$iterm getInst] getMaster] isBlock]} { continue }
  if {$::env(ECO_EARLY_SHARE) != 0 && [$path slack] * 1e12 >= [kit_early_target $end]} { continue }
  lappend ends [list [get_full_name $end] [get_full_name [get_property $path startpoint]]]
}
puts "kit_early: [llength $ends] partition input pins under [expr {$::env(ECO_EARLY_SHARE) == 0 ? "$::env(ECO_EARLY_TARGET) ps" : "$::env(ECO_EARLY_TARGET) ps plus $::env(ECO_EARLY_SHARE) of their slew"}] of setup"

set moved 0
foreach pair $ends {
  lassign $pair end start
  set pin [get_pins $end]
  set start_pin [get_pins -quiet $start]
  if {$start_pin eq ""} { puts "kit_early: $end: launched from port $start, left alone"; continue }
  set start_iterm [sta::sta_to_db_pin $start_pin]
  set inst [$start_iterm getInst]
  set master [$inst getMaster]
  set cell [$inst getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    puts "kit_early: $end: launched by $cell, not a register of the top, left alone"
    continue
  }
  if {[eco_on_port_path $cell]} { puts "kit_early: $end: $cell is a register of a port path, left alone"; continue }
  set clock [kit_early_clock_pin $cell]
  set clock_iterm [sta::sta_to_db_pin $clock]
  set old_net [$clock_iterm getNet]
  set slack [kit_early_number [get_property $pin slack_max] "setup slack at $end"]
  set arrival [kit_early_number [get_property $clock arrival_max_rise] "clock arrival at $cell"]
  set pin_target [kit_early_target $pin]
  set wanted [expr {$arrival - ($pin_target - $slack) - $::env(ECO_EARLY_WIRE)}]
  lassign [$inst getLocation] rx ry
  set best ""
  set best_distance ""
  # the earliest leaf that gains ECO_EARLY_PARTIAL, for a pin that no leaf brings to its target
  set partial ""
  set partial_latest ""
  set leaves [kit_early_leaves $rx $ry $::env(ECO_EARLY_REACH) $units]
  dict for {name leaf} $leaves {
    lassign $leaf driver latest
    if {$name eq [$old_net getName]} { continue }
    set short [expr {$latest > $wanted}]
    if {$short && ($::env(ECO_EARLY_PARTIAL) <= 0 ||
        $latest > $arrival - $::env(ECO_EARLY_PARTIAL) - $::env(ECO_EARLY_WIRE))} { continue }
    set driver_input [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"]
    if {$driver_input eq "" || [kit_early_gated $driver_input]} { continue }
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($dx - $rx) + abs($dy - $ry)) / $units}]
    if {$short} {
      if {$partial eq "" || $latest < $partial_latest} {
        set partial $name; set partial_latest $latest; set partial_distance $distance
      }
      continue
    }
    if {$best eq "" || $distance < $best_distance} { set best $name; set best_distance $distance; set best_latest $latest }
  }
  if {$best eq "" && $partial ne ""} {
    puts [format "kit_early: %s: setup %.1f ps against %.1f ps; no leaf within %s um arrives by %.1f ps, the earliest taken" \
      $end $slack $pin_target $::env(ECO_EARLY_REACH) $wanted]
    set best $partial; set best_distance $partial_distance; set best_latest $partial_latest
  }
  if {$best eq ""} {
    puts [format "kit_early: %s: setup %.1f ps; no leaf within %s um of %s arrives by %.1f ps, left alone" \
      $end $slack $::env(ECO_EARLY_REACH) $cell $wanted]
    continue
  }
  set ends_launched [kit_early_ends $cell]
  set hold_before [kit_early_session_hold $ends_launched]
  set worst_before [eco_worst_setup kit_early]
  set target [$block findNet $best]
  if {$target eq "NULL"} { error "kit_early: leaf net $best not found" }
  $clock_iterm disconnect
  $clock_iterm connect $target
  set after [kit_early_number [get_property $pin slack_max] "setup slack at $end after the move"]
  set own [kit_early_input_setup $cell]
  set projected [kit_early_projected $ends_launched $hold $hold_before]
  set worst_after [eco_worst_setup kit_early]
  set verdict [format "setup %.1f to %.1f ps, own inputs %.1f ps, hold of the launched endpoints %.1f ps in the tables, worst setup %.1f to %.1f ps" \
    $slack $after $own $projected $worst_before $worst_after]
  set guard [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_EARLY_HOLD_EXTRA)}]
  set hold_kept [expr {$projected >= $guard}]
  if {!$hold_kept && $::env(ECO_EARLY_HOLD_SETUP) > 0} {
    set short [kit_early_short_setup $ends_launched $hold $hold_before $guard]
    if {$short >= $::env(ECO_EARLY_HOLD_SETUP)} {
      set hold_kept 1
      append verdict [format ", the endpoints under the hold guard keep %.1f ps of setup for eco/hold_fix.tcl" $short]
    }
  }
  if {$after <= $slack || $own < $::env(ECO_EARLY_KEEP) || $worst_after < min($worst_before, 0) || !$hold_kept} {
    $clock_iterm disconnect
    $clock_iterm connect $old_net
    if {[$clock_iterm getNet] ne $old_net} { error "kit_early: the undo at $cell did not restore its clock net" }
    puts "kit_early: $end: $cell to $best ([format %.1f $best_distance] um) undone: $verdict"
    continue
  }
  puts [format "kit_early: %s: %s from %s (%.1f ps) to %s (%.1f ps), %.1f um away: %s" \
    $end $cell [$old_net getName] $arrival $best $best_latest $best_distance $verdict]
  incr moved
}
puts "kit_early: [llength $ends] partition input pins under their target, $moved registers moved to an earlier leaf"
