include = ["signoff/sfu_top.limits.toml", "signoff/sfu_top.common.toml"]
design = "design.json"
patience = 4

[vars]
top = "build/sfu_top/results/asap7/sfu_top/base"
part = "build/sfu_part/results/asap7/sfu_part/base"
views = "build/sfu_part/results/asap7/sfu_part/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

