# ============================================================================
# abstract.tcl : LEF and Liberty views of a hardened level
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

# The hand-off names its own database, parasitics and folder.
set view_db   [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/$::env(VIEW_STAGE).odb"}]
set spef      [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$build_dir/$::env(VIEW_STAGE).spef"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]

# ---- LEF ----
# With no corner named, the session writes the LEF abstract.
if {![info exists ::env(CORNER)]} {
  read_kit SS
  read_db $view_db
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  exit
}

# ---- Liberty ----
# One corner a session, so that each view has that corner's clock-to-output.
# The SDC is read without its driving cell, because write_timing_model would
# add the driver's delay to every arc, and scan_en is left free so that the
# view keeps the scan arcs. write_view (flow/settings.tcl) gives the data
# inputs their setup at the views' slew limit and their hold at no slew.
#
# A level with a clock tree is written with propagated clocks, so that its
# arcs carry the tree's insertion delay. A routed level is read with its
# extracted SPEF, ahead of the SDC and again after it, as the final report
# reads it.
read_kit $::env(CORNER)
read_db $view_db
if {[file exists $spef]} {
  read_spef $spef
}
set ::txeq_view_sdc 1
set ::clock_tree_built [expr {$::env(VIEW_STAGE) in {cts route final}}]
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
write_view $views_dir/${level}_$::env(CORNER).lib
