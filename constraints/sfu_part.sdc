# clk_core
create_clock -name clk_core -period 937 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their own delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# scan enable
# functional sign-off holds scan_en low. The flow leaves it free so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# sequencer spine and parameter load path
# sources are registers in the compute block, up to 400 um away over buffered wire
set spine_inputs [get_ports {rst_core_n seq_* prm_valid prm_write prm_addr* prm_wdata*}]
set_input_delay {*}$outside -max 450 $spine_inputs
set_input_delay {*}$outside -min 25 $spine_inputs
set_output_delay {*}$outside -max 420 [get_ports {prm_rdata* prm_ack}]
set_output_delay {*}$outside -min 0 [get_ports {prm_rdata* prm_ack}]

# broadcast spine, registered about every 150 um
set_input_delay {*}$outside -max 300 [get_ports bcast_*]
set_input_delay {*}$outside -min 25 [get_ports bcast_*]

# chain, register to register across an 8 um channel
# 449 ps inside the sender, 20 ps of channel, 439 ps inside the receiver
set_input_delay {*}$outside -max 470 [get_ports chain_in_*]
set_input_delay {*}$outside -min 25 [get_ports chain_in_*]
set_output_delay {*}$outside -max 460 [get_ports chain_out_*]
set_output_delay {*}$outside -min 0 [get_ports chain_out_*]

# stream, the top pin budget plus about 50 ps for the top port buffer and wire
set_input_delay {*}$outside -max 470 [get_ports in_data*]
set_input_delay {*}$outside -min 10 [get_ports in_data*]
set_output_delay {*}$outside -max 425 [get_ports out_data*]
set_output_delay {*}$outside -min 0 [get_ports out_data*]

# scan, timed at speed here only to have its paths built and held
set_input_delay {*}$outside -max 450 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 10 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
