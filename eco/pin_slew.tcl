# Partition input slews for eco/round.tcl at the top, as an edit after the setup repair. The partition's
# timing views are written without a driving cell (flow/common/abstract.tcl), so their input constraints
# hold for a sharp edge at the pin, and a slow edge slows the partition's own input buffer beyond what
# the views show. Flat timing of the sixth layout found two such paths: part_rst_n[0] into u_part_0's
# rst_core_n, 532 ps at the pin and -183.9 ps flat against -74.7 ps in the views, and prm_valid_q[5]
# into u_part_5, 205 ps at the pin and -63.1 ps flat.
#
# A partition input pin gets a buffer in front of it, at the pin, so that the long wire ends on the
# buffer's input and the pin sees the buffer's edge, where its slew (the worst of the corners loaded) is
# over ECO_PIN_SLEW and its setup slack in this session is under ECO_PIN_SHARE of that slew plus
# ECO_PIN_MARGIN: the first path above lost 109 ps, 0.21 of its pin's slew, in flat timing.

set settings {
  ECO_PIN_SLEW 100
  ECO_PIN_SHARE 0.5
  ECO_PIN_MARGIN 20
  ECO_PIN_CELL BUFx4_ASAP7_75t_R
}
# ECO_PIN_SLEW  the largest slew at a partition input pin at SS (ps); the partition's own sign-off
#               drives its inputs from a BUFx2 through its port budget
# ECO_PIN_SHARE, ECO_PIN_MARGIN  the setup that a slow edge may cost inside the partition: half the
#               slew, and the margin of the flow's setup repair (ps)
# ECO_PIN_CELL  the buffer in front of the pin
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
set limit $::env(ECO_PIN_SLEW)
if {[get_lib_cells $::env(ECO_PIN_CELL)] eq ""} { error "pin_slew: no cell $::env(ECO_PIN_CELL)" }

set block [ord::get_db_block]

# the largest slew at the pin over the corners loaded (ps)
proc pin_slew {pin} {
  set value [get_property $pin slew_max]
  if {![string is double -strict $value]} { error "pin_slew: no slew at [get_full_name $pin]" }
  return $value
}

set pins {}
set timed 0
set slow 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} { continue }
    incr timed
    set slew [pin_slew $pin]
    if {$slew <= $limit} { continue }
    incr slow
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack < $::env(ECO_PIN_SHARE) * $slew + $::env(ECO_PIN_MARGIN)} {
      lappend pins [list $pin $slew]
    }
  }
}
if {$timed == 0} { error "pin_slew: no partition input pin was timed" }
puts "pin_slew: $timed partition input pins timed, $slow over $limit ps, [llength $pins] of them with too little setup slack for it"

set index 0
foreach entry [lsort -real -decreasing -index 1 $pins] {
  lassign $entry pin slew
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set location [lmap v [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] {
    expr {$v / double([$block getDbUnitsPerMicron])}
  }]
  insert_buffer -buffer_cell $::env(ECO_PIN_CELL) -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
    -buffer_name eco_pin_$index -net_name eco_pin_net_$index
  puts [format "pin_slew: %s %.1f ps -> %.1f ps" [get_full_name $pin] $slew [pin_slew $pin]]
  incr index
}
puts "pin_slew: $index buffers"
