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

# ---- Port budgets ----
# The lane's own budgets, from the top's budgets and its planned routes to
# the farthest lane (the table in txeq_lane_func.sdc).
[[timing.port]]
name     = ["din_*"]
modes    = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name     = ["obs_*"]
modes    = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name      = ["dout_*"]
modes     = ["func"]
output_ns = [0.0, 0.640]

[[timing.port]]
name     = ["cap_rd_en", "cap_rd_addr*", "coef_*", "cmd_*"]
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = ["cap_rd_data*", "sts_*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = ["dfe_rst_n", "scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
