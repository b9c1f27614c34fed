# ============================================================================
# views.tcl : LEF and Liberty views of a revision B level
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
set eco_dir   $::env(ECO_DIR)
set views_dir $eco_dir/views
file mkdir $views_dir

# ---- LEF ----
if {![info exists ::env(CORNER)]} {
  read_kit SS
  read_db $eco_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  exit
}

# ---- Liberty ----
# Written as revision A's views are: one corner a session, the SDC without
# its driving cell, scan_en free, the extracted SPEF read ahead of the
# SDC and again after it, and write_view's setup at the slew limit and hold
# at no slew.
read_kit $::env(CORNER)
read_db $eco_dir/final.odb
read_spef $eco_dir/final.spef
set ::txeq_view_sdc 1
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC_FUNC)
unset_case_analysis [get_ports scan_en]
read_spef $eco_dir/final.spef
write_view $views_dir/${level}_$::env(CORNER).lib
