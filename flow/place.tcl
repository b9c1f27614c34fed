# ============================================================================
# place.tcl : scan insertion and placement of one level
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
read_kit SS
read_db $build_dir/pdn.odb
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

# Shift paths are timed and repaired with the functional ones, so the flow
# leaves scan_en free. Sign-off holds it in each mode. scan_en itself only
# changes while the clocks are stopped, so its tree is timed for hold only.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

foreach pattern [concat $dont_use *_ASAP7_75t_SL] {
  set_dont_use [get_lib_cells */$pattern]
}
set_routing_layers -signal $min_layer-$::env(MAX_LAYER) -clock $min_clock_layer-$::env(MAX_LAYER)

set block [ord::get_db_block]
set db    [ord::get_db]

# ---- Scan flops ----
# Each DFFHQN becomes the SDFH of the same drive and Vt. OpenROAD's own scan
# replacement is unreliable on ASAP7, so the swap is done in the database.
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  set scan_name [scan_twin [[$inst getMaster] getName]]
  if {$scan_name eq ""} continue
  set name [$inst getName]
  set flop [odb::dbInst_create $block [$db findMaster $scan_name] ${name}_scan]
  foreach pin {CLK D QN} {
    [$flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$flop findITerm SE] connect $scan_en_net
  odb::dbInst_destroy $inst
  $flop rename $name
  lappend scan_flops $flop
}
puts "scan flops: [llength $scan_flops]"
global_connect

# ---- Pins ----
# A first placement without the pins shows where each interface's logic
# lies, and the pins are then placed on their edges next to it.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# The pin placer stops on a polygon die (a range check in its slot list), so
# the top's L is replaced by its bounding box while the pins are placed. The
# east pins are held to the lower leg by their constraint.
set outline [$block getDieAreaPolygon]
set box [$block getDieArea]
$block setDieArea [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
constrain_pins
place_pins -hor_layers $io_layer_h -ver_layers $io_layer_v -min_distance 4 -min_distance_in_tracks
$block setDieArea $outline

# ---- Scan chains ----
# Chains are stitched from the first placement, one clock to a chain, as
# many chains to each clock as SCAN_CLOCKS gives. A clock's flops are shared
# among its chains by x, in stripes of equal count, and each chain runs down
# the west half of its stripe and back up the east half. Stripes go to
# chains in the x order of their scan_out pins.
#
# Each scan_out port is driven by a buffer, which is added where synthesis
# left none. Where the RTL ties that buffer low, the chain starts at its
# scan_in port. Where it already carries the lanes' chain, the level's own
# segment is added at its end.
set chain 0
foreach {clock count} [split $::env(SCAN_CLOCKS) " :"] {
  set located {}
  foreach cell [all_registers -clock $clock -cells] {
    set flop [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    lassign [$flop getLocation] x y
    lappend located [list $x $y $flop]
  }
  set located [lsort -integer -index 0 $located]

  set ports {}
  for {set k $chain} {$k < $chain + $count} {incr k} {
    lappend ports [list [[[$block findBTerm "scan_out\[$k\]"] getBBox] xMin] $k]
  }
  set ports [lsort -integer -index 0 $ports]

  set total [llength $located]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set k [lindex $ports $stripe 1]
    set members [lrange $located [expr {$stripe * $total / $count}] \
                                 [expr {($stripe + 1) * $total / $count - 1}]]
    set port [$block findBTerm "scan_out\[$k\]"]

    # The chain ends at the stripe's end nearest its scan_out pin: it runs
    # away from the pin along the west half and back along the east half.
    set half [expr {[llength $members] / 2}]
    set port_y [[$port getBBox] yMin]
    set centre_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    if {$port_y > $centre_y} {
      set away -decreasing
      set back -increasing
    } else {
      set away -increasing
      set back -decreasing
    }
    set order [concat \
      [lsort -integer $away -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer $back -index 1 [lrange $members $half end]]]

    set driver [[$port getNet] getFirstOutput]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_out_buffer_$k]
      set port_net [odb::dbNet_create $block scan_out_port_$k]
      set inner_net [$port getNet]
      [$buffer findITerm A] connect $inner_net
      $port connect $port_net

      # The inner net keeps the port's name otherwise, and a Verilog netlist
      # would then drive the port from both nets.
      $inner_net rename scan_out_inner_$k
      [$buffer findITerm Y] connect $port_net
      set driver [$buffer findITerm Y]
    }
    set tail [[$driver getInst] findITerm A]
    set previous [$tail getNet]
    set tie [$previous getFirstOutput]
    if {[string match TIE* [[[$tie getInst] getMaster] getName]]} {
      set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    } else {
      set tie ""
    }

    foreach entry $order {
      set flop [lindex $entry 2]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $tail connect $previous
    if {$tie ne "" && [[$tie getNet] getITerms] eq $tie} {
      odb::dbInst_destroy [$tie getInst]
    }
    puts "chain $k on $clock: [llength $order] flops"
  }
  incr chain $count
}

