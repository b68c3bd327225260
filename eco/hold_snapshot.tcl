# Before a round's clock and setup edits (ECO_EDITS_TCL, first): this session's hold and setup slack at
# each endpoint of the hold tables. eco/hold_shift.tcl, after the edits, moves each table row by the
# change that the edits made, so that eco/hold_fix.tcl mends only what the edits left under its margin.
# The tables come from sessions of one mode and corner each, as sign-off times; this session has the
# slow and the fast corner loaded, and the change of an endpoint is taken over both.
#
# ECO_HOLD_ENDS    the tables of eco/hold_ends.tcl
if {![info exists ::env(ECO_HOLD_ENDS)] || $::env(ECO_HOLD_ENDS) eq ""} { error "hold_snapshot: ECO_HOLD_ENDS is not set" }

proc eco_table_pins {tables} {
  set names [dict create]
  foreach table $tables {
    if {![file exists $table]} { error "hold_snapshot: $table is missing" }
    set handle [open $table]
    foreach line [split [read $handle] \n] {
      if {$line ne ""} { dict set names [lindex [split $line \t] 0] 1 }
    }
    close $handle
  }
  return [dict keys $names]
}

proc eco_session_slacks {names} {
  set found [dict create]
  foreach name $names {
    set pin [get_pins $name]
    if {$pin eq ""} { continue }
    dict set found $name [list [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  return $found
}

set ::eco_table_names [eco_table_pins $::env(ECO_HOLD_ENDS)]
set ::eco_before_edits [eco_session_slacks $::eco_table_names]
puts "hold_snapshot: [dict size $::eco_before_edits] of [llength $::eco_table_names] table endpoints timed before the edits"
if {[dict size $::eco_before_edits] == 0} { error "hold_snapshot: no table endpoint was timed" }
