# ============================================================================
# finish.tcl : fill, final database, netlist, DEF and SPEF of one level
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

# ---- Timing on extracted parasitics ----
# Each mode and corner is timed in a session of its own, from the committed
# SDC alone. The SPEF is read ahead of the SDC, so that the register chosen
# by at_mean_arrival is the one nearest the mean of that corner's extracted
# tree, and again after it, since a set_load after the first read is not
# seen until then. With two corners in one session and the SDC read first,
# the port budgets counted from another register and setup at SS read
# 5.2 ps better than sign-off.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set mode   $::env(MODE)

  # OpenSTA passes no edge through a clock gate whose SE is held at 1, so
  # the gated flops would be left untimed in shift. The shift sessions read
  # copies of the flop libraries, in the build folder, without the clock
  # gates' condition on their clock arc.
  if {$mode eq "shift"} {
    file mkdir $build_dir/liberty
    set liberty($corner) [lmap library $liberty($corner) {
      if {![string match *_SEQ_* $library]} {
        set library
      } else {
        set source [open $library]
        set text [read $source]
        close $source
        regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text
        set copy $build_dir/liberty/[file tail $library]
        set target [open $copy w]
        puts -nonewline $target $text
        close $target
        set copy
      }
    }]
  }

  read_kit $corner
  read_db $build_dir/final.odb
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1
  read_constraints $::env(SDC_[string toupper $mode])
  read_spef $build_dir/final.spef

  set tag ${mode}_$corner
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $build_dir/final_setup_$tag.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $build_dir/final_hold_$tag.rpt

  # Clock arrival at the flops, midway between early and late, and at the
  # SRAM clock pins.
  set arrivals {}
  set sram_arrivals {}
  foreach pin [all_registers -clock_pins] {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {abs($late) > 1e6 || abs($early) > 1e6} continue
    set arrival [expr {($late + $early) / 2.0}]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend sram_arrivals [format %.1f $arrival]
    } else {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set figures [open $build_dir/final_$tag.txt w]
  puts $figures [format "setup_wns_%s_ps      %.1f" $tag [worst_slack -max]]
  puts $figures [format "setup_tns_%s_ps      %.1f" $tag [total_negative_slack -max]]
  puts $figures [format "hold_wns_%s_ps       %.1f" $tag [worst_slack -min]]
  puts $figures [format "hold_tns_%s_ps       %.1f" $tag [total_negative_slack -min]]
  puts $figures [format "clock_min_%s_ps      %.1f" $tag [tcl::mathfunc::min {*}$arrivals]]
  puts $figures [format "clock_mean_%s_ps     %.1f" $tag $mean]
  puts $figures [format "clock_max_%s_ps      %.1f" $tag [tcl::mathfunc::max {*}$arrivals]]
  puts $figures [format "clock_skew_%s_ps     %.1f" $tag \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  puts $figures [format "sram_clock_%s_ps     %s" $tag [join $sram_arrivals " "]]

  # Revision B takes 30.83 ps from every dfe_clk path, so the endpoints
  # under that slack at SS, and the cells on their worst paths, are the
  # ECO's work.
  if {$tag eq "func_SS"} {
    set short [find_timing_paths -path_delay max -slack_max 30.83 -group_path_count 100000 -endpoint_path_count 1]
    set cells {}
    foreach path_end $short {
      foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port]} {
          dict set cells [get_full_name [$pin instance]] 1
        }
      }
    }
    puts $figures [format "revb_endpoints       %d" [llength $short]]
    puts $figures [format "revb_path_cells      %d" [dict size $cells]]
    set listing [open $build_dir/final_revb_cells.txt w]
    puts $listing [join [lsort [dict keys $cells]] \n]
    close $listing
  }
  close $figures
  exit
}

read_kit SS
if {[info exists ::env(FINISH_IN)]} {
  read_db $build_dir/$::env(FINISH_IN).odb
} else {
  read_db $build_dir/route.odb
}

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

# ---- Extraction ----
# The database keeps the via resistance that setRC.tcl gives (17.2 ohm a
# cut on V1 to V3), which is the one sign-off extracts with.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# ---- Reports ----
set summary {}
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set ::env(MODE)   $mode
    set ::env(CORNER) $corner
    exec openroad -no_init -exit -threads $threads flow/finish.tcl >@ stdout 2>@ stderr
    set part [open $build_dir/final_${mode}_$corner.txt]
    append summary [read $part]
    close $part
  }
}
unset ::env(MODE) ::env(CORNER)
set figures [open $build_dir/final.txt w]
puts -nonewline $figures $summary
close $figures
puts $summary
