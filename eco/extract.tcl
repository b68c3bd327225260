source $::env(SCRIPTS_DIR)/load.tcl

# parasitics of the routed database for round.tcl, which reads them instead of extracting in its own
# session
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "5_2_route.odb"}]
load_design $start 5_route.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_before.spef
