# ============================================================================
# txeq_lane_func.sdc : lane partition constraints, functional mode, revision B
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty files.

# ---- Clock ----
# 1,013.76 MHz, rounded down to the femtosecond so that it never exceeds
# the specification's period.
create_clock -name dfe_clk -period 986.426 [get_ports dfe_clk]
set_clock_uncertainty -setup 30 [get_clocks dfe_clk]
set_clock_uncertainty -hold  8  [get_clocks dfe_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Test mode ----
# Scan shift is off in functional timing. The flow releases scan_en when it
# repairs hold, so that shift paths are repaired too.
set_case_analysis 0 [get_ports scan_en]

# ---- Drivers and loads ----
# The timing views for the top are written without the driver, because
# write_timing_model would add its delay to every arc of the view.
if {![info exists ::txeq_view_sdc] || !$::txeq_view_sdc} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---- Derates ----
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---- Port budgets ----
# Each budget is the top's own budget at its pin plus the top's route to the
# farthest of the four lanes, rounded up.
#
#   interface        top budget  farthest lane  route (um)  route (ps)  lane
#   din              420         u_lane3        340         150         600
#   obs              520         u_lane0        190          80         600
#   dout             450         u_lane0        400         180         640
#   cmd_ coef_ cap_  flop 60     u_lane1        200          90         300
#   cap_ sts_ out    flop 60     u_lane1        200          90         400
#   dfe_rst_n        flop 60     u_lane3        330         200         400
#   scan_            flop 60     u_lane0        190         100         400
#
# Routes are buffered on M4 and M5 at about 45 ps a 100 um at SS, over the
# top's floorplan: u_lane3 at the east end of the lower leg, u_lane0 in the
# arm, the top logic east of u_lane0 and between u_lane2 and u_lane3.
source /opt/signoff/sdc.tcl
set dfe [at_mean_arrival dfe_clk]

# ---- Samples in, west edge ----
set din [get_ports {din_valid din_slot* din_data*}]
set_input_delay {*}$dfe -max 600 $din
set_input_delay {*}$dfe -min 0   $din

# ---- Observation return, south edge ----
set obs [get_ports {obs_valid obs_slot* obs_data*}]
set_input_delay {*}$dfe -max 600 $obs
set_input_delay {*}$dfe -min 0   $obs

# ---- Samples out, east edge ----
set dout [get_ports {dout_valid dout_slot* dout_data*}]
set_output_delay {*}$dfe -max 640 $dout
set_output_delay {*}$dfe -min 0   $dout

# ---- Top logic, north edge ----
set from_top [get_ports {cap_rd_en cap_rd_addr* coef_* cmd_*}]
set_input_delay {*}$dfe -max 300 $from_top
set_input_delay {*}$dfe -min 0   $from_top

set to_top [get_ports {cap_rd_data* sts_*}]
set_output_delay {*}$dfe -max 400 $to_top
set_output_delay {*}$dfe -min 0   $to_top

# ---- Reset, north edge ----
# dfe_rst_n is already synchronized at the top and is registered again here.
set_input_delay {*}$dfe -max 400 [get_ports dfe_rst_n]
set_input_delay {*}$dfe -min 0   [get_ports dfe_rst_n]

# ---- Scan, north edge ----
# In functional mode the scan ports take the budget of the other ports from
# the top, which keeps them timed in the flow while scan_en is released.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$dfe -max 400 $scan_inputs
set_input_delay {*}$dfe -min 0   $scan_inputs

set_output_delay {*}$dfe -max 400 [get_ports scan_out*]
set_output_delay {*}$dfe -min 0   [get_ports scan_out*]
