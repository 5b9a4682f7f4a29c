# hmu_top: the top level, with the eight link partitions as hardened blocks
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 10.0, fakeregfile_128x64 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "lk*_clk"
modes = ["func"]
period_ns = 0.8532
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["lk*_data*", "lk*_valid", "lk*_sop"]
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = ["eg_data*", "eg_valid"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["eg_ready"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 1.8]

[[goal]]
figure = "bench_egress_cells_per_1000_cycles"
min = 937
