# ============================================================================
# targets.tcl : Vt share, utilization, channels, orientation, port clocks
# ============================================================================

source flow/settings.tcl
set_thread_count 2

# ---- Targets ----
# The utilization band and the skew limit are derived in the checks document.
set slvt_limit_pct     28.0
set utilization_pct    52.0
set utilization_band   2.0
set channel_limit_um   12.0
set facing_min_um      1.0
set port_skew_limit    {dfe_clk 30.0 hclk 120.0}
set orientations       {R0 MY}
set corner             [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# The newest database of the level, unless one is named.
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set odb $::env(CHECK_ODB)
} else {
  set odb ""
  foreach stage {final route cts place} {
    if {[file exists $build_dir/$stage.odb]} {
      set odb $build_dir/$stage.odb
      break
    }
  }
}
if {$odb eq "" || ![file exists $odb]} {
  puts "TARGETS FAIL $level: no database to read"
  exit 1
}
read_db $odb
puts "database $odb"

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set misses 0
set notes  {}

proc miss {message} {
  global misses
  puts "MISS $message"
  incr misses
}

proc um2 {value} {
  global dbu
  return [expr {$value / double($dbu) / double($dbu)}]
}

# ---- SLVT share ----
# Counted: every standard cell that carries logic, clock buffers and clock
# gates included. Left out: taps and end caps, fill and decap (class SPACER),
# and macros. SLVT cells are those of the SL library.
set counted 0
set slvt    0
set taps    0
set fill    0
set blocks  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr blocks
    continue
  }
  switch -glob -- [$master getType] {
    CORE_WELLTAP - ENDCAP* { incr taps;  continue }
    CORE_SPACER            { incr fill;  continue }
  }
  incr counted
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$counted == 0} {
  miss "no standard cells to count"
  set slvt_pct 0.0
} else {
  set slvt_pct [expr {100.0 * $slvt / $counted}]
}
puts [format "slvt          %d of %d cells, %.1f%% (limit %.0f%%); left out %d taps, %d fill, %d macros" \
  $slvt $counted $slvt_pct $slvt_limit_pct $taps $fill $blocks]
if {$slvt_pct > $slvt_limit_pct} {
  miss [format "SLVT share %.1f%% above %.0f%%" $slvt_pct $slvt_limit_pct]
}

# ---- Macro orientation ----
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  if {[$inst getOrient] ni $orientations} {
    miss "[$inst getName] ([[$inst getMaster] getName]) placed [$inst getOrient], not R0 or MY"
  }
}
puts "orientation   $macro_count macros checked"
if {$macro_count == 0} {
  miss "no macro in the database"
}

# ---- Partition utilization ----
# Cells, taps and macros over the core; fill and decap are left out.
if {$level eq "txeq_lane"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um2 [expr {[$master getWidth] * [$master getHeight]}]]}]
  }
  set core [$block getCoreArea]
  set core_area [um2 [expr {[$core dx] * [$core dy]}]]
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "utilization   %.2f%% (%.1f of %.1f um2), target %.0f%% +- %.0f" \
    $utilization $used $core_area $utilization_pct $utilization_band]
  if {abs($utilization - $utilization_pct) > $utilization_band} {
    miss [format "utilization %.2f%% outside %.0f%% +- %.0f" $utilization $utilization_pct $utilization_band]
  }
} else {
  lappend notes "utilization is a partition target, not judged at $level"
}

