# Procedures shared by the edits of eco/round.tcl and by eco/trunk_vt.tcl, each named after the
# calling script in its errors. Sourced by those files; it edits nothing itself.

# the least hold slack of each endpoint over the tables of eco/hold_ends.tcl named in ECO_HOLD_ENDS
# (ps), as a dict; a missing or empty table, an unreadable line or slack is an error
proc eco_least_hold {who} {
  if {![info exists ::env(ECO_HOLD_ENDS)] || $::env(ECO_HOLD_ENDS) eq ""} { error "$who: ECO_HOLD_ENDS is not set" }
  set hold [dict create]
  foreach table $::env(ECO_HOLD_ENDS) {
    if {![file exists $table]} { error "$who: $table is missing" }
    set handle [open $table]
    set rows 0
    foreach line [split [read $handle] \n] {
      if {$line eq ""} { continue }
      set fields [split $line \t]
      if {[llength $fields] != 3} { error "$who: $table: unreadable line '$line'" }
      lassign $fields pin value
      if {![string is double -strict $value]} { error "$who: $table: unreadable slack in '$line'" }
      if {![dict exists $hold $pin] || $value < [dict get $hold $pin]} { dict set hold $pin $value }
      incr rows
    }
    close $handle
    if {$rows == 0} { error "$who: $table has no endpoint" }
  }
  return $hold
}

# the worst setup slack of the session over every path group (ps)
proc eco_worst_setup {who} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "$who: no setup path in the session" }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# the data input ports: every input but the clocks' sources
proc eco_data_inputs {who} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
  }
  if {![llength $inputs]} { error "$who: no data input port" }
  return $inputs
}

# the pins over their slew limit in the session, as {pin limit slew} in ps, from the violators' report
# (eco/slew_fix.tcl reads the same report for its own use); a line that names a violation and does not
# parse is an error
proc eco_slew_violators {who} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  set seen {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
      if {$pin ni $seen} { lappend seen $pin; lappend found [list $pin $limit $slew] }
    } elseif {[regexp {VIOLATED} $line]} {
      error "$who: unreadable line '$line'"
    }
  }
  return $found
}
