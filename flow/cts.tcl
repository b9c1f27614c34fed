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

# ---- SRAM and lane clock pins ----
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off the net here and
# hung on the register tree after it is built.
#
# The lanes are taken off as well. The tree builder reads a lane's
# insertion delay from the max_clock_tree_path arc of its view, but it puts
# the lanes on one macro tree with the clock gates and then delays the whole
# register tree to meet them (top flops at 755 ps at SS, 261 ps of skew).
# The lanes get a trunk of their own instead, balanced below.
set sram_pins {}
set lane_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $macros($level)} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [$pin getNet]]
    $pin disconnect
  } elseif {$master_name eq "txeq_lane"} {
    set pin [$inst findITerm dfe_clk]
    lappend lane_pins $pin
    $pin disconnect
  }
}

# ---- Tree ----
set clock_buffer BUFx12_ASAP7_75t_[dict get $vt_lef_tag [lindex $vt_names 0]]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable
repair_clock_nets

# Only register leaves of the free tree qualify. The tree builder puts the
# clock gates on a shallower tree of their own, and gated leaves stop.
#
# At the top, each SRAM is clocked one level ahead of its leaf, on the net
# that drives the leaf buffer. Its Liberty asks 50 ps of hold and gives
# 218 ps from clock to output, and its inputs have over 480 ps of setup
# slack, so an earlier clock takes hold buffers off its inputs and gives its
# read paths time.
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
  if {$level eq "txeq_top"} {
    set best [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  }
  $pin connect $best
  puts "[[$pin getInst] getName]/clk on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# ---- Lane trunk ----
# Each lane's flops are clocked its insertion delay after its dfe_clk pin.
# The lane's budgets toward the top assume no skew between its flops and
# the top's, so the lane pins must be clocked that much ahead of the top's
# mean arrival. A buffer beside the clock port taps the root wire ahead of
# the top's tree and drives one chain of clock buffers to each lane pin.
# A chain runs along the west margin to the margin on the lane's north
# edge and then along it to the pin, with its buffers evenly spaced at most
# 100 um apart.
proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

if {$level eq "txeq_top"} {
  set dbu [$block getDbUnitsPerMicron]
  set root_net [[$block findBTerm dfe_clk] getNet]
  set port_box [[lindex [[$block findBTerm dfe_clk] getBPins] 0] getBBox]
  set tap_x [expr {[$port_box xMax] / double($dbu) + 1.0}]
  set tap_y [expr {[$port_box yMin] / double($dbu)}]
  set tap [place_buffer clkbuf_lanes $clock_buffer $tap_x $tap_y]
  [$tap findITerm A] connect $root_net
  set tap_out [odb::dbNet_create $block clknet_lanes]
  $tap_out setSigType CLOCK
  [$tap findITerm Y] connect $tap_out

  foreach pin $lane_pins {
    set lane [$pin getInst]
    set pin_box [[lindex [[$pin getMTerm] getMPins] 0] getBBox]
    lassign [$lane getLocation] lane_x lane_y
    set pin_x [expr {($lane_x + [$pin_box xMin]) / double($dbu)}]
    set pin_y [expr {($lane_y + [$pin_box yMax]) / double($dbu)}]
    set margin_y [expr {$pin_y + 2.5}]
    set rise [expr {abs($margin_y - $tap_y)}]
    set length [expr {$rise + abs($pin_x - $tap_x)}]
    set steps [expr {int(ceil($length / 100.0))}]

    set net $tap_out
    for {set k 1} {$k <= $steps} {incr k} {
      set along [expr {$length * $k / $steps}]
      if {$along <= $rise} {
        set point [list $tap_x [expr {$tap_y + ($margin_y > $tap_y ? $along : -$along)}]]
      } else {
        set point [list [expr {$tap_x + ($along - $rise) * ($pin_x > $tap_x ? 1 : -1)}] $margin_y]
      }
      set buffer [place_buffer clkbuf_[$lane getName]_$k $clock_buffer {*}$point]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clknet_[$lane getName]_$k]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $pin connect $net
    puts [format "%s/dfe_clk at (%.1f, %.1f) um: %d buffers over %.0f um from the tap" \
      [$lane getName] $pin_x $pin_y $steps $length]
  }
}

# ---- Propagated clocks ----
# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ---- Lane balance ----
# The lane's mean insertion at SS is taken midway between the min and max
# clock tree path arcs of its view. Delay buffers go in front of the top's
# root buffer while the latest lane is late, and in front of each lane pin
# that is early, until every lane's flops meet the top's flops within 10 ps
# at SS. Arrivals are the late ones at SS, the slowest corner, on both sides.
proc late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

if {$level eq "txeq_top"} {
  set view [open build/txeq_lane/views/txeq_lane_SS.lib]
  set liberty_text [read $view]
  close $view
  set insertion {}
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;"
    append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"}
    if {![regexp $pattern $liberty_text -> value]} {
      utl::error FLW 11 "the lane's SS view has no ${side}_clock_tree_path arc"
    }
    lappend insertion $value
  }
  set lane_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

  set top_clock_pins {}
  foreach pin [all_registers -clock dfe_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [concat txeq_lane $macros($level)]} continue
    lappend top_clock_pins $pin
  }
  set delay_buffer BUFx4_ASAP7_75t_[dict get $vt_lef_tag [lindex $vt_names 0]]

  estimate_parasitics -placement
  for {set round 0} {$round < 40} {incr round} {
    set top_arrival [late_arrival $top_clock_pins]
    set skews {}
    foreach pin $lane_pins {
      set lane [[$pin getInst] getName]
      dict set skews $lane [expr {[late_arrival [get_pins $lane/dfe_clk]] + $lane_insertion - $top_arrival}]
    }
    puts "lane balance $round: top flops [format %.1f $top_arrival] ps, lane insertion\
      [format %.1f $lane_insertion] ps, skew [dict map {lane skew} $skews {format %+.1f $skew}]"
    set latest [tcl::mathfunc::max {*}[dict values $skews]]
    if {$latest > 10} {
      set count [expr {max(1, int($latest / 25))}]
      for {set k 0} {$k < $count} {incr k} {
        set driver [[[$block findInst clkbuf_0_dfe_clk] findITerm A] getNet]
        insert_buffer -buffer_cell $delay_buffer -net [$driver getName] -load_pins clkbuf_0_dfe_clk/A \
          -buffer_name clkbuf_top_delay_${round}_$k
      }
    } else {
      set early [dict filter $skews script {lane skew} {expr {$skew < -10}}]
      if {![dict size $early]} break
      dict for {lane skew} $early {
        set count [expr {max(1, int(-$skew / 25))}]
        for {set k 0} {$k < $count} {incr k} {
          set net [[[$block findInst $lane] findITerm dfe_clk] getNet]
          insert_buffer -buffer_cell $delay_buffer -net [$net getName] -load_pins $lane/dfe_clk \
            -buffer_name clkbuf_${lane}_delay_${round}_$k
        }
      }
    }
    estimate_parasitics -placement
  }
}

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

set before_setup [worst_slack -max]
set before_hold  [worst_slack -min]
puts "before repair: setup WNS $before_setup, hold WNS $before_hold"

# ---- Timing repair ----
# SLVT is admitted for repair from here on. The margins beyond the SDC are
# those of settings.tcl.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}

lower_input_hold
set sram_clock_pins {}
foreach entry $sram_pins {
  lappend sram_clock_pins [[[lindex $entry 0] getInst] getName]/clk
}
set_clock_uncertainty -hold [expr {8 + [dict get $margin sram_hold]}] [get_pins $sram_clock_pins]
repair_timing -setup -hold -setup_margin [dict get $margin setup] -hold_margin [dict get $margin hold] \
  -max_utilization 70 -verbose
detailed_placement

# Legalization moves the hold buffers and takes a few ps back, so hold is
# repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -hold -hold_margin [dict get $margin hold] -max_utilization 70 -verbose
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
