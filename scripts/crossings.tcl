# ============================================================================
# crossings.tcl : top nets that pass the lanes, and free tracks
# ============================================================================
#
# Usage: LEVEL=txeq_top CROSSINGS_ODB=DB CROSSINGS_REPORT=FILE
#        [CROSSINGS_SPEF=SPEF CROSSINGS_SDC=SDC LANE_VIEWS=DIR] [CROSSINGS_TRACE=PORTS]
#        openroad -no_init -exit scripts/crossings.tcl

source flow/settings.tcl

proc fail {reason} {
  puts "CROSSINGS FAIL $::level: $reason"
  exit 1
}

if {$level ne "txeq_top"} {
  fail "only the top has nets that pass the lanes"
}
foreach name {CROSSINGS_ODB CROSSINGS_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set odb    $::env(CROSSINGS_ODB)
set output $::env(CROSSINGS_REPORT)
set spef   [expr {[info exists ::env(CROSSINGS_SPEF)] ? $::env(CROSSINGS_SPEF) : ""}]
set sdc    [expr {[info exists ::env(CROSSINGS_SDC)] ? $::env(CROSSINGS_SDC) : ""}]
set trace_ports [expr {[info exists ::env(CROSSINGS_TRACE)] ? $::env(CROSSINGS_TRACE) : ""}]

foreach file [concat $odb $spef $sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
if {($spef eq "") != ($sdc eq "")} {
  fail "wire delays need both CROSSINGS_SPEF and CROSSINGS_SDC"
}
if {$spef ne ""} {
  foreach lib $block_libs(SS) {
    if {![file exists $lib]} {
      fail "no lane view $lib"
    }
  }
}

# ---- Database ----
read_kit SS
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $odb"
}
set dbu  [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach name $lanes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in $odb"
  }
  set box [$inst getBBox]
  set lane_box($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {![info exists ::env(MAX_LAYER)] || [$tech findLayer $::env(MAX_LAYER)] eq "NULL"} {
  fail "MAX_LAYER is unset or names no layer of the kit"
}
set low  [[$tech findLayer $min_layer] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]
# Wire is measured on every routing layer, tracks from the lowest signal
# layer up.
set wire_layers {}
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $high} continue
  set name [$layer getName]
  lappend wire_layers $name
  set width_of($name) [$layer getWidth]
  if {[$layer getRoutingLevel] >= $low} {
    lappend layers $name
    set layer_width($name) [$layer getWidth]
    set layer_direction($name) [string tolower [$layer getDirection]]
  }
}

# ---- Regions ----
# The lane row is the lanes that share u_lane1's lower edge, west to east.
# The margins and the spaces between the lanes are cut from the lane
# boxes, the die and the lower leg's top edge (the notch of the L).
lassign $lane_box(u_lane1) - row_bottom - row_top
set row {}
foreach name $lanes {
  if {[lindex $lane_box($name) 1] == $row_bottom} {
    lappend row [list $name [lindex $lane_box($name) 0]]
  }
}
set row [lmap item [lsort -integer -index 1 $row] {lindex $item 0}]
if {[llength $row] != 3} {
  fail "expected three lanes in the row, found [llength $row]"
}

set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set edges {}
for {set i 0} {$i < [$points size]} {incr i} {
  set a [$points get $i]
  set b [$points get [expr {($i + 1) % [$points size]}]]
  if {[$a getY] == [$b getY]} {
    lappend edges [list [$a getY] [expr {min([$a getX], [$b getX])}] [expr {max([$a getX], [$b getX])}]]
  }
}
set leg_top [$die yMax]
foreach edge $edges {
  if {[lindex $edge 0] > $row_top && [lindex $edge 0] < $leg_top} {
    set leg_top [lindex $edge 0]
  }
}

# The space beside a lane reaches from its lower and upper edges to the
# nearest lane or die edge over its width, and at most 12 um (the widest
# plain channel).
set band [expr {12 * $dbu}]
foreach name $lanes {
  lassign $lane_box($name) x0 y0 x1 y1
  set below [expr {$y0 - $band}]
  set above [expr {$y1 + $band}]
  foreach edge $edges {
    lassign $edge y from to
    if {$to <= $x0 || $from >= $x1} continue
    if {$y <= $y0} { set below [expr {max($below, $y)}] }
    if {$y >= $y1} { set above [expr {min($above, $y)}] }
  }
  foreach other $lanes {
    lassign $lane_box($other) ox0 oy0 ox1 oy1
    if {$other eq $name || $ox1 <= $x0 || $ox0 >= $x1} continue
    if {$oy1 <= $y0} { set below [expr {max($below, $oy1)}] }
    if {$oy0 >= $y1} { set above [expr {min($above, $oy0)}] }
  }
  set beside_band($name) [list $below $above]
}

