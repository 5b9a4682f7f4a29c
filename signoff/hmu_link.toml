include = "signoff/hmu_link.limits.toml"
design = "designs/hmu_link.json"

[files]
synth = "build/synth/hmu_link.v"
def = "build/link/final.def"
gds = "build/link/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The partition is tested inside the top's testbench, whose own macros need
# their models here too.
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hmu_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmu_link.shift.sdc"]

# port budgets of the partition, from the top's floorplan
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["lnk_data*", "lnk_valid", "lnk_sop"]
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = ["tm_now*", "lnk_flush", "rg_req", "rg_we", "rg_addr*", "rg_wdata*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["cl_ready"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["cl_valid", "cl_data*", "cl_time*", "rg_ack", "rg_rdata*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.48]

# Every flop runs on scan_clk in shift, and every port is timed against it.
[[timing.port]]
name = ["scan_in*", "lnk_data*", "lnk_valid", "lnk_sop", "cl_ready", "tm_now*", "lnk_flush", "rg_req", "rg_we", "rg_addr*", "rg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*", "cl_valid", "cl_data*", "cl_time*", "rg_ack", "rg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 1.0]

[[allow]]
what = "unread_input"
names = ["rg_wdata"]
reason = "LINK_CONFIG bit 0 is the partition's only writable bit, while the port keeps the register port's 32 bits"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["lnk_up"]
reason = "link-up flag from the PCS, asynchronous to both clocks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lnk_rst_n"]
modes = ["func"]
reason = "each reset enters through its own reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.wr_gray", "u_ebuf.rd_gray"]
reason = "Gray pointers of the elastic buffer"

[[crossing]]
scheme = "synchroniser"
from = ["u_events.event_gray"]
reason = "two-bit Gray counts of the link-side error events"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.accept", "u_regs.core_reset_flag", "u_regs.core_hold_flag"]
reason = "configuration and hold levels from the core side, each one bit"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, where the RTL ties scan_out low"
