# hmu_link, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lnk_clk
create_clock -name lnk_clk -period 853.2 [get_ports lnk_clk]
set_clock_uncertainty -setup 24 [get_clocks lnk_clk]
set_clock_uncertainty -hold 8 [get_clocks lnk_clk]

# mode
# test_mode = 0 keeps every reset_sync on its synchronized output.
set_case_analysis 0 [get_ports test_mode]
# scan_en = 0 holds every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file view is typical only, so its cells take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# link inputs
set outside [at_mean_arrival lnk_clk]
set link_inputs [get_ports {lnk_data[*] lnk_valid lnk_sop}]
set_input_delay {*}$outside -max 340 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# core side
# The top carries these signals up to about 500 um on M6 and M7, from the merge
# core or across the neighbouring partition, so it keeps 60% of the period and the
# partition registers them within the other 40%. cl_ready is the exception: it
# leaves a register of the pair merge next to the partition, and inside it enables
# the whole 1,040-bit output bank, so the split is the other way round.
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {tm_now[*] lnk_flush rg_req rg_we rg_addr[*] rg_wdata[*]}]
set_input_delay {*}$outside -max 480 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_input_delay {*}$outside -max 320 [get_ports cl_ready]
set_input_delay {*}$outside -min 0 [get_ports cl_ready]
set core_outputs [get_ports {cl_valid cl_data[*] cl_time[*] rg_ack rg_rdata[*]}]
set_output_delay {*}$outside -max 480 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# scan ports
# The scan inputs stay timed with scan_en at 0, and scan_out follows the last
# flop of its chain. Chains 0 and 1 hold the core_clk flops and chains 2 and 3
# the lnk_clk flops, so each chain's ports are timed against its own clock, with
# the core side's budget.
set outside [at_mean_arrival core_clk]
set core_chains [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -max 480 $core_chains
set_input_delay {*}$outside -min 0 $core_chains
set core_chains [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -max 480 $core_chains
set_output_delay {*}$outside -min 0 $core_chains
set outside [at_mean_arrival lnk_clk]
set link_chains [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -max 480 $link_chains
set_input_delay {*}$outside -min 0 $link_chains
set link_chains [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -max 480 $link_chains
set_output_delay {*}$outside -min 0 $link_chains

# asynchronous inputs
# lnk_up and both resets land only on sync_bit first stages. Half a core period
# bounds each wire inside the partition, and there is no hold check.
set async_inputs [get_ports {lnk_up lnk_rst_n core_rst_n}]
set_max_delay 400 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# core_clk and lnk_clk
# The elastic buffer's Gray pointers, the error toggles and the synchronized
# levels cross here, each into a sync_bit. Half a core period keeps the bits of a
# pointer within one period of each other at the far side. No clock groups here,
# because those would remove this bound.
set_max_delay 400 -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks core_clk]
set_max_delay 400 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_clk]
