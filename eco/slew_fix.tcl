# Slew repair for eco/round.tcl at the top, as an edit after the setup repair: each pin over its slew
# limit in this session (extracted parasitics of the start, the slow and the fast corner) has the
# driver of its net replaced by the next stronger master of the driver's family that the flow allows,
# until the pin is under the limit or the family has no stronger master. repair_design is not used:
# with read parasitics and no estimate it repairs against wire-load models (eco/setup_sizing.tcl).
# In the top's sixth layout one pin was over, place11264/A at 341.7 ps against 320 ps at SS, at the
# far end of a 130 um wire from a BUFx5.
#
# The session's limit is the kit's less ECO_SLEW_MARGIN, set on the design for this edit: the round times on the parasitics it starts from, and routing the changed nets and their
# neighbours again moved the slews. In runs/sfu_top_eco_5 the round mended place11264/A (driver to
# BUFx8 RVT) and sign-off then read it at 326.4 ps, with place11106/A, under the limit in the round,
# at 325.7 ps; both are the far ends of 130 to 160 um wires in the north strip, where the wire's own
# delay sets most of the edge. A limit on the design reaches the partitions' input pins too, which have
# none in their views and are eco/pin_slew.tcl's to mend, so they are left out here; after the edit the
# design's limit is set far above the kit's (ECO_SLEW_OPEN), where only the kit's limits act, as before
# it. In a session on the layout of runs/sfu_top_eco_5, a design limit of 295 ps listed 13 pins of the
# top between 297.9 and 326.4 ps beside 8 partition pins.
set settings {
  ECO_SLEW_LIMIT 320
  ECO_SLEW_MARGIN 20
  ECO_SLEW_OPEN 100000
}
# ECO_SLEW_LIMIT   the kit's largest transition (ps), default_max_transition of its libraries
# ECO_SLEW_MARGIN  how far under that limit the pins are brought in this session (ps)
# ECO_SLEW_OPEN    the design's limit after the edit (ps), far above every pin's
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
set_max_transition [expr {$::env(ECO_SLEW_LIMIT) - $::env(ECO_SLEW_MARGIN)}] [current_design]

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      if {$iterm ne "NULL" && $iterm ne "" && [[[$iterm getInst] getMaster] isBlock]} { continue }
      if {$pin ni $pins} { lappend pins $pin }
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew_fix: unreadable line '$line'"
    }
  }
  return $pins
}

# the masters the flow allows, by the DONT_USE_CELLS patterns
proc slew_allowed {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}

# family, drive and Vt suffix, as eco/replace_banned.tcl reads them
proc slew_stronger {name} {
  if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+)(f?)_(ASAP7_.*)$} $name -> family drive fast suffix]} { return {} }
  set drive_of {{drive} { expr {[string index $drive 0] eq "p" ? double("0.[string range $drive 1 end]") : double($drive)} }}
  set own [apply $drive_of $drive]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+)(f?)_(ASAP7_.*)$} $other -> other_family other_drive other_fast other_suffix]} { continue }
      if {$other_family ne $family || $other_suffix ne $suffix || ![slew_allowed $other]} { continue }
      set value [apply $drive_of $other_drive]
      if {$value > $own} { lappend found [list $value $other] }
    }
  }
  return [lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }]
}

set block [ord::get_db_block]
set violators [slew_violators]
puts "slew_fix: [llength $violators] pins over their slew limit"
set resized 0
set left {}
foreach name $violators {
  set pin [get_pins $name]
  if {$pin eq ""} { error "slew_fix: no pin $name" }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { lappend left "$name (no driver cell)"; continue }
  set mended 0
  foreach master [slew_stronger [[$driver getMaster] getName]] {
    replace_cell [get_cells [$driver getName]] $master
    incr resized
    if {$name ni [slew_violators]} {
      puts "slew_fix: $name: driver [$driver getName] is now $master"
      set mended 1
      break
    }
  }
  if {!$mended} { lappend left "$name (driver [$driver getName], [[$driver getMaster] getName])" }
}
foreach entry $left { puts "slew_fix: not mended: $entry" }
puts "slew_fix: [expr {[llength $violators] - [llength $left]}] of [llength $violators] pins over [expr {$::env(ECO_SLEW_LIMIT) - $::env(ECO_SLEW_MARGIN)}] ps mended, $resized resizes"
set_max_transition $::env(ECO_SLEW_OPEN) [current_design]
