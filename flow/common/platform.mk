export PLATFORM = asap7

# synthesis
# the slow corner's Liberty drives mapping; the stock full-adder map is left out for speed
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE ?= 2000

# repair corners
# the SRAM views are typical only and stand in both lists
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 0
# repair_design aims 20% under the slew limit and 10% under the capacitance limits: on estimated wires
# it had stopped at the limit, and the routed, extracted wires then broke it by up to 12% at the
# partition (359 and 352 ps against 320, run sfu_part_route_1) and by up to 39% at the top (445 ps,
# run sfu_top_route_2)
export SLEW_MARGIN ?= 20
export CAP_MARGIN ?= 10

# wire margin for repair
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/rc_margin.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# reports
export SKIP_REPORT_METRICS = 1

# clock tree: SRAM clock pins on the register tree, and repair once the port budgets follow the tree
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# the SRAM abstracts have no layout
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_COMMON)/pre_final.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/pre_drt.tcl
