# ============================================================================
# handoff_arcs.tcl : clock tree arcs of a revision B Liberty view
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)
set view   $::env(HANDOFF_DIR)/${level}_$corner.lib
set spef   $::env(HANDOFF_DIR)/${level}_$corner.spef
set report $::env(ARCS_REPORT)
foreach file [list $view $spef {*}$block_libs($corner)] {
  if {![file exists $file]} {
    utl::error FLW 30 "handoff_arcs: $file is missing"
  }
}

# ---- Liberty text ----
# The four values of a clock pin's two clock tree arcs, as
# {min_rise min_fall max_rise max_fall}, and where they stand in the text.
proc arc_values {text pin} {
  if {![regexp -indices [string map [list PIN $pin] {\n    pin\("PIN"\) \{}] $text start]} {
    return {}
  }
  set from [lindex $start 1]
  set to [string first "\n    pin(" $text $from]
  if {$to < 0} {
    set to [string length $text]
  }
  set values {}
  set places {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"}]
    if {![regexp -indices -start $from $pattern $text -> rise fall] || [lindex $fall 1] > $to} {
      return {}
    }
    foreach place [list $rise $fall] {
      lappend values [string range $text {*}$place]
      lappend places $place
    }
  }
  return [list $values $places]
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# ---- Hard blocks ----
# The lanes' own arcs, from the lane views that this session reads.
set internal {}
foreach lib $block_libs($corner) {
  set text [read_text $lib]
  if {![regexp {cell \("([^"]+)"\)} $text -> cell]} {
    utl::error FLW 31 "handoff_arcs: $lib has no cell"
  }
  set found [arc_values $text dfe_clk]
  if {![llength $found]} {
    utl::error FLW 32 "handoff_arcs: $lib has no clock tree arcs on dfe_clk"
  }
  dict set internal $cell [lindex $found 0]
}

# ---- Session ----
# The view's own session (flow/abstract.tcl), from the hand-off's database,
# parasitics and lane views.
read_kit $corner
read_db $::env(HANDOFF_DB)
read_spef $spef
set ::txeq_view_sdc 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
read_spef $spef

# write_timing_model writes every arc of the view at nominal delay, so the
# sinks are timed here without the SDC's derates.
unset_timing_derate
report_checks -format end > /dev/null

# ---- Sinks ----
# write_timing_model picks the latest and the earliest sink with a lane's
# own clock tree arc added to its pin, and then writes that lane pin's
# arrival without it, so a lane that holds the latest or earliest sink
# leaves its pin arrival in the view. Each clock's arcs are therefore
# written again here from every register and SRAM clock pin, a lane pin
# counting with the lane's own arc of the same edge and side.
set text [read_text $view]
set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set found [arc_values $text $name]
  if {![llength $found]} continue
  lassign $found before places
  foreach edge {rise fall} {
    set edge_time($edge) [sta::time_sta_ui [[sta::find_clock $name] time $edge]]
  }

  set sinks [all_registers -clock $clock -clock_pins]
  if {![llength $sinks]} {
    utl::error FLW 33 "handoff_arcs: no register on $name"
  }
  set best {}
  foreach pin $sinks {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    foreach {side edge index} {min rise 0 min fall 1 max rise 2 max fall 3} {
      set arrival [get_property $pin arrival_${side}_$edge]
      if {abs($arrival) > 1e6} {
        utl::error FLW 34 "handoff_arcs: no clock arrival at [get_full_name $pin]"
      }
      set latency [expr {$arrival - $edge_time($edge)}]
      set inside 0.0
      if {[dict exists $internal $cell]} {
        set inside [lindex [dict get $internal $cell] $index]
      }
      set total [expr {$latency + $inside}]
      if {![dict exists $best $index] ||
          ($side eq "min" && $total < [lindex [dict get $best $index] 0]) ||
          ($side eq "max" && $total > [lindex [dict get $best $index] 0])} {
        dict set best $index [list $total [get_full_name $pin] $latency $inside]
      }
    }
  }

  # Replaced from the end of the text, so that earlier places stay valid. A
  # value within 0.01 ps of the one written is kept, since the edge time
  # taken from seconds leaves a few 1e-5 ps.
  set order [lsort -integer -decreasing -index 1 [lmap index {0 1 2 3} {
    list $index [lindex $places $index 0]
  }]]
  foreach entry $order {
    set index [lindex $entry 0]
    set total [lindex [dict get $best $index] 0]
    if {abs($total - [lindex $before $index]) >= 0.01} {
      set text [string replace $text {*}[lindex $places $index] [format %.5f $total]]
    }
  }
  foreach {arc edge index} {min_clock_tree_path rise 0 min_clock_tree_path fall 1
                            max_clock_tree_path rise 2 max_clock_tree_path fall 3} {
    lassign [dict get $best $index] total pin latency inside
    lappend lines [format "%-8s %-20s %-5s %8.1f %8.1f  %s %.1f + %.1f" $name $arc $edge \
      [lindex $before $index] $total $pin $latency $inside]
  }
}
if {![llength $lines]} {
  utl::error FLW 35 "handoff_arcs: $view has no clock tree arcs"
}

# ---- Output ----
set handle [open $view.arcs w]
puts -nonewline $handle $text
close $handle
file rename -force $view.arcs $view

set handle [open $report w]
puts $handle "# Clock tree arcs of $view, ps at nominal delay from an ideal edge at the pin"
puts $handle "# written by flow/handoff_arcs.tcl; sink: pin arrival + the block's own arc"
puts $handle [format "%-8s %-20s %-5s %8s %8s  %s" clock arc edge before after sink]
foreach line $lines {
  puts $handle $line
  puts "handoff_arcs: $line"
}
close $handle
