source $::env(FLOW_COMMON)/scan.tcl

# scan flops go into the netlist before any constraint is read: OpenSTA drops a deleted instance
# from an exception and leaves the exception wider, so a later swap would turn a false path on
# the synchronizers into one on every endpoint
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

scan_swap_flops
write_verilog $::env(RESULTS_DIR)/1_2_yosys.v
