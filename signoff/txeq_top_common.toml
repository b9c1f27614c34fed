# ============================================================================
# txeq_top_common.toml : top sign-off settings of both revisions
# ============================================================================

design = "designs/txeq_top.json"

# ---- Macros ----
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

# Registers are named by their instances in the final netlist.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.host_req_reg"]
reason = "register request from hclk, taken by the two-flop synchronizer in txeq_regs"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.host_write_reg", "u_ahb.host_addr[*]_reg", "u_ahb.host_wdata[*]_reg"]
reason = "held from the request until the acknowledge, taken after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.host_ack_reg", "u_regs.dfe_ready_reg", "u_regs.irq_level_reg"]
reason = "acknowledge, reset state and interrupt level into hclk, each through txeq_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.host_rdata[*]_reg", "u_regs.host_err_reg"]
reason = "held from the acknowledge until the request falls, taken after the synchronized acknowledge"

# The lane's views give these four status bits no timing arc, since the lane
# ties them low (its constant_output list), so they reach the top as
# unclocked inputs of the accumulator's status registers.
[[crossing]]
scheme = "static"
from   = ["u_lane*.sts_cap_tx_count[0]", "u_lane*.sts_cap_obs_count[0]", "u_lane*.sts_cor_peak[0]",
          "u_lane*.sts_cor_peak[12]"]
reason = "tied low inside every lane: the capture counts step by two samples and the peak is twice a sum below 2^11"

# ---- Structure ----
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the slave takes word accesses only and decodes HADDR[11:2]; IDLE and BUSY both leave HTRANS[1] low; burst and protection attributes do not change a register access"

# ---- Scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched during placement; the RTL ties scan_out low"

