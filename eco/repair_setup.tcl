# Slew and setup repair for eco/round.tcl, as an edit, in a round run with ECO_REPAIR=0: hold is left to
# eco/hold_fix.tcl, which times it one mode and corner a session as sign-off does. The round's session
# reads the extracted parasitics of its start, so the repair sees the wires as routed.
repair_design_helper
repair_timing_helper -setup
