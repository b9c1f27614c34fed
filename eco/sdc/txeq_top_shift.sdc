# ============================================================================
# txeq_top_shift.sdc : top level constraints, scan shift, revision B
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty files.

# ---- Clocks ----
create_clock -name dfe_clk -period 10000 [get_ports dfe_clk]
set_clock_uncertainty -setup 30 [get_clocks dfe_clk]
set_clock_uncertainty -hold  8  [get_clocks dfe_clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks hclk]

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

# The SRAMs have typical views only.
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---- Port budgets ----
source /opt/signoff/sdc.tcl
set dfe [at_mean_arrival dfe_clk]
set hclk [at_mean_arrival hclk]

# ---- Functional ports ----
# Inputs and outputs of each clock take the shift budget.
set dfe_inputs [get_ports {din_* obs_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                           scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$dfe -max 2000 $dfe_inputs
set_input_delay {*}$dfe -min 0    $dfe_inputs

set hclk_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize*
                            ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in[8]}]
set_input_delay {*}$hclk -max 2000 $hclk_inputs
set_input_delay {*}$hclk -min 0    $hclk_inputs

set dfe_outputs [get_ports {dout_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                            scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$dfe -max 2000 $dfe_outputs
set_output_delay {*}$dfe -min 0    $dfe_outputs

set hclk_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq scan_out[8]}]
set_output_delay {*}$hclk -max 2000 $hclk_outputs
set_output_delay {*}$hclk -min 0    $hclk_outputs

# ---- Reset of the dfe_clk domain ----
# The reset is asynchronous, so it takes no share of the shift budget: its
# bound below is the whole of its timing, as in functional mode.
set_input_delay {*}$dfe 0 [get_ports dfe_rst_n]

# dfe_rst_n is asserted asynchronously into the reset synchronizer and
# nowhere else, so its delay is bounded to one dfe_clk period of
# functional mode.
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
