# hmu_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

set links {lka0 lka1 lka2 lka3 lkb0 lkb1 lkb2 lkb3}

# core_clk
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# link clocks
foreach link $links {
  create_clock -name ${link}_clk -period 853.2 [get_ports ${link}_clk]
  set_clock_uncertainty -setup 24 [get_clocks ${link}_clk]
  set_clock_uncertainty -hold 8 [get_clocks ${link}_clk]
}

# cfg_clk
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# mode
# test_mode = 0 makes every root mux in hmu_clocks pass its functional clock, so
# the clocks need no generated copies at the muxes, and the gates pass their master.
set_case_analysis 0 [get_ports test_mode]
# scan_en = 0 holds the flops on their functional input and the gates' test enable low.
set_case_analysis 0 [get_ports scan_en]

# No clock groups: a link clock reaches only its own partition at this level,
# so no path joins two clocks here but the register port's, which is bounded below.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# link inputs
foreach link $links {
  set outside [at_mean_arrival ${link}_clk]
  set ports [get_ports "${link}_data[*] ${link}_valid ${link}_sop"]
  set_input_delay {*}$outside -max 340 $ports
  set_input_delay {*}$outside -min 0 $ports
}

# egress bus
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 400 [get_ports {eg_data[*] eg_valid}]
set_output_delay {*}$outside -min 0 [get_ports {eg_data[*] eg_valid}]
set_input_delay {*}$outside -max 400 [get_ports eg_ready]
set_input_delay {*}$outside -min 0 [get_ports eg_ready]

# register port
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 1800 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 1800 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# partition scan chains
# Chains 4k and 4k+1 run on partition k's core clock and chains 4k+2 and 4k+3 on
# its link clock, so each scan port is timed against the clock of its chain. The
# ports stand on the south edge, up to 600 um from their partitions, so the wire
# across the top takes most of the cycle and 100 ps are left outside. The chains
# carry nothing in this mode, since scan_en is 0.
foreach link $links k {0 1 2 3 4 5 6 7} {
  foreach offset {0 1 2 3} clock [list core_clk core_clk ${link}_clk ${link}_clk] {
    set chain [expr {4 * $k + $offset}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 100 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 100 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# top chains
# Chains 32 to 38 run through the core_clk flops and chain 39 through the
# cfg_clk flops, with the same 100 ps outside as the partitions' chains.
foreach chain {32 33 34 35 36 37 38 39} {
  set outside [at_mean_arrival [expr {$chain == 39 ? "cfg_clk" : "core_clk"}]]
  set_input_delay {*}$outside -max 100 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous inputs
# Resets and link-up flags are synchronized where they land (reset_sync, sync_bit
# and the partitions' own). Bound each to one period of the fastest clock it meets
# and drop hold, so a long route across the die still settles within a cycle.
set async_inputs [get_ports {core_rst_n lk*_rst_n lk*_up}]
set_max_delay 800 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
# cfg_rst_n meets only cfg_clk, so it gets that clock's period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# register port crossings
# reg_block passes each access between cfg_clk and core_clk by a request and
# acknowledge pair through sync_bit, and holds address, data and read data stable
# until the other side has seen the request or acknowledge two edges later. One
# core period bounds the held words, which leaves them a full cycle before capture.
set_max_delay 800 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