# Each region: name, box, and the direction along which a crossing runs
# through it. Regions overlap nowhere.
lassign $lane_box(u_lane0) arm_x0 arm_y0 arm_x1 arm_y1
set regions {}
lappend regions [list "south margin" [list [$die xMin] [$die yMin] [$die xMax] $row_bottom] horizontal]
lappend regions [list "north margin" [list [$die xMin] $row_top [$die xMax] $leg_top] horizontal]
lappend regions [list "west margin" [list [$die xMin] $row_bottom [lindex $lane_box([lindex $row 0]) 0] $row_top] vertical]
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
  lappend regions [list "between $west and $east" \
    [list [lindex $lane_box($west) 2] $row_bottom [lindex $lane_box($east) 0] $row_top] vertical]
}
lappend regions [list "east margin" [list [lindex $lane_box([lindex $row end]) 2] $row_bottom [$die xMax] $row_top] vertical]
lappend regions [list "below u_lane0" [list $arm_x0 $leg_top $arm_x1 $arm_y0] horizontal]
lappend regions [list "above u_lane0" [list $arm_x0 $arm_y1 $arm_x1 [lindex $beside_band(u_lane0) 1]] horizontal]
foreach name $lanes {
  lappend regions [list "over $name" $lane_box($name) none]
}

# Stretches whose tracks are counted: the space below and above each lane
# of the row, and the west margin and the spaces between the lanes, along
# which the din bus runs north and south.
set stretches {}
foreach name $row {
  lassign $lane_box($name) x0 y0 x1 y1
  lassign $beside_band($name) below above
  lappend stretches [list "south of $name" [list $x0 $below $x1 $y0] horizontal]
  lappend stretches [list "north of $name" [list $x0 $y1 $x1 $above] horizontal]
}
foreach region $regions {
  if {[lindex $region 2] eq "vertical" && [lindex $region 0] ne "east margin"} {
    lappend stretches $region
  }
}

# ---- Track grids ----
# Tracks that run along a stretch, with the whole wire width inside it.
foreach grid [$block getTrackGrids] {
  set name [[$grid getTechLayer] getName]
  if {$name ni $layers} continue
  foreach {axis count_method pattern_method} {
    horizontal getNumGridPatternsY getGridPatternY
    vertical   getNumGridPatternsX getGridPatternX
  } {
    set coordinates {}
    for {set i 0} {$i < [$grid $count_method]} {incr i} {
      lassign [$grid $pattern_method $i] origin count step
      for {set k 0} {$k < $count} {incr k} {
        lappend coordinates [expr {$origin + $k * $step}]
      }
    }
    set tracks($name,$axis) [lsort -integer -unique $coordinates]
  }
}
foreach name $layers {
  if {![info exists tracks($name,horizontal)]} {
    fail "no track grid on $name"
  }
}

foreach stretch $stretches {
  lassign $stretch name box axis
  lassign $box x0 y0 x1 y1
  set across [expr {$axis eq "horizontal" ? [list $y0 $y1] : [list $x0 $x1]}]
  foreach layer $layers {
    set half [expr {$layer_width($layer) / 2}]
    set inside {}
    foreach c $tracks($layer,$axis) {
      if {$c - $half >= [lindex $across 0] && $c + $half <= [lindex $across 1]} {
        lappend inside $c
      }
    }
    set stretch_tracks($name,$layer) $inside
    foreach c $inside {
      set cover($name,$layer,$c) {}
    }
  }
}

