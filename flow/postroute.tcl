# ============================================================================
# postroute.tcl : timing repair on extracted routes
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
set stage_in  [expr {[info exists ::env(POSTROUTE_IN)] ? $::env(POSTROUTE_IN) : "route"}]
set stage_out [expr {[info exists ::env(POSTROUTE_OUT)] ? $::env(POSTROUTE_OUT) : "postroute"}]

# ---- Extraction ----
# Extraction rewrites the router's patches in the database it runs on, so it
# runs in a session of its own, and the repair reads the routed database
# untouched.
if {[info exists ::env(EXTRACT_ONLY)]} {
  read_kit SS
  read_db $build_dir/$stage_in.odb
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${stage_out}_in.spef
  exit
}
set ::env(EXTRACT_ONLY) 1
exec openroad -no_init -exit -threads $threads flow/postroute.tcl >@ stdout 2>@ stderr
unset ::env(EXTRACT_ONLY)

read_kit {SS FF}
read_db $build_dir/$stage_in.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set_routing_layers -signal $min_layer-$::env(MAX_LAYER) -clock $min_clock_layer-$::env(MAX_LAYER)
set block [ord::get_db_block]

# The repeaters on the samples out are held through placement and the tree,
# so that repair keeps their spacing. Once routed they may be resized, and
# each is swapped to SLVT, which keeps its footprint and its wires. The
# samples out are the top's longest paths, and each round of repair here
# left some 13 to 35 ps short after its reroute (runs 009g, 011a, 011b).
# On 011b the swap of 463 repeaters took the worst of them from -12.9 to
# +17.9 ps, for 1% of the cells in SLVT. The swap comes before any
# parasitics are read, since a swap after them left the estimator
# inconsistent for the buffers inserted next (EST-0104).
set held [get_cells -quiet repeater_*]
if {[llength $held] > 0} {
  unset_dont_touch $held
  foreach cell $held {
    set master [get_property $cell ref_name]
    if {[regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL fast]} {
      replace_cell $cell $fast
    }
  }
}

# New and changed nets are estimated from their placement, every other net
# keeps its extracted parasitics.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/${stage_out}_in.spef
}

set figures {}
proc slack_figures {tag} {
  upvar figures figures
  foreach corner {SS FF} {
    set setup [worst_slack -corner $corner -max]
    set hold  [worst_slack -corner $corner -min]
    puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $tag $corner $setup $hold]
    lappend figures [format "%s_setup_wns_%s_ps %.1f" $tag $corner $setup] \
                    [format "%s_setup_tns_%s_ps %.1f" $tag $corner [total_negative_slack -corner $corner -max]] \
                    [format "%s_hold_wns_%s_ps  %.1f" $tag $corner $hold]
  }
}
slack_figures extracted

# ---- Repair ----
# Repair may resize, add and remove cells and swap pins, so each net's
# pins are recorded first, and a net whose pins differ afterwards is
# routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_before [$net getName] [net_pins $net]
  }
}

remove_fillers

# ---- Repeaters along long routes ----
# The margin above the lane row is full, so the router takes some nets from
# u_lane2 and u_lane3 to u_covacc round the lanes. One ran 410 um for 71 um
# between its pins and reached 1.3 ns of slew (run 011a), and repair,
# which estimates each net in a straight line, left all 52 such pins. Each
# net with one load over the slew limit gets repeaters every REPEATER_PITCH
# um along its routed path instead.
proc route_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        lappend segments [concat $last $point]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    }
  }
  return $segments
}

# Shortest path along the route between the points nearest two pins, with
# vias and T-junctions joining the segments.
proc route_path {segments from to} {
  set nodes {}
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    dict set nodes "$x0 $y0" 1
    dict set nodes "$x1 $y1" 1
  }
  set nodes [dict keys $nodes]
  set edges [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set on {}
    foreach node $nodes {
      lassign $node x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)
          && ($x - $x0) * ($y1 - $y0) == ($y - $y0) * ($x1 - $x0)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
      }
    }
    set on [lsort -real -index 0 $on]
    for {set k 1} {$k < [llength $on]} {incr k} {
      lassign [lindex $on [expr {$k - 1}]] da a
      lassign [lindex $on $k] db b
      dict lappend edges $a [list $b [expr {$db - $da}]]
      dict lappend edges $b [list $a [expr {$db - $da}]]
    }
  }
  foreach end {from to} {
    lassign [set $end] px py
    set best ""
    foreach node $nodes {
      lassign $node x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    set $end $best
  }
  set distance [dict create $from 0]
  set previous [dict create]
  set open [list $from]
  while {[llength $open]} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}}} $distance] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    if {$node eq $to} break
    if {![dict exists $edges $node]} continue
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set previous $next $node
      }
    }
  }
  if {![dict exists $distance $to]} {
    return {}
  }
  set path [list $to]
  while {[lindex $path 0] ne $from} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  return $path
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set long_routes 0
set route_repeaters 0
if {[info exists ::env(REPEATER_PITCH)]} {
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {$::env(REPEATER_PITCH) * $dbu}]
  with_output_to_variable slews { report_check_types -max_slew -violators }
  set done {}
  foreach line [split $slews \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} continue
    set load [$block findITerm $pin_name]
    if {$load eq "NULL"} continue
    set net [$load getNet]
    if {$net eq "NULL" || [$net getName] in $done} continue
    lappend done [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    set path [route_path [route_segments $net] [pin_centre $driver] [pin_centre $load]]
    if {[llength $path] < 2} {
      puts "long route [$net getName]: no path between its pins"
      continue
    }

    # Points every pitch along the path, from the driver, none within a
    # third of a pitch of the load.
    set points {}
    set walked 0.0
    set at $pitch
    for {set k 1} {$k < [llength $path]} {incr k} {
      lassign [lindex $path [expr {$k - 1}]] ax ay
      lassign [lindex $path $k] bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      while {$length > 0 && $walked + $length >= $at} {
        set t [expr {($at - $walked) / double($length)}]
        lappend points [list [expr {($ax + $t * ($bx - $ax)) / $dbu}] [expr {($ay + $t * ($by - $ay)) / $dbu}]]
        set at [expr {$at + $pitch}]
      }
      set walked [expr {$walked + $length}]
    }
    if {[llength $points] && $walked - ($at - $pitch) < $pitch / 3.0} {
      set points [lrange $points 0 end-1]
    }
    puts [format "long route %s: %.0f um routed, %d repeaters" [$net getName] [expr {$walked / $dbu}] [llength $points]]
    incr long_routes

    # Inserted from the load back to the driver, each driving the last.
    set target $load
    for {set k [expr {[llength $points] - 1}]} {$k >= 0} {incr k -1} {
      lassign [lindex $points $k] x y
      set load_pin [[$target getInst] getName]/[[$target getMTerm] getName]
      insert_buffer -buffer_cell $::env(REPEATER_CELL) -load_pins [get_pins $load_pin] \
        -location [list $x $y] -buffer_name route_repeater
      set target [[[[$target getNet] getFirstOutput] getInst] findITerm A]
      incr route_repeaters
    }
  }
  puts "long routes: $long_routes nets, $route_repeaters repeaters"
}

