# The third kit-update round of the top (eco/round.tcl, ECO_EDITS_TCL, after eco/hold_fix.tcl): the
# repeaters of eco/kit_repeat.tcl again, on the second round's routed wires and extracted parasitics.
#
# Why: routing the second round's changed nets and their neighbours again moved the setup misses to
# three other endpoints (runs/sfu_top_kit_eco_2, the round's own view after routing): prm_wdata_q[253]
# -13.8 ps, cfg_port.core.access_rdata[22] -3.5 ps and prm_wdata_q[235] -0.2 ps. Each worst path has a
# wire of 68 to 90 ps (place10992/A 89.6 ps, place10736/A 68.8 ps). The bound is raised to 20 ps so that
# the endpoints within a routing's change of zero take a repeater too, and the slew bound to 310 ps,
# since no pin of the top's cells was over 320 ps after the second round. Four prm_addr_q endpoints
# at 2.5 to 7.2 ps have no wire of 60 ps on their paths, so the least wire worth a repeater is lowered
# to 40 ps. These settings hold for this
# round only; the edit itself is unchanged.
set ::env(ECO_REPEAT_SETUP) 20
set ::env(ECO_REPEAT_SLEW) 310
set ::env(ECO_REPEAT_WIRE) 40
source [file join [file dirname [info script]] kit_repeat.tcl]
