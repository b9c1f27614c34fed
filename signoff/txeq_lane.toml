# ============================================================================
# txeq_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = ["signoff/txeq_lane.limits.toml", "signoff/txeq_lane_common.toml"]

[files]
synth = "build/txeq_lane/synth.v"
odb   = "build/txeq_lane/final.odb"
gds   = "build/txeq_lane/final.gds"

# ---- Modes ----
[[mode]]
name = "func"
sdc  = ["flow/sdc/txeq_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/txeq_lane_shift.sdc"]
