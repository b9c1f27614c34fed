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
set db    [ord::get_db]

# ---- Clock wires ----
# The platform estimates clock wires at M2-like resistance. The tree is
# routed on M4 to M6, so it is estimated on M5.
set_wire_rc -clock -layer M5

# ---- Clock gates ----
# The tree builder puts the clock gates on a tree of their own and delays
# the register tree to match the deepest gated branch. In the lane, the
# correlator's gate alone clocks about 1,180 flops over half the block, so
# each gate with more than GATE_LOADS loads is split by location into
# copies of about that size, which share its enable and test enable. Every
# gate is then placed at the centre of its loads.
proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Groups the loads into clusters by a few rounds of k-means on their
# locations, from centres spread along x.
proc cluster_loads {loads count} {
  set points {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 0 1]
  }
  for {set round 0} {$round < 12} {incr round} {
    set members [dict create]
    for {set k 0} {$k < $count} {incr k} {
      dict set members $k {}
    }
    foreach point $points {
      lassign $point x y
      set nearest 0
      set nearest_distance inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $nearest_distance} {
          set nearest $k
          set nearest_distance $distance
        }
      }
      dict lappend members $nearest [lindex $point 2]
    }
    set centres {}
    dict for {k iterms} $members {
      lappend centres [expr {[llength $iterms] ? [centre_of $iterms] : [lindex $sorted 0]}]
    }
  }
  return [dict values $members]
}

if {$level eq "txeq_lane"} {
  set gate_limit $::env(GATE_LOADS)
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set loads [gate_loads $gate]
    set count [expr {([llength $loads] + $gate_limit - 1) / $gate_limit}]
    if {$count < 2} continue
    set clusters [cluster_loads $loads $count]
    set gated_net [[$gate findITerm GCLK] getNet]
    for {set k 1} {$k < $count} {incr k} {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$k]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_$k]
      [$copy findITerm GCLK] connect $net
      foreach iterm [lindex $clusters $k] {
        $iterm disconnect
        $iterm connect $net
      }
    }
    puts "[$gate getName] split into $count gates of [lmap cluster $clusters {llength $cluster}] loads"
  }
  global_connect

  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    lassign [centre_of [gate_loads $gate]] x y
    set master [$gate getMaster]
    $gate setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $gate setPlacementStatus PLACED
  }
  detailed_placement
}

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
# read paths time. The lane's SRAMs are tapped once clocks are propagated,
# below.
set leaf_sram_pins [expr {$level eq "txeq_lane" ? {} : $sram_pins}]
foreach entry $leaf_sram_pins {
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

# ---- Gated branches ----
# The tree builder balances the gated branches from its own delay model,
# which left some bank gates' flops 30 ps ahead of the mean. In the lane,
# each gate whose flops lead the mean arrival at SS by more than
# GATE_SPREAD ps gets clock buffers in front of its clock pin, one for
# each 28 ps of lead, the delay of one BUFx12 at SS.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output]
      }
    } elseif {[string match *DF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Clock arrival at a pin, midway between early and late, in ps.
proc clock_arrival_ps {pin corner} {
  worst_slack -max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals dfe_clk $corner]]
}

