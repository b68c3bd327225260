# A procedure shared by the clock edits of the top's fourth kit-update round (eco/kit_late.tcl,
# eco/kit_early.tcl), which leave alone the registers whose clock arrival sign-off holds inside a window
# about the mean. Sourced by those files; it edits nothing itself.

# whether the register's data comes from a port of the top or its output reaches one, scan and clock
# ports aside
proc eco_on_port_path {cell} {
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {[[[sta::sta_to_db_pin $pin] getMTerm] getSigType] eq "CLOCK"} { continue }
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
