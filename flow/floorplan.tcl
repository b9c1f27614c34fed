# ============================================================================
# floorplan.tcl : core, macros, pins and taps of one level
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
read_kit SS
read_verilog $build_dir/synth.v
link_design $level
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {$level eq "txeq_lane"} {
  # ---- Lane outline ----
  # Flops are counted at the size of their scan twins, which placement swaps in.
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set scan_name [scan_twin [$master getName]]
    if {$scan_name ne ""} {
      set scan_master [[ord::get_db] findMaster $scan_name]
      set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
  }

  # The outline is frozen with the RTL, so where DIE_SIZE is given the core
  # fills that die and the utilization follows the netlist.
  set row_height [expr {[[[ord::get_db] findMaster $tap_cell] getHeight] / double($dbu)}]
  set margin     $::env(CORE_MARGIN)
  if {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
    lassign $::env(DIE_SIZE) die_width die_height
    set core_width  [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
  } else {
    set utilization [expr {$::env(UTILIZATION) / 100.0}]
    set core_area   [expr {($cell_area + $macro_area) / ($utilization - $::env(TAP_SHARE) / 100.0)}]
    set core_width  [expr {0.108 * round(sqrt($core_area / $::env(ASPECT)) / 0.108)}]
    set core_height [expr {2 * $row_height * round($core_area / $core_width / (2 * $row_height))}]
  }

  initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
  source $platform_dir/openRoad/make_tracks.tcl

  puts [format "core %.2f x %.2f um, cells %.1f um2, macros %.1f um2" \
    $core_width $core_height $cell_area $macro_area]

  # ---- Lane SRAMs ----
  # The two capture SRAMs stand back to back at the middle of the north edge,
  # with their pin edges facing the logic on either side. The transmit SRAM
  # lies east, toward the FIR output, and the observation SRAM west.
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set centre_x [expr {0.054 * round(($core_x0 + $core_x1) / 2 / 0.054)}]

  # place_macro puts the macro pins on M4 tracks, which moves the origin to a
  # multiple of 0.048 um, so the macros are put on that grid below the core's
  # top edge.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name   [$inst getName]
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {0.048 * floor(($core_y1 - $height) / 0.048)}]
    if {[string match *tx_sram* $name]} {
      place_macro -macro_name $name -orientation MY -location [list $centre_x $y]
    } elseif {[string match *obs_sram* $name]} {
      place_macro -macro_name $name -orientation R0 -location [list [expr {$centre_x - $width}] $y]
    } else {
      utl::error FLW 10 "no place is planned for macro $name"
    }
  }
} else {
  # ---- Top outline ----
  # The bounding box is twice as wide as it is high, and its northeast
  # quarter is ceded. Its height is two lanes, the channel between them and
  # the edge margins. u_lane1, u_lane2 and u_lane3 stand along the south
  # edge, u_lane1 at the west end and u_lane2 and u_lane3 at the east end,
  # and u_lane0 above u_lane1. The top logic takes the arm east of u_lane0
  # and the space left between u_lane1 and u_lane2, which lies right below
  # the arm, so that the two parts join across the horizontal channel.
  set lane   [[ord::get_db] findMaster txeq_lane]
  set lane_w [expr {[$lane getWidth] / double($dbu)}]
  set lane_h [expr {[$lane getHeight] / double($dbu)}]
  set gap    $::env(LANE_GAP)
  set edge   $::env(EDGE_MARGIN)
  set margin $::env(CORE_MARGIN)

  set height [expr {0.54 * ceil((2 * $edge + 2 * $lane_h + $gap) / 0.54)}]
  set width  [expr {2 * $height}]
  set half_w [expr {$width / 2}]
  set half_h [expr {$height / 2}]
  set inner  [expr {$half_w - $margin}]

  initialize_floorplan -site $site \
    -die_area  [list 0 0 $width 0 $width $half_h $half_w $half_h $half_w $height 0 $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] $margin \
                     [expr {$width - $margin}] [expr {$half_h - $margin}] $inner [expr {$half_h - $margin}] \
                     $inner [expr {$height - $margin}] $margin [expr {$height - $margin}]]
  source $platform_dir/openRoad/make_tracks.tcl

  puts [format "outline %.2f x %.2f um, lane %.2f x %.2f um" $width $height $lane_w $lane_h]

  # ---- Lanes ----
  # The lane row keeps the edge margin below it as well as above. Nets
  # between the west part of the top and the east end run in both margins,
  # since only M7, which runs north and south, is free over a lane. With the
  # row on the core's south edge the global route overflowed (run 006b).
  set lane_places [list \
    u_lane1 $edge $edge \
    u_lane2 [expr {$width - $edge - 2 * $lane_w - $gap}] $edge \
    u_lane3 [expr {$width - $edge - $lane_w}] $edge \
    u_lane0 $edge [expr {$edge + $lane_h + $gap}]]
  foreach {name x y} $lane_places {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
  }

  # The channels and margins round each lane get a soft blockage: the placer
  # keeps the top logic out of them, and repair buffers can still go there.
  foreach {name x y} $lane_places {
    set box [[$block findInst $name] getBBox]
    set keep [odb::dbBlockage_create $block \
      [expr {max(0, [$box xMin] - round($gap * $dbu))}] \
      [expr {max(0, [$box yMin] - round($gap * $dbu))}] \
      [expr {[$box xMax] + round($gap * $dbu)}] \
      [expr {[$box yMax] + round($gap * $dbu)}]]
    $keep setSoft
  }

  # ---- Ceded quarter ----
  # The northeast quarter belongs to the serializer's lane logic. The router
  # sees the bounding box, so every routing layer is obstructed there.
  set notch [list [expr {round($half_w * $dbu)}] [expr {round($half_h * $dbu)}] \
                  [expr {round($width * $dbu)}]  [expr {round($height * $dbu)}]]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}$notch
  }

  # ---- Top SRAMs ----
  # The SRAMs stand at the arm's east edge with their pins facing west into
  # the logic: the covariance banks low, beside the accumulator, and the tap
  # store in the northeast corner beside the solver.
  set x_east [expr {$inner - $::env(MACRO_HALO)}]
  set y_low  [expr {$half_h + $::env(MACRO_HALO) + 4}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "txeq_lane"} continue
    set w [expr {[$master getWidth] / double($dbu)}]
    set h [expr {[$master getHeight] / double($dbu)}]
    set x [expr {0.048 * floor(($x_east - $w) / 0.048)}]
    if {[$master getName] eq "fakeram7_128x64"} {
      set y [expr {0.048 * floor(($height - $margin - $::env(MACRO_HALO) - $h) / 0.048)}]
    } else {
      set y [expr {0.048 * ceil($y_low / 0.048)}]
      set y_low [expr {$y + $h + 2 * $::env(MACRO_HALO)}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  }
}

# ---- Checks ----
check_macros

# ---- Taps ----
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ---- Figures ----
write_db $build_dir/floorplan.odb
report_design_area
