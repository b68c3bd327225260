# The fifth kit-update round of the top (eco/round.tcl, ECO_EDITS_TCL, before eco/unchanged.tcl): the
# slew mend on the fourth round's routed wires and extracted parasitics.
#
# Why: the fourth round's routing leaves one pin of the top's cells over sign-off's slew limit at SS,
# _11624_/A1 at 320.8 ps against 320 ps (net net10236, one load, driven by place10241, a BUFx6f), in
# the round's own view and in a sign-off run of the layout it makes (runs/sfu_top_kit_eco_6). The
# trunk stage after the rounds swaps Vt only and changes no wire.
#
# Each pin of the top's cells over ECO_REPEAT_SLEW takes a repeater halfway along its wire
# (eco/kit_repeat.tcl, whose hold guard it keeps), with the bound 10 ps under the limit by the margin
# that routing the new halves may cost, as in the third round. Endpoints take a repeater only under zero
# setup at SS, of which the fourth round's view has none. A pin that kit_repeat leaves, since its loads
# have too little hold slack for a faster path, has its driver sized up instead (eco/slew_fix.tcl, to the
# same bound); the split nets have no parasitics in this session, so slew_fix does not list their pins.
# These settings hold for this round only; the edits themselves are unchanged.
set ::env(ECO_REPEAT_SLEW) 310
set ::env(ECO_REPEAT_SETUP) 0
source [file join [file dirname [info script]] kit_repeat.tcl]
set ::env(ECO_SLEW_MARGIN) 10
source [file join [file dirname [info script]] slew_fix.tcl]