# ---- Lane clock shift ----
# A round may delay the clock of single lanes (LANE_CLOCK_DELAY, a list of
# lane:count) by delay buffers in front of the lane's dfe_clk pin, ahead of
# the repair. The tree stage balances every lane to one lead, but once
# routed and extracted the leads differ from lane to lane, and paths into a
# lane that leads too far fail setup at SS where sizing cannot mend them,
# while the paths out of it and the hold into it still have room (run
# 012a). Each buffer adds about 23 ps at SS and 14 ps at FF.
if {[info exists ::env(LANE_CLOCK_DELAY)] && $::env(LANE_CLOCK_DELAY) ne ""} {
  set delay_buffer BUFx4_ASAP7_75t_[dict get $vt_lef_tag [lindex $vt_names 0]]
  foreach entry $::env(LANE_CLOCK_DELAY) {
    lassign [split $entry :] lane count
    if {[get_cells -quiet $lane] eq "" || ![string is integer -strict $count] || $count < 1} {
      utl::error FLW 21 "LANE_CLOCK_DELAY entry $entry names no lane and count"
    }
    set before_arrival [get_property [get_pins $lane/dfe_clk] arrival_max_rise]
    for {set k 0} {$k < $count} {incr k} {
      set net [get_nets -of_objects [get_pins $lane/dfe_clk]]
      insert_buffer -buffer_cell $delay_buffer -net [get_full_name $net] -load_pins $lane/dfe_clk \
        -buffer_name clkbuf_${lane}_shift_$k
    }
    puts [format "lane clock: %s/dfe_clk delayed by %d buffers, from %.1f to %.1f ps at SS" $lane $count \
      $before_arrival [get_property [get_pins $lane/dfe_clk] arrival_max_rise]]
  }
}

# The routed nets are not buffered for length here. Each round of run 014
# put one more long-wire buffer on the input of obs_data[19], left its long
# first segment whole, and timed the new nets on placement estimates, so
# that repair read +0.4 ps on a path that extraction gave -7.5 ps (run
# 014a). Slew, capacitance and fanout are still repaired.
lower_input_hold
repair_design -max_wire_length 10000
repair_timing -setup -hold -setup_margin [dict get $margin setup] -hold_margin [dict get $margin hold] \
  -max_utilization 80 -verbose

# ---- Legalization ----
# Only new and resized cells may move. Every other cell is locked while the
# placement is legalized, and released after.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- Reroute ----
# Each net on a new, resized or moved cell, and each net whose pins
# changed, loses its wires and is routed again.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# A net that the router of the previous stage left with a marker is routed
# again as well.
set markers $build_dir/${stage_in}_drc.rpt
if {[file exists $markers]} {
  set handle [open $markers]
  foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
    if {[string match net:* $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  close $handle
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "postroute: [llength $changed] cells new or resized, $rerouted nets rerouted"
global_connect

# The whole level is routed globally again for fresh guides, and the
# detailed router keeps every wire that is left. An incremental global
# route of the changed nets alone ran for over 45 minutes in maze routing
# at the top (run 006e) and was stopped. Rip-up runs up to 100 rounds, as
# in the routing stage.
set_global_routing_layer_adjustment $min_layer-$::env(MAX_LAYER) $route_adjustment
global_route -congestion_iterations 100 -congestion_report_file $build_dir/${stage_out}_congestion.rpt \
  {*}$global_route_args

# The detailed router can stop on a pin without an access point on a net
# that was not changed (DRT-1231, run 011c). That net loses its wires too,
# and the route is run again.
set drt_log ""
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/${stage_out}_drc.rpt -verbose 1} message]
  append drt_log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $drt_log -> pin_name]} {
    error $message
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error $message
  }
  puts "detailed route stopped at $pin_name, its net [[$iterm getNet] getName] is routed again"
  odb::dbWire_destroy [[$iterm getNet] getWire]
  set drt_log ""
}
set violations unknown
foreach line [split $drt_log \n] {
  regexp {Number of violations = (\d+)} $line -> violations
}
write_db $build_dir/$stage_out.odb

set out [open $build_dir/$stage_out.txt w]
puts $out [join $figures \n]
puts $out [format "changed_cells       %d" [llength $changed]]
puts $out [format "rerouted_nets       %d" $rerouted]
puts $out [format "drt_violations      %s" $violations]
close $out
