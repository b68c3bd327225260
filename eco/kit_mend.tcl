# The fifth kit-update round of the top (eco/round.tcl, ECO_EDITS_TCL, before eco/unchanged.tcl): the
# slew mend on the fourth round's routed wires and extracted parasitics.
#
# Why: the fourth round's routing leaves one pin of the top's cells over sign-off's slew limit at SS,
# _11624_/A1 at 320.8 ps against 320 ps (net net10236, one load, driven by place10241, a BUFx6f), in
# the round's own view and in a sign-off run of the layout it makes (runs/sfu_top_kit_eco_6). The
# trunk stage after the rounds swaps Vt only and changes no wire.
#
# Each pin of the top's cells over ECO_REPEAT_SLEW at SS takes a repeater halfway along its wire
# (eco/kit_repeat.tcl, whose hold guard it keeps), with the bound 10 ps under the limit by the margin
# that routing the new halves may cost, as in the third round. Endpoints take a repeater only under zero
# setup at SS, of which the fourth round's view has none. These settings hold for this round only; the
# edits themselves are unchanged.
#
# If kit_repeat leaves a pin over the bound (its loads have too little hold slack for a faster path, or
# the net is a top port's), eco/slew_fix.tcl sizes up the drivers of every pin over the same bound.
# The driver's half of a net that kit_repeat split keeps the whole net's extracted parasitics in this
# session, so the repeater's input reads about as slow as the pin did, and slew_fix then sizes up that
# net's driver too: in a scratch session on the top's routed layout before its repair, at the update's
# rules, slew_fix sized three drivers, two of them of nets that kit_repeat had split. It runs only when
# a pin is left, so that a round whose repeaters all go in sizes nothing.
set ::env(ECO_REPEAT_SLEW) 310
set ::env(ECO_REPEAT_SETUP) 0
source [file join [file dirname [info script]] kit_repeat.tcl]
set unmended {}
foreach entry $left {
  set name [string range $entry 0 [expr {[string first " (" $entry] - 1}]]
  if {[dict exists $over $name]} { lappend unmended $name }
}
puts "kit_mend: [llength $unmended] of [dict size $over] pins over $::env(ECO_REPEAT_SLEW) ps left by the repeaters"
if {[llength $unmended]} {
  foreach name $unmended { puts "kit_mend: left: $name ([dict get $over $name] ps)" }
  set ::env(ECO_SLEW_MARGIN) [expr {$::env(ECO_REPEAT_LIMIT) - $::env(ECO_REPEAT_SLEW)}]
  source [file join [file dirname [info script]] slew_fix.tcl]
}
