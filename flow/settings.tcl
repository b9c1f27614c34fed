# ============================================================================
# settings.tcl : kit files and settings shared by every stage
# ============================================================================

set level     $::env(LEVEL)
set build_dir build/$level
# Runs repeat exactly only at a fixed thread count, 8 unless THREADS is set.
set threads   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ---- Kit ----
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set site         asap7sc7p5t

# ---- Threshold voltages ----
# LVT is named first, so it gives the flops and clock buffers. SLVT is loaded
# for timing repair only and stays dont_use until then.
set vt_names   {LVT RVT}
set repair_vt  SLVT
set vt_lef_tag {LVT L RVT R SLVT SL}

# ---- Liberty ----
set lib_groups {
  AO     211120 .lib.gz
  INVBUF 220122 .lib.gz
  OA     211120 .lib.gz
  SIMPLE 211120 .lib.gz
  SEQ    220123 .lib
}

set liberty(SS) {}
set liberty(FF) {}
set liberty(TT) {}
foreach corner {SS FF TT} {
  foreach vt [concat $vt_names $repair_vt] {
    foreach {group date suffix} $lib_groups {
      lappend liberty($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}$suffix
    }
  }
}

set synth_liberty {}
foreach vt $vt_names {
  foreach {group date suffix} $lib_groups {
    lappend synth_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}$suffix
  }
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_names 0]_SS_nldm_220123.lib

# Cells that synthesis and repair never pick. DFFHQx4 has no scan twin, so
# flops map to DFFHQN and are swapped for SDFH in placement.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ---- LEF ----
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt [concat $vt_names $repair_vt] {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_lef_tag $vt]_1x_220121a.lef
}

# ---- Macros ----
set macros(txeq_lane) {fakeram_256x64}
set macros(txeq_top)  {fakeram_32x46 fakeram7_128x64}

