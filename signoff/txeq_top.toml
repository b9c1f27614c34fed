# ============================================================================
# txeq_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/txeq_top.limits.toml", "signoff/txeq_top_common.toml"]

# The top's deck and benches run on four lanes' layout and netlists.
patience = 3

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
