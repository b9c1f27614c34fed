# ============================================================================
# txeq_lane.mk : flow settings of the lane partition
# ============================================================================

# ---- Constraints ----
export SDC_FUNC  = flow/sdc/txeq_lane_func.sdc
export SDC_SHIFT = flow/sdc/txeq_lane_shift.sdc

# ---- Floorplan ----
# Cells, taps and macros over the core. TAP_SHARE is the part of the core
# that the taps take, in percent. The core is 0.86 as high as it is wide:
# the top's L takes its height from two lanes, and a lane of this shape
# leaves the top logic about 17,600 um2 east of u_lane0 and between u_lane2
# and u_lane3.
export UTILIZATION = 52
export TAP_SHARE   = 0.5
export ASPECT      = 0.86
export CORE_MARGIN = 1.08
export MACRO_HALO  = 2.0

# The outline joined the limits at RTL freeze: a die of 115.56 x 99.36 um,
# sized by the rule above for the netlist of run 002.
export DIE_SIZE = 115.56 99.36

# ---- Power grid ----
export PDN_PITCH     = 5.4
export PDN_PIN_LAYER = M6

# ---- Placement ----
export PLACE_DENSITY = 0.60
export SCAN_CHAINS   = 8
export SCAN_CLOCKS   = dfe_clk:8

# ---- Clock tree ----
# A clock gate clocks at most GATE_LOADS flops, and larger ones are split by
# location. A gate whose flops lead the mean arrival at SS by more than
# GATE_SPREAD ps is delayed by clock buffers. The SRAM clock pins lead the
# mean flop arrival at SS by SRAM_CLOCK_LEAD ps, as derived in the
# specification's clocking section.
export GATE_LOADS      = 160
export SRAM_CLOCK_LEAD = 95
export GATE_SPREAD     = 12

# ---- Routing ----
export MAX_LAYER = M6

# ---- Views ----
# The top is built on the routed lane, with its extracted parasitics.
export VIEW_STAGE = final
