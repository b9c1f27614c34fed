# ============================================================================
# txeq_top.mk : flow settings of the top level
# ============================================================================

# ---- Constraints ----
export SDC_FUNC  = flow/sdc/txeq_top_func.sdc
export SDC_SHIFT = flow/sdc/txeq_top_shift.sdc

# ---- Floorplan ----
# The outline is an L of bounding box W = 2H. LANE_GAP is the width of the
# channels between the lanes, EDGE_MARGIN the space between a lane and the
# die edge.
export LANE_GAP    = 10
export EDGE_MARGIN = 5
export CORE_MARGIN = 1.08
export MACRO_HALO  = 2.0

# ---- Power grid ----
export PDN_PITCH     = 5.4
export PDN_M7_PITCH  = 10.8
export PDN_PIN_LAYER = M7
export SRAM_PITCH    = 2.7

# The covariance banks get a grid of their own, with denser M5 and M6
# straps and a ring that carries the M6 straps out to the M7 straps west of
# the banks (flow/pdn.tcl gives the reason).
export BANK_CELLS       = fakeram_32x46
export BANK_M5_PITCH    = 1.35
export BANK_M6_PITCH    = 0.9
export BANK_RING_OFFSET = 2.3
export BANK_HALO        = 3.0

# ---- Placement ----
export PLACE_DENSITY = 0.65
export SCAN_CHAINS   = 9
export SCAN_CLOCKS   = dfe_clk:8 hclk:1

# ---- Routing ----
# The nets between the lanes and the top logic run hundreds of um, and the
# channels give the horizontal layers little room. The global router puts
# the timing-critical nets on the layers of least resistance, and long wires
# are buffered every 100 um.
export MAX_LAYER         = M7
export GLOBAL_ROUTE_ARGS = -resistance_aware -critical_nets_percentage 30
export MAX_WIRE_LENGTH   = 100

# The samples out of u_lane0 to u_lane2 get repeaters along their path
# round the lanes (flow/place.tcl gives the reason).
export REPEATER_PITCH    = 60
export REPEATER_CELL     = BUFx4f_ASAP7_75t_L

# The global route of the routing stage reserves 10% of each layer in place
# of 25%. At 25% it left 41 overflows in the margins beside the lanes, where
# only the horizontal layers of the margin can carry the nets east (run
# 006c), and with the repeaters of the samples out in those margins 6 were
# left at 15% (run 009f), all in the margin above the lane row by u_lane3.
# With the lanes' pins held to 60 ps of slew, repair buffers crowd the same
# margin, and 12% left one overflow on M6 above u_lane2 at (305, 108) um,
# capacity 25 and usage 26, where the router suggested 9% (run 012a).
export ROUTE_ADJUSTMENT  = 0.10

# Timing is repaired once the level is routed, on its extracted parasitics
# (flow/route.tcl gives the reason).
export ROUTE_REPAIR      = postroute
export POSTROUTE_ROUNDS  = 3

# The third round delays the clocks of u_lane0 and u_lane3 by two delay
# buffers each. After the second round, extracted at SS, their lanes' flops
# led the port budgets' reference register by about 65 and 25 ps, the paths
# into them failed setup by 30.8 and 30.1 ps, and the paths out of them
# had +55.9 and +96.8 ps at SS and the paths into them +38.4 and +45.4 ps
# of hold at FF (run 012a).
LANE_CLOCK_DELAY         = u_lane0:2 u_lane3:2

# ---- Clock balance ----
# After the third round, flat timing across the levels read the din bus
# into u_lane3 38.0 ps short at SS and the port registers 58.9 ps (SS) and
# 49.1 ps (FF) from their mean, with u_lane3 the latest lane and u_lane2
# the earliest (run 024). The balance round moves u_lane3's clock 15 ps
# earlier and u_lane2's 10 ps later at SS, holds every lane's port
# registers within 41 ps of their mean at FF, and takes the series buffers
# off the din bus that the earlier u_lane3 leaves within the setup margin.
# The top's own registers stay where the tree put them, since a later top
# moves the port budgets' reference later for every input. On run 024's
# third round this gave -15.7 ps, 48.1 ps and 40.9 ps (run 025).
BALANCE_SHIFTS           = u_lane3 -15 u_lane2 10
BALANCE_REACH            = 41

# ---- Hardened lane ----
BLOCK_VIEWS = build/txeq_lane/views/txeq_lane.lef
