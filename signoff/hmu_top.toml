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
reason = "link-up flags from the PCS, asynchronous to core_clk; link_state takes each through sync_bit"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "lk*_rst_n"]
modes = ["func"]
reason = "each reset enters its domain through its own reset_sync, the link resets inside their partitions"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "lk*_rst_n"]
modes = ["shift"]
reason = "test_mode passes every reset straight through reset_sync, and shift holds the resets inactive by case analysis"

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
