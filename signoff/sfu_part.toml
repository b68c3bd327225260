include = ["signoff/sfu_part.limits.toml", "signoff/sfu_part.common.toml"]
design = "designs/sfu_part.json"

[files]
synth = "build/sfu_part/results/asap7/sfu_part/base/1_2_yosys.v"
odb = "build/sfu_part/results/asap7/sfu_part/base/6_final.odb"
gds = "build/sfu_part/results/asap7/sfu_part/base/6_final.gds"

