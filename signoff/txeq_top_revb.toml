# ============================================================================
# txeq_top_revb.toml : sign-off configuration of the top, revision B
# ============================================================================

include = ["signoff/txeq_top.limits.toml", "signoff/txeq_top_common.toml"]

# The top's deck and benches run on four lanes' layout and netlists.
patience = 3

[vars]
lane = "build/txeq_lane_revb"

# The ECO keeps revision A's netlist, so synthesis is that of revision A.
[files]
synth = "build/txeq_top/synth.v"
odb   = "build/txeq_top_revb/final.odb"
gds   = "build/txeq_top_revb/final.gds"

# ---- Modes ----
[[mode]]
name = "func"
sdc  = ["eco/sdc/txeq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/sdc/txeq_top_shift.sdc"]

# ---- Macros ----
[[macro]]
name = "txeq_lane"
lef  = "$lane/views/txeq_lane.lef"
gds  = "$lane/final.gds"
lib  = { slow = "$lane/views/txeq_lane_SS.lib", typical = "$lane/views/txeq_lane_TT.lib", fast = "$lane/views/txeq_lane_FF.lib" }

# ---- Frozen design ----
[frozen]
start  = "build/txeq_top/final.odb"
keep   = ["logic", "pins", "pin_order", "outline"]
reason = "revision B is a timing ECO on revision A's routed top, which keeps function, macros, pins and outline"

# ---- Revision B ----
# dfe_clk at 1,013.76 MHz, and at most 3% of the top's instances touched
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