# ---- Global placement ----
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# ---- Reset synchronizer ----
# The placer pulls the synchronizer to dfe_rst_n on the west edge, and the
# tree then reached its two flops through a 136 um leaf wire, 40 ps after
# the other port registers (run 009g, limit 30 ps from the mean). The reset
# input has over 400 ps of recovery slack, so the flops are moved to the
# middle of the top's own registers.
if {$level eq "txeq_top"} {
  set sum_x 0
  set sum_y 0
  set count 0
  set synchronizer {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_reset_sync/* [$inst getName]]} {
      lappend synchronizer $inst
    }
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  foreach inst $synchronizer {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  puts [format "reset synchronizer at (%.1f, %.1f) um" [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
}

# ---- Repeaters on the samples out ----
# Each dout net of u_lane0 to u_lane2 runs 250 to 450 um to the east edge,
# round the lanes, since only M7 is free over a lane. Placement estimates
# them straight across the lanes, so repair buffered them too sparsely, and
# the routed wires reached 80 fF between two buffers (run 006a). Each is
# therefore given repeaters every REPEATER_PITCH um along its real path:
# out of the lane's east side to the next passage, along the margin above
# the lane row (u_lane0) or below it (u_lane1 and u_lane2), and along the
# east margin to its port, whose band on the edge follows the same order.
# The margin above the row also carries u_lane3's bus to the top logic.
# The repeaters are held, so that repair can neither remove nor move them.
if {$level eq "txeq_top" && [info exists ::env(REPEATER_PITCH)]} {
  set pitch $::env(REPEATER_PITCH)
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  set lane_box {}
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set box [[$block findInst $name] getBBox]
    dict set lane_box $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set core [$block getCoreArea]
  set die  [$block getDieArea]
  lassign [dict get $lane_box u_lane3] l3_x0 l3_y0 l3_x1 l3_y1
  lassign [dict get $lane_box u_lane2] l2_x0 l2_y0 l2_x1 l2_y1
  set north_y [expr {($l3_y1 + [um [$die yMax]] / 2.0 - [um [$core yMin]]) / 2.0}]
  set south_y [expr {([um [$core yMin]] + $l3_y0) / 2.0}]
  set east_x  [expr {($l3_x1 + [um [$core xMax]]) / 2.0}]

  # Passage south: the gap west of u_lane3 for u_lane2, the top logic west
  # of u_lane2 for u_lane0 and u_lane1.
  set passage [dict create u_lane2 [expr {($l2_x1 + $l3_x0) / 2.0}] \
                           u_lane1 [expr {$l2_x0 - 3.0}] u_lane0 [expr {$l2_x0 - 3.0}]]
  set count 0
  set repeaters {}
  foreach bterm [$block getBTerms] {
    if {![string match dout_* [$bterm getName]]} continue
    set out_buffer [[[$bterm getNet] getFirstOutput] getInst]
    set in_term [$out_buffer findITerm A]

    # Timing-driven placement keeps the buffers of its own trial repair,
    # which were spaced by the straight distance. They are taken out.
    set chain {}
    set driver [[$in_term getNet] getFirstOutput]
    while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend chain [[$driver getInst] getName]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set lane [[$driver getInst] getName]
    if {[dict exists $passage $lane] && [llength $chain]} {
      remove_buffers {*}$chain
      set driver [[$in_term getNet] getFirstOutput]
    }
    if {![dict exists $passage $lane]} {
      set port_box [$bterm getBBox]
      set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
      set row_y [expr {[$core yMin] + round(($port_y - [$core yMin]) / ($row_height * $dbu)) * round($row_height * $dbu)}]
      $out_buffer setLocation [expr {[$core xMax] - [[$out_buffer getMaster] getWidth] - round($dbu)}] $row_y
      continue
    }

    # The port's own buffer goes next to the port. Placement had left
    # some beside the lane, driving the whole route (82 fF, run 006e).
    set port_box [$bterm getBBox]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set row_y [expr {[$core yMin] + round(($port_y - [$core yMin]) / ($row_height * $dbu)) * round($row_height * $dbu)}]
    $out_buffer setLocation [expr {[$core xMax] - [[$out_buffer getMaster] getWidth] - round($dbu)}] $row_y
    $out_buffer setPlacementStatus PLACED

    set pin_box [$driver getBBox]
    lassign [$out_buffer getLocation] ox oy
    set x0 [um [$pin_box xMax]]
    set y0 [um [$pin_box yMin]]
    set x1 [um $ox]
    set y1 [um $oy]
    set lane_y [expr {$lane eq "u_lane0" ? $north_y : $south_y}]
    set px [dict get $passage $lane]
    set path [list [list $x0 $y0] [list $px $y0] [list $px $lane_y] [list $east_x $lane_y] \
                   [list $east_x $y1] [list $x1 $y1]]

    # Points every pitch along the path, from the driver, none within a
    # third of a pitch of the load.
    set total 0.0
    for {set k 1} {$k < [llength $path]} {incr k} {
      lassign [lindex $path [expr {$k - 1}]] ax ay
      lassign [lindex $path $k] bx by
      set total [expr {$total + abs($bx - $ax) + abs($by - $ay)}]
    }
    set points {}
    for {set at $pitch} {$at < $total - $pitch / 3.0} {set at [expr {$at + $pitch}]} {
      set walked 0.0
      for {set k 1} {$k < [llength $path]} {incr k} {
        lassign [lindex $path [expr {$k - 1}]] ax ay
        lassign [lindex $path $k] bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$walked + $length >= $at && $length > 0} {
          set t [expr {($at - $walked) / $length}]
          lappend points [list [expr {$ax + $t * ($bx - $ax)}] [expr {$ay + $t * ($by - $ay)}]]
          break
        }
        set walked [expr {$walked + $length}]
      }
    }

    puts [format "repeater plan %s %s: %d points over %.0f um, path %s" [$bterm getName] $lane [llength $points] $total $path]
    # Inserted from the load back to the driver, each driving the last.
    set load $in_term
    for {set k [expr {[llength $points] - 1}]} {$k >= 0} {incr k -1} {
      lassign [lindex $points $k] x y
      set name repeater_[$bterm getName]_$k
      regsub -all {[\[\]]} $name _ name
      set load_pin [[$load getInst] getName]/[[$load getMTerm] getName]
      insert_buffer -buffer_cell $::env(REPEATER_CELL) -load_pins [get_pins $load_pin] \
        -location [list $x $y] -buffer_name $name
      set repeater [[[$load getNet] getFirstOutput] getInst]
      set load [$repeater findITerm A]
      lappend repeaters $repeater
      incr count
    }
  }
  puts "repeaters: $count on the samples out"

  # Supplies first, since global_connect skips a held cell.
  global_connect
  foreach repeater $repeaters {
    set_dont_touch [get_cells [$repeater getName]]
  }
}

# ---- Electrical repair ----
repair_tie_fanout -separation 2 [get_lib_pins */[join $tie_low /]]
repair_tie_fanout -separation 2 [get_lib_pins */[join $tie_high /]]
estimate_parasitics -placement
repair_design {*}$repair_design_args
global_connect

# ---- Legalization ----
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# ---- Setup repair at the top ----
# The top's nets between the lanes and the top logic run hundreds of um
# round the lanes and the ceded quarter, and read far worse on the global
# route than with placement parasitics (run 003d: +3.0 ps against -120.1 ps).
# The top is therefore repaired for setup before the tree, against the
# setup margin, and judged on the global route below. Repair on the global
# route estimate itself, with incremental routing, had not ended after
# 12 minutes.
if {$level eq "txeq_top"} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin [dict get $margin setup] -max_utilization 70 -verbose
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  check_macros
  global_connect
  check_supplies
}

# ---- Timing at SS ----
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $build_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/place_hold.rpt

# ---- Congestion ----
# Global routing here only measures overflow and the timing on its
# estimate. It is not kept in the database.
set placement_setup [worst_slack -max]
write_db $build_dir/place.odb
set_global_routing_layer_adjustment $min_layer-$::env(MAX_LAYER) 0.25
utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_report_file $build_dir/place_congestion.rpt \
  {*}$global_route_args
set routing [utl::teeStringEnd]
set usage    unknown
set overflow unknown
regexp -line {^Total\s+\d+\s+\d+\s+(\S+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routing -> usage overflow
estimate_parasitics -global_routing

# ---- Figures ----
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}

set figures [open $build_dir/place.txt w]
puts $figures [format "cells           %d" $cells]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * $used / [core_area_um2]}]]
puts $figures [format "place_setup_ps  %.1f" $placement_setup]
puts $figures [format "setup_wns_ps    %.1f" [worst_slack -max]]
puts $figures [format "setup_tns_ps    %.1f" [total_negative_slack -max]]
puts $figures [format "hold_wns_ps     %.1f" [worst_slack -min]]
puts $figures [format "grt_usage_pct   %s" $usage]
puts $figures [format "grt_overflow    %s" $overflow]
close $figures
