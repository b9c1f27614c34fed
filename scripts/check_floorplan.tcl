# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/settings.tcl
read_kit SS
read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/place.odb"}]

# ---- Targets ----
# Utilization in percent with its tolerance, scan chains, top signal and
# supply layers, and the edge of each interface.
set targets {
  txeq_lane {utilization 52 tolerance 2 chains 8 layer M6 supply M6
             edges {din_* west dout_* east obs_* south * north}}
  txeq_top  {utilization {} tolerance {} chains 9 layer M7 supply M7
             edges {din_* west dfe_* west dout_* east * south}}
}
set target [dict get $targets $level]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set faults 0

proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ---- Flow settings ----
if {$::env(MAX_LAYER) ne [dict get $target layer]} {
  fault "routing stops at $::env(MAX_LAYER), planned [dict get $target layer]"
}
if {$::env(PDN_PIN_LAYER) ne [dict get $target supply]} {
  fault "supply pins on $::env(PDN_PIN_LAYER), planned [dict get $target supply]"
}
if {$::env(SCAN_CHAINS) != [dict get $target chains]} {
  fault "$::env(SCAN_CHAINS) scan chains set, [dict get $target chains] planned"
}
if {[dict get $target utilization] ne "" && $::env(UTILIZATION) != [dict get $target utilization]} {
  fault "floorplan sized for $::env(UTILIZATION)%, planned [dict get $target utilization]%"
}

set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
foreach {key setting} {top_layer MAX_LAYER top_supply_layer PDN_PIN_LAYER} {
  if {[regexp -line "^$key\\s*=\\s*\"(\\w+)\"" $text -> layer] && $layer ne $::env($setting)} {
    fault "$setting is $::env($setting), the limits give $key = $layer"
  }
}

# ---- Utilization ----
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / [core_area_um2]}]
puts [format "utilization %.1f%%" $utilization]
if {[dict get $target utilization] ne ""} {
  if {abs($utilization - [dict get $target utilization]) > [dict get $target tolerance]} {
    fault [format "utilization %.1f%%, planned %s%%" $utilization [dict get $target utilization]]
  }
}

# ---- Macros and keep-outs ----
# Every SRAM or block stands unrotated (R0 or MY) inside the core, an SRAM
# with room for logic on its pin edge, and no standard cell lies within the
# halo of any of them.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set placed_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend placed_macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fault "$name is placed $orient, planned R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "$name is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  if {[string match fakeram* [$master getName]]} {
    if {$orient eq "R0" && [$box xMin] - [$core xMin] < 10 * $dbu} {
      fault "$name faces its pins to the core's west edge"
    }
    if {$orient eq "MY" && [$core xMax] - [$box xMax] < 10 * $dbu} {
      fault "$name faces its pins to the core's east edge"
    }
  }
}
foreach macro $placed_macros {
  set mbox [$macro getBBox]
  set inside {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside]} {
    fault "[llength $inside] cells within the halo of [$macro getName], first [lindex $inside 0]"
  }
}
puts "macros [llength $placed_macros]"

# ---- Pins ----
# Each interface has its own edge, and the supply pins are on the planned
# layer. The L of the top has its east edge at the end of the lower leg.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne [dict get $target supply]} {
          fault "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  foreach {pattern side} [dict get $target edges] {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  if {$planned ni $sides} {
    fault "pin $name on [expr {[llength $sides] ? $sides : "no edge"}], planned $planned"
  }
}

# ---- Scan chains ----
# Each chain is traced from scan_in through SI and QN to scan_out. Buffers and
# inverters that placement added on the way are passed through.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[sinks [$out getNet]]
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port $bterm]
  }
  return $found
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
    set se [[$inst findITerm SE] getNet]
    if {$se eq "NULL"} {
      fault "[$inst getName] has no scan enable"
    }
  } elseif {![string match DFFASRHQN* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fault "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]"
}

set chained 0
set lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fault "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set passed {}
  while {1} {
    set next {}
    set ends {}
    foreach sink [sinks $net] {
      lassign $sink kind term
      if {$kind eq "port"} {
        lappend ends [$term getName]
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend next [$term getInst]
      } elseif {[[[$term getInst] getMaster] isBlock] &&
                [regexp {^scan_in\[(\d+)\]$} [[$term getMTerm] getName] -> bit]} {
        lappend next [list [$term getInst] $bit]
      }
    }
    if {[llength $next] > 1} {
      fault "chain $chain forks after $length flops"
      break
    }
    if {[llength $next] == 0} {
      # The last flop may also drive a functional port beside scan_out.
      if {"scan_out\[$chain\]" ni $ends} {
        fault "chain $chain ends after $length flops at [expr {[llength $ends] ? $ends : "no scan_out"}]"
      }
      break
    }
    lassign [lindex $next 0] inst bit
    set last [$inst getName]
    if {$bit ne ""} {
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      lappend passed $last
      if {$net eq "NULL"} {
        fault "chain $chain stops at $last/scan_out\[$bit\]"
        break
      }
      continue
    }
    set net [[$inst findITerm QN] getNet]
    incr length
    if {$net eq "NULL"} {
      fault "chain $chain stops at $last, whose QN is open"
      break
    }
  }
  if {[string match *sync*stage1* $last]} {
    fault "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
  incr chained $length
  if {[llength $passed]} {
    puts "chain $chain passes [join $passed {, }]"
  }
}
puts "chains $lengths"
if {$chained != $scan_flops} {
  fault "$chained flops in chains, $scan_flops scan flops in the design"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + $scan_flops / 100} {
  fault "chain lengths $lengths are unbalanced"
}

# ---- Verdict ----
if {$faults} {
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: $level passed"