set macro_lefs {}
set macro_libs {}
foreach macro $macros($level) {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# The top reads the lane as a hardened block, from views of each corner.
# The hand-off of a revision names the lane views of that revision.
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/txeq_lane/views"}]
set block_libs(SS) {}
set block_libs(FF) {}
set block_libs(TT) {}
if {$level eq "txeq_top"} {
  lappend macro_lefs $lane_views/txeq_lane.lef
  foreach corner {SS FF TT} {
    lappend block_libs($corner) $lane_views/txeq_lane_$corner.lib
  }
}

# ---- Cells used by the flow ----
set tap_cell    TAPCELL_ASAP7_75t_R
set tie_high    {TIEHIx1_ASAP7_75t_L H}
set tie_low     {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx4_ASAP7_75t_L
set scan_buffer BUFx4_ASAP7_75t_L

# ---- Margins beyond the SDC ----
# Timing repair aims past the committed constraints by these amounts, in ps,
# and nowhere else. Sign-off and the final report read the committed SDC
# alone. The lane's figures are derived in the specification's clocking
# section.
#
#   hold        every hold path. Hold inside a block reads 4 to 6 ps worse in
#               flat timing than in the block's own run. Lane: the routed
#               parasitics also take up to 6 ps from the global route
#               estimate of the last repair.
#   setup       every setup path at SS. Revision B takes 30.83 ps from each
#               dfe_clk path by ECO rounds that touch at most 3% of the
#               instances, so each level starts those rounds 20 ps past its
#               period.
#   input_hold  lowers each input's -min delay. Once the tree is extracted,
#               the flops behind the input ports are clocked up to 10 ps
#               later than the placement estimate shows. Lane: the input
#               paths also count from a register chosen for SS and FF
#               together, and obs_data[13] ended at +0.8 ps at FF against a
#               repair target of 12 ps (run 005c). Top: the lanes' pins, at
#               the end of long trunk wires, are clocked up to 25 ps later
#               (run 006a).
#   sram_hold   top only, added to the hold uncertainty at SRAM clock pins.
#               They are joined to a leaf after the tree, and routing that
#               leaf took up to 14 ps from the placement estimate of their
#               input paths.
set margins(txeq_lane) {hold 12  setup 20  input_hold 12}
set margins(txeq_top)  {hold 6   setup 20  input_hold 30  sram_hold 20}
set margin [dict create {*}$margins($level)]

# ---- Timing views ----
# write_timing_model gives each data input of a view one setup and one hold
# value, taken at the slew that the session gives that input, and no slew
# limit. A view written at no slew (the SDC without its driving cell) let
# the top drive lane pins at up to 1.2 ns of slew (run 011c) against setup
# values that hold only at an ideal edge. Each view is therefore written
# twice, at the slew limit below and at no slew, and scripts/view_limits.py
# joins them: setup and recovery from the first, hold and removal from the
# second (setup grows and hold shrinks with slew in the lane's flops, so
# each is the bound for any slew up to the limit), and the limit as the
# max_transition of every data input, which the top's repair then meets.
# 60 ps costs each lane input path 16 to 20 ps of setup at SS (23 to 30 ps
# at 100 ps, run 012a); in run 011c, 278 of the lane's 492 data pins were
# driven within it.
set view_input_slew 60

proc write_view {lib} {
  global level view_input_slew
  set base [file rootname $lib]
  set data_inputs [all_inputs -no_clocks]
  set name ${level}_$::env(CORNER)
  set_input_transition $view_input_slew $data_inputs
  write_timing_model -library_name $name -cell_name $level ${base}.slew.lib
  set_input_transition 0 $data_inputs
  write_timing_model -library_name $name -cell_name $level ${base}.ideal.lib
  if {[catch {exec python3 scripts/view_limits.py --slew $view_input_slew \
                --setup-view ${base}.slew.lib --hold-view ${base}.ideal.lib --out $lib} out]} {
    utl::error FLW 20 "view_limits.py failed: $out"
  }
  puts $out
  file delete ${base}.slew.lib ${base}.ideal.lib
}

# ---- Layers ----
set min_layer       M2
set min_clock_layer M4
set io_layer_h      M4
set io_layer_v      M5

# ---- Global route and buffering ----
# A level's settings may give the global router more options and the
# buffering of long wires a shorter length. Without them the tools'
# defaults hold.
set global_route_args  [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
set route_adjustment   [expr {[info exists ::env(ROUTE_ADJUSTMENT)] ? $::env(ROUTE_ADJUSTMENT) : 0.25}]
set repair_design_args [expr {[info exists ::env(MAX_WIRE_LENGTH)] ? [list -max_wire_length $::env(MAX_WIRE_LENGTH)] : ""}]

# ---- Sessions ----
# Each OpenROAD stage reads the kit and the level's views the same way.
proc read_kit {corners} {
  global tech_lef cell_lefs macro_lefs liberty macro_libs block_libs
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [concat $liberty($corners) $macro_libs $block_libs($corners)] {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat $liberty($corner) $macro_libs $block_libs($corner)] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# ---- Repair margins ----
# Lowers the -min delay of every input by the input hold margin, against the
# clock of its interface, at a level that has one.
proc lower_input_hold {} {
  global level margin
  if {![dict exists $margin input_hold]} {
    return
  }
  set inputs [all_inputs -no_clocks]
  if {$level eq "txeq_top"} {
    set hclk_inputs [get_ports -filter "direction == input" {ahb_* scan_in[8]}]
    set_input_delay {*}[at_mean_arrival hclk] -min -[dict get $margin input_hold] $hclk_inputs
    set inputs [get_ports -filter "direction == input" {din_* obs_* dfe_rst_n scan_en scan_in[0]
                                                          scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                                          scan_in[5] scan_in[6] scan_in[7]}]
  }
  set_input_delay {*}[at_mean_arrival dfe_clk] -min -[dict get $margin input_hold] $inputs
}

# ---- Checks ----
# Reads an SDC and stops on any name that matches nothing.
proc read_constraints {args} {
  utl::teeStringBegin
  foreach sdc $args {
    read_sdc $sdc
  }
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-\d+\] .* not found\.$} $messages line]} {
    utl::error FLW 1 "constraint matches nothing: $line"
  }
}

# Stops on an endpoint that no constraint reaches.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set messages [utl::teeStringEnd]
  if {[string match "*unconstrained endpoint*" $messages]} {
    utl::error FLW 2 "unconstrained endpoints in the design"
  }
}

