# ============================================================================
# txeq_lane_shift.sdc : lane partition constraints, scan shift, revision B
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty files.

# ---- Clock ----
create_clock -name dfe_clk -period 10000 [get_ports dfe_clk]
set_clock_uncertainty -setup 30 [get_clocks dfe_clk]
set_clock_uncertainty -hold  8  [get_clocks dfe_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Test mode ----
# Shift mode: every scan flop takes its scan input, and the clock gates are
# held open through their test enable.
set_case_analysis 1 [get_ports scan_en]

# ---- Drivers and loads ----
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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
source /opt/signoff/sdc.tcl
set dfe [at_mean_arrival dfe_clk]

# The din minimum of functional mode holds in shift too, since the scan
# flops' D pins are hold-checked whatever scan_en is.
set din [get_ports {din_valid din_slot* din_data*}]
set_input_delay {*}$dfe -max 2000 $din
set_input_delay {*}$dfe -min 40   $din

set inputs [delete_from_list [all_inputs] [concat [get_ports dfe_clk] $din]]
set_input_delay {*}$dfe -max 2000 $inputs
set_input_delay {*}$dfe -min 0    $inputs

set_output_delay {*}$dfe -max 2000 [all_outputs]
set_output_delay {*}$dfe -min 0    [all_outputs]
