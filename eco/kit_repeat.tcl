# Repeaters for the second kit-update round of the top (eco/round.tcl, ECO_EDITS_TCL), after the clock
# edits and the hold repair (eco/hold_fix.tcl): a net split by a repeater loses its extracted
# parasitics in this session, so its paths read far faster than they are, and the hold tables moved
# by eco/hold_shift.tcl would take that for a hold loss. Two kinds of net take a repeater halfway between their driver and a load, driving that load and
# every other load of the net that lies nearer the repeater than the driver:
#  - a net with a pin whose slew at the slow corner is over ECO_REPEAT_SLEW, for that pin;
#  - on the worst path into each endpoint with less than ECO_REPEAT_SETUP of setup slack at the slow
#    corner, the net whose wire takes the most delay to its load on that path, if that is at least
#    ECO_REPEAT_WIRE, for that load.
# All of them are chosen on the first round's routed wires and extracted parasitics before any is
# inserted, since this session cannot time the halves of a split net until they are routed.
#
# Why: the first round (runs/sfu_top_kit_eco_1) routed its changed nets and their neighbours again,
# and the long wires of the parameter spine came out longer. Nine pins stood over sign-off's 320 ps at
# SS, the worst the input of place11106 (392.5 ps) at the end of net11102, 47.0 fF and 4,589 ohm from a
# BUFx5, whose 198 ps are most of the -35.8 ps setup miss at prm_wdata_q[238]. The three other misses
# (-9.1 to -1.1 ps) each have one wire of 120 to 155 ps on their path. Sizing the driver up
# (eco/slew_fix.tcl) leaves the wire's own resistance; halving a wire takes about half its delay, less
# the repeater's own. ECO_REPEAT_SLEW is under the limit, and ECO_REPEAT_SETUP over zero, by the margin
# that routing the new halves may cost.
set settings {
  ECO_REPEAT_SLEW 300
  ECO_REPEAT_SETUP 25
  ECO_REPEAT_WIRE 60
  ECO_REPEAT_CELL BUFx6f_ASAP7_75t_L
  ECO_REPEAT_LIMIT 320
  ECO_REPEAT_HOLD 50
}
# ECO_REPEAT_SLEW   slew at which a pin takes a repeater (ps, slow corner)
# ECO_REPEAT_SETUP  setup slack under which an endpoint's worst wire takes a repeater (ps, slow corner)
# ECO_REPEAT_WIRE   the least wire delay worth a repeater (ps)
# ECO_REPEAT_CELL   the repeater's master
# ECO_REPEAT_LIMIT  the design's slew limit, set again after the search (ps; sign-off's limit and the
#                   library's default)
# ECO_REPEAT_HOLD   the least hold slack that the loads a repeater takes over must have (ps, over the
#                   corners of this session): the repeater makes their paths faster, and the hold tables
#                   of eco/hold_fix.tcl, which runs before this edit, do not see it
# The session's time unit is the picosecond. Pins of the partitions are left out: their views hold their
# own input slew limits, and sign-off judges them there.
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
if {[get_lib_cells $::env(ECO_REPEAT_CELL)] eq ""} { error "kit_repeat: no cell $::env(ECO_REPEAT_CELL)" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the pins of the top's own cells over a slew bound at the slow corner, with their slew (ps)
proc kit_repeat_over {bound} {
  set_max_transition $bound [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set_max_transition $::env(ECO_REPEAT_LIMIT) [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      if {[dict exists $pins $pin] || [get_ports -quiet $pin] ne ""} { continue }
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} { continue }
      dict set pins $pin $slew
    } elseif {[regexp {VIOLATED} $line]} {
      error "kit_repeat: unreadable line '$line'"
    }
  }
  return $pins
}

# the input pin on the worst path into an endpoint whose wire takes the most delay, and that delay (ps)
proc kit_repeat_worst_wire {end} {
  sta::redirect_string_begin
  report_checks -to [get_pins $end] -path_delay max -corner slow -fields {input_pins} -format full -digits 2
  set text [sta::redirect_string_end]
  set best ""
  set most 0
  set data 0
  set lines 0
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} { break }
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} { continue }
    incr lines
    # the data path starts after the start register's clock pin
    if {!$data} {
      if {[regexp {/(CLK|clk_core)$} $pin] || [string match *(in)* $line]} { set data 1 }
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm isOutputSignal]} { continue }
    if {$delay > $most} { set most $delay; set best $pin }
  }
  if {$lines == 0} { error "kit_repeat: no path read for $end" }
  return [list $best $most]
}

