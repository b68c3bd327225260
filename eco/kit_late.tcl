# Clock edit of the top's fourth kit-update round (eco/round.tcl, ECO_EDITS_TCL, after
# eco/hold_snapshot.tcl and before eco/hold_shift.tcl, so that the hold tables move with it): a register
# of the top whose data input has less than ECO_LATE_TARGET of setup in this session takes delay stages
# of its own in front of its clock pin, one at a time, until it reaches the target, while the hold of
# its data inputs keeps ECO_HOLD_MARGIN plus ECO_LATE_HOLD_EXTRA (its scan input ECO_LATE_SCAN_FLOOR, for
# eco/hold_fix.tcl to mend), the paths it launches keep
# ECO_LATE_KEEP of setup and the session's worst setup slack does not fall.
#
# Why: three rounds of repeaters and sizing moved the setup misses from endpoint to endpoint (-35.8,
# -13.8, -9.0 ps), since each round routes its changed data wires and their neighbours again
# (runs/sfu_top_kit_eco_3). A clock stage moves no data wire: it adds one cell beside the register and
# splits its clock leaf at the pin. The registers at the far end of the parameter spine launch into the
# partitions with far more setup than they need. The target leaves room for the routing's change of the
# neighbours that this round routes again (up to about 9 ps between rounds).
#
# This file replaces eco/kit_skew.tcl for later rounds: its undo assumed that insert_buffer keeps the
# names it is given, which it does not (it appends a number), and it read the hold of the data input
# only, against a fixed cost per stage. Here the stage is found from the clock pin's new driver, and the
# hold of both the data and the scan input is the table's (the least over every mode and corner) moved
# by the stage's measured change in this session.
#
# Left alone: partitions, SRAMs, clock gates and registers of the top's port paths, whose clock arrival
# sign-off holds inside a window about the mean.
set settings {
  ECO_HOLD_MARGIN 5
  ECO_LATE_CELL BUFx4_ASAP7_75t_L
  ECO_LATE_STAGES 3
  ECO_LATE_TARGET 15
  ECO_LATE_KEEP 60
  ECO_LATE_HOLD_EXTRA 5
  ECO_LATE_SCAN_FLOOR -10
}
# ECO_LATE_CELL      the delay cell, as the stream groups' own chains (flow/sfu_top/clock_groups.tcl)
# ECO_LATE_STAGES    the most stages a register takes
# ECO_LATE_TARGET    the setup slack that a register's data input is brought to (ps)
# ECO_LATE_KEEP      setup slack that the launched paths keep (ps); large, since the partitions' views
#                    read setup at their inputs up to 63 ps better than flat timing (runs/flat_sta)
# ECO_LATE_HOLD_EXTRA hold kept above ECO_HOLD_MARGIN at each input after the stages (ps), for the shift
#                    mode and the corner that this session does not load: a stage's cost to each input's
#                    hold is measured in this session (slow and fast corners, the flow's constraints) and
#                    taken off the input's least value in the tables
# ECO_LATE_SCAN_FLOOR the least hold in the tables that the scan input may be left with (ps), for
#                    eco/hold_fix.tcl to mend with one or two delay buffers (ECO_HOLD_STEP 8 ps each)
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] port_path.tcl]
if {[get_lib_cells $::env(ECO_LATE_CELL)] eq ""} { error "kit_late: no cell $::env(ECO_LATE_CELL)" }
set block [ord::get_db_block]

# the least hold slack of each endpoint over the tables (ps)
set hold [eco_least_hold kit_late]

# setup slack at a pin in the session's units (ps)
proc kit_late_slack {pin} {
  set value [get_property $pin slack_max]
  if {![string is double -strict $value]} { error "kit_late: no setup slack at [get_full_name $pin]" }
  return $value
}
# the worst setup slack of the paths that the register launches (ps); a large number if none
proc kit_late_launched {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}
proc kit_late_sig {pin} {
  return [[[sta::sta_to_db_pin $pin] getMTerm] getSigType]
}
# the register's timed inputs (data and scan) that the tables hold; none is an error
proc kit_late_inputs {cell hold} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {[kit_late_sig $pin] eq "CLOCK"} { continue }
    if {[dict exists $hold [get_full_name $pin]]} { lappend inputs [get_full_name $pin] }
  }
  if {![llength $inputs]} { error "kit_late: no input of $cell is in a hold table" }
  return $inputs
}
# each input's hold slack in this session (ps), both corners
proc kit_late_session_hold {inputs} {
  set values {}
  foreach name $inputs {
    set value [get_property [get_pins $name] slack_min]
    if {![string is double -strict $value]} { error "kit_late: no hold slack at $name" }
    lappend values $value
  }
  return $values
}
# the least hold that the tables would read after the stages: each input's table value moved by its change
# in this session since the register's first stage (ps)
# in a list {data scan}: the least over the data inputs and over the scan input
proc kit_late_projected {inputs hold start_values} {
  set data 1e6
  set scan 1e6
  foreach name $inputs start $start_values now [kit_late_session_hold $inputs] {
    set value [expr {[dict get $hold $name] + $now - $start}]
    if {[[[sta::sta_to_db_pin [get_pins $name]] getMTerm] getName] eq "SI"} {
      set scan [expr {min($scan, $value)}]
    } else {
      set data [expr {min($data, $value)}]
    }
  }
  return [list $data $scan]
}
# whether projected hold allows the stages: the data inputs keep the margin and its extra; the scan
# input may fall to ECO_LATE_SCAN_FLOOR, since eco/hold_fix.tcl, later in the round, puts delay buffers
# on it from the shifted tables, and a scan path has hundreds of ps of setup in shift mode
proc kit_late_hold_ok {projected} {
  lassign $projected data scan
  return [expr {$data >= $::env(ECO_HOLD_MARGIN) + $::env(ECO_LATE_HOLD_EXTRA) && $scan >= $::env(ECO_LATE_SCAN_FLOOR)}]
}

