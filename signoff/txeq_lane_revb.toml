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
# Shift mode is revision A's, since its period is not raised.
[[mode]]
name = "func"
sdc  = ["eco/sdc/txeq_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/txeq_lane_shift.sdc"]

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
