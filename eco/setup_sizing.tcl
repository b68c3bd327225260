# Setup repair for eco/round.tcl at the top, as an edit, in a round run with ECO_REPAIR=0: sizing, Vt
# swaps and buffers where repair_timing finds them. The session reads the extracted parasitics of its
# start, so the repair sees the wires as routed. repair_design is left out: with read parasitics and no
# estimate it repairs against wire-load models, and in a trial on the top's sixth layout it found 63
# slew violations and inserted 58 buffers where sign-off found one pin over the limit.
# the round's session reads the database and its Liberty only, so the flow's barred masters (the kit
# update's among them) are barred here too: without it the repair of the top's routed database put three
# BUFx12f on long top-level wires, one of them on the parameter spine
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
report_check_types -max_slew -max_capacitance -violators
