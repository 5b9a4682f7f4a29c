# hmu_link, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# scan_clk
# The top's root muxes put scan_clk on both clock pins of the partition, so one
# clock reaches every flop and the chains never change clock.
create_clock -name scan_clk -period 5000 [get_ports {core_clk lnk_clk}]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode
# test_mode = 1 bypasses both reset_sync instances.
set_case_analysis 1 [get_ports test_mode]
# scan_en = 1 selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
# Resets are held inactive while shifting, since with the bypass a reset port
# would otherwise reach the flops through logic.
set_case_analysis 1 [get_ports {core_rst_n lnk_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file view is typical only, so its cells take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# scan chains
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# Every flop runs on scan_clk here, so the functional ports keep a check against
# it, with the same fifth of the period as the chains.
set data_inputs [get_ports {lnk_data[*] lnk_valid lnk_sop cl_ready tm_now[*] lnk_flush rg_req rg_we rg_addr[*] rg_wdata[*]}]
set_input_delay {*}$outside -max 1000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {cl_valid cl_data[*] cl_time[*] rg_ack rg_rdata[*]}]
set_output_delay {*}$outside -max 1000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# asynchronous inputs
# lnk_up still enters through sync_bit, whose first stage stays out of the
# chains. One scan period bounds it, without a hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports lnk_up]
set_false_path -hold -from [get_ports lnk_up]