# ---- Channels ----
# Each side of a lane faces the nearest lane, SRAM, top logic cell or
# floorplan region across its span, and the gap to it is a channel. Top
# logic cells are those that are not buffers, inverters, ties, taps or fill,
# since repair buffers are placed in the channels. A side that faces only
# the core edge has a margin, not a channel.
proc box_of {rect} {
  global dbu
  return [list [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
               [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
}

proc facing_gap {box other side overlap_min} {
  lassign $box  x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  switch $side {
    east  { set overlap [expr {min($y1, $v1) - max($y0, $v0)}]; set gap [expr {$u0 - $x1}] }
    west  { set overlap [expr {min($y1, $v1) - max($y0, $v0)}]; set gap [expr {$x0 - $u1}] }
    north { set overlap [expr {min($x1, $u1) - max($x0, $u0)}]; set gap [expr {$v0 - $y1}] }
    south { set overlap [expr {min($x1, $u1) - max($x0, $u0)}]; set gap [expr {$y0 - $v1}] }
  }
  if {$overlap <= $overlap_min || $gap < 0} {
    return -1
  }
  return $gap
}

if {$level eq "txeq_top"} {
  set lanes  {}
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "txeq_lane"} {
      lappend lanes [list [$inst getName] [box_of [$inst getBBox]] $facing_min_um]
    } elseif {[$master isBlock]} {
      lappend others [list [$inst getName] [box_of [$inst getBBox]] $facing_min_um]
    } elseif {[$master getType] eq "CORE" && [$inst isPlaced]
              && ![regexp {^(BUF|INV|HB|TIE)} [$master getName]]} {
      lappend others [list "top logic" [box_of [$inst getBBox]] 0]
    }
  }
  foreach region [$block getRegions] {
    foreach rect [$region getBoundaries] {
      lappend others [list "region [$region getName]" [box_of $rect] $facing_min_um]
    }
  }
  puts "channels      [llength $lanes] lanes faced by [llength $others] SRAMs, logic cells and region boxes"
  if {[llength $lanes] != 4} {
    miss "[llength $lanes] lane instances found, 4 planned"
  }

  set channels 0
  foreach lane $lanes {
    lassign $lane name box
    foreach side {east west north south} {
      set nearest ""
      set width   ""
      foreach other [concat $lanes $others] {
        lassign $other other_name other_box overlap_min
        if {$other_name eq $name} continue
        set gap [facing_gap $box $other_box $side $overlap_min]
        if {$gap >= 0 && ($width eq "" || $gap < $width)} {
          set nearest $other_name
          set width   $gap
        }
      }
      if {$nearest eq ""} continue
      incr channels
      puts [format "  channel %-8s %-6s to %-24s %6.2f um" $name $side $nearest $width]
      if {$width > $channel_limit_um} {
        miss [format "channel %s of %s to %s is %.2f um, above %.0f" $side $name $nearest $width $channel_limit_um]
      }
    }
  }
  if {[llength $lanes] == 4 && $channels == 0} {
    miss "no channel found round the lanes"
  }
} else {
  lappend notes "channels are judged at the top only"
}

# ---- Port register clocks ----
# Only with a clock tree: the stage is taken from the database's name, or
# CLOCK_TREE=1 names an other database that has one.
set stage [file rootname [file tail $odb]]
set tree [expr {$stage in {cts route final} ||
                ([info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) == 1)}]

if {$tree} {
  suppress_message STA 1212
  foreach lib [concat $liberty($corner) $macro_libs] {
    read_liberty $lib
  }
  set view build/txeq_lane/views/txeq_lane_$corner.lib
  if {$level eq "txeq_top"} {
    if {![file exists $view]} {
      puts "TARGETS FAIL $level: no lane view $view"
      exit 1
    }
    read_liberty $view
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)

  # A routed level is read with its extracted parasitics: those of its last
  # signoff run, else the flow's, each only when newer than the database.
  # Earlier stages have placement estimates.
  if {$stage in {route final}} {
    set variable [dict get {txeq_lane LANE_SIGNOFF txeq_top TOP_SIGNOFF} $level]
    set signoff_dir [expr {[info exists ::env($variable)] ? $::env($variable) : "build/signoff/$level"}]
    set spef ""
    foreach candidate [list $signoff_dir/parasitics/$corner.spef $build_dir/final.spef] {
      if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $odb]} {
        set spef $candidate
        break
      }
    }
    if {$spef eq ""} {
      puts "TARGETS FAIL $level $corner: $odb is routed, and no extracted parasitics are newer"
      exit 1
    }
    read_spef $spef
    puts "parasitics    $spef"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    lappend notes "port register clocks rest on placement estimates of the wires"
  }

  # Port registers: the clock pins of those that a non-clock input reaches
  # or that reach an output, through logic only.
  set clock_pins {}
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      lappend clock_pins [get_full_name $pin]
    }
  }
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
      lappend clock_pins [get_full_name $clock_pin]
    }
  }
  set clock_pins [lsort -unique $clock_pins]

  # Macros (SRAMs, and the lanes at the top) are left out of the mean, as
  # the specification's lane clock tree section sets: each lane SRAM is
  # clocked ahead of the flops on purpose, and the lanes' registers are
  # judged across the levels by flat timing. Their arrivals are printed.
  set block [ord::get_db_block]
  set macro_pins {}
  set register_pins {}
  foreach name $clock_pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macro_pins $name
    } else {
      lappend register_pins $name
    }
  }
  set clock_pins $register_pins

  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set arrivals {}
    foreach name $clock_pins {
      set pin [get_pins $name]
      set clocks [get_property $pin clocks]
      if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock_name] < 0} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    foreach name $macro_pins {
      set pin [get_pins $name]
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock_name] < 0} continue
      puts [format "port clocks   %s %s: macro %s at %.1f ps, not judged" \
        $corner $clock_name $name [get_property $pin arrival_max_rise]]
    }
    if {[llength $arrivals] == 0} {
      miss "$corner $clock_name: no port register found"
      continue
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [expr {max($high - $mean, $mean - $low)}]
    puts [format "port clocks   %s %s: %d registers, insertion %.1f / %.1f / %.1f ps (min, mean, max), %.1f ps from the mean" \
      $corner $clock_name [llength $arrivals] $low $mean $high $spread]
    set limit [expr {[dict exists $port_skew_limit $clock_name] ? [dict get $port_skew_limit $clock_name] : 30.0}]
    if {$spread > $limit} {
      miss [format "%s %s: port register %.1f ps from the mean arrival, above %.0f" \
        $corner $clock_name $spread $limit]
    }
  }
} else {
  lappend notes "no clock tree in $stage.odb, so port register clocks are not measured"
}

# ---- Verdict ----
foreach note $notes {
  puts "note: $note"
}
if {$misses} {
  puts "TARGETS FAIL $level $corner: $misses misses on $odb"
  exit 1
}
puts "TARGETS PASS $level $corner: $odb"
