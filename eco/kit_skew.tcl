# Clock edit for the kit-update round of the top, after the setup repair (eco/kit_moves.tcl,
# eco/setup_sizing.tcl) and before eco/hold_shift.tcl, so that the hold tables move with it: a register
# whose data input still misses setup in this session takes delay stages of its own in front of its
# clock pin, one at a time, while its data input misses, the paths it launches keep ECO_SKEW_KEEP of
# setup, and the worst setup slack of the session does not fall.
#
# Why: the update's capacitance costs the top's long spine wires about 60 ps at SS, and the round's
# repair may not insert buffers in this session (eco/kit_moves.tcl). The registers at the far end of
# those wires launch into the partitions with hundreds of ps of setup to spare. In a trial session on the
# round's start without the sizing (SS only, not saved), 92 registers under 0 ps took 130 stages of about
# 21 ps, and the worst setup went from -57.0 to -19.5 ps; four of the control port's read registers
# stopped at their data inputs' hold (33 to 38 ps).
#
# Left alone: registers of the top's port paths, whose clock arrival sign-off holds inside a window about
# the mean, partitions and SRAMs, and registers whose data input has less hold in the tables (the least
# over every mode and corner) than ECO_HOLD_MARGIN plus ECO_SKEW_STEP_MAX for each stage, so that no
# hold buffer goes on a path that a stage was meant to speed up.
set settings {
  ECO_HOLD_MARGIN 5
  ECO_SKEW_CELL BUFx4_ASAP7_75t_L
  ECO_SKEW_STAGES 3
  ECO_SKEW_KEEP 20
  ECO_SKEW_STEP_MAX 15
}
# ECO_SKEW_CELL      the delay cell, as the groups' own chains (flow/sfu_top/clock_groups.tcl)
# ECO_SKEW_STAGES    the most stages a register takes
# ECO_SKEW_KEEP      setup slack that the launched paths keep (ps), the margin of the flow's setup repair
# ECO_SKEW_STEP_MAX  the most delay that one stage adds at FF (ps), as ECO_CLOCK_STEP_MAX of eco/clock_skew.tcl
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
source [file join [file dirname [info script]] common.tcl]
if {[get_lib_cells $::env(ECO_SKEW_CELL)] eq ""} { error "kit_skew: no cell $::env(ECO_SKEW_CELL)" }
set block [ord::get_db_block]

# the least hold slack of each endpoint over the tables (ps)
set hold [eco_least_hold kit_skew]

proc kit_skew_slack {pin} {
  set value [get_property $pin slack_max]
  if {![string is double -strict $value]} { error "kit_skew: no setup slack at [get_full_name $pin]" }
  return $value
}
# the worst setup slack of the paths that the register launches (ps); a large number if none
proc kit_skew_launched {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}
# a clock pin by its master's pin use (USE CLOCK in the kit's LEF)
proc kit_skew_is_clock {pin} {
  return [expr {[[[sta::sta_to_db_pin $pin] getMTerm] getSigType] eq "CLOCK"}]
}
# whether the register's data comes from a port of the top or its output reaches one
proc kit_skew_on_port {cell} {
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {[kit_skew_is_clock $pin]} { continue }
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      if {[$start is_top_level_port]} {
        set name [get_full_name $start]
        if {![string match scan_* $name] && ![string match clk_* $name]} { return 1 }
      }
    }
  }
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    foreach end [get_fanout -from $pin -flat -endpoints_only] {
      if {[$end is_top_level_port] && ![string match scan_* [get_full_name $end]]} { return 1 }
    }
  }
  return 0
}

set ends {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  lappend ends [get_full_name [$path pin]]
}
puts "kit_skew: [llength $ends] endpoints under 0 ps of setup"

set count 0
set kept 0
set taken 0
foreach end $ends {
  set pin [get_pins $end]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { continue }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set cell [$inst getName]
  if {[$master isBlock] || ![$master isSequential]} {
    puts "kit_skew: $end: not a register of the top, left alone"
    continue
  }
  set clock ""
  foreach clock_pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {[kit_skew_is_clock $clock_pin]} { set clock $clock_pin }
  }
  if {$clock eq ""} { error "kit_skew: $cell has no clock pin" }
  if {[kit_skew_on_port $cell]} {
    puts "kit_skew: $end: register of a port path, left alone"
    continue
  }
  if {![dict exists $hold $end]} { error "kit_skew: $end is in no hold table" }
  set end_hold [dict get $hold $end]
  set start [kit_skew_slack $pin]
  set stages 0
  set reason "met"
  while {[kit_skew_slack $pin] < 0} {
    if {$stages >= $::env(ECO_SKEW_STAGES)} { set reason "stage limit"; break }
    if {$end_hold < $::env(ECO_HOLD_MARGIN) + ($stages + 1) * $::env(ECO_SKEW_STEP_MAX)} { set reason "hold at the data input"; break }
    set before [kit_skew_slack $pin]
    set worst_before [eco_worst_setup kit_skew]
    set box [$inst getBBox]
    set location [lmap v [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] {
      expr {$v / double([$block getDbUnitsPerMicron])}
    }]
    set name eco_kskew_$count
    insert_buffer -buffer_cell $::env(ECO_SKEW_CELL) -net [get_nets -of_objects $clock] -load_pins $clock \
      -location $location -buffer_name $name -net_name eco_kskew_net_$count
    incr count
    set launched [kit_skew_launched $cell]
    set worst_after [eco_worst_setup kit_skew]
    if {[kit_skew_slack $pin] <= $before || $launched < $::env(ECO_SKEW_KEEP) || $worst_after < min($worst_before, 0)} {
      # undone: the stage's input net takes the clock pin back
      set stage [get_cells $name]
      if {$stage eq ""} { error "kit_skew: stage $name is gone" }
      set in_net [get_full_name [get_nets -of_objects [get_pins $name/A]]]
      disconnect_pin eco_kskew_net_[expr {$count - 1}] $clock
      delete_instance $stage
      delete_net eco_kskew_net_[expr {$count - 1}]
      connect_pin $in_net $clock
      set reason [format "a stage undone (setup %.1f ps, launched %.1f ps, worst %.1f ps)" [kit_skew_slack $pin] $launched $worst_after]
      break
    }
    incr stages
    incr kept
  }
  if {$stages} { incr taken }
  puts [format "kit_skew: %s: setup %.1f to %.1f ps, %d stages, launched paths %.1f ps, hold at the input %.1f ps; %s" \
    $end $start [kit_skew_slack $pin] $stages [kit_skew_launched $cell] $end_hold $reason]
}
puts "kit_skew: [llength $ends] endpoints under 0 ps, $taken registers took $kept stages, [expr {$count - $kept}] stages undone"
