# ports, modes, macros and crossings, shared by the first sign-off and the kit-update ECO's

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
gds = "$part/6_final.gds"
lib = { slow = "$views/sfu_part_slow.lib", typical = "$views/sfu_part_typical.lib", fast = "$views/sfu_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after floorplan and global placement"

# control port crossings: a four-phase handshake whose request and acknowledge pass two flip-flops each;
# address, write data, direction and read data are held from before the request until after the
# acknowledge and pass two flip-flops as well (doc/interface.rst)
[[crossing]]
scheme = "synchroniser"
from = ["cfg_port.core.access_rdata", "cfg_port.core.acknowledge", "cfg_port.host.access_addr", "cfg_port.host.access_wdata", "cfg_port.host.access_write", "cfg_port.host.request"]
reason = "four-phase handshake between clk_cfg and clk_core; request and acknowledge are synchronized, and the access fields are held stable across the handshake and synchronized bit by bit"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset_sync.sync_stage"]
reason = "asynchronous core reset pin, released through a two-stage synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["cfg_reset_sync.sync_stage"]
reason = "asynchronous control reset pin, released through a two-stage synchronizer in clk_cfg"

[[crossing]]
scheme = "reset"
from = ["core_reset_sync.rst_n"]
reason = "the synchronized core reset, read in clk_cfg as STATUS.CORE_RESET through a two-stage synchronizer"

# Flat synthesis folds registers whose next state equals another register's or a constant (Yosys
# opt_merge and opt_dff): seq.seq_k into seq.row_k, which load the same beat_k on the same sample_valid,
# and seq.result_reset_delay and part_lag_n, which both shift core_rst_n, into each other and into
# part_rst_n[0]; the other bits below
# are named by the comparison as only in the RTL, bits that synthesis found equal to another bit or to
# a constant. None has a reset, so from independent start states the merged netlist differs for a
# cycle and the comparison cannot pair them (220 of 4,379 registers differed, the result valid and end
# delay chains behind seq.result_reset_delay among them).
[[retimed]]
registers = ["seq.seq_k", "seq.result_reset_delay", "part_lag_n", "stats_eval.count_square[28]", "stats_eval.count_square[27]",
  "stats_eval.count_square[26]", "stats_eval.count_square[25]", "stats_eval.count_square[24]",
  "stats_eval.count_square[23]", "stats_eval.count_inverse.divisor[0]", "stats_eval.count_inverse.divisor[8]",
  "stats_eval.poly.c1_held[22]", "stats_eval.poly.c1_held[23]", "stats_eval.poly.c0_held[25]",
  "stats_eval.reciprocal_exponent_q[9]"]
reason = "flat synthesis merges these reset-less registers into equal registers or constants (seq.seq_k into seq.row_k, seq.result_reset_delay and part_lag_n into each other and into part_rst_n[0]); what they feed rests on the random runs"
