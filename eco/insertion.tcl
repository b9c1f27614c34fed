# ============================================================================
# insertion.tcl : clock insertion delay of the top's revision B at one corner
# ============================================================================
#
# The integration notes give each level's clock insertion delay at each
# corner. One session a corner, as sign-off times: the last round's
# database and that corner's extraction, the lane's revision B views and
# the functional SDC, the SPEF read ahead of the SDC and again after it.
# The session writes, for each clock, the late rising arrival at the top's
# own registers (lanes and SRAMs left out), and the arrival at each lane's
# dfe_clk pin and SRAM clock pin; and, from the lane's final report, the
# lane's own mean flop arrival from its pin. A missing input, clock or
# register stops the session with an error.

source flow/settings.tcl
set_thread_count $threads

set corner    $::env(CORNER)
set odb       $::env(INSERTION_ODB)
set spef      $::env(INSERTION_SPEF)
set out       $::env(INSERTION_OUT)
set lane_views $::env(LANE_VIEWS)
set lane_report $::env(LANE_REPORT)

set macro_lefs [lmap lef $macro_lefs {string map [list build/txeq_lane/views $lane_views] $lef}]
set block_libs($corner) [list $lane_views/txeq_lane_$corner.lib]
foreach file [list $odb $spef $lane_report {*}$block_libs($corner)] {
  if {![file exists $file]} {
    utl::error ECO 40 "insertion: $file is missing"
  }
}

read_kit $corner
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC_FUNC)
read_spef $spef

proc late_ps {pin} {
  set late [get_property $pin arrival_max_rise]
  if {abs($late) > 1e6} {
    utl::error ECO 41 "insertion: no clock arrival at [get_full_name $pin]"
  }
  return $late
}

set handle [open $lane_report]
set text [read $handle]
close $handle
if {![regexp -line "^clock_mean_func_${corner}_ps\\s+(\\S+)" $text -> lane_mean]} {
  utl::error ECO 42 "insertion: $lane_report has no clock_mean_func_${corner}_ps"
}

set figures [open $out w]
puts $figures "# Clock insertion delay of txeq_top revision B at $corner, ps, late rising arrival"
puts $figures "# database $odb, parasitics $spef"
foreach clock {dfe_clk hclk} {
  set top {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "txeq_lane"} {
      dict set lanes [get_full_name [get_cells -of_objects $pin]] [late_ps $pin]
    } elseif {$ref in $macros($level)} {
      dict set srams [get_full_name $pin] [late_ps $pin]
    } else {
      lappend top [late_ps $pin]
    }
  }
  if {[llength $top] == 0} {
    utl::error ECO 43 "insertion: no top register on $clock"
  }
  puts $figures [format "%s_top_registers %d" $clock [llength $top]]
  puts $figures [format "%s_top_min %.1f" $clock [tcl::mathfunc::min {*}$top]]
  puts $figures [format "%s_top_mean %.1f" $clock [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]]
  puts $figures [format "%s_top_max %.1f" $clock [tcl::mathfunc::max {*}$top]]
}
if {![info exists lanes] || [dict size $lanes] != 4} {
  utl::error ECO 44 "insertion: expected four lane clock pins on dfe_clk"
}
puts $figures [format "lane_mean_flop_from_pin %.1f" $lane_mean]
foreach lane [lsort [dict keys $lanes]] {
  set pin [dict get $lanes $lane]
  puts $figures [format "%s_pin %.1f" $lane $pin]
  puts $figures [format "%s_flops %.1f" $lane [expr {$pin + $lane_mean}]]
}
foreach sram [lsort [dict keys $srams]] {
  puts $figures [format "sram %s %.1f" $sram [dict get $srams $sram]]
}
close $figures
puts "insertion: wrote $out"
