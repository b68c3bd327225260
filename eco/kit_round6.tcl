# First edit of the top's sixth kit-update round (eco/round.tcl, ECO_EDITS_TCL): the settings of the edits
# after it, set here so that the round's stage sees them in its inputs.
#   ECO_PIN_BUFFER     eco/pin_slew.tcl puts no buffer in front of a pin: the split net has no
#                      parasitics in this session, and in the first round the path into
#                      u_part_7/prm_valid read +69.7 ps behind such a buffer before routing and -21.9 ps
#                      after it (runs/sfu_top_kit_eco_6)
#   ECO_PIN_MARGIN, ECO_EARLY_TARGET, ECO_EARLY_SHARE  eco/pin_slew.tcl, eco/pin_path.tcl and
#                      eco/kit_early.tcl bring a partition input pin to 25 ps plus half its edge at SS.
#                      Flat timing of the kit-update chain's start read each partition input's setup
#                      worse than the top's own view by at most 22.7 ps plus half the pin's edge
#                      (u_part_3/prm_valid: 35.1 ps behind a 24.8 ps edge), so 25 ps leaves 2.3 ps spare
#   ECO_EARLY_PARTIAL  where no leaf within reach is early enough, the earliest one is taken if it gains
#                      5 ps
#   ECO_EARLY_HOLD_SETUP  a move that leaves launched endpoints under eco/kit_early.tcl's hold guard is
#                      kept if each of them has 60 ps of setup, and eco/hold_fix.tcl takes them up later in
#                      the round: on the first round's result the move of part_rst_n[0], which would take
#                      u_part_0/rst_core_n from +41.6 to +91.5 ps, failed the guard at other endpoints of
#                      the register, which had 81.8 to 748 ps of setup in that session (the pin's own hold
#                      is 392 ps at FF)
foreach {name value} {
  ECO_PIN_BUFFER 100000
  ECO_PIN_MARGIN 25
  ECO_EARLY_TARGET 25
  ECO_EARLY_SHARE 0.5
  ECO_EARLY_PARTIAL 5
  ECO_EARLY_HOLD_SETUP 60
} {
  set ::env($name) $value
}
puts "kit_round6: [join [lmap name {ECO_PIN_BUFFER ECO_PIN_MARGIN ECO_EARLY_TARGET ECO_EARLY_SHARE ECO_EARLY_PARTIAL ECO_EARLY_HOLD_SETUP} {list $name $::env($name)}] {, }]"
