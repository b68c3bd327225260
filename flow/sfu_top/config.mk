PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export FLOW_BLOCK = $(PROJECT_ROOT)/flow/sfu_top
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
include $(FLOW_COMMON)/platform.mk

export DESIGN_NAME = sfu_top
export DESIGN_NICKNAME = sfu_top

# the partition with its clock tree, as written by its own flow; the Makefile adds its final layout
# to the GDS merge
export PART_VIEWS ?= $(WORK_HOME)/../sfu_part/results/asap7/sfu_part/base/cts_views

# synthesis, with the partition a black box
# the partition module comes from its Liberty view; with its own file read too, the front end
# gives the black box the parameters of the partition's generate loops
export VERILOG_FILES = $(filter-out $(RTL_DIR)/sfu_part.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sfu_top.sdc
export SYNTH_BLACKBOXES = sfu_part
# The top is synthesized flat, with its arrays (row_queue, row_slot, norm_exponent) read as plain
# flip-flops, so that the RTL comparison pairs every register. An inferred row_queue has its read
# address register folded into the read port by memory_dff, and memory_map rebuilds it as nameless
# flip-flops. With stats_eval kept as a module, the registers that opt_merge folds together go
# unpaired.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_HIERARCHICAL = 0
# ABC's speed script maps without a delay target, so flat it relaxed every path towards the top's longest
# and built the evaluator's float adder as a chain of 12 MAJx2 cells (891 ps at SS, ideal clock, no
# wires; runs/sfu_top_cts_3). The area script maps for delay: the same path took 806 ps and the worst
# register path had +73 ps, for 5% more cells (sta on the synthesized netlist, runs/sfu_top_cts_3).
export ABC_AREA = 1
# Flat, ABC still maps the evaluator's float adder for the top's longest path: its stage arrived at
# 806 ps in sta and missed by 123 ps after global routing (runs/sfu_top_grt_4). Kept as modules through
# synthesis, the adder, multiplier, polynomial and mean units are each mapped for their own longest path:
# the adder stage took 653 ps and the worst register path had +90 ps (runs/sfu_top_grt_4).
export SYNTH_KEEP_MODULES = sfu_fp32_add$$sfu_top.stats_eval.adder sfu_fp32_mul$$sfu_top.stats_eval.multiplier \
  sfu_stats_poly$$sfu_top.stats_eval.poly sfu_stats_mean$$sfu_top.stats_eval.mean_adder
export ADDITIONAL_LEFS = $(PART_VIEWS)/sfu_part.lef
# the SRAM views only let the front end accept the partition's own files, which it reads too
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(PART_VIEWS)/sfu_part_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/sfu_part_fast.lib $(SRAM_LIBS)

# floorplan
# partitions of 108.864 x 221.4 um in one row, 6.48 um below them for the port buffers and a 12.96 um
# strip above; 8 um channels, and a gap between partitions 4 and 5 that puts the keep-out at 62% of
# the width. The width is then held between 970.5 um (gap for the keep-out and two channels) and
# 983.9 um (no east margin left).
export DIE_AREA = 0 0 977.4 240.84
export CORE_AREA = 1.08 1.08 976.32 239.76
export FOOTPRINT_TCL = $(FLOW_BLOCK)/pins.tcl
export MACRO_PLACE_HALO = 4 2
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_BLOCK)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export SCAN_CHAINS = clk_core {32 33 34} clk_cfg {35}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/post_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place
export POST_RESIZE_TCL = $(FLOW_COMMON)/post_resize.tcl

# repair margins: from the repair after global routing to sign-off, setup fell by 38.6 ps (-22.8 to
# -61.4 ps at SS) and one scan path's hold by 12.8 ps at FF (margin 10, -2.8 ps) in run sfu_top_route_2
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 20

# clock tree: the partitions on a trunk of their own, the top's registers in groups on local trees
export PRE_CTS_TCL = $(FLOW_BLOCK)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_BLOCK)/post_cts.tcl

# routing: the top holds no SRAM, so the partition's preparation of SRAM pin edges does not apply
export PRE_DETAIL_ROUTE_TCL =