# ---- Scan ----
# The scan flop of the same drive and Vt, or nothing for a cell without one.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Stops on a supply pin left off its net, or a supply net that is broken.
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $loose]} {
    utl::error FLW 3 "[llength $loose] supply pins unconnected, first [lrange $loose 0 4]"
  }
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# ---- Pins ----
# Sorts the pins to edges by interface. Lane: din west, dout east, obs south,
# and the top logic's ports, scan, clock and reset north. Top: samples in,
# clock and reset west, samples out east, everything else south. The top's
# dfe_clk enters the west edge at the channel between u_lane1 and u_lane0,
# where the root wire of the top's tree and the trunk to the lanes both run.
proc constrain_pins {} {
  global level
  set block [ord::get_db_block]
  if {$level eq "txeq_lane"} {
    set edge_of {din_* left dout_* right obs_* bottom * top}
  } else {
    set edge_of {dfe_clk channel din_* left dfe_* left dout_* right * bottom}
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach {pattern edge} $edge_of {
      if {[string match $pattern $name]} {
        dict lappend pins $edge $name
        break
      }
    }
  }
  # The top's east edge is the end of the lower leg only. Its pins keep 1 um
  # from the corner of the ceded quarter, whose obstruction a pin placed at
  # the corner touched (run 006a).
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set lower_leg [expr {[$die yMax] / 2.0 / $dbu}]

  # Samples out by lane: u_lane3's across from its own pins, u_lane0's above
  # them, reached along the margin above the lane row, and u_lane2's and
  # u_lane1's below them, reached along the margin below it.
  if {$level eq "txeq_top" && [dict exists $pins right]} {
    set lane3_y {}
    foreach iterm [[$block findInst u_lane3] getITerms] {
      if {[string match dout_* [[$iterm getMTerm] getName]]} {
        lappend lane3_y [expr {[[$iterm getBBox] yMin] / double($dbu)}]
      }
    }
    set low  [expr {[tcl::mathfunc::min {*}$lane3_y] - 0.5}]
    set high [expr {[tcl::mathfunc::max {*}$lane3_y] + 0.5}]
    set bands [list 0 $high [expr {$lower_leg - 1.0}] 1 0 [expr {$low / 2}] \
                    2 [expr {$low / 2}] $low 3 $low $high]
    set by_lane {}
    foreach name [dict get $pins right] {
      regexp {^dout_(\w+)\[(\d+)\]$} $name -> field bit
      set lane [dict get {valid 1 slot 2 data 28} $field]
      dict lappend by_lane [expr {$bit / $lane}] $name
    }
    foreach {lane from to} $bands {
      set_io_pin_constraint -region right:$from-$to -pin_names [dict get $by_lane $lane]
    }
    dict unset pins right
  }
  dict for {edge names} $pins {
    set span *
    if {$level eq "txeq_top" && $edge eq "right"} {
      set span 0-[expr {$lower_leg - 1.0}]
    }
    if {$edge eq "channel"} {
      set dbu  [$block getDbUnitsPerMicron]
      set low  [expr {[[[$block findInst u_lane1] getBBox] yMax] / double($dbu)}]
      set high [expr {[[[$block findInst u_lane0] getBBox] yMin] / double($dbu)}]
      set edge left
      set span $low-$high
    }
    set_io_pin_constraint -region $edge:$span -pin_names $names
  }
}

# ---- Outline and macros ----
# Stops on a macro that leaves the outline, misses the manufacturing grid,
# overlaps another macro or is not fixed.
proc check_macros {} {
  set block [ord::get_db_block]
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [list [$point getX] [$point getY]]
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]

  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + 1}]
    set y0 [expr {[$box yMin] + 1}]
    set x1 [expr {[$box xMax] - 1}]
    set y1 [expr {[$box yMax] - 1}]
    foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1] [list $x0 $y1]] {
      if {![inside_outline $corner $outline]} {
        utl::error FLW 4 "macro $name leaves the outline"
      }
    }
    foreach vertex $outline {
      lassign $vertex x y
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        utl::error FLW 5 "macro $name covers a corner of the outline"
      }
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 6 "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 7 "macro $name is not fixed"
    }
    foreach other $placed {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        utl::error FLW 8 "macros $name and [$other getName] overlap"
      }
    }
    lappend placed $inst
  }
}

# Whether a point lies inside a rectilinear outline, by crossings of a ray
# toward the east.
proc inside_outline {point outline} {
  lassign $point px py
  set inside 0
  set count [llength $outline]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $outline $i] xa ya
    lassign [lindex $outline [expr {($i + 1) % $count}]] xb yb
    if {$xa == $xb && $xa > $px && $py >= min($ya, $yb) && $py < max($ya, $yb)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Area of the core in um2, which for the top is an L.
proc core_area_um2 {} {
  set block [ord::get_db_block]
  set points [[$block getCoreAreaPolygon] getPoints]
  set count [$points size]
  set twice 0.0
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {abs($twice) / 2.0 / $dbu / $dbu}]
}
