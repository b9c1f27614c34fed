# ============================================================================
# handoff.tcl : netlist, parasitics and constraints of a routed level
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
set database $::env(HANDOFF_DB)
set out_dir  $::env(HANDOFF_DIR)

# ---- Netlist and DEF ----
# The DEF is only the input of the stream-out.
if {$::env(HANDOFF_STEP) eq "netlist"} {
  read_db $database
  write_verilog $out_dir/$level.v
  file mkdir $out_dir/work
  write_def $out_dir/work/final.def
  exit
}

# ---- Parasitics ----
# Extracted as the finishing stage does, with the via resistance of
# setRC.tcl. The kit has one set of extraction rules, so every corner gets
# the same RC and its own file.
if {$::env(HANDOFF_STEP) eq "spef"} {
  set corner $::env(CORNER)
  read_kit $corner
  read_db $database
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/${level}_$corner.spef
  exit
}

# ---- Constraints ----
# Each mode's SDC is written as the timer holds it, with the port budgets
# tied to the register that at_mean_arrival picks with all three corners
# loaded. The committed SDC sources the sign-off command's procedures,
# which the chip's tools do not have.
if {$::env(HANDOFF_STEP) eq "sdc"} {
  set mode $::env(MODE)
  set corners {SS TT FF}
  read_kit $corners
  read_db $database
  foreach corner $corners {
    read_spef -corner $corner $out_dir/${level}_$corner.spef
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC_[string toupper $mode])
  foreach corner $corners {
    read_spef -corner $corner $out_dir/${level}_$corner.spef
  }
  write_sdc -no_timestamp $out_dir/${level}_$mode.sdc
  exit
}

utl::error FLW 20 "unknown hand-off step $::env(HANDOFF_STEP)"
