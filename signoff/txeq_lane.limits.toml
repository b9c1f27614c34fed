# txeq_lane.limits.toml: the specification's limits for the lane partition

kind = "block"
kit  = "asap7"

# Planned size is about 26,000 cells; this is a ceiling at twice that
cells = 52000

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 5.0

# Clocks by mode
[[timing.clock]]
name           = "dfe_clk"
modes          = ["func"]
period_ns      = 1.017252      # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "dfe_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Throughput
[[goal]]
figure = "bench_samples_per_cycle"
min    = 1.0

# Outline at RTL freeze: the lane's die at 52% utilization, 115.56 x 99.36 um
[[goal]]
figure = "die_area_um2"
max    = 11500