proc kit_repeat_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc kit_repeat_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the targets, {pin reason}, before any insertion
set targets [dict create]
set over [kit_repeat_over $::env(ECO_REPEAT_SLEW)]
dict for {name slew} $over {
  dict set targets $name [format "slew %.1f ps" $slew]
}
# the endpoints first: a report between find_timing_paths and the use of its paths frees them
set ends {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_REPEAT_SETUP) -corner slow \
    -group_path_count 100000 -endpoint_path_count 1] {
  lappend ends [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]
}
set short 0
foreach {end slack} $ends {
  incr short
  lassign [kit_repeat_worst_wire $end] pin delay
  if {$pin eq "" || $delay < $::env(ECO_REPEAT_WIRE)} {
    puts [format "kit_repeat: %s at %.1f ps of setup: no wire of %s ps or more on its path" $end $slack $::env(ECO_REPEAT_WIRE)]
    continue
  }
  if {![dict exists $targets $pin]} {
    dict set targets $pin [format "wire %.1f ps on the path into %s (setup %.1f ps)" $delay $end $slack]
  }
}
puts "kit_repeat: [dict size $over] pins over $::env(ECO_REPEAT_SLEW) ps, $short endpoints under $::env(ECO_REPEAT_SETUP) ps at the slow corner"

# each target's net as chosen: a net takes one repeater, for the first of its targets (the worst slew
# first), whose loads the later ones may already be among
set chosen [dict create]
dict for {name reason} $targets {
  if {[get_ports -quiet $name] ne ""} { dict unset targets $name; continue }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} { error "kit_repeat: no net at $name" }
  dict set chosen $name [[$iterm getNet] getName]
}
set done [dict create]
set inserted 0
set left {}
dict for {name reason} $targets {
  if {[dict exists $done [dict get $chosen $name]]} { continue }
  dict set done [dict get $chosen $name] 1
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    lappend left "$name (on a net of a top port)"
    continue
  }
  set from [kit_repeat_centre $driver]
  # a driver's own pin over the bound: the repeater goes halfway to its farthest load
  if {$iterm eq $driver} {
    set far 0
    foreach other [$net getITerms] {
      if {$other eq $driver || [$other isOutputSignal]} { continue }
      set distance [kit_repeat_distance [kit_repeat_centre $other] $from]
      if {$distance >= $far} { set far $distance; set iterm $other }
    }
    if {$iterm eq $driver} { lappend left "$name (a driver with no load)"; continue }
  }
  set to [kit_repeat_centre $iterm]
  set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
  set loads {}
  set all 0
  set sta_net [get_nets -of_objects [get_pins $name]]
  foreach load [get_pins -of_objects $sta_net -filter "direction == input"] {
    set other [sta::sta_to_db_pin $load]
    if {$other eq "NULL" || $other eq ""} { continue }
    incr all
    set here [kit_repeat_centre $other]
    if {$other eq $iterm || [kit_repeat_distance $here $middle] < [kit_repeat_distance $here $from]} {
      lappend loads $load
    }
  }
  set least 1e6
  foreach load $loads {
    set value [get_property $load slack_min]
    if {[string is double -strict $value]} { set least [expr {min($least, $value)}] }
  }
  if {$least < $::env(ECO_REPEAT_HOLD)} {
    lappend left [format "%s (%s; hold slack %.1f ps at the loads it would drive)" $name $reason $least]
    continue
  }
  set length [expr {[kit_repeat_distance $from $to] / double($dbu)}]
  set net_name [$net getName]
  set driver_text "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
  insert_buffer -buffer_cell $::env(ECO_REPEAT_CELL) -net $sta_net -load_pins $loads \
    -location [lmap v $middle { expr {$v / double($dbu)} }] -buffer_name eco_repeat_$inserted -net_name eco_repeat_net_$inserted
  incr inserted
  puts [format "kit_repeat: %s, %s: net %s from %s, %.1f um: a repeater halfway for %d of its %d loads" \
    $name $reason $net_name $driver_text $length [llength $loads] $all]
}
foreach line $left { puts "kit_repeat: left: $line" }
puts "kit_repeat: $inserted repeaters"