# ---- Power ----
# The chip's grid is taken to cross the M7 straps at the straps' own pitch
# of 10.8 um, as the integration notes state, and at their offsets from the
# die's edges, so the drop along the M7 straps counts in the top's share. The points below
# are written by scripts/feed_points.tcl, and make feed-points checks them
# against the top's database.
[power]
sources.VDD = [
  ["M7", 4.624, 4.624], ["M7", 4.624, 15.424], ["M7", 4.624, 26.224],
  ["M7", 4.624, 37.024], ["M7", 4.624, 47.824], ["M7", 4.624, 58.624],
  ["M7", 4.624, 69.424], ["M7", 4.624, 80.224], ["M7", 4.624, 91.024],
  ["M7", 4.624, 101.824], ["M7", 4.624, 112.624], ["M7", 4.624, 123.424],
  ["M7", 4.624, 134.224], ["M7", 4.624, 145.024], ["M7", 4.624, 155.824],
  ["M7", 4.624, 166.624], ["M7", 4.624, 177.424], ["M7", 4.624, 188.224],
  ["M7", 4.624, 199.024], ["M7", 4.624, 209.824], ["M7", 15.424, 4.624],
  ["M7", 15.424, 15.424], ["M7", 15.424, 26.224], ["M7", 15.424, 37.024],
  ["M7", 15.424, 47.824], ["M7", 15.424, 58.624], ["M7", 15.424, 69.424],
  ["M7", 15.424, 80.224], ["M7", 15.424, 91.024], ["M7", 15.424, 101.824],
  ["M7", 15.424, 112.624], ["M7", 15.424, 123.424], ["M7", 15.424, 134.224],
  ["M7", 15.424, 145.024], ["M7", 15.424, 155.824], ["M7", 15.424, 166.624],
  ["M7", 15.424, 177.424], ["M7", 15.424, 188.224], ["M7", 15.424, 199.024],
  ["M7", 15.424, 209.824], ["M7", 26.224, 4.624], ["M7", 26.224, 15.424],
  ["M7", 26.224, 26.224], ["M7", 26.224, 37.024], ["M7", 26.224, 47.824],
  ["M7", 26.224, 58.624], ["M7", 26.224, 69.424], ["M7", 26.224, 80.224],
  ["M7", 26.224, 91.024], ["M7", 26.224, 101.824], ["M7", 26.224, 112.624],
  ["M7", 26.224, 123.424], ["M7", 26.224, 134.224], ["M7", 26.224, 145.024],
  ["M7", 26.224, 155.824], ["M7", 26.224, 166.624], ["M7", 26.224, 177.424],
  ["M7", 26.224, 188.224], ["M7", 26.224, 199.024], ["M7", 26.224, 209.824],
  ["M7", 37.024, 4.624], ["M7", 37.024, 15.424], ["M7", 37.024, 26.224],
  ["M7", 37.024, 37.024], ["M7", 37.024, 47.824], ["M7", 37.024, 58.624],
  ["M7", 37.024, 69.424], ["M7", 37.024, 80.224], ["M7", 37.024, 91.024],
  ["M7", 37.024, 101.824], ["M7", 37.024, 112.624], ["M7", 37.024, 123.424],
  ["M7", 37.024, 134.224], ["M7", 37.024, 145.024], ["M7", 37.024, 155.824],
  ["M7", 37.024, 166.624], ["M7", 37.024, 177.424], ["M7", 37.024, 188.224],
  ["M7", 37.024, 199.024], ["M7", 37.024, 209.824], ["M7", 47.824, 4.624],
  ["M7", 47.824, 15.424], ["M7", 47.824, 26.224], ["M7", 47.824, 37.024],
  ["M7", 47.824, 47.824], ["M7", 47.824, 58.624], ["M7", 47.824, 69.424],
  ["M7", 47.824, 80.224], ["M7", 47.824, 91.024], ["M7", 47.824, 101.824],
  ["M7", 47.824, 112.624], ["M7", 47.824, 123.424], ["M7", 47.824, 134.224],
  ["M7", 47.824, 145.024], ["M7", 47.824, 155.824], ["M7", 47.824, 166.624],
  ["M7", 47.824, 177.424], ["M7", 47.824, 188.224], ["M7", 47.824, 199.024],
  ["M7", 47.824, 209.824], ["M7", 58.624, 4.624], ["M7", 58.624, 15.424],
  ["M7", 58.624, 26.224], ["M7", 58.624, 37.024], ["M7", 58.624, 47.824],
  ["M7", 58.624, 58.624], ["M7", 58.624, 69.424], ["M7", 58.624, 80.224],
  ["M7", 58.624, 91.024], ["M7", 58.624, 101.824], ["M7", 58.624, 112.624],
  ["M7", 58.624, 123.424], ["M7", 58.624, 134.224], ["M7", 58.624, 145.024],
  ["M7", 58.624, 155.824], ["M7", 58.624, 166.624], ["M7", 58.624, 177.424],
  ["M7", 58.624, 188.224], ["M7", 58.624, 199.024], ["M7", 58.624, 209.824],
  ["M7", 69.424, 4.624], ["M7", 69.424, 15.424], ["M7", 69.424, 26.224],
  ["M7", 69.424, 37.024], ["M7", 69.424, 47.824], ["M7", 69.424, 58.624],
  ["M7", 69.424, 69.424], ["M7", 69.424, 80.224], ["M7", 69.424, 91.024],
  ["M7", 69.424, 101.824], ["M7", 69.424, 112.624], ["M7", 69.424, 123.424],
  ["M7", 69.424, 134.224], ["M7", 69.424, 145.024], ["M7", 69.424, 155.824],
  ["M7", 69.424, 166.624], ["M7", 69.424, 177.424], ["M7", 69.424, 188.224],
  ["M7", 69.424, 199.024], ["M7", 69.424, 209.824], ["M7", 80.224, 4.624],
  ["M7", 80.224, 15.424], ["M7", 80.224, 26.224], ["M7", 80.224, 37.024],
  ["M7", 80.224, 47.824], ["M7", 80.224, 58.624], ["M7", 80.224, 69.424],
  ["M7", 80.224, 80.224], ["M7", 80.224, 91.024], ["M7", 80.224, 101.824],
  ["M7", 80.224, 112.624], ["M7", 80.224, 123.424], ["M7", 80.224, 134.224],
  ["M7", 80.224, 145.024], ["M7", 80.224, 155.824], ["M7", 80.224, 166.624],
  ["M7", 80.224, 177.424], ["M7", 80.224, 188.224], ["M7", 80.224, 199.024],
  ["M7", 80.224, 209.824], ["M7", 91.024, 4.624], ["M7", 91.024, 15.424],
  ["M7", 91.024, 26.224], ["M7", 91.024, 37.024], ["M7", 91.024, 47.824],
  ["M7", 91.024, 58.624], ["M7", 91.024, 69.424], ["M7", 91.024, 80.224],
  ["M7", 91.024, 91.024], ["M7", 91.024, 101.824], ["M7", 91.024, 112.624],
  ["M7", 91.024, 123.424], ["M7", 91.024, 134.224], ["M7", 91.024, 145.024],
  ["M7", 91.024, 155.824], ["M7", 91.024, 166.624], ["M7", 91.024, 177.424],
  ["M7", 91.024, 188.224], ["M7", 91.024, 199.024], ["M7", 91.024, 209.824],
  ["M7", 101.824, 4.624], ["M7", 101.824, 15.424], ["M7", 101.824, 26.224],
  ["M7", 101.824, 37.024], ["M7", 101.824, 47.824], ["M7", 101.824, 58.624],
  ["M7", 101.824, 69.424], ["M7", 101.824, 80.224], ["M7", 101.824, 91.024],
  ["M7", 101.824, 101.824], ["M7", 101.824, 112.624], ["M7", 101.824, 123.424],
  ["M7", 101.824, 134.224], ["M7", 101.824, 145.024], ["M7", 101.824, 155.824],
  ["M7", 101.824, 166.624], ["M7", 101.824, 177.424], ["M7", 101.824, 188.224],
  ["M7", 101.824, 199.024], ["M7", 101.824, 209.824], ["M7", 112.624, 4.624],
  ["M7", 112.624, 15.424], ["M7", 112.624, 26.224], ["M7", 112.624, 37.024],
  ["M7", 112.624, 47.824], ["M7", 112.624, 58.624], ["M7", 112.624, 69.424],
  ["M7", 112.624, 80.224], ["M7", 112.624, 91.024], ["M7", 112.624, 101.824],
  ["M7", 112.624, 112.624], ["M7", 112.624, 123.424], ["M7", 112.624, 134.224],
  ["M7", 112.624, 145.024], ["M7", 112.624, 155.824], ["M7", 112.624, 166.624],
  ["M7", 112.624, 177.424], ["M7", 112.624, 188.224], ["M7", 112.624, 199.024],
  ["M7", 112.624, 209.824], ["M7", 123.424, 4.624], ["M7", 123.424, 15.424],
  ["M7", 123.424, 26.224], ["M7", 123.424, 37.024], ["M7", 123.424, 47.824],
  ["M7", 123.424, 58.624], ["M7", 123.424, 69.424], ["M7", 123.424, 80.224],
  ["M7", 123.424, 91.024], ["M7", 123.424, 101.824], ["M7", 123.424, 112.624],
  ["M7", 123.424, 123.424], ["M7", 123.424, 134.224], ["M7", 123.424, 145.024],
  ["M7", 123.424, 155.824], ["M7", 123.424, 166.624], ["M7", 123.424, 177.424],
  ["M7", 123.424, 188.224], ["M7", 123.424, 199.024], ["M7", 123.424, 209.824],
  ["M7", 134.224, 4.624], ["M7", 134.224, 15.424], ["M7", 134.224, 26.224],
  ["M7", 134.224, 37.024], ["M7", 134.224, 47.824], ["M7", 134.224, 58.624],
  ["M7", 134.224, 69.424], ["M7", 134.224, 80.224], ["M7", 134.224, 91.024],
  ["M7", 134.224, 101.824], ["M7", 134.224, 112.624], ["M7", 134.224, 123.424],
  ["M7", 134.224, 134.224], ["M7", 134.224, 145.024], ["M7", 134.224, 155.824],
  ["M7", 134.224, 166.624], ["M7", 134.224, 177.424], ["M7", 134.224, 188.224],
  ["M7", 134.224, 199.024], ["M7", 134.224, 209.824], ["M7", 145.024, 4.624],
  ["M7", 145.024, 15.424], ["M7", 145.024, 26.224], ["M7", 145.024, 37.024],
  ["M7", 145.024, 47.824], ["M7", 145.024, 58.624], ["M7", 145.024, 69.424],
  ["M7", 145.024, 80.224], ["M7", 145.024, 91.024], ["M7", 145.024, 101.824],
  ["M7", 145.024, 112.624], ["M7", 145.024, 123.424], ["M7", 145.024, 134.224],
  ["M7", 145.024, 145.024], ["M7", 145.024, 155.824], ["M7", 145.024, 166.624],
  ["M7", 145.024, 177.424], ["M7", 145.024, 188.224], ["M7", 145.024, 199.024],
  ["M7", 145.024, 209.824], ["M7", 155.824, 4.624], ["M7", 155.824, 15.424],
  ["M7", 155.824, 26.224], ["M7", 155.824, 37.024], ["M7", 155.824, 47.824],
  ["M7", 155.824, 58.624], ["M7", 155.824, 69.424], ["M7", 155.824, 80.224],
  ["M7", 155.824, 91.024], ["M7", 155.824, 101.824], ["M7", 155.824, 112.624],
  ["M7", 155.824, 123.424], ["M7", 155.824, 134.224], ["M7", 155.824, 145.024],
  ["M7", 155.824, 155.824], ["M7", 155.824, 166.624], ["M7", 155.824, 177.424],
  ["M7", 155.824, 188.224], ["M7", 155.824, 199.024], ["M7", 155.824, 209.824],
  ["M7", 166.624, 4.624], ["M7", 166.624, 15.424], ["M7", 166.624, 26.224],
  ["M7", 166.624, 37.024], ["M7", 166.624, 47.824], ["M7", 166.624, 58.624],
  ["M7", 166.624, 69.424], ["M7", 166.624, 80.224], ["M7", 166.624, 91.024],
  ["M7", 166.624, 101.824], ["M7", 166.624, 112.624], ["M7", 166.624, 123.424],
  ["M7", 166.624, 134.224], ["M7", 166.624, 145.024], ["M7", 166.624, 155.824],
  ["M7", 166.624, 166.624], ["M7", 166.624, 177.424], ["M7", 166.624, 188.224],
  ["M7", 166.624, 199.024], ["M7", 166.624, 209.824], ["M7", 177.424, 4.624],
  ["M7", 177.424, 15.424], ["M7", 177.424, 26.224], ["M7", 177.424, 37.024],
  ["M7", 177.424, 47.824], ["M7", 177.424, 58.624], ["M7", 177.424, 69.424],
  ["M7", 177.424, 80.224], ["M7", 177.424, 91.024], ["M7", 177.424, 101.824],
  ["M7", 177.424, 112.624], ["M7", 177.424, 123.424], ["M7", 177.424, 134.224],
  ["M7", 177.424, 145.024], ["M7", 177.424, 155.824], ["M7", 177.424, 166.624],
  ["M7", 177.424, 177.424], ["M7", 177.424, 188.224], ["M7", 177.424, 199.024],
  ["M7", 177.424, 209.824], ["M7", 188.224, 4.624], ["M7", 188.224, 15.424],
  ["M7", 188.224, 26.224], ["M7", 188.224, 37.024], ["M7", 188.224, 47.824],
  ["M7", 188.224, 58.624], ["M7", 188.224, 69.424], ["M7", 188.224, 80.224],
  ["M7", 188.224, 91.024], ["M7", 188.224, 101.824], ["M7", 188.224, 112.624],
  ["M7", 188.224, 123.424], ["M7", 188.224, 134.224], ["M7", 188.224, 145.024],
  ["M7", 188.224, 155.824], ["M7", 188.224, 166.624], ["M7", 188.224, 177.424],
  ["M7", 188.224, 188.224], ["M7", 188.224, 199.024], ["M7", 188.224, 209.824],
  ["M7", 199.024, 4.624], ["M7", 199.024, 15.424], ["M7", 199.024, 26.224],
  ["M7", 199.024, 37.024], ["M7", 199.024, 47.824], ["M7", 199.024, 58.624],
  ["M7", 199.024, 69.424], ["M7", 199.024, 80.224], ["M7", 199.024, 91.024],
  ["M7", 199.024, 101.824], ["M7", 199.024, 112.624], ["M7", 199.024, 123.424],
  ["M7", 199.024, 134.224], ["M7", 199.024, 145.024], ["M7", 199.024, 155.824],
  ["M7", 199.024, 166.624], ["M7", 199.024, 177.424], ["M7", 199.024, 188.224],
  ["M7", 199.024, 199.024], ["M7", 199.024, 209.824], ["M7", 209.824, 4.624],
  ["M7", 209.824, 15.424], ["M7", 209.824, 26.224], ["M7", 209.824, 37.024],
  ["M7", 209.824, 47.824], ["M7", 209.824, 58.624], ["M7", 209.824, 69.424],
  ["M7", 209.824, 80.224], ["M7", 209.824, 91.024], ["M7", 209.824, 101.824],
  ["M7", 209.824, 112.624], ["M7", 209.824, 123.424], ["M7", 209.824, 134.224],
  ["M7", 209.824, 145.024], ["M7", 209.824, 155.824], ["M7", 209.824, 166.624],
  ["M7", 209.824, 177.424], ["M7", 209.824, 188.224], ["M7", 209.824, 199.024],
  ["M7", 209.824, 209.824], ["M7", 220.624, 4.624], ["M7", 220.624, 15.424],
  ["M7", 220.624, 26.224], ["M7", 220.624, 37.024], ["M7", 220.624, 47.824],
  ["M7", 220.624, 58.624], ["M7", 220.624, 69.424], ["M7", 220.624, 80.224],
  ["M7", 220.624, 91.024], ["M7", 220.624, 101.824], ["M7", 231.424, 4.624],
  ["M7", 231.424, 15.424], ["M7", 231.424, 26.224], ["M7", 231.424, 37.024],
  ["M7", 231.424, 47.824], ["M7", 231.424, 58.624], ["M7", 231.424, 69.424],
  ["M7", 231.424, 80.224], ["M7", 231.424, 91.024], ["M7", 231.424, 101.824],
  ["M7", 242.224, 4.624], ["M7", 242.224, 15.424], ["M7", 242.224, 26.224],
  ["M7", 242.224, 37.024], ["M7", 242.224, 47.824], ["M7", 242.224, 58.624],
  ["M7", 242.224, 69.424], ["M7", 242.224, 80.224], ["M7", 242.224, 91.024],
  ["M7", 242.224, 101.824], ["M7", 253.024, 4.624], ["M7", 253.024, 15.424],
  ["M7", 253.024, 26.224], ["M7", 253.024, 37.024], ["M7", 253.024, 47.824],
  ["M7", 253.024, 58.624], ["M7", 253.024, 69.424], ["M7", 253.024, 80.224],
  ["M7", 253.024, 91.024], ["M7", 253.024, 101.824], ["M7", 263.824, 4.624],
  ["M7", 263.824, 15.424], ["M7", 263.824, 26.224], ["M7", 263.824, 37.024],
  ["M7", 263.824, 47.824], ["M7", 263.824, 58.624], ["M7", 263.824, 69.424],
  ["M7", 263.824, 80.224], ["M7", 263.824, 91.024], ["M7", 263.824, 101.824],
  ["M7", 274.624, 4.624], ["M7", 274.624, 15.424], ["M7", 274.624, 26.224],
  ["M7", 274.624, 37.024], ["M7", 274.624, 47.824], ["M7", 274.624, 58.624],
  ["M7", 274.624, 69.424], ["M7", 274.624, 80.224], ["M7", 274.624, 91.024],
  ["M7", 274.624, 101.824], ["M7", 285.424, 4.624], ["M7", 285.424, 15.424],
  ["M7", 285.424, 26.224], ["M7", 285.424, 37.024], ["M7", 285.424, 47.824],
  ["M7", 285.424, 58.624], ["M7", 285.424, 69.424], ["M7", 285.424, 80.224],
  ["M7", 285.424, 91.024], ["M7", 285.424, 101.824], ["M7", 296.224, 4.624],
  ["M7", 296.224, 15.424], ["M7", 296.224, 26.224], ["M7", 296.224, 37.024],
  ["M7", 296.224, 47.824], ["M7", 296.224, 58.624], ["M7", 296.224, 69.424],
  ["M7", 296.224, 80.224], ["M7", 296.224, 91.024], ["M7", 296.224, 101.824],
  ["M7", 307.024, 4.624], ["M7", 307.024, 15.424], ["M7", 307.024, 26.224],
  ["M7", 307.024, 37.024], ["M7", 307.024, 47.824], ["M7", 307.024, 58.624],
  ["M7", 307.024, 69.424], ["M7", 307.024, 80.224], ["M7", 307.024, 91.024],
  ["M7", 307.024, 101.824], ["M7", 317.824, 4.624], ["M7", 317.824, 15.424],
  ["M7", 317.824, 26.224], ["M7", 317.824, 37.024], ["M7", 317.824, 47.824],
  ["M7", 317.824, 58.624], ["M7", 317.824, 69.424], ["M7", 317.824, 80.224],
  ["M7", 317.824, 91.024], ["M7", 317.824, 101.824], ["M7", 328.624, 4.624],
  ["M7", 328.624, 15.424], ["M7", 328.624, 26.224], ["M7", 328.624, 37.024],
  ["M7", 328.624, 47.824], ["M7", 328.624, 58.624], ["M7", 328.624, 69.424],
  ["M7", 328.624, 80.224], ["M7", 328.624, 91.024], ["M7", 328.624, 101.824],
  ["M7", 339.424, 4.624], ["M7", 339.424, 15.424], ["M7", 339.424, 26.224],
  ["M7", 339.424, 37.024], ["M7", 339.424, 47.824], ["M7", 339.424, 58.624],
  ["M7", 339.424, 69.424], ["M7", 339.424, 80.224], ["M7", 339.424, 91.024],
  ["M7", 339.424, 101.824], ["M7", 350.224, 4.624], ["M7", 350.224, 15.424],
  ["M7", 350.224, 26.224], ["M7", 350.224, 37.024], ["M7", 350.224, 47.824],
  ["M7", 350.224, 58.624], ["M7", 350.224, 69.424], ["M7", 350.224, 80.224],
  ["M7", 350.224, 91.024], ["M7", 350.224, 101.824], ["M7", 361.024, 4.624],
  ["M7", 361.024, 15.424], ["M7", 361.024, 26.224], ["M7", 361.024, 37.024],
  ["M7", 361.024, 47.824], ["M7", 361.024, 58.624], ["M7", 361.024, 69.424],
  ["M7", 361.024, 80.224], ["M7", 361.024, 91.024], ["M7", 361.024, 101.824],
  ["M7", 371.824, 4.624], ["M7", 371.824, 15.424], ["M7", 371.824, 26.224],
  ["M7", 371.824, 37.024], ["M7", 371.824, 47.824], ["M7", 371.824, 58.624],
  ["M7", 371.824, 69.424], ["M7", 371.824, 80.224], ["M7", 371.824, 91.024],
  ["M7", 371.824, 101.824], ["M7", 382.624, 4.624], ["M7", 382.624, 15.424],
  ["M7", 382.624, 26.224], ["M7", 382.624, 37.024], ["M7", 382.624, 47.824],
  ["M7", 382.624, 58.624], ["M7", 382.624, 69.424], ["M7", 382.624, 80.224],
  ["M7", 382.624, 91.024], ["M7", 382.624, 101.824], ["M7", 393.424, 4.624],
  ["M7", 393.424, 15.424], ["M7", 393.424, 26.224], ["M7", 393.424, 37.024],
  ["M7", 393.424, 47.824], ["M7", 393.424, 58.624], ["M7", 393.424, 69.424],
  ["M7", 393.424, 80.224], ["M7", 393.424, 91.024], ["M7", 393.424, 101.824],
  ["M7", 404.224, 4.624], ["M7", 404.224, 15.424], ["M7", 404.224, 26.224],
  ["M7", 404.224, 37.024], ["M7", 404.224, 47.824], ["M7", 404.224, 58.624],
  ["M7", 404.224, 69.424], ["M7", 404.224, 80.224], ["M7", 404.224, 91.024],
  ["M7", 404.224, 101.824], ["M7", 415.024, 4.624], ["M7", 415.024, 15.424],
  ["M7", 415.024, 26.224], ["M7", 415.024, 37.024], ["M7", 415.024, 47.824],
  ["M7", 415.024, 58.624], ["M7", 415.024, 69.424], ["M7", 415.024, 80.224],
  ["M7", 415.024, 91.024], ["M7", 415.024, 101.824], ["M7", 425.824, 4.624],
  ["M7", 425.824, 15.424], ["M7", 425.824, 26.224], ["M7", 425.824, 37.024],
  ["M7", 425.824, 47.824], ["M7", 425.824, 58.624], ["M7", 425.824, 69.424],
  ["M7", 425.824, 80.224], ["M7", 425.824, 91.024], ["M7", 425.824, 101.824],
  ["M7", 436.624, 4.624], ["M7", 436.624, 15.424], ["M7", 436.624, 26.224],
  ["M7", 436.624, 37.024], ["M7", 436.624, 47.824], ["M7", 436.624, 58.624],
  ["M7", 436.624, 69.424], ["M7", 436.624, 80.224], ["M7", 436.624, 91.024],
  ["M7", 436.624, 101.824],
]
sources.VSS = [
  ["M7", 3.080, 3.080], ["M7", 3.080, 13.880], ["M7", 3.080, 24.680],
  ["M7", 3.080, 35.480], ["M7", 3.080, 46.280], ["M7", 3.080, 57.080],
  ["M7", 3.080, 67.880], ["M7", 3.080, 78.680], ["M7", 3.080, 89.480],
  ["M7", 3.080, 100.280], ["M7", 3.080, 111.080], ["M7", 3.080, 121.880],
  ["M7", 3.080, 132.680], ["M7", 3.080, 143.480], ["M7", 3.080, 154.280],
  ["M7", 3.080, 165.080], ["M7", 3.080, 175.880], ["M7", 3.080, 186.680],
  ["M7", 3.080, 197.480], ["M7", 3.080, 208.280], ["M7", 13.880, 3.080],
  ["M7", 13.880, 13.880], ["M7", 13.880, 24.680], ["M7", 13.880, 35.480],
  ["M7", 13.880, 46.280], ["M7", 13.880, 57.080], ["M7", 13.880, 67.880],
  ["M7", 13.880, 78.680], ["M7", 13.880, 89.480], ["M7", 13.880, 100.280],
  ["M7", 13.880, 111.080], ["M7", 13.880, 121.880], ["M7", 13.880, 132.680],
  ["M7", 13.880, 143.480], ["M7", 13.880, 154.280], ["M7", 13.880, 165.080],
  ["M7", 13.880, 175.880], ["M7", 13.880, 186.680], ["M7", 13.880, 197.480],
  ["M7", 13.880, 208.280], ["M7", 24.680, 3.080], ["M7", 24.680, 13.880],
  ["M7", 24.680, 24.680], ["M7", 24.680, 35.480], ["M7", 24.680, 46.280],
  ["M7", 24.680, 57.080], ["M7", 24.680, 67.880], ["M7", 24.680, 78.680],
  ["M7", 24.680, 89.480], ["M7", 24.680, 100.280], ["M7", 24.680, 111.080],
  ["M7", 24.680, 121.880], ["M7", 24.680, 132.680], ["M7", 24.680, 143.480],
  ["M7", 24.680, 154.280], ["M7", 24.680, 165.080], ["M7", 24.680, 175.880],
  ["M7", 24.680, 186.680], ["M7", 24.680, 197.480], ["M7", 24.680, 208.280],
  ["M7", 35.480, 3.080], ["M7", 35.480, 13.880], ["M7", 35.480, 24.680],
  ["M7", 35.480, 35.480], ["M7", 35.480, 46.280], ["M7", 35.480, 57.080],
  ["M7", 35.480, 67.880], ["M7", 35.480, 78.680], ["M7", 35.480, 89.480],
  ["M7", 35.480, 100.280], ["M7", 35.480, 111.080], ["M7", 35.480, 121.880],
  ["M7", 35.480, 132.680], ["M7", 35.480, 143.480], ["M7", 35.480, 154.280],
  ["M7", 35.480, 165.080], ["M7", 35.480, 175.880], ["M7", 35.480, 186.680],
  ["M7", 35.480, 197.480], ["M7", 35.480, 208.280], ["M7", 46.280, 3.080],
  ["M7", 46.280, 13.880], ["M7", 46.280, 24.680], ["M7", 46.280, 35.480],
  ["M7", 46.280, 46.280], ["M7", 46.280, 57.080], ["M7", 46.280, 67.880],
  ["M7", 46.280, 78.680], ["M7", 46.280, 89.480], ["M7", 46.280, 100.280],
  ["M7", 46.280, 111.080], ["M7", 46.280, 121.880], ["M7", 46.280, 132.680],
  ["M7", 46.280, 143.480], ["M7", 46.280, 154.280], ["M7", 46.280, 165.080],
  ["M7", 46.280, 175.880], ["M7", 46.280, 186.680], ["M7", 46.280, 197.480],
  ["M7", 46.280, 208.280], ["M7", 57.080, 3.080], ["M7", 57.080, 13.880],
  ["M7", 57.080, 24.680], ["M7", 57.080, 35.480], ["M7", 57.080, 46.280],
  ["M7", 57.080, 57.080], ["M7", 57.080, 67.880], ["M7", 57.080, 78.680],
  ["M7", 57.080, 89.480], ["M7", 57.080, 100.280], ["M7", 57.080, 111.080],
  ["M7", 57.080, 121.880], ["M7", 57.080, 132.680], ["M7", 57.080, 143.480],
  ["M7", 57.080, 154.280], ["M7", 57.080, 165.080], ["M7", 57.080, 175.880],
  ["M7", 57.080, 186.680], ["M7", 57.080, 197.480], ["M7", 57.080, 208.280],
  ["M7", 67.880, 3.080], ["M7", 67.880, 13.880], ["M7", 67.880, 24.680],
  ["M7", 67.880, 35.480], ["M7", 67.880, 46.280], ["M7", 67.880, 57.080],
  ["M7", 67.880, 67.880], ["M7", 67.880, 78.680], ["M7", 67.880, 89.480],
  ["M7", 67.880, 100.280], ["M7", 67.880, 111.080], ["M7", 67.880, 121.880],
  ["M7", 67.880, 132.680], ["M7", 67.880, 143.480], ["M7", 67.880, 154.280],
  ["M7", 67.880, 165.080], ["M7", 67.880, 175.880], ["M7", 67.880, 186.680],
  ["M7", 67.880, 197.480], ["M7", 67.880, 208.280], ["M7", 78.680, 3.080],
  ["M7", 78.680, 13.880], ["M7", 78.680, 24.680], ["M7", 78.680, 35.480],
  ["M7", 78.680, 46.280], ["M7", 78.680, 57.080], ["M7", 78.680, 67.880],
  ["M7", 78.680, 78.680], ["M7", 78.680, 89.480], ["M7", 78.680, 100.280],
  ["M7", 78.680, 111.080], ["M7", 78.680, 121.880], ["M7", 78.680, 132.680],
  ["M7", 78.680, 143.480], ["M7", 78.680, 154.280], ["M7", 78.680, 165.080],
  ["M7", 78.680, 175.880], ["M7", 78.680, 186.680], ["M7", 78.680, 197.480],
  ["M7", 78.680, 208.280], ["M7", 89.480, 3.080], ["M7", 89.480, 13.880],
  ["M7", 89.480, 24.680], ["M7", 89.480, 35.480], ["M7", 89.480, 46.280],
  ["M7", 89.480, 57.080], ["M7", 89.480, 67.880], ["M7", 89.480, 78.680],
  ["M7", 89.480, 89.480], ["M7", 89.480, 100.280], ["M7", 89.480, 111.080],
  ["M7", 89.480, 121.880], ["M7", 89.480, 132.680], ["M7", 89.480, 143.480],
  ["M7", 89.480, 154.280], ["M7", 89.480, 165.080], ["M7", 89.480, 175.880],
  ["M7", 89.480, 186.680], ["M7", 89.480, 197.480], ["M7", 89.480, 208.280],
  ["M7", 100.280, 3.080], ["M7", 100.280, 13.880], ["M7", 100.280, 24.680],
  ["M7", 100.280, 35.480], ["M7", 100.280, 46.280], ["M7", 100.280, 57.080],
  ["M7", 100.280, 67.880], ["M7", 100.280, 78.680], ["M7", 100.280, 89.480],
  ["M7", 100.280, 100.280], ["M7", 100.280, 111.080], ["M7", 100.280, 121.880],
  ["M7", 100.280, 132.680], ["M7", 100.280, 143.480], ["M7", 100.280, 154.280],
  ["M7", 100.280, 165.080], ["M7", 100.280, 175.880], ["M7", 100.280, 186.680],
  ["M7", 100.280, 197.480], ["M7", 100.280, 208.280], ["M7", 111.080, 3.080],
  ["M7", 111.080, 13.880], ["M7", 111.080, 24.680], ["M7", 111.080, 35.480],
  ["M7", 111.080, 46.280], ["M7", 111.080, 57.080], ["M7", 111.080, 67.880],
  ["M7", 111.080, 78.680], ["M7", 111.080, 89.480], ["M7", 111.080, 100.280],
  ["M7", 111.080, 111.080], ["M7", 111.080, 121.880], ["M7", 111.080, 132.680],
  ["M7", 111.080, 143.480], ["M7", 111.080, 154.280], ["M7", 111.080, 165.080],
  ["M7", 111.080, 175.880], ["M7", 111.080, 186.680], ["M7", 111.080, 197.480],
  ["M7", 111.080, 208.280], ["M7", 121.880, 3.080], ["M7", 121.880, 13.880],
  ["M7", 121.880, 24.680], ["M7", 121.880, 35.480], ["M7", 121.880, 46.280],
  ["M7", 121.880, 57.080], ["M7", 121.880, 67.880], ["M7", 121.880, 78.680],
  ["M7", 121.880, 89.480], ["M7", 121.880, 100.280], ["M7", 121.880, 111.080],
  ["M7", 121.880, 121.880], ["M7", 121.880, 132.680], ["M7", 121.880, 143.480],
  ["M7", 121.880, 154.280], ["M7", 121.880, 165.080], ["M7", 121.880, 175.880],
  ["M7", 121.880, 186.680], ["M7", 121.880, 197.480], ["M7", 121.880, 208.280],
  ["M7", 132.680, 3.080], ["M7", 132.680, 13.880], ["M7", 132.680, 24.680],
  ["M7", 132.680, 35.480], ["M7", 132.680, 46.280], ["M7", 132.680, 57.080],
  ["M7", 132.680, 67.880], ["M7", 132.680, 78.680], ["M7", 132.680, 89.480],
  ["M7", 132.680, 100.280], ["M7", 132.680, 111.080], ["M7", 132.680, 121.880],
  ["M7", 132.680, 132.680], ["M7", 132.680, 143.480], ["M7", 132.680, 154.280],
  ["M7", 132.680, 165.080], ["M7", 132.680, 175.880], ["M7", 132.680, 186.680],
  ["M7", 132.680, 197.480], ["M7", 132.680, 208.280], ["M7", 143.480, 3.080],
  ["M7", 143.480, 13.880], ["M7", 143.480, 24.680], ["M7", 143.480, 35.480],
  ["M7", 143.480, 46.280], ["M7", 143.480, 57.080], ["M7", 143.480, 67.880],
  ["M7", 143.480, 78.680], ["M7", 143.480, 89.480], ["M7", 143.480, 100.280],
  ["M7", 143.480, 111.080], ["M7", 143.480, 121.880], ["M7", 143.480, 132.680],
  ["M7", 143.480, 143.480], ["M7", 143.480, 154.280], ["M7", 143.480, 165.080],
  ["M7", 143.480, 175.880], ["M7", 143.480, 186.680], ["M7", 143.480, 197.480],
  ["M7", 143.480, 208.280], ["M7", 154.280, 3.080], ["M7", 154.280, 13.880],
  ["M7", 154.280, 24.680], ["M7", 154.280, 35.480], ["M7", 154.280, 46.280],
  ["M7", 154.280, 57.080], ["M7", 154.280, 67.880], ["M7", 154.280, 78.680],
  ["M7", 154.280, 89.480], ["M7", 154.280, 100.280], ["M7", 154.280, 111.080],
  ["M7", 154.280, 121.880], ["M7", 154.280, 132.680], ["M7", 154.280, 143.480],
  ["M7", 154.280, 154.280], ["M7", 154.280, 165.080], ["M7", 154.280, 175.880],
  ["M7", 154.280, 186.680], ["M7", 154.280, 197.480], ["M7", 154.280, 208.280],
  ["M7", 165.080, 3.080], ["M7", 165.080, 13.880], ["M7", 165.080, 24.680],
  ["M7", 165.080, 35.480], ["M7", 165.080, 46.280], ["M7", 165.080, 57.080],
  ["M7", 165.080, 67.880], ["M7", 165.080, 78.680], ["M7", 165.080, 89.480],
  ["M7", 165.080, 100.280], ["M7", 165.080, 111.080], ["M7", 165.080, 121.880],
  ["M7", 165.080, 132.680], ["M7", 165.080, 143.480], ["M7", 165.080, 154.280],
  ["M7", 165.080, 165.080], ["M7", 165.080, 175.880], ["M7", 165.080, 186.680],
  ["M7", 165.080, 197.480], ["M7", 165.080, 208.280], ["M7", 175.880, 3.080],
  ["M7", 175.880, 13.880], ["M7", 175.880, 24.680], ["M7", 175.880, 35.480],
  ["M7", 175.880, 46.280], ["M7", 175.880, 57.080], ["M7", 175.880, 67.880],
  ["M7", 175.880, 78.680], ["M7", 175.880, 89.480], ["M7", 175.880, 100.280],
  ["M7", 175.880, 111.080], ["M7", 175.880, 121.880], ["M7", 175.880, 132.680],
  ["M7", 175.880, 143.480], ["M7", 175.880, 154.280], ["M7", 175.880, 165.080],
  ["M7", 175.880, 175.880], ["M7", 175.880, 186.680], ["M7", 175.880, 197.480],
  ["M7", 175.880, 208.280], ["M7", 186.680, 3.080], ["M7", 186.680, 13.880],
  ["M7", 186.680, 24.680], ["M7", 186.680, 35.480], ["M7", 186.680, 46.280],
  ["M7", 186.680, 57.080], ["M7", 186.680, 67.880], ["M7", 186.680, 78.680],
  ["M7", 186.680, 89.480], ["M7", 186.680, 100.280], ["M7", 186.680, 111.080],
  ["M7", 186.680, 121.880], ["M7", 186.680, 132.680], ["M7", 186.680, 143.480],
  ["M7", 186.680, 154.280], ["M7", 186.680, 165.080], ["M7", 186.680, 175.880],
  ["M7", 186.680, 186.680], ["M7", 186.680, 197.480], ["M7", 186.680, 208.280],
  ["M7", 197.480, 3.080], ["M7", 197.480, 13.880], ["M7", 197.480, 24.680],
  ["M7", 197.480, 35.480], ["M7", 197.480, 46.280], ["M7", 197.480, 57.080],
  ["M7", 197.480, 67.880], ["M7", 197.480, 78.680], ["M7", 197.480, 89.480],
  ["M7", 197.480, 100.280], ["M7", 197.480, 111.080], ["M7", 197.480, 121.880],
  ["M7", 197.480, 132.680], ["M7", 197.480, 143.480], ["M7", 197.480, 154.280],
  ["M7", 197.480, 165.080], ["M7", 197.480, 175.880], ["M7", 197.480, 186.680],
  ["M7", 197.480, 197.480], ["M7", 197.480, 208.280], ["M7", 208.280, 3.080],
  ["M7", 208.280, 13.880], ["M7", 208.280, 24.680], ["M7", 208.280, 35.480],
  ["M7", 208.280, 46.280], ["M7", 208.280, 57.080], ["M7", 208.280, 67.880],
  ["M7", 208.280, 78.680], ["M7", 208.280, 89.480], ["M7", 208.280, 100.280],
  ["M7", 208.280, 111.080], ["M7", 208.280, 121.880], ["M7", 208.280, 132.680],
  ["M7", 208.280, 143.480], ["M7", 208.280, 154.280], ["M7", 208.280, 165.080],
  ["M7", 208.280, 175.880], ["M7", 208.280, 186.680], ["M7", 208.280, 197.480],
  ["M7", 208.280, 208.280], ["M7", 219.080, 3.080], ["M7", 219.080, 13.880],
  ["M7", 219.080, 24.680], ["M7", 219.080, 35.480], ["M7", 219.080, 46.280],
  ["M7", 219.080, 57.080], ["M7", 219.080, 67.880], ["M7", 219.080, 78.680],
  ["M7", 219.080, 89.480], ["M7", 219.080, 100.280], ["M7", 229.880, 3.080],
  ["M7", 229.880, 13.880], ["M7", 229.880, 24.680], ["M7", 229.880, 35.480],
  ["M7", 229.880, 46.280], ["M7", 229.880, 57.080], ["M7", 229.880, 67.880],
  ["M7", 229.880, 78.680], ["M7", 229.880, 89.480], ["M7", 229.880, 100.280],
  ["M7", 240.680, 3.080], ["M7", 240.680, 13.880], ["M7", 240.680, 24.680],
  ["M7", 240.680, 35.480], ["M7", 240.680, 46.280], ["M7", 240.680, 57.080],
  ["M7", 240.680, 67.880], ["M7", 240.680, 78.680], ["M7", 240.680, 89.480],
  ["M7", 240.680, 100.280], ["M7", 251.480, 3.080], ["M7", 251.480, 13.880],
  ["M7", 251.480, 24.680], ["M7", 251.480, 35.480], ["M7", 251.480, 46.280],
  ["M7", 251.480, 57.080], ["M7", 251.480, 67.880], ["M7", 251.480, 78.680],
  ["M7", 251.480, 89.480], ["M7", 251.480, 100.280], ["M7", 262.280, 3.080],
  ["M7", 262.280, 13.880], ["M7", 262.280, 24.680], ["M7", 262.280, 35.480],
  ["M7", 262.280, 46.280], ["M7", 262.280, 57.080], ["M7", 262.280, 67.880],
  ["M7", 262.280, 78.680], ["M7", 262.280, 89.480], ["M7", 262.280, 100.280],
  ["M7", 273.080, 3.080], ["M7", 273.080, 13.880], ["M7", 273.080, 24.680],
  ["M7", 273.080, 35.480], ["M7", 273.080, 46.280], ["M7", 273.080, 57.080],
  ["M7", 273.080, 67.880], ["M7", 273.080, 78.680], ["M7", 273.080, 89.480],
  ["M7", 273.080, 100.280], ["M7", 283.880, 3.080], ["M7", 283.880, 13.880],
  ["M7", 283.880, 24.680], ["M7", 283.880, 35.480], ["M7", 283.880, 46.280],
  ["M7", 283.880, 57.080], ["M7", 283.880, 67.880], ["M7", 283.880, 78.680],
  ["M7", 283.880, 89.480], ["M7", 283.880, 100.280], ["M7", 294.680, 3.080],
  ["M7", 294.680, 13.880], ["M7", 294.680, 24.680], ["M7", 294.680, 35.480],
  ["M7", 294.680, 46.280], ["M7", 294.680, 57.080], ["M7", 294.680, 67.880],
  ["M7", 294.680, 78.680], ["M7", 294.680, 89.480], ["M7", 294.680, 100.280],
  ["M7", 305.480, 3.080], ["M7", 305.480, 13.880], ["M7", 305.480, 24.680],
  ["M7", 305.480, 35.480], ["M7", 305.480, 46.280], ["M7", 305.480, 57.080],
  ["M7", 305.480, 67.880], ["M7", 305.480, 78.680], ["M7", 305.480, 89.480],
  ["M7", 305.480, 100.280], ["M7", 316.280, 3.080], ["M7", 316.280, 13.880],
  ["M7", 316.280, 24.680], ["M7", 316.280, 35.480], ["M7", 316.280, 46.280],
  ["M7", 316.280, 57.080], ["M7", 316.280, 67.880], ["M7", 316.280, 78.680],
  ["M7", 316.280, 89.480], ["M7", 316.280, 100.280], ["M7", 327.080, 3.080],
  ["M7", 327.080, 13.880], ["M7", 327.080, 24.680], ["M7", 327.080, 35.480],
  ["M7", 327.080, 46.280], ["M7", 327.080, 57.080], ["M7", 327.080, 67.880],
  ["M7", 327.080, 78.680], ["M7", 327.080, 89.480], ["M7", 327.080, 100.280],
  ["M7", 337.880, 3.080], ["M7", 337.880, 13.880], ["M7", 337.880, 24.680],
  ["M7", 337.880, 35.480], ["M7", 337.880, 46.280], ["M7", 337.880, 57.080],
  ["M7", 337.880, 67.880], ["M7", 337.880, 78.680], ["M7", 337.880, 89.480],
  ["M7", 337.880, 100.280], ["M7", 348.680, 3.080], ["M7", 348.680, 13.880],
  ["M7", 348.680, 24.680], ["M7", 348.680, 35.480], ["M7", 348.680, 46.280],
  ["M7", 348.680, 57.080], ["M7", 348.680, 67.880], ["M7", 348.680, 78.680],
  ["M7", 348.680, 89.480], ["M7", 348.680, 100.280], ["M7", 359.480, 3.080],
  ["M7", 359.480, 13.880], ["M7", 359.480, 24.680], ["M7", 359.480, 35.480],
  ["M7", 359.480, 46.280], ["M7", 359.480, 57.080], ["M7", 359.480, 67.880],
  ["M7", 359.480, 78.680], ["M7", 359.480, 89.480], ["M7", 359.480, 100.280],
  ["M7", 370.280, 3.080], ["M7", 370.280, 13.880], ["M7", 370.280, 24.680],
  ["M7", 370.280, 35.480], ["M7", 370.280, 46.280], ["M7", 370.280, 57.080],
  ["M7", 370.280, 67.880], ["M7", 370.280, 78.680], ["M7", 370.280, 89.480],
  ["M7", 370.280, 100.280], ["M7", 381.080, 3.080], ["M7", 381.080, 13.880],
  ["M7", 381.080, 24.680], ["M7", 381.080, 35.480], ["M7", 381.080, 46.280],
  ["M7", 381.080, 57.080], ["M7", 381.080, 67.880], ["M7", 381.080, 78.680],
  ["M7", 381.080, 89.480], ["M7", 381.080, 100.280], ["M7", 391.880, 3.080],
  ["M7", 391.880, 13.880], ["M7", 391.880, 24.680], ["M7", 391.880, 35.480],
  ["M7", 391.880, 46.280], ["M7", 391.880, 57.080], ["M7", 391.880, 67.880],
  ["M7", 391.880, 78.680], ["M7", 391.880, 89.480], ["M7", 391.880, 100.280],
  ["M7", 402.680, 3.080], ["M7", 402.680, 13.880], ["M7", 402.680, 24.680],
  ["M7", 402.680, 35.480], ["M7", 402.680, 46.280], ["M7", 402.680, 57.080],
  ["M7", 402.680, 67.880], ["M7", 402.680, 78.680], ["M7", 402.680, 89.480],
  ["M7", 402.680, 100.280], ["M7", 413.480, 3.080], ["M7", 413.480, 13.880],
  ["M7", 413.480, 24.680], ["M7", 413.480, 35.480], ["M7", 413.480, 46.280],
  ["M7", 413.480, 57.080], ["M7", 413.480, 67.880], ["M7", 413.480, 78.680],
  ["M7", 413.480, 89.480], ["M7", 413.480, 100.280], ["M7", 424.280, 3.080],
  ["M7", 424.280, 13.880], ["M7", 424.280, 24.680], ["M7", 424.280, 35.480],
  ["M7", 424.280, 46.280], ["M7", 424.280, 57.080], ["M7", 424.280, 67.880],
  ["M7", 424.280, 78.680], ["M7", 424.280, 89.480], ["M7", 424.280, 100.280],
  ["M7", 435.080, 3.080], ["M7", 435.080, 13.880], ["M7", 435.080, 24.680],
  ["M7", 435.080, 35.480], ["M7", 435.080, 46.280], ["M7", 435.080, 57.080],
  ["M7", 435.080, 67.880], ["M7", 435.080, 78.680], ["M7", 435.080, 89.480],
  ["M7", 435.080, 100.280],
]

