# ============================================================================
# txeq_top_func.sdc : top level constraints, functional mode, revision B
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty files.

# ---- Clocks ----
# 1,013.76 MHz, rounded down to the femtosecond so that it never exceeds
# the specification's period.
create_clock -name dfe_clk -period 986.426 [get_ports dfe_clk]
set_clock_uncertainty -setup 30 [get_clocks dfe_clk]
set_clock_uncertainty -hold  8  [get_clocks dfe_clk]

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Test mode ----
# Scan shift is off in functional timing. The flow releases scan_en when it
# repairs hold, so that shift paths are repaired too.
set_case_analysis 0 [get_ports scan_en]

# ---- Drivers and loads ----
# The timing views for hand-off are written without the driver, because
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

# The SRAMs have typical views only.
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---- Port budgets ----
source /opt/signoff/sdc.tcl
set dfe [at_mean_arrival dfe_clk]
set hclk [at_mean_arrival hclk]

# ---- Samples in, west edge ----
set din [get_ports {din_valid* din_slot* din_data*}]
set_input_delay {*}$dfe -max 420 $din
set_input_delay {*}$dfe -min 0   $din

# ---- Observation return, south edge ----
set obs [get_ports {obs_valid* obs_slot* obs_data*}]
set_input_delay {*}$dfe -max 520 $obs
set_input_delay {*}$dfe -min 0   $obs

# ---- Samples out, east edge of the lower leg ----
set dout [get_ports {dout_valid* dout_slot* dout_data*}]
set_output_delay {*}$dfe -max 450 $dout
set_output_delay {*}$dfe -min 0   $dout

# ---- Register interface, south edge ----
# ahb_hresetn is released on an hclk edge and is timed as an hclk input.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite
                           ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$hclk -max 1800 $ahb_inputs
set_input_delay {*}$hclk -min 0    $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_output_delay {*}$hclk -max 1800 $ahb_outputs
set_output_delay {*}$hclk -min 0    $ahb_outputs

# ---- Scan, south edge ----
# Chains 0 to 7 run on dfe_clk and chain 8 on hclk. In functional mode the
# scan ports get a short budget, which keeps them timed in the flow while
# scan_en is released.
set dfe_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$dfe -max 400 $dfe_scan_inputs
set_input_delay {*}$dfe -min 0    $dfe_scan_inputs
set_input_delay {*}$hclk -max 400 [get_ports {scan_in[8]}]
set_input_delay {*}$hclk -min 0    [get_ports {scan_in[8]}]

set dfe_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                 scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$dfe -max 400 $dfe_scan_outputs
set_output_delay {*}$dfe -min 0    $dfe_scan_outputs
set_output_delay {*}$hclk -max 400 [get_ports {scan_out[8]}]
set_output_delay {*}$hclk -min 0    [get_ports {scan_out[8]}]

# ---- Reset of the dfe_clk domain ----
set_input_delay {*}$dfe 0 [get_ports dfe_rst_n]

# dfe_rst_n is asserted asynchronously into the reset synchronizer and
# nowhere else, so its delay is bounded to one dfe_clk period.
set_max_delay -ignore_clock_latency 986.426 -from [get_ports dfe_rst_n]
# The synchronizer times the release, so the asynchronous pin needs no hold check.
set_false_path -hold -from [get_ports dfe_rst_n]

# ---- Crossings between hclk and dfe_clk ----
# Requests pass two-flop synchronizers, and the data beside them is held
# until the handshake ends. The delay is bounded to one dfe_clk period, so
# that a held word settles before the synchronized request takes it.
set_max_delay -ignore_clock_latency 986.426 -from [get_clocks hclk] -to [get_clocks dfe_clk]
# Both clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks dfe_clk]

# Acknowledges, read data and the interrupt toward hclk, bounded alike.
set_max_delay -ignore_clock_latency 986.426 -from [get_clocks dfe_clk] -to [get_clocks hclk]
# Asynchronous clocks, so no hold check, as above.
set_false_path -hold -from [get_clocks dfe_clk] -to [get_clocks hclk]
