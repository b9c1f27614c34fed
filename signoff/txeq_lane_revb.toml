# ============================================================================
# txeq_lane_revb.toml : sign-off configuration of the lane, revision B
# ============================================================================

include = ["signoff/txeq_lane.limits.toml", "signoff/txeq_lane_common.toml"]

# The ECO keeps revision A's netlist, so synthesis is that of revision A.
[files]
synth = "build/txeq_lane/synth.v"
odb   = "build/txeq_lane_revb/final.odb"
gds   = "build/txeq_lane_revb/final.gds"

# ---- Modes ----
# Shift mode keeps revision A's period, with revision B's din minimum.
[[mode]]
name = "func"
sdc  = ["eco/sdc/txeq_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/sdc/txeq_lane_shift.sdc"]

# ---- Port budgets ----
# From the routed top of release 1.1 (the table in txeq_lane_func.sdc). The
# din minimum holds in both modes.
[[timing.port]]
name     = ["din_*"]
modes    = ["func"]
input_ns = [0.040, 0.770]

[[timing.port]]
name     = ["obs_*"]
modes    = ["func"]
input_ns = [0.0, 0.770]

[[timing.port]]
name      = ["dout_*"]
modes     = ["func"]
output_ns = [0.0, 0.810]

[[timing.port]]
name     = ["cap_rd_en", "cap_rd_addr*", "coef_*", "cmd_*"]
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = ["cap_rd_data*", "sts_*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = ["dfe_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name     = ["scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

# In shift mode every port has 2.0 ns, with the din minimum of functional
# mode. A named entry after "*" may only tighten it, so the ports are
# named by group.
[[timing.port]]
name     = ["din_*"]
modes    = ["shift"]
input_ns = [0.040, 2.0]

[[timing.port]]
name     = ["obs_*", "cap_rd_en", "cap_rd_addr*", "coef_*", "cmd_*", "dfe_rst_n", "scan_en", "scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["dout_*", "cap_rd_data*", "sts_*", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---- Frozen design ----
[frozen]
start  = "build/txeq_lane/final.odb"
keep   = ["logic", "pins", "pin_order", "outline"]
reason = "revision B is a timing ECO on revision A's routed lane, which keeps function, pins and partition shape"

# ---- Revision B ----
# dfe_clk at 1,013.76 MHz, and at most 3% of the lane's instances touched
# over all ECO rounds.
[[goal]]
figure = "period_dfe_clk_ns"
max    = 0.986427

[[goal]]
figure = "touched_pct"
value  = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max    = 3.0

# ---- Power ----
# The workload runs at revision B's period. The bench takes the first
# period_ns that it is given, and sign-off adds revision A's after it.
[power]
workload = "test=workload +period_ns=0.986426"