# A shape on a layer covers a track of a stretch where it overlaps the
# track's wire body. Its extent along the stretch is kept for the track.
proc add_shape {layer x0 y0 x1 y1} {
  global stretches stretch_tracks layer_width cover leg_top
  if {$y0 >= $leg_top || ![info exists layer_width($layer)]} return
  set half [expr {$layer_width($layer) / 2}]
  foreach stretch $stretches {
    lassign $stretch name box axis
    lassign $box bx0 by0 bx1 by1
    if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} continue
    if {$axis eq "horizontal"} {
      set low $y0; set high $y1; set from [expr {max($x0, $bx0)}]; set to [expr {min($x1, $bx1)}]
    } else {
      set low $x0; set high $x1; set from [expr {max($y0, $by0)}]; set to [expr {min($y1, $by1)}]
    }
    set list $stretch_tracks($name,$layer)
    set first [lsearch -sorted -integer -bisect $list [expr {$low - $half}]]
    if {$first < 0} { set first 0 }
    for {set i $first} {$i < [llength $list]} {incr i} {
      set c [lindex $list $i]
      if {$c - $half >= $high} break
      if {$c + $half > $low} {
        lappend cover($name,$layer,$c) [list $from $to]
      }
    }
  }
}

# ---- Fixed shapes ----
# Supply straps and rails, pins and routing obstructions.
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq "NULL"} continue
      add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ---- Routed nets ----
# Each wire is decoded into segments (layer, end points, width) and vias.
# A segment ends half a width beyond its end points unless the point
# carries its own extension.
proc via_boxes {via} {
  global via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set via_cache($name) [list $boxes [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return $via_cache($name)
}

set decoder [odb::dbWireDecoder]

proc decode {net} {
  global decoder
  set segments {}
  set vias {}
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set width $::width_of($layer)
      set last ""
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
      } else {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      }
      if {$last ne "" && ($x != [lindex $last 0] || $y != [lindex $last 1])} {
        lappend segments [list $layer [lindex $last 0] [lindex $last 1] $x $y $width \
                                [lindex $last 2] $extension]
      }
      set last [list $x $y $extension]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign [via_boxes $via] boxes bottom top
      lassign $last x y
      lappend vias [list $bottom $top $x $y $boxes]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      set width $::width_of($layer)
      set last [list $x $y [expr {$width / 2}]]
    }
  }
  return [list $segments $vias]
}

# Length of a segment's centre line inside a box, in DBU.
proc clip_length {segment box} {
  lassign $segment - x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  if {$y0 == $y1} {
    if {$y0 < $by0 || $y0 >= $by1} { return 0 }
    return [expr {max(0, min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0))}]
  }
  if {$x0 < $bx0 || $x0 >= $bx1} { return 0 }
  return [expr {max(0, min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0))}]
}

# Total length of a list of intervals, overlaps counted once.
proc union_length {intervals} {
  set total 0
  set end ""
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval from to
    if {$end eq "" || $from > $end} {
      set total [expr {$total + $to - $from}]
      set end $to
    } elseif {$to > $end} {
      set total [expr {$total + $to - $end}]
      set end $to
    }
  }
  return $total
}

# Wire of a net beside or over a lane that it does not connect to. The
# nets of one chain of buffers are judged together further below.
set unrouted {}
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] eq "NULL"} {
    if {$terminals >= 2} {
      lappend unrouted [$net getName]
    }
    continue
  }
  lassign [decode $net] segments vias

  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1 width start_ext end_ext
    set half [expr {$width / 2}]
    if {$y0 == $y1} {
      add_shape $layer [expr {min($x0, $x1) - ($x0 < $x1 ? $start_ext : $end_ext)}] [expr {$y0 - $half}] \
                       [expr {max($x0, $x1) + ($x0 < $x1 ? $end_ext : $start_ext)}] [expr {$y0 + $half}]
    } else {
      add_shape $layer [expr {$x0 - $half}] [expr {min($y0, $y1) - ($y0 < $y1 ? $start_ext : $end_ext)}] \
                       [expr {$x0 + $half}] [expr {max($y0, $y1) + ($y0 < $y1 ? $end_ext : $start_ext)}]
    }
  }
  foreach via $vias {
    lassign $via - - x y boxes
    foreach box $boxes {
      lassign $box layer bx0 by0 bx1 by1
      add_shape $layer [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]
    }
  }

  lassign [list [$die xMax] [$die yMax] 0 0] nx0 ny0 nx1 ny1
  foreach segment $segments {
    lassign $segment - x0 y0 x1 y1
    set nx0 [expr {min($nx0, $x0, $x1)}]
    set ny0 [expr {min($ny0, $y0, $y1)}]
    set nx1 [expr {max($nx1, $x0, $x1)}]
    set ny1 [expr {max($ny1, $y0, $y1)}]
  }

  set own {}
  foreach iterm [$net getITerms] {
    lappend own [[$iterm getInst] getName]
  }

  set uses {}
  foreach name $lanes {
    if {$name in $own} continue
    lassign $lane_box($name) lx0 ly0 lx1 ly1
    lassign $beside_band($name) below above
    if {$nx1 <= $lx0 || $nx0 >= $lx1 || $ny1 < $below || $ny0 > $above} continue
    set over 0
    set over_layers {}
    set beside {}
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      set length [clip_length $segment $lane_box($name)]
      if {$length > 0} {
        set over [expr {$over + $length}]
        lappend over_layers $layer
      }
      if {$y0 == $y1 && (($y0 >= $below && $y0 < $ly0) || ($y0 > $ly1 && $y0 <= $above))} {
        set from [expr {max(min($x0, $x1), $lx0)}]
        set to   [expr {min(max($x0, $x1), $lx1)}]
        if {$to > $from} {
          lappend beside [list $from $to $layer]
        }
      }
    }
    if {$over > 0 || [llength $beside]} {
      lappend uses [list $name $over [lsort -unique $over_layers] $beside]
    }
  }
  if {[llength $uses]} {
    lappend candidates [list $net $segments $vias $uses]
  }
}

