include = "signoff/sfu_top.limits.toml"
design = "design.json"
patience = 4

[vars]
views = "build/sfu_part/results/asap7/sfu_part/base"

[files]
synth = "build/sfu_top/results/asap7/sfu_top/base/1_2_yosys.v"
odb = "build/sfu_top/results/asap7/sfu_top/base/6_final.odb"
gds = "build/sfu_top/results/asap7/sfu_top/base/6_final.gds"

# scan ports in func, where the chains never shift: the flow's own budget of 300 ps
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/sfu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "sfu_part"
lef = "$views/sfu_part.lef"
gds = "build/sfu_part/results/asap7/sfu_part/base/6_final.gds"
lib = { slow = "$views/sfu_part_slow.lib", typical = "$views/sfu_part_typical.lib", fast = "$views/sfu_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after floorplan and global placement"
