include = ["signoff/sfu_top.limits.toml", "signoff/sfu_top.common.toml"]
design = "design.json"
patience = 4

# the partitions are the partition ECO's layout and views
[vars]
top = "build/sfu_top_eco/results/asap7/sfu_top/base"
part = "build/sfu_part_eco/results/asap7/sfu_part/base"
views = "build/sfu_part_eco/results/asap7/sfu_part/base"

# the synthesized netlist stays the frozen design's: the ECO changes no function
[files]
synth = "build/sfu_top/results/asap7/sfu_top/base/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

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
start = "build/sfu_top/results/asap7/sfu_top/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit-update ECO may only resize, swap and add buffers on the signed-off layout"