if {[llength $unrouted]} {
  fail "no wire on [llength $unrouted] connected nets, first [lrange $unrouted 0 4]"
}

# ---- Ends of each net ----
# Each net is named after the port or lane pin at the ends of its chain of
# buffers and inverters, so the bus that it belongs to can be seen.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return {}
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc chain_start {net} {
  for {set step 0} {$step < 40} {incr step} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} { return $driver }
    if {$kind eq ""} { return "(no driver)" }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return [iterm_name $driver] }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} { return [iterm_name $driver] }
    set net $input
  }
  return "(chain too long)"
}

proc chain_ends {net} {
  set ends {}
  set queue [list $net]
  for {set step 0} {$step < 400 && [llength $queue]} {incr step} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend ends [iterm_name $iterm]
      }
    }
  }
  return [lsort -unique $ends]
}

# The bus of a chain: its start and ends without bit indices.
proc bus_of {start ends} {
  set strip {apply {{name} {regsub -all {\\?\[\d+\\?\]} $name {}}}}
  set to [lsort -unique [lmap end $ends {
    set end [{*}$strip $end]
    if {![regexp {^u_lane\d/} $end]} {
      set end [lindex [split $end /] 0]
    }
    set end
  }]]
  set from [{*}$strip $start]
  if {![regexp {^u_lane\d/} $from]} {
    set from [lindex [split $from /] 0]
  }
  return "$from -> [join $to {, }]"
}

# ---- Chains that pass a lane ----
# A run of buffers, each the only load of the net before it, is judged as
# one: it passes a lane that neither end of its chain is on when any of its
# wire lies over the lane, or when its wire beside the lane covers at least
# half the lane's width. Each of its nets with wire there is listed. A net
# with several loads starts runs of its own.
proc run_start {net} {
  for {set step 0} {$step < 40} {incr step} {
    lassign [driver_of $net] kind driver
    if {$kind ne "iterm" || ![is_repeater [$driver getInst]]} break
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || [llength [$input getITerms]] + [llength [$input getBTerms]] != 2} break
    set net $input
  }
  return [$net getName]
}

foreach entry $candidates {
  set net [lindex $entry 0]
  set run [run_start $net]
  set chain_of([$net getName]) [list [chain_start $net] [chain_ends $net] $run]
  foreach use [lindex $entry 3] {
    lassign $use name over - beside
    lappend run_beside($run,$name) {*}[lmap item $beside {lrange $item 0 1}]
    if {![info exists run_over($run,$name)]} { set run_over($run,$name) 0 }
    set run_over($run,$name) [expr {$run_over($run,$name) + $over}]
  }
}

