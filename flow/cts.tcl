# ============================================================================
# cts.tcl : clock tree and timing repair of one level
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
read_kit {SS FF}
read_db $build_dir/place.odb
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

# Shift paths are repaired with the functional ones, as in placement.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

foreach pattern [concat $dont_use *_ASAP7_75t_SL] {
  set_dont_use [get_lib_cells */$pattern]
}
set_routing_layers -signal $min_layer-$::env(MAX_LAYER) -clock $min_clock_layer-$::env(MAX_LAYER)

set block [ord::get_db_block]

# ---- Clock wires ----
# The platform estimates clock wires at M2-like resistance. The tree is
# routed on M4 to M6, so it is estimated on M5.
set_wire_rc -clock -layer M5

# ---- SRAM clock pins ----
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off the net here and
# hung on the nearest register leaf after the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_pins [list $pin [$pin getNet]]
  $pin disconnect
}

# ---- Tree ----
set clock_buffer BUFx12_ASAP7_75t_[dict get $vt_lef_tag [lindex $vt_names 0]]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable
repair_clock_nets

# Only register leaves of the free tree qualify. The tree builder puts the
# clock gates on a shallower tree of their own, and gated leaves stop.
foreach entry $sram_pins {
  lassign $entry pin root_net
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set best ""
  set best_distance inf
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set driver_inst [$driver getInst]
    set driver_name [$driver_inst getName]
    if {![string match clkbuf_leaf_* $driver_name]} continue
    if {![string match *_[$root_net getName] $driver_name] &&
        ![string match *_[$root_net getName]_regs $driver_name]} continue
    set register_leaf 0
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set register_leaf 1
        break
      }
    }
    if {!$register_leaf} continue
    lassign [$driver_inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 9 "no register leaf for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts "[[$pin getInst] getName]/clk on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# ---- Propagated clocks ----
# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

set before_setup [worst_slack -max]
set before_hold  [worst_slack -min]
puts "before repair: setup WNS $before_setup, hold WNS $before_hold"

# ---- Timing repair ----
# SLVT is admitted for repair from here on. Hold gets 6 ps beyond the SDC, because the
# top times the lane flat and hold inside a block reads 4 to 6 ps worse
# there.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}

# Input hold is repaired against 15 ps more than the constraints give. Once
# the tree is extracted, the flops behind the input ports are clocked up to
# 10 ps later than the placement estimate shows.
set_input_delay {*}[at_mean_arrival dfe_clk] -min -15 [all_inputs -no_clocks]

# The SRAM inputs are repaired against 20 ps more hold uncertainty than the
# constraints give (28 ps in place of 8). Their clock pins are joined to a
# leaf after the tree, and routing that leaf took up to 14 ps from the
# placement estimate of the wd_in paths.
set sram_clock_pins {}
foreach entry $sram_pins {
  lappend sram_clock_pins [[[lindex $entry 0] getInst] getName]/clk
}
set_clock_uncertainty -hold 28 [get_pins $sram_clock_pins]
repair_timing -setup -hold -hold_margin 6 -max_utilization 70 -verbose
detailed_placement

# Legalization moves the hold buffers and takes a few ps back, so hold is
# repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -hold -hold_margin 6 -max_utilization 70 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
write_db $build_dir/cts.odb

# ---- Reports ----
estimate_parasitics -placement
file delete $build_dir/cts_skew.rpt
foreach corner {SS FF} {
  report_clock_skew -setup -scenes $corner >> $build_dir/cts_skew.rpt
  report_clock_skew -hold -scenes $corner >> $build_dir/cts_skew.rpt
  report_clock_latency -scenes $corner >> $build_dir/cts_skew.rpt
  report_checks -corner $corner -path_delay max -group_path_count 5 \
    -format full_clock_expanded > $build_dir/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 \
    -format full_clock_expanded > $build_dir/cts_hold_$corner.rpt
}

set dbu   [$block getDbUnitsPerMicron]
set used  0.0
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set figures [open $build_dir/cts.txt w]
puts $figures [format "cells           %d" $cells]
puts $figures [format "slvt_pct        %.1f" [expr {100.0 * $slvt / $cells}]]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * $used / [core_area_um2]}]]
foreach corner {SS FF} {
  puts $figures [format "setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]]
  puts $figures [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
  puts $figures [format "hold_wns_%s_ps  %.1f" $corner [worst_slack -corner $corner -min]]
  puts $figures [format "hold_tns_%s_ps  %.1f" $corner [total_negative_slack -corner $corner -min]]
}
close $figures