set ends {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_LATE_TARGET) \
    -group_path_count 100000 -endpoint_path_count 1] {
  lappend ends [get_full_name [$path pin]]
}
puts "kit_late: [llength $ends] endpoints under $::env(ECO_LATE_TARGET) ps of setup"

set kept 0
set undone 0
set taken 0
foreach end $ends {
  set pin [get_pins $end]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { puts "kit_late: $end: a port, left alone"; continue }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set cell [$inst getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    puts "kit_late: $end: not a register of the top, left alone"
    continue
  }
  set clock ""
  foreach clock_pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {[kit_late_sig $clock_pin] eq "CLOCK"} { set clock $clock_pin }
  }
  if {$clock eq ""} { error "kit_late: $cell has no clock pin" }
  set clock_iterm [sta::sta_to_db_pin $clock]
  if {[eco_on_port_path $cell]} {
    puts "kit_late: $end: register of a port path, left alone"
    continue
  }
  set inputs [kit_late_inputs $cell $hold]
  set hold_start [kit_late_session_hold $inputs]
  set input_hold [kit_late_projected $inputs $hold $hold_start]
  set start [kit_late_slack $pin]
  set stages 0
  set reason "target met"
  while {[kit_late_slack $pin] < $::env(ECO_LATE_TARGET)} {
    if {$stages >= $::env(ECO_LATE_STAGES)} { set reason "stage limit"; break }
    if {![kit_late_hold_ok $input_hold]} { set reason "hold at an input"; break }
    set before [kit_late_slack $pin]
    set worst_before [eco_worst_setup kit_late]
    set old_net [$clock_iterm getNet]
    set box [$inst getBBox]
    set location [lmap v [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] {
      expr {$v / double([$block getDbUnitsPerMicron])}
    }]
    insert_buffer -buffer_cell $::env(ECO_LATE_CELL) -net [get_nets [$old_net getName]] -load_pins $clock \
      -location $location -buffer_name eco_klate -net_name eco_klate_net
    # the stage is the clock pin's new driver, whatever name insert_buffer gave it
    set new_net [$clock_iterm getNet]
    if {$new_net eq "NULL" || [$new_net getName] eq [$old_net getName]} { error "kit_late: no stage went in front of $cell" }
    set stage ""
    foreach other [$new_net getITerms] {
      if {[$other isOutputSignal]} { set stage [$other getInst] }
    }
    if {$stage eq ""} { error "kit_late: the net [$new_net getName] at $cell has no driver" }
    set stage_name [$stage getName]
    set launched [kit_late_launched $cell]
    set worst_after [eco_worst_setup kit_late]
    set after [kit_late_slack $pin]
    set projected [kit_late_projected $inputs $hold $hold_start]
    if {$after <= $before || $launched < $::env(ECO_LATE_KEEP) || $worst_after < min($worst_before, 0) ||
        ![kit_late_hold_ok $projected]} {
      # undone: the old leaf net takes the clock pin back
      disconnect_pin [$new_net getName] $clock
      delete_instance [get_cells $stage_name]
      delete_net [get_nets [$new_net getName]]
      connect_pin [$old_net getName] $clock
      if {[$clock_iterm getNet] ne $old_net} { error "kit_late: the undo at $cell did not restore its clock net" }
      incr undone
      set reason [format "a stage undone (setup %.1f ps, launched %.1f ps, worst %.1f ps, input hold %.1f / %.1f ps)" \
        $after $launched $worst_after {*}$projected]
      break
    }
    puts [format "kit_late: %s: stage %s, setup %.1f to %.1f ps" $cell $stage_name $before $after]
    set input_hold $projected
    incr stages
    incr kept
  }
  if {$stages} { incr taken }
  puts [format "kit_late: %s: setup %.1f to %.1f ps, %d stages, launched paths %.1f ps, hold in the tables after it %.1f (data) / %.1f (scan) ps; %s" \
    $end $start [kit_late_slack $pin] $stages [kit_late_launched $cell] {*}$input_hold $reason]
}
puts "kit_late: [llength $ends] endpoints under $::env(ECO_LATE_TARGET) ps, $taken registers took $kept stages, $undone stages undone"
