# ============================================================================
# route.tcl : global and detailed routing of one level
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
read_kit {SS FF}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set_routing_layers -signal $min_layer-$::env(MAX_LAYER) -clock $min_clock_layer-$::env(MAX_LAYER)
set block [ord::get_db_block]

# ---- Global route ----
# The router may take up to 100 rounds of rip-up to clear its overflow. It
# stops as soon as none is left, so a level that clears within 30 routes as
# before. At the top with the solver's centre-tap fix, 30 left 3 overflows
# on M4 and M6 above u_lane2 at (301, 108) um, and 35 cleared them (run 016).
set_global_routing_layer_adjustment $min_layer-$::env(MAX_LAYER) $route_adjustment
utl::teeStringBegin
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/route_congestion.rpt {*}$global_route_args
set routing [utl::teeStringEnd]
set usage    unknown
set overflow unknown
regexp -line {^Total\s+\d+\s+\d+\s+(\S+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routing -> usage overflow

estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts [format "global route %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# ---- Repair on routed estimates ----
# Input hold keeps the margin of the clock tree stage. A level that repairs
# on its extracted routes instead (ROUTE_REPAIR = postroute) skips this
# step. At the top, every buffer that repair_design inserts here makes the
# estimator reroute its nets and scan the whole routing grid for overflow
# (GlobalRouter::updateDirtyRoutes), and the repair made no progress in
# 20 minutes, with or without incremental routing.
if {!([info exists ::env(ROUTE_REPAIR)] && $::env(ROUTE_REPAIR) eq "postroute")} {
  lower_input_hold
  global_route -start_incremental
  repair_design {*}$repair_design_args
  repair_timing -setup -hold -setup_margin [dict get $margin setup] -hold_margin [dict get $margin hold] \
    -max_utilization 70 -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt
  global_connect
}

estimate_parasitics -global_routing
set global_figures {}
foreach corner {SS FF} {
  lappend global_figures \
    [format "grt_setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]] \
    [format "grt_hold_wns_%s_ps  %.1f" $corner [worst_slack -corner $corner -min]]
}

# ---- Antennas ----
# The ASAP7 technology LEF has no antenna rules, so both steps are expected
# to find nothing.
repair_antennas
check_antennas

# ---- Detailed route ----
utl::teeStringBegin
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set drt_log [utl::teeStringEnd]
set violations unknown
foreach line [split $drt_log \n] {
  regexp {Number of violations = (\d+)} $line -> violations
}
write_db $build_dir/route.odb

# ---- Figures ----
set figures [open $build_dir/route.txt w]
puts $figures [format "grt_usage_pct       %s" $usage]
puts $figures [format "grt_overflow        %s" $overflow]
foreach line $global_figures {
  puts $figures $line
}
puts $figures [format "drt_violations      %s" $violations]
close $figures
