# Hold edit for the second kit-update round of the top (eco/round.tcl, ECO_EDITS_TCL), after
# eco/kit_clock.tcl and before eco/hold_shift.tcl: each endpoint of a hold path from a data input port
# whose hold slack in this session (the worse of the slow and the fast corner) is under ECO_HOLD_MARGIN
# plus ECO_INPUT_HOLD_MARGIN, the margin that eco/port_hold.tcl keeps for flat timing, takes delay
# buffers in front of it one at a time, each timed in this session, until it is over that sum, while its
# setup keeps ECO_HOLD_KEEP after a further ECO_HOLD_COST.
#
# Why: eco/kit_clock.tcl delays the stream registers' clocks by two stages, which their input paths pay
# in hold: in a trial session on the first round's routed database stream_data[200]/D went from 58.0 to
# 6.8 ps at SS and from 55.0 to 23.3 ps at FF. eco/hold_fix.tcl counts buffers from the tables at its
# fast-corner step for every corner and asked four buffers of it, more than its setup could pay by its
# count; timed here, each buffer is charged what it adds.
set settings {
  ECO_HOLD_MARGIN 5
  ECO_INPUT_HOLD_MARGIN 32
  ECO_INPUT_HOLD_SPARE 2
  ECO_HOLD_CELL BUFx2_ASAP7_75t_R
  ECO_HOLD_COST 35
  ECO_HOLD_KEEP 30
  ECO_INPUT_HOLD_MOST 4
}
# ECO_INPUT_HOLD_SPARE  over the two margins, for the change that routing the buffers brings (ps)
# ECO_INPUT_HOLD_MOST   the most buffers an endpoint takes in this edit
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
if {[get_lib_cells $::env(ECO_HOLD_CELL)] eq ""} { error "kit_input_hold: no cell $::env(ECO_HOLD_CELL)" }
set block [ord::get_db_block]
set target [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_INPUT_HOLD_MARGIN) + $::env(ECO_INPUT_HOLD_SPARE)}]

source [file join [file dirname [info script]] common.tcl]
# the data input ports: every input but the clocks
set inputs [eco_data_inputs kit_input_hold]

# the endpoints first: an edit between find_timing_paths and the use of its paths frees them
set ends {}
foreach path [find_timing_paths -path_delay min -from $inputs -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $target] {
  lappend ends [get_full_name [$path pin]]
}

proc kit_input_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} { error "kit_input_hold: no $property at [get_full_name $pin]" }
  return $value
}
set mended 0
set inserted 0
set short {}
foreach name $ends {
  set pin [get_pins $name]
  if {$pin eq ""} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} { continue }
  set start [kit_input_value $pin slack_min]
  set box [$iterm getBBox]
  set location [lmap v [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] {
    expr {$v / double([$block getDbUnitsPerMicron])}
  }]
  set count 0
  while {[kit_input_value $pin slack_min] < $target} {
    if {$count >= $::env(ECO_INPUT_HOLD_MOST) ||
        [kit_input_value $pin slack_max] - $::env(ECO_HOLD_COST) < $::env(ECO_HOLD_KEEP)} { break }
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name eco_ihold_$inserted -net_name eco_ihold_net_$inserted
    incr inserted
    incr count
  }
  if {$count} { incr mended }
  if {[kit_input_value $pin slack_min] < $target} {
    lappend short [format "%s %.1f -> %.1f ps with %d buffers, setup %.1f ps" $name $start \
      [kit_input_value $pin slack_min] $count [kit_input_value $pin slack_max]]
  }
}
puts "kit_input_hold: [llength $ends] endpoints of input hold paths under $target ps, $mended given $inserted buffers"
foreach line $short { puts "kit_input_hold: still under $target ps: $line" }
