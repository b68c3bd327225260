# Clock edit for eco/round.tcl at the top, after eco/clock_skew.tcl: a register on a port path whose
# clock arrives later than ECO_PORT_WINDOW less ECO_PORT_MARGIN after the mean clock arrival of all the
# clock's registers, at the slow or the fast corner of this session, takes its clock from another leaf
# net of the same clock: the nearest leaf buffer within ECO_PORT_REACH whose registers all stand inside
# the window less the margin at both corners, less ECO_PORT_WIRE for the wire that the move adds.
# In the top's repaired sixth layout cfg_port.core.prm_rdata_q[255], on a group 5 leaf at the east end
# and driving an output port, stood 45.7 ps (SS), 51.6 ps (TT) and 55.7 ps (FF) after the mean, against
# a window of 46.85 ps. The first form of this edit moved the clock pin one level up its own tree
# instead; the router then drew a long branch from that buffer to the east end, its other leaves'
# input edge rose to 214 ps, and their registers came 50 ps later still, with a hold miss of -7.7 ps on
# the parameter answers of u_part_5 (round 7, its own view after routing). What the move does to hold
# at the register's inputs and outputs is left to eco/hold_shift.tcl and eco/hold_fix.tcl.
set settings {
  ECO_PORT_WINDOW 46.85
  ECO_PORT_MARGIN 5
  ECO_PORT_REACH 30
  ECO_PORT_WIRE 3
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

# the leaf nets of the clock: every net that reaches a register's clock pin, with its driver's place and
# the latest arrival of its registers at each corner
set leaves {}
dict for {pin corners} $clock_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} { continue }
  set name [$net getName]
  foreach corner {slow fast} {
    if {![dict exists $corners $corner]} { continue }
    set time [expr {[dict get $corners $corner] * 1e12}]
    if {![dict exists $leaves $name $corner] || $time > [dict get $leaves $name $corner]} { dict set leaves $name $corner $time }
  }
  if {![dict exists $leaves $name driver]} {
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    dict set leaves $name driver $driver
  }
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
  lassign [[$iterm getInst] getLocation] rx ry
  set best ""
  set best_distance ""
  dict for {name leaf_info} $leaves {
    if {$name eq [$leaf getName]} { continue }
    set driver [dict get $leaf_info driver]
    if {$driver eq ""} { continue }
    set fits 1
    foreach corner {slow fast} {
      if {![dict exists $leaf_info $corner]} { set fits 0; continue }
      set time [expr {[dict get $leaf_info $corner] + $::env(ECO_PORT_WIRE)}]
      if {$time > $mean($corner) + $window || $time < $mean($corner) - $window} { set fits 0 }
    }
    if {!$fits} { continue }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {(abs($dx - $rx) + abs($dy - $ry)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {$distance > $::env(ECO_PORT_REACH)} { continue }
    if {$best eq "" || $distance < $best_distance} { set best $name; set best_distance $distance }
  }
  set before [format "%s %.1f / %.1f ps" [$leaf getName] [expr {[dict get $corners slow] * 1e12 - $mean(slow)}] \
    [expr {[dict get $corners fast] * 1e12 - $mean(fast)}]]
  if {$best eq ""} {
    puts "port_clock: [get_full_name $pin] on $before after the mean (SS / FF): no leaf within $::env(ECO_PORT_REACH) um fits the window, left as it is"
    continue
  }
  set target [$block findNet $best]
  if {$target eq "NULL"} { error "port_clock: leaf net $best not found" }
  $iterm disconnect
  $iterm connect $target
  puts [format "port_clock: %s from %s after the mean (SS / FF) to %s, %.1f um away, whose registers stand at %.1f / %.1f ps" \
    [get_full_name $pin] $before $best $best_distance [expr {[dict get $leaves $best slow] - $mean(slow)}] \
    [expr {[dict get $leaves $best fast] - $mean(fast)}]]
  incr moved
}
puts "port_clock: $late registers later than $window ps after the mean, $moved on port paths moved to another leaf"
