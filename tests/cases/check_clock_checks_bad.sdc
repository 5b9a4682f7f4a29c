# A core_clk tree of forty buffers in a row to one flop and none to the other (ps)
create_clock -name core_clk -period 800 [get_ports core_clk]
set_max_transition -clock_path 10 [get_clocks core_clk]
