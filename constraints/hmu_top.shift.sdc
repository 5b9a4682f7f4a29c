# hmu_top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode
# test_mode = 1 turns every root mux in hmu_clocks to scan_clk, so one clock
# reaches every flop and the functional clock ports drive nothing.
set_case_analysis 1 [get_ports test_mode]
# scan_en = 1 also forces every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]
# Resets are held inactive while shifting. test_mode bypasses every reset_sync,
# so a reset port would otherwise reach the flops through logic in this mode.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n lk*_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# scan chains
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# Every register runs on scan_clk here, so the functional ports keep a check
# against it, with the same fifth of the period as the chains.
set data_inputs [get_ports {lk*_data[*] lk*_valid lk*_sop eg_ready cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 1000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {eg_data[*] eg_valid cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -max 1000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# asynchronous inputs
# The link-up flags still enter through sync_bit, whose first stage stays out of
# the chains. One scan period bounds them, without a hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports lk*_up]
set_false_path -hold -from [get_ports lk*_up]
