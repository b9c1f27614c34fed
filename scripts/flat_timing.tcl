# ============================================================================
# flat_timing.tcl : flat timing of a level and its lanes in sta
# ============================================================================

source flow/settings.tcl
suppress_msg 1212 198

set mode   $::env(MODE)
set corner $::env(CORNER)
set views_dir [expr {[info exists ::env(FLAT_VIEWS)] ? $::env(FLAT_VIEWS) : "build/checks"}]
set out_dir $views_dir/$level
file mkdir $out_dir
set signoff_corner [dict get {SS slow FF fast TT typical} $corner]

# ---- Views ----
# Extracted views win: the flow's hand-off netlist and SPEF, else those of
# the last signoff run. A placed level falls back to its netlist with a SPEF
# of estimated wires (flat_views.tcl). FLAT_VIEWS names another folder of
# estimated views and leaves the extracted ones out.
proc views {name} {
  global corner signoff_corner views_dir
  set candidates [list \
      build/$name/final.v build/$name/final_$corner.spef extracted \
      build/signoff/$name/layout/final.v build/signoff/$name/parasitics/$signoff_corner.spef extracted]
  if {[info exists ::env(FLAT_VIEWS)]} {
    set candidates {}
  }
  lappend candidates $views_dir/$name/flat.v $views_dir/$name/flat_estimate.spef estimated
  foreach {netlist spef kind} $candidates {
    if {[file exists $netlist] && [file exists $spef]} {
      set stage final
      if {$kind eq "estimated"} {
        set source [open $views_dir/$name/flat_source.txt]
        set stage [file rootname [file tail [string trim [read $source]]]]
        close $source
      }
      return [list $netlist $spef $kind $stage]
    }
  }
  puts "FLAT FAIL $name $mode $corner: no netlist with parasitics"
  exit 1
}

set levels [expr {$level eq "txeq_top" ? {txeq_lane txeq_top} : {txeq_lane}}]
set estimated 0
set untimed_tree 0
foreach name $levels {
  set view($name) [views $name]
  lassign $view($name) netlist spef kind stage
  puts "view $name: $netlist, $spef ($kind, $stage)"
  if {$kind eq "estimated"} {
    set estimated 1
  }
  if {$stage ni {cts route final}} {
    set untimed_tree 1
  }
}

# ---- Libraries ----
set libs $liberty($corner)
foreach name $levels {
  foreach macro $macros($name) {
    lappend libs $lib_dir/$macro.lib
  }
}
foreach lib $libs {
  read_liberty $lib
}

# ---- Netlists and parasitics ----
# Each lane copy gets the lane's own SPEF under its instance path.
foreach name $levels {
  read_verilog [lindex $view($name) 0]
}
link_design $level

if {$level eq "txeq_top"} {
  read_spef [lindex $view(txeq_top) 1]
  set lanes [get_cells -filter "ref_name == txeq_lane" *]
  if {[llength $lanes] != 4} {
    puts "FLAT FAIL $level $mode $corner: [llength $lanes] lane instances"
    exit 1
  }
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] [lindex $view(txeq_lane) 1]
  }
} else {
  read_spef [lindex $view(txeq_lane) 1]
}

# ---- Constraints ----
# Clocks stay ideal until every level has its tree.
if {!$untimed_tree} {
  set ::clock_tree_built 1
}
read_sdc flow/sdc/${level}_$mode.sdc

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated flop unclocked in shift. The scan flops' SE pins take
# the constant instead, and the gates' SE follows scan_en as data.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# ---- Checks ----
set faults 0

with_output_to_variable setup_text { check_setup -verbose }
if {[string trim $setup_text] ne ""} {
  set handle [open $out_dir/flat_${mode}_${corner}_check_setup.txt w]
  puts $handle $setup_text
  close $handle
  puts [join [lrange [split $setup_text "\n"] 0 9] "\n"]
  puts "MISS check_setup is not clean"
  incr faults
}

# Drivers without a load, such as unused SRAM outputs, need no parasitics.
# A partly annotated driver counts as well. Its loads are the lines indented
# further, which are skipped.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loose {}
set partial 0
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially unannotated*" $line]} {
    set partial 1
  }
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  if {$partial} {
    lappend loose $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend loose $name
    continue
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  puts "MISS [llength $loose] loaded nets without parasitics, first [lrange $loose 0 3]"
  incr faults
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
set tns   [total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/flat_${mode}_${corner}_hold.rpt

puts [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]
if {$setup < 0} {
  puts [format "MISS setup slack %.1f ps" $setup]
  incr faults
}
if {$hold < 0} {
  puts [format "MISS hold slack %.1f ps" $hold]
  incr faults
}

# ---- Verdict ----
if {$estimated} {
  puts "note: wires are placement estimates, not extracted parasitics"
}
if {$untimed_tree} {
  puts "note: no clock tree yet, so clocks are ideal"
}
if {$faults} {
  puts "FLAT FAIL $level $mode $corner: $faults misses"
  exit 1
}
puts "FLAT PASS $level $mode $corner"
