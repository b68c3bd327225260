# ports, modes, macros and inserted logic, shared by the first sign-off and the kit-update ECO's

# partition port budgets, derived from the top floorplan (constraints/sfu_part.sdc)
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.05]
output_ns = [0.0, 3.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.010, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_core_n"
input_ns = [0.025, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "seq_*"
input_ns = [0.025, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "prm_*"
input_ns = [0.025, 0.450]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bcast_*"
input_ns = [0.025, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "chain_in_*"
input_ns = [0.025, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "chain_out_*"
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "in_data*"
input_ns = [0.010, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_data*"
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/sfu_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfu_part.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after floorplan and global placement"

[[retimed]]
registers = ["lanes*.lane.exp2.lookup_c0*26*", "lanes*.lane.exp2.lookup_c1*23*", "lanes*.lane.exp2.sum_rows*28*"]
reason = "bits 26 of c0 and 23 of c1 are equal in every segment of the exp2 table (model/gen_coeffs.py), so synthesis holds them, and the sum row built from them, as constants after the first clock"
