# clocks, both at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set control [at_mean_arrival clk_cfg]

# every port gets 3 ns of the shift period, against the clock of its logic
set core_inputs [get_ports {in_* scan_en}]
set core_outputs [get_ports {out_*}]
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set control_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[35]}]
set control_outputs [get_ports {cfg_ack cfg_rdata* scan_out[35]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$control -max 3000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 3000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# resets
# both reset pins are asynchronous and enter only through their synchronizers
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# crossings between clk_core and clk_cfg
# every register path between the domains is bounded to one core cycle, clock latency left out
set_max_delay 937 -ignore_clock_latency -from [all_registers -clock clk_cfg] -to [all_registers -clock clk_core]
set_max_delay 937 -ignore_clock_latency -from [all_registers -clock clk_core] -to [all_registers -clock clk_cfg]

# a synchronizer's first stage samples an asynchronous input, so it has no hold requirement
# the wrappers (sfu_sync, sfu_reset_sync) are instances named *_sync and keep that stage in sync_stage
set_false_path -hold -to [get_pins -hierarchical *_sync*sync_stage*/D]
