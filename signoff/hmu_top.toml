include = "signoff/hmu_top.limits.toml"
design = "designs/hmu_top.json"
# The top holds about 180,000 cells as placed, so every tool gets twice its time.
patience = 2

[files]
synth = "build/synth/hmu_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# The partition, hardened once and placed eight times, as its routed views.
[[macro]]
name = "hmu_link"
lef = "build/link/hmu_link.lef"
gds = "build/link/final.gds"
lib = { slow = "build/link/hmu_link_ss.lib", typical = "build/link/hmu_link_tt.lib", fast = "build/link/hmu_link_ff.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hmu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmu_top.shift.sdc"]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["lk*_up"]
to = ["u_core.u_links.g_link*.u_up_sync.first_stage"]
reason = "link-up flags from the PCS, asynchronous to core_clk; link_state takes each through sync_bit"

# The check stops at a hardened partition's pins. Inside, hmu_link takes
# lnk_up into a sync_bit on lnk_clk (link_rx) and one on core_clk
# (link_regs), and its own run's crossings check proves both chains.
[[crossing]]
scheme = "other"
from = ["lk*_up"]
to = ["u_lk*.lnk_up"]
reason = "the partition synchronizes lnk_up in each of its clocks; its own sign-off run verifies those chains, and the levels check holds that run to this GDS and RTL"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core.u_core_reset.u_sync.first_stage", "u_core.u_regs.u_cfg_reset.u_sync.first_stage"]
modes = ["func"]
reason = "core_rst_n and cfg_rst_n enter the top's own logic through one reset_sync each"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lk*_rst_n"]
to = ["u_lk*.core_rst_n", "u_lk*.lnk_rst_n"]
modes = ["func"]
reason = "each partition takes core_rst_n and its link reset through its own reset_sync (u_core_reset, u_lnk_reset); its own sign-off run verifies them as reset crossings"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.req_level", "u_core.u_regs.ack_level"]
reason = "request and acknowledge levels of the register port between cfg_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.hold_we", "u_core.u_regs.hold_addr", "u_core.u_regs.hold_wdata", "u_core.u_regs.core_rdata"]
reason = "access and read-data words held stable while the request or acknowledge level crosses, and taken only after it is seen"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched by location after global placement, and the RTL ties scan_out low"

# port budgets beyond the locked ones
# The partitions' chains keep 100 ps of each period outside the top in func.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

# Every register runs on scan_clk in shift, and every port is timed against it.
[[timing.port]]
name = ["scan_in*", "lk*_data*", "lk*_valid", "lk*_sop", "eg_ready", "cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*", "eg_data*", "eg_valid", "cfg_ack", "cfg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 1.0]

# Runs of the same bench beyond the design's twelve
[[extra_bench]]
top = "hmu_top_tb"
files = ["tb/hmu_tb_pkg.sv", "tb/hmu_top_tb.sv"]
plusargs = ["+test=last_way", "+test=lone_expiry", "+test=trailing_duplicates", "+test=stale_pause",
            "+test=longest_hold", "+test=planes_in_step", "+test=lone_expiry_hold_100",
            "+test=sweep_load", "+test=stale_exact", "+test=chained_gaps", "+test=marker_chain",
            "+test=step_no_delay +seed=3", "+test=queue_full_sweep +seed=11"]
