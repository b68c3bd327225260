# Partition input slews for eco/round.tcl at the top, as an edit after the setup repair. The partition's
# timing views are written without a driving cell (flow/common/abstract.tcl), so their input constraints
# hold for a sharp edge at the pin, and a slow edge slows the partition's own input buffer beyond what
# the views show. Flat timing of the sixth layout found two such paths: part_rst_n[0] into u_part_0's
# rst_core_n, 532 ps at the pin and -183.9 ps flat against -74.7 ps in the views, and prm_valid_q[5]
# into u_part_5, 205 ps at the pin and -63.1 ps flat.
#
# A partition input pin whose edge (the worst of the corners loaded) is over ECO_PIN_SLEW and whose
# setup slack in this session is under ECO_PIN_SHARE of that edge plus ECO_PIN_MARGIN is mended in two
# steps: first the driver of its net takes stronger masters of its family while the edge stays over the
# limit and the pin's slack grows; then, if the edge is still over ECO_PIN_BUFFER, a buffer goes in front
# of the pin, halfway between its driver and the pin, so that the long wire is cut in two.
# A buffer at the pin itself only moved the slow edge onto its own input: in the repair round of the top
# of commit 853a60c the two such buffers read 670 and 676 ps at their inputs after routing (limit 320) and
# setup fell from -40.3 to -153.8 ps, while the round's own view before routing had lost the split net's
# parasitics and showed neither.
# In the round that buffered every such pin, u_part_0/rst_core_n (515 ps) met after routing, while
# u_part_5/prm_valid (199 ps) went from about +40 to -46.7 ps: on a moderate edge the buffer's own delay
# at SS (90 ps for a BUFx4 on a 163 ps edge) outweighs what it saves. This session's timing of a new
# buffer is not used to judge it: it read rst_core_n at -9.3 ps after the buffer, where the routed round
# met. The first path above lost 109 ps, 0.21 of its pin's edge, in flat timing.
set settings {
  ECO_PIN_SLEW 100
  ECO_PIN_SHARE 0.5
  ECO_PIN_MARGIN 20
  ECO_PIN_BUFFER 300
  ECO_PIN_CELL BUFx4_ASAP7_75t_R
}
# ECO_PIN_SLEW  the largest slew at a partition input pin at SS (ps); the partition's own sign-off
#               drives its inputs from a BUFx2 through its port budget
# ECO_PIN_SHARE, ECO_PIN_MARGIN  the setup that a slow edge may cost inside the partition: half the
#               slew, and the margin of the flow's setup repair (ps)
# ECO_PIN_BUFFER the edge after the driver's resizing over which the pin takes a buffer (ps)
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

# stronger masters of a cell's family that the flow allows, weakest first (as eco/slew_fix.tcl)
proc pin_stronger {name} {
  if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+)(f?)_(ASAP7_.*)$} $name -> family drive fast suffix]} { return {} }
  set drive_of {{drive} { expr {[string index $drive 0] eq "p" ? double("0.[string range $drive 1 end]") : double($drive)} }}
  set own [apply $drive_of $drive]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+)(f?)_(ASAP7_.*)$} $other -> other_family other_drive other_fast other_suffix]} { continue }
      if {$other_family ne $family || $other_suffix ne $suffix} { continue }
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $other]} { set banned 1 } }
      if {$banned} { continue }
      set value [apply $drive_of $other_drive]
      if {$value > $own} { lappend found [list $value $other] }
    }
  }
  return [lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }]
}

set resized 0
set buffered 0
foreach entry [lsort -real -decreasing -index 1 $pins] {
  lassign $entry pin slew
  set name [get_full_name $pin]
  set slack [get_property $pin slack_max]
  # the driver of the pin's net, stronger while the edge stays over the limit and the slack grows
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver ""
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; set source $iterm }
  }
  if {$driver ne ""} {
    foreach master [pin_stronger [[$driver getMaster] getName]] {
      if {[pin_slew $pin] <= $limit} { break }
      set was [[$driver getMaster] getName]
      set before [get_property $pin slack_max]
      replace_cell [get_cells [$driver getName]] $master
      if {[get_property $pin slack_max] < $before} {
        replace_cell [get_cells [$driver getName]] $was
        break
      }
      incr resized
    }
  }
  set after_sizing [pin_slew $pin]
  set slack_sized [get_property $pin slack_max]
  set result [format "%s: edge %.1f ps, setup %.1f ps; driver %s: %.1f ps, %.1f ps" $name $slew $slack \
    [expr {$driver eq "" ? "none" : [[$driver getMaster] getName]}] $after_sizing $slack_sized]
  if {$after_sizing > $::env(ECO_PIN_BUFFER)} {
    # halfway from the driver, or at the pin on a net that a top port drives
    set ends [list [sta::sta_to_db_pin $pin]]
    if {$source ne ""} { lappend ends $source }
    set x 0
    set y 0
    foreach end $ends {
      set box [$end getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $ends]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $ends]}]
    }
    set location [lmap v [list $x $y] { expr {$v / double([$block getDbUnitsPerMicron])} }]
    insert_buffer -buffer_cell $::env(ECO_PIN_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name eco_pin_$buffered -net_name eco_pin_net_$buffered
    incr buffered
    append result [format "; buffer: edge %.1f ps" [pin_slew $pin]]
  }
  puts "pin_slew: $result"
}
puts "pin_slew: $resized driver resizes, $buffered buffers"