# ---- Coverage ----
# The capture's gated clock runs while it is busy, on a start or in reset,
# and a start while idle is accepted. The last else of that block needs
# scan_en high.
[[coverage.exclude]]
module = "txeq_capture"
text   = ["end else if (busy) begin"]
reason = "with scan_en low no edge of the writer's gated clock finds the capture idle, out of reset and not accepting"

[[coverage.exclude]]
module = "txeq_ahb"
text   = ["default: begin"]
reason = "no input leads to an unused code of the slave's three-bit state"

[[coverage.exclude]]
module = "txeq_covacc"
text   = ["default:     state_next = IDLE;"]
reason = "no input leads to an unused code of the sequence state"

[[coverage.exclude]]
module = "txeq_covacc"
text   = ["if (slot < 2 * TAPS) return slot - TAPS;", "if (slot < 2 * TAPS) return TAPS;"]
reason = "at four taps the two multiply-accumulate units hold slots 0 to 7, all below 2 * TAPS, and the last return serves five and six taps"

# A correlation ends with its done pulse, in whose cycle the lane's busy
# falls, or with an abort, after which the engine waits for the lane to show
# idle. So the correlator is idle whenever the engine is.
[[coverage.exclude]]
module = "txeq_covacc"
text   = ["COR_ISSUE:  if (issue_correlate) state_next = COR_WAIT;"]
reason = "the lane's correlator is idle whenever the engine takes a correlation"

# host_req is held for at least one hclk cycle, about four dfe_clk cycles,
# and armed stays clear until the request is seen low.
[[coverage.exclude]]
module = "txeq_regs"
text   = ["end else if (withdrawn) begin"]
reason = "a request is still seen in the dfe_clk cycle after it is taken, so it cannot be withdrawn there"