set crossing {}
foreach entry $candidates {
  lassign $entry net segments vias uses
  lassign $chain_of([$net getName]) start ends run
  set passes {}
  foreach use $uses {
    lassign $use name over over_layers beside
    if {[regexp "^$name/" $start] || [lsearch -glob $ends "$name/*"] >= 0} continue
    lassign $lane_box($name) lx0 - lx1 -
    set chain_covered [union_length $run_beside($run,$name)]
    if {$run_over($run,$name) == 0 && 2 * $chain_covered < $lx1 - $lx0} continue
    set covered [union_length [lmap item $beside {lrange $item 0 1}]]
    set beside_layers [lsort -unique [lmap item $beside {lindex $item 2}]]
    set by_layer {}
    foreach item $beside {
      lassign $item from to layer
      dict incr by_layer $layer [expr {$to - $from}]
    }
    lappend passes [list $name $over $over_layers $covered $beside_layers $chain_covered $by_layer]
  }
  if {[llength $passes]} {
    lappend crossing [list $net $segments $vias $passes]
  }
}
if {[llength $crossing] == 0} {
  fail "no net passes a lane in $odb"
}

# ---- Wire delays ----
# Late arrival at each load less that at the driver, the worse of rise and
# fall, at SS on the extracted parasitics. Reading an arrival off a pin
# starts no timing update, so the worst slack is asked for first.
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints $sdc
  read_spef $spef
  set worst_setup [worst_slack -max]
}

