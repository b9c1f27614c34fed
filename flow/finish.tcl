# ============================================================================
# finish.tcl : fill, final database, netlist and DEF of one level
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
read_kit {SS FF}
read_db $build_dir/route.odb

# ---- Fill ----
# Plain fillers only. Decap cells placed after routing can break spacing
# to the wires above them. Each gap takes the filler of its neighbours'
# Vt, so every flavour is offered.
set fillers {}
foreach vt [concat $vt_names $repair_vt] {
  set tag [dict get $vt_lef_tag $vt]
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies routed

# ---- Outputs ----
# The DEF and the database are written ahead of extraction, which drops
# the router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ---- Timing on extracted parasitics ----
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}

foreach corner {SS FF} {
  report_checks -corner $corner -path_delay max -group_path_count 5 \
    -format full_clock_expanded > $build_dir/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 \
    -format full_clock_expanded > $build_dir/final_hold_$corner.rpt
}
file delete $build_dir/final_skew.rpt
foreach corner {SS FF} {
  report_clock_skew -setup -scenes $corner >> $build_dir/final_skew.rpt
  report_clock_skew -hold -scenes $corner  >> $build_dir/final_skew.rpt
  report_clock_latency -scenes $corner     >> $build_dir/final_skew.rpt
}

set figures [open $build_dir/final.txt w]
foreach corner {SS FF} {
  puts $figures [format "setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]]
  puts $figures [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
  puts $figures [format "hold_wns_%s_ps  %.1f" $corner [worst_slack -corner $corner -min]]
  puts $figures [format "hold_tns_%s_ps  %.1f" $corner [total_negative_slack -corner $corner -min]]
}
close $figures
