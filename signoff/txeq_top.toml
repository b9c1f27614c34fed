# ============================================================================
# txeq_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/txeq_top.limits.toml"
design  = "designs/txeq_top.json"

[vars]
lane = "build/txeq_lane"

[files]
synth = "build/txeq_top/synth.v"
odb   = "build/txeq_top/final.odb"
gds   = "build/txeq_top/final.gds"

# ---- Modes ----
[[mode]]
name = "func"
sdc  = ["flow/sdc/txeq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/txeq_top_shift.sdc"]

# ---- Macros ----
[[macro]]
name = "txeq_lane"
lef  = "$lane/views/txeq_lane.lef"
gds  = "$lane/final.gds"
lib  = { slow = "$lane/views/txeq_lane_SS.lib", typical = "$lane/views/txeq_lane_TT.lib", fast = "$lane/views/txeq_lane_FF.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ---- Port budgets ----
# The specification budgets the scan ports in shift mode only. In functional
# mode they keep the budget that the SDC gives them for the flow.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# ---- Crossings ----
[[crossing]]
scheme = "reset"
from   = ["dfe_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously into txeq_reset_sync and released through it"

[[crossing]]
scheme = "reset"
from   = ["dfe_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizer is outside the scan chains and has no bypass"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.host_req"]
reason = "register request from hclk, taken by the two-flop synchronizer in txeq_regs"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.host_write", "u_ahb.host_addr", "u_ahb.host_wdata"]
reason = "held from the request until the acknowledge, taken after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.host_ack", "u_regs.dfe_ready", "u_regs.irq_level"]
reason = "acknowledge, reset state and interrupt level into hclk, each through txeq_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.host_rdata", "u_regs.host_err"]
reason = "held from the acknowledge until the request falls, taken after the synchronized acknowledge"

# ---- Scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched during placement; the RTL ties scan_out low"
