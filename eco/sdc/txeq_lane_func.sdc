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
# Revision A's budgets were planning estimates of the top's routes. These
# are taken from the routed top of release 1.1 in flat timing at SS: each
# input's late arrival at the lane's first cell, less the copy's early clock
# at its pin and the lane's own late insertion to its register mean, for the
# copy that takes longest, rounded up to 10 ps. An output to a port is the
# mirror image, with the port's budget added. The derivation is in the
# specification's section on the lane's port budgets.
#
#   interface        copy      top budget  measured  lane
#   din              u_lane3   420         769.2     770
#   obs              u_lane0   520         764.6     770
#   dout             u_lane1   450         803.5     810
#   dfe_rst_n        u_lane3   flop        637.2     640
#
# The inputs from the top's logic keep revision A's budget. Their shares
# run from 139 to 497 ps by pin and copy, so one budget at the worst pin
# failed paths by up to 115 ps that flat timing passes; flat timing judges
# them instead. The outputs to the top's flops and the scan ports keep
# revision A's budgets too. The din minimum lets the lane take out hold
# buffers that its slowest copy pays for at SS, and the top adds hold
# buffers in front of the copies whose own share at FF is shorter.
source /opt/signoff/sdc.tcl
set dfe [at_mean_arrival dfe_clk]

# ---- Samples in, west edge ----
set din [get_ports {din_valid din_slot* din_data*}]
set_input_delay {*}$dfe -max 770 $din
set_input_delay {*}$dfe -min 40  $din

# ---- Observation return, south edge ----
set obs [get_ports {obs_valid obs_slot* obs_data*}]
set_input_delay {*}$dfe -max 770 $obs
set_input_delay {*}$dfe -min 0   $obs

# ---- Samples out, east edge ----
set dout [get_ports {dout_valid dout_slot* dout_data*}]
set_output_delay {*}$dfe -max 810 $dout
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
set_input_delay {*}$dfe -max 640 [get_ports dfe_rst_n]
set_input_delay {*}$dfe -min 0   [get_ports dfe_rst_n]

# ---- Scan, north edge ----
# In functional mode the scan ports take the budget of the other ports from
# the top, which keeps them timed in the flow while scan_en is released.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$dfe -max 400 $scan_inputs
set_input_delay {*}$dfe -min 0   $scan_inputs

set_output_delay {*}$dfe -max 400 [get_ports scan_out*]
set_output_delay {*}$dfe -min 0   [get_ports scan_out*]