proc arrival {pin edge} {
  if {[catch {get_property $pin arrival_max_$edge} value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc wire_delay {net} {
  global spef
  if {$spef eq ""} { return {} }
  lassign [driver_of $net] kind driver
  if {$kind eq ""} { return {} }
  set driver_pin [sta::find_pin [expr {$kind eq "port" ? $driver : [iterm_name $driver]}]]
  if {$driver_pin eq "NULL" || $driver_pin eq ""} { return {} }
  set delays {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [iterm_name $iterm]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set worst ""
    foreach edge {rise fall} {
      set from [arrival $driver_pin $edge]
      set to   [arrival $pin $edge]
      if {$from eq "" || $to eq ""} continue
      set delay [expr {$to - $from}]
      if {$worst eq "" || $delay > $worst} {
        set worst $delay
        set slew [get_property $pin slew_max_$edge]
      }
    }
    if {$worst ne ""} {
      lappend delays [list [iterm_name $iterm] $worst $slew]
    }
  }
  return $delays
}

# ---- Report ----
proc position {kind object} {
  global block
  if {$kind eq "port"} {
    set box [[$block findBTerm $object] getBBox]
    return [format "(%.2f, %.2f)" [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [[$object getInst] getLocation] x y
  return [format "(%.2f, %.2f)" [um $x] [um $y]]
}

proc describe {kind object} {
  if {$kind eq "port"} {
    return [format "%-28s %-22s %s" $object port [position port $object]]
  }
  return [format "%-28s %-22s %s" [iterm_name $object] [[[$object getInst] getMaster] getName] [position iterm $object]]
}

set file [open $output w]
puts $file "# Top nets that pass a lane, and the tracks beside the lanes"
puts $file "# written by scripts/crossings.tcl from $odb"
if {$spef ne ""} {
  puts $file "# wire delays at SS from $spef with $sdc"
  puts $file [format "# worst setup slack at SS %.1f ps" $worst_setup]
}
puts $file ""

puts $file "Regions (um)"
foreach region $regions {
  lassign $region name box
  lassign $box x0 y0 x1 y1
  puts $file [format "  %-28s x %7.2f to %7.2f   y %7.2f to %7.2f   %6.2f by %6.2f" \
    $name [um $x0] [um $x1] [um $y0] [um $y1] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
}
puts $file ""

# Per net: ends, length by layer and by region, and what it does at each lane.
proc net_block {entry} {
  global file wire_layers regions
  lassign $entry net segments vias passes
  lassign $::chain_of([$net getName]) start ends
  set lines {}
  lappend lines "net [$net getName]   [bus_of $start $ends]   chain $start -> [join $ends {, }]"
  lassign [driver_of $net] kind driver
  if {$kind ne ""} {
    lappend lines "  driver [describe $kind $driver]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend lines "  load   [describe iterm $iterm]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend lines "  load   [describe port [$bterm getName]]"
    }
  }

  set total 0
  foreach layer $wire_layers { set by_layer($layer) 0 }
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set by_layer($layer) [expr {$by_layer($layer) + $length}]
    set total [expr {$total + $length}]
  }
  set cuts {}
  foreach via $vias {
    dict incr cuts "[lindex $via 0]-[lindex $via 1]"
  }
  lappend lines [format "  length %.1f um   vias %d (%s)" [um $total] [llength $vias] \
    [join [lmap {cut count} [lsort -stride 2 $cuts] {string cat "$cut $count"}] ", "]]
  lappend lines "  layers [join [lmap layer $wire_layers {format "%s %.1f" $layer [um $by_layer($layer)]}] {   }]"

  set in_regions 0
  set parts {}
  foreach region $regions {
    lassign $region name box
    set length 0
    foreach segment $segments {
      set length [expr {$length + [clip_length $segment $box]}]
    }
    set in_regions [expr {$in_regions + $length}]
    if {$length > 0} {
      lappend parts [format "%s %.1f" $name [um $length]]
    }
  }
  lappend parts [format "top logic and elsewhere %.1f" [um [expr {$total - $in_regions}]]]
  lappend lines "  regions [join $parts {   }]"

  set summary {}
  foreach pass $passes {
    lassign $pass lane over over_layers beside beside_layers chain_beside beside_by_layer
    lappend lines [format "  passes %s: beside it %.1f um on %s (chain %.1f um), over it %.1f um%s" $lane [um $beside] \
      [expr {[llength $beside_layers] ? [join $beside_layers /] : "-"}] [um $chain_beside] [um $over] \
      [expr {[llength $over_layers] ? " on [join $over_layers /]" : ""}]]
    lappend summary [list $lane [um $beside] [concat $beside_layers $over_layers] [um $over] $beside_by_layer]
  }

  set delays [wire_delay $net]
  set worst ""
  foreach delay $delays {
    lassign $delay load value slew
    lappend lines [format "  wire delay to %s %.1f ps, slew %.1f ps" $load $value $slew]
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  return [list $lines $summary [um $total] [llength $vias] $worst [bus_of $start $ends]]
}

set table {}
set buses {}
set over_total 0
foreach entry [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $crossing] {
  lassign [net_block $entry] lines summary total via_count worst bus
  foreach line $lines { puts $file $line }
  puts $file ""
  dict incr buses $bus
  foreach item $summary {
    lassign $item lane beside crossing_layers over beside_by_layer
    set over_total [expr {$over_total + $over}]
    incr bus_nets($bus,$lane)
    dict for {layer length} $beside_by_layer {
      dict incr bus_layers($bus,$lane) $layer $length
    }
    lappend table [format "%-24s %-8s %-12s %8.1f %8.1f %8.1f %5d %8s  %s" [[lindex $entry 0] getName] $lane \
      [join [lsort -unique $crossing_layers] /] $beside $over $total $via_count \
      [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $bus]
  }
}

set buses [lsort -stride 2 -index 1 -integer -decreasing $buses]
puts $file "Nets by bus (start -> ends, chains of buffers followed)"
dict for {bus count} $buses {
  puts $file [format "  %4d  %s" $count $bus]
}
puts $file ""

# Wire beside each lane by bus and layer, in the order of the bus list.
set beside_lines {}
dict for {bus count} $buses {
  foreach lane $lanes {
    if {![info exists bus_layers($bus,$lane)]} continue
    set parts [lmap layer $wire_layers {
      if {![dict exists $bus_layers($bus,$lane) $layer] || [dict get $bus_layers($bus,$lane) $layer] < $dbu / 10} continue
      format "%s %.1f" $layer [um [dict get $bus_layers($bus,$lane) $layer]]
    }]
    lappend beside_lines [format "%-40s beside %-8s %4d nets   %s" $bus $lane \
      $bus_nets($bus,$lane) [join $parts {   }]]
  }
}
puts $file "Wire beside each lane by bus (um on each layer)"
foreach line $beside_lines { puts $file "  $line" }
puts $file [format "  wire over a lane: %.1f um" [um $over_total]]
puts $file ""

puts $file "Passes (um; wire delay in ps, worst load)"
puts $file [format "%-24s %-8s %-12s %8s %8s %8s %5s %8s  %s" net lane layers beside over length vias delay bus]
foreach line $table { puts $file $line }
puts $file ""

# ---- Tracks ----
# A track is occupied when wire, straps, pins or obstructions cover at
# least half of the stretch along it, partly used when they cover less,
# and free when nothing lies on it.
puts $file "Tracks along each stretch (occupied: covered over half its length; free: nothing on it)"
puts $file [format "  %-28s %-5s %-10s %7s %9s %7s %7s %7s" stretch layer preferred length tracks occupied partly free]
foreach stretch $stretches {
  lassign $stretch name box axis
  lassign $box x0 y0 x1 y1
  set span [expr {$axis eq "horizontal" ? $x1 - $x0 : $y1 - $y0}]
  foreach layer $layers {
    set occupied 0
    set partly 0
    set free 0
    set free_at {}
    foreach c $stretch_tracks($name,$layer) {
      set covered [union_length $cover($name,$layer,$c)]
      if {2 * $covered >= $span} {
        incr occupied
      } elseif {$covered > 0} {
        incr partly
      } else {
        incr free
        lappend free_at $c
      }
    }
    set free_tracks($name,$layer) $free_at
    puts $file [format "  %-28s %-5s %-10s %7.1f %9d %7d %7d %7d" $name $layer \
      "$layer_direction($layer)" [um $span] [llength $stretch_tracks($name,$layer)] $occupied $partly $free]
    set track_summary($name,$layer) [list [llength $stretch_tracks($name,$layer)] $occupied $partly $free]
  }
}
puts $file ""

# Free tracks of the layers that run along each stretch, as runs of
# neighbouring tracks, in the stretches no wider than a plain channel.
puts $file "Free tracks along each stretch up to 12 um wide (um, runs of neighbouring tracks)"
foreach stretch $stretches {
  lassign $stretch name box axis
  lassign $box x0 y0 x1 y1
  if {($axis eq "horizontal" ? $y1 - $y0 : $x1 - $x0) > $band} continue
  foreach layer $layers {
    if {$layer_direction($layer) ne $axis} continue
    set runs {}
    set all $stretch_tracks($name,$layer)
    foreach c $free_tracks($name,$layer) {
      set index [lsearch -sorted -integer $all $c]
      if {[llength $runs] && [lindex $runs end 2] == $index - 1} {
        lset runs end 1 $c
        lset runs end 2 $index
        lset runs end 3 [expr {[lindex $runs end 3] + 1}]
      } else {
        lappend runs [list $c $c $index 1]
      }
    }
    set text [lmap run $runs {
      lassign $run from to - count
      expr {$count == 1 ? [format %.3f [um $from]] : [format "%.3f-%.3f (%d)" [um $from] [um $to] $count]}
    }]
    puts $file [format "  %-28s %-3s %s" $name $layer [expr {[llength $text] ? [join $text {, }] : "none"}]]
  }
}
puts $file ""

# ---- Traced ports ----
# Each named port's chain of buffers to the lane pin, net by net.
set chain_lines {}
foreach port $trace_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  puts $file "Chain from $port"
  set net [$bterm getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set next "NULL"
    set load_names {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend load_names [iterm_name $iterm]
      if {[is_repeater [$iterm getInst]]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal]} { set next [$pin getNet] }
        }
      }
    }
    lassign [decode $net] segments vias
    set total 0
    set by_layer {}
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set total [expr {$total + $length}]
      dict incr by_layer $layer $length
    }
    set by_layer [lmap layer $wire_layers {
      if {![dict exists $by_layer $layer] || [dict get $by_layer $layer] < $dbu} continue
      format "%s %.1f" $layer [um [dict get $by_layer $layer]]
    }]
    lassign [driver_of $net] kind driver
    set delays [lmap delay [wire_delay $net] {format "wire %.1f ps, slew %.1f ps" {*}[lrange $delay 1 2]}]
    set line [format "  %-12s %-24s %-16s -> %-22s %6.1f um (%s)  %s" [$net getName] \
      [expr {$kind eq "port" ? $driver : [iterm_name $driver]}] [position $kind $driver] \
      [join $load_names {, }] [um $total] [join $by_layer {, }] [join $delays {, }]]
    puts $file $line
    lappend chain_lines "chain $port: [string trim $line]"
    set net $next
  }
  puts $file ""
}
close $file

puts "crossings: [llength $crossing] nets pass a lane, [llength $table] passes, [format %.1f [um $over_total]] um of wire over a lane"
foreach line $beside_lines {
  if {[regexp {^(din_|u_lane\d/dout_)} $line]} {
    puts "crossings: $line"
  }
}
foreach stretch $stretches {
  set name [lindex $stretch 0]
  foreach layer $layers {
    lassign $track_summary($name,$layer) count occupied partly free
    puts [format "tracks: %-28s %-3s %5d tracks, %4d occupied, %4d partly, %4d free" $name $layer $count $occupied $partly $free]
  }
}
foreach line $chain_lines {
  puts $line
}
puts "CROSSINGS DONE $level: [llength $crossing] nets pass a lane, report $output"
