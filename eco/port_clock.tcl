# Clock edit for eco/round.tcl at the top, after eco/clock_skew.tcl: a register on a port path whose
# clock arrives later than ECO_PORT_WINDOW less ECO_PORT_MARGIN after the mean clock arrival of all the
# clock's registers, at the slow or the fast corner of this session, takes its clock one level up its
# tree: its clock pin moves from its leaf net to the net that drives the leaf buffer. In the top's
# repaired sixth layout cfg_port.core.prm_rdata_q[255], on a group 5 leaf at the east end and driving an
# output port, stood 45.7 ps (SS), 51.6 ps (TT) and 55.7 ps (FF) after the mean, against a window of
# 46.85 ps. The move takes away one leaf buffer's delay; what it does to hold at the register's inputs
# is left to eco/hold_shift.tcl and eco/hold_fix.tcl.
set settings {
  ECO_PORT_WINDOW 46.85
  ECO_PORT_MARGIN 5
}
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set window [expr {$::env(ECO_PORT_WINDOW) - $::env(ECO_PORT_MARGIN)}]
lassign [::clock_arrival::measure clk_core] clock_name clock_pins clock_means
foreach corner {slow fast} {
  if {![dict exists $clock_means $corner]} { error "port_clock: no mean clock arrival at the $corner corner" }
  set mean($corner) [expr {[dict get $clock_means $corner] * 1e12}]
}

# whether a register's data comes from, or its output goes to, a top port other than the scan ports
proc on_port_path {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { continue }
    if {[get_property $pin direction] eq "input"} {
      foreach start [get_fanin -to $pin -flat -startpoints_only -levels 40] {
        if {[$start is_top_level_port] && ![string match scan_* [get_full_name $start]]} { return 1 }
      }
    } else {
      foreach end [get_fanout -from $pin -flat -endpoints_only -levels 40] {
        if {[$end is_top_level_port]} { return 1 }
      }
    }
  }
  return 0
}

set moved 0
set late 0
dict for {pin corners} $clock_pins {
  set over 0
  foreach corner {slow fast} {
    if {[dict exists $corners $corner] && [dict get $corners $corner] * 1e12 > $mean($corner) + $window} { set over 1 }
  }
  if {!$over} { continue }
  incr late
  set cell [$pin instance]
  if {![on_port_path $cell]} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [$iterm getNet]
  set driver ""
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq ""} { error "port_clock: the clock net of [get_full_name $pin] has no driver" }
  set input ""
  foreach other [$driver getITerms] {
    if {[$other isInputSignal] && [$other getNet] ne "NULL"} { set input [$other getNet] }
  }
  if {$input eq ""} { error "port_clock: the leaf driver [$driver getName] of [get_full_name $pin] has no input net" }
  set before [format "%s %.1f / %.1f ps" [$leaf getName] [expr {[dict get $corners slow] * 1e12 - $mean(slow)}] \
    [expr {[dict get $corners fast] * 1e12 - $mean(fast)}]]
  $iterm disconnect
  $iterm connect $input
  puts "port_clock: [get_full_name $pin] from $before after the mean (SS / FF) to [$input getName]"
  incr moved
}
puts "port_clock: $late registers later than $window ps after the mean, $moved on port paths moved one level up their tree"
