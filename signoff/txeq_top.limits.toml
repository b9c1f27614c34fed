# txeq_top.limits.toml: the specification's limits for the top level

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic is about 18,000 cells; this is a ceiling at twice that
cells = 36000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_32x46   = 1.5
macro_mw.fakeram7_128x64 = 1.5

# Clocks by mode
[[timing.clock]]
name           = "dfe_clk"
modes          = ["func"]
period_ns      = 1.017252      # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "dfe_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

# Port budgets by interface, functional mode
[[timing.port]]
name     = ["din_*"]
modes    = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name      = ["dout_*"]
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name     = ["obs_*"]
modes    = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Port budgets, scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput, latency and update time
[[goal]]
figure = "bench_samples_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_latency_cycles"
max    = 10

[[goal]]
figure = "bench_latency_spread_cycles"
max    = 0

[[goal]]
figure = "bench_update_cycles"
max    = 6000

# Outline at RTL freeze: the L's 2:1 bounding box, 438.48 x 219.24 um, from two
# lane heights, the channel and the edge margins
[[goal]]
figure = "die_area_um2"
max    = 96200
