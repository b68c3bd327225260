PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export FLOW_BLOCK = $(PROJECT_ROOT)/flow/sfu_part
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
include $(FLOW_COMMON)/platform.mk

export DESIGN_NAME = sfu_part
export DESIGN_NICKNAME = sfu_part

# synthesis
# the partition's own modules only, so that a change to the top's RTL leaves its stages as they are
PART_MODULES = sfu_part sfu_chain_hop sfu_clock_gate sfu_csa_tree sfu_exp2_coeff sfu_float_add sfu_fp32_add \
  sfu_fp32_mul sfu_increment sfu_lane sfu_lane_convert sfu_lane_exp2 sfu_lane_round sfu_leading_zeros \
  sfu_sram_gb sfu_sram_stats sfu_stat_merge
export VERILOG_FILES = $(foreach module,$(PART_MODULES),$(RTL_DIR)/$(module).sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/sfu_part.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# floorplan
# 86,400 cells and 10,880 um2 of standard cells at the first synthesis, 11,520 um2 with the scan flops.
# At 54% they need 21,340 um2 of free core; the SRAMs and their halos take 1,960 um2 more.
# A height of twice the width keeps eight partitions in a row on a 4:1 die.
export DIE_AREA = 0 0 108.864 221.4
export CORE_AREA = 1.08 1.08 107.784 220.32
export FOOTPRINT_TCL = $(FLOW_BLOCK)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_BLOCK)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_BLOCK)/pdn.tcl
export POST_PDN_TCL = $(FLOW_BLOCK)/pdn_sram_edge.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = clk_core {0 1 2 3}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/post_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place
export POST_RESIZE_TCL = $(FLOW_COMMON)/post_resize.tcl

# routing: the check ahead of detailed routing expects both SRAMs
export EXPECT_SRAMS = 2