proc mean_sink_arrival {gate corner} {
  set sum 0.0
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  foreach iterm $sinks {
    set sum [expr {$sum + [clock_arrival_ps [get_pins [[$iterm getInst] getName]/CLK] $corner]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

if {$level eq "txeq_lane"} {
  estimate_parasitics -placement
  set flop_mean [mean_clock_arrival dfe_clk SS]
  set early {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set lead [expr {$flop_mean - [mean_sink_arrival $gate SS]}]
    if {$lead > $::env(GATE_SPREAD)} {
      lappend early [list $gate $lead]
    }
  }
  foreach entry $early {
    lassign $entry gate lead
    set count [expr {max(1, round($lead / 28.0))}]
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set k 1} {$k <= $count} {incr k} {
      set source [$clock_pin getNet]
      set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] [$gate getName]_delay_$k]
      set net [odb::dbNet_create $block [$gate getName]_clock_$k]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  estimate_parasitics -placement
  foreach entry $early {
    lassign $entry gate lead
    puts [format "%s led the mean by %.1f ps at SS, %.1f ps after its delay buffers" [$gate getName] $lead \
      [expr {[mean_clock_arrival dfe_clk SS] - [mean_sink_arrival $gate SS]}]]
  }
}

# ---- Lane SRAM clock taps ----
# Each SRAM of the lane gets a clock buffer of its own beside its clock
# pin, fed from the register tree's branch whose arrival at SS best gives
# the planned lead (SRAM_CLOCK_LEAD) ahead of the mean flop arrival. The
# lead meets the SRAM's 50 ps hold time by the clock alone, and its
# derivation is in the specification's clocking section. A 25 fF clock pin
# on a leaf would also slow every flop of that leaf.

# Nets of the register tree, or of the whole tree where the tree builder
# made only one.
proc tree_branches {root_name} {
  set registers {}
  set whole {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set name [[$driver getInst] getName]
    if {[string match clkbuf_*_${root_name}_regs $name] || [string match clkbuf_regs_*_$root_name $name]} {
      lappend registers $net
    } elseif {[string match clkbuf_*_$root_name $name]} {
      lappend whole $net
    }
  }
  return [expr {[llength $registers] ? $registers : $whole}]
}

if {$level eq "txeq_lane"} {
  set target [expr {[mean_clock_arrival dfe_clk SS] - $::env(SRAM_CLOCK_LEAD)}]
  foreach entry $sram_pins {
    lassign $entry pin root_net
    set sram   [$pin getInst]
    set name   [lindex [split [$sram getName] /] end-1]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] clock_buffer_$name]
    set net    [odb::dbNet_create $block clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set pin_box [$pin getBBox]
    $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
    $buffer setPlacementStatus PLACED
    set sram_clock [get_pins [$sram getName]/clk]

    # The branches nearest the target less one buffer are tried in turn.
    set ranked {}
    foreach branch [tree_branches [$root_net getName]] {
      set arrival [clock_arrival_ps [get_pins [[[$branch getFirstOutput] getInst] getName]/Y] SS]
      lappend ranked [list [expr {abs($arrival + 30.0 - $target)}] $branch]
    }
    set best ""
    set best_error inf
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
      set branch [lindex $candidate 1]
      [$buffer findITerm A] connect $branch
      estimate_parasitics -placement
      set error [expr {abs([clock_arrival_ps $sram_clock SS] - $target)}]
      if {$error < $best_error} {
        set best $branch
        set best_error $error
      }
    }
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    puts [format "%s/clk from %s through %s, lead %.1f ps at SS (planned %s), %.1f ps at FF" \
      [$sram getName] [$best getName] [$buffer getName] \
      [expr {[mean_clock_arrival dfe_clk SS] - [clock_arrival_ps $sram_clock SS]}] $::env(SRAM_CLOCK_LEAD) \
      [expr {[mean_clock_arrival dfe_clk FF] - [clock_arrival_ps $sram_clock FF]}]]
  }
}

# ---- Lane balance ----
# The lane's mean flop insertion at SS is its view's max_clock_tree_path
# arc, the latest flop, less the spread between its latest and mean flop
# in the lane's own final report. The view's min arc belongs to the SRAM
# clocks, which lead on purpose. Delay buffers first go on the root wire
# ahead of the top's tree until no lane's flops are later than the target,
# and then in front of each lane pin that is early of it by more than 15 ps,
# about half the delay of one buffer there. Arrivals are the late ones at
# SS on both sides.
#
# The target is a lead of 40 ps for the lanes' flops at SS. The trunk to
# the lanes is mostly wire and slows less from FF to SS than the top's
# buffers, so balanced at SS the lanes ran 118 ps behind the top at FF and
# missed hold at their inputs by 30 ps (run 006a). The lead also goes to
# the samples out, the longest paths of the top.
proc late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc lane_skews {top_pins lane_pins insertion} {
  set top_arrival [late_arrival $top_pins]
  set skews {}
  foreach pin $lane_pins {
    set lane [[$pin getInst] getName]
    dict set skews $lane [expr {[late_arrival [get_pins $lane/dfe_clk]] + $insertion - $top_arrival}]
  }
  puts "lane balance: top flops [format %.1f $top_arrival] ps, lane insertion [format %.1f $insertion] ps,\
    skew [dict map {lane skew} $skews {format %+.1f $skew}]"
  return $skews
}

if {$level eq "txeq_top"} {
  set view [open build/txeq_lane/views/txeq_lane_SS.lib]
  set liberty_text [read $view]
  close $view
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"}
  if {![regexp $pattern $liberty_text -> latest_flop]} {
    utl::error FLW 11 "the lane's SS view has no max_clock_tree_path arc"
  }
  set report [open build/txeq_lane/final.txt]
  set report_text [read $report]
  close $report
  if {![regexp -line {^clock_max_func_SS_ps\s+(\S+)} $report_text -> lane_max] ||
      ![regexp -line {^clock_mean_func_SS_ps\s+(\S+)} $report_text -> lane_mean]} {
    utl::error FLW 12 "the lane's final report has no clock arrivals at SS"
  }
  set lane_insertion [expr {$latest_flop - ($lane_max - $lane_mean)}]
  set lane_target -40.0

  set top_clock_pins {}
  foreach pin [all_registers -clock dfe_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [concat txeq_lane $macros($level)]} continue
    lappend top_clock_pins $pin
  }
  set delay_buffer BUFx4_ASAP7_75t_[dict get $vt_lef_tag [lindex $vt_names 0]]

  estimate_parasitics -placement
  set skews [lane_skews $top_clock_pins $lane_pins $lane_insertion]
  for {set round 0} {$round < 20} {incr round} {
    set latest [expr {[tcl::mathfunc::max {*}[dict values $skews]] - $lane_target}]
    if {$latest <= 10} break
    set count [expr {max(1, int($latest / 30))}]
    for {set k 0} {$k < $count} {incr k} {
      set loads {}
      foreach iterm [$root_net getITerms] {
        if {[[$iterm getInst] getName] ne "clkbuf_lanes"} {
          lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      insert_buffer -buffer_cell $delay_buffer -net [$root_net getName] -load_pins $loads \
        -buffer_name clkbuf_top_delay_${round}_$k
    }
    estimate_parasitics -placement
    set skews [lane_skews $top_clock_pins $lane_pins $lane_insertion]
  }

  for {set round 0} {$round < 20} {incr round} {
    set early [dict filter $skews script {lane skew} {expr {$skew - $lane_target < -15}}]
    if {![dict size $early]} break
    dict for {lane skew} $early {
      set count [expr {max(1, int(($lane_target - $skew) / 30))}]
      for {set k 0} {$k < $count} {incr k} {
        set net [[[$block findInst $lane] findITerm dfe_clk] getNet]
        insert_buffer -buffer_cell $delay_buffer -net [$net getName] -load_pins $lane/dfe_clk \
          -buffer_name clkbuf_${lane}_delay_${round}_$k
      }
    }
    estimate_parasitics -placement
    set skews [lane_skews $top_clock_pins $lane_pins $lane_insertion]
  }

  # ---- Port registers ----
  # The port budgets count from the mean arrival at the port registers, and
  # each must lie within 30 ps of it. The tree builder left the reset
  # synchronizer 40 ps late on a long leaf in run 009g, and 53 ps early
  # beside the root once it was moved there. A port register that leads the
  # mean at SS by more than 15 ps gets delay buffers in front of its clock
  # pin, one for each 26 ps of lead.
  # Port registers are found in functional mode, since scan_en reaches every
  # scan flop while it is released.
  set_case_analysis 0 [get_ports scan_en]
  set port_pins {}
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      lappend port_pins [get_full_name $pin]
    }
  }
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
      lappend port_pins [get_full_name $clock_pin]
    }
  }
  set port_pins [lmap name [lsort -unique $port_pins] {
    if {[get_property [get_cells -of_objects [get_pins $name]] ref_name] in [concat txeq_lane $macros($level)]} continue
    if {"dfe_clk" ni [lmap clock [get_property [get_pins $name] clocks] {get_name $clock}]} continue
    set name
  }]
  unset_case_analysis [get_ports scan_en]
  if {[llength $port_pins] == 0 || [llength $port_pins] > 100} {
    utl::error FLW 13 "[llength $port_pins] port registers of dfe_clk"
  }
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [lmap name $port_pins {get_property [get_pins $name] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "port registers: %d, arrival %.1f / %.1f / %.1f ps at SS" [llength $port_pins] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    set early 0
    foreach name $port_pins arrival $arrivals {
      set lead [expr {$mean - $arrival}]
      if {$lead <= 15} continue
      incr early
      set count [expr {max(1, round($lead / 26.0))}]
      for {set k 0} {$k < $count} {incr k} {
        set net [get_nets -of_objects [get_pins $name]]
        insert_buffer -buffer_cell $delay_buffer -net [get_full_name $net] -load_pins $name \
          -buffer_name clkbuf_port_delay_${round}_${early}_$k
      }
      puts [format "%s led the mean by %.1f ps, %d delay buffers" $name $lead $count]
    }
    if {!$early} break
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
if {[dict exists $margin sram_hold]} {
  set_clock_uncertainty -hold [expr {8 + [dict get $margin sram_hold]}] [get_pins $sram_clock_pins]
}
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
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]] || [string match */hold* [$inst getName]]} {
    incr hold_buffers
  }
}

set figures [open $build_dir/cts.txt w]
puts $figures [format "cells           %d" $cells]
puts $figures [format "hold_buffers    %d" $hold_buffers]
puts $figures [format "slvt_pct        %.1f" [expr {100.0 * $slvt / $cells}]]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * $used / [core_area_um2]}]]
foreach corner {SS FF} {
  puts $figures [format "setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]]
  puts $figures [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
  puts $figures [format "hold_wns_%s_ps  %.1f" $corner [worst_slack -corner $corner -min]]
  puts $figures [format "hold_tns_%s_ps  %.1f" $corner [total_negative_slack -corner $corner -min]]
}
close $figures
