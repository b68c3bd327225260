include = ["signoff/sfu_part.limits.toml", "signoff/sfu_part.common.toml"]
design = "designs/sfu_part.json"

[vars]
eco = "build/sfu_part_eco/results/asap7/sfu_part/base"

# the synthesized netlist stays the frozen design's: the ECO changes no function
[files]
synth = "build/sfu_part/results/asap7/sfu_part/base/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# every corner extracts with the kit update's rules, written by eco/kit_update.py
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

[frozen]
start = "build/sfu_part/results/asap7/sfu_part/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit-update ECO may only resize, swap and add buffers on the signed-off layout"
