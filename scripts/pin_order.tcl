# ============================================================================
# pin_order.tcl : pin order of a level from its layout
# ============================================================================

source flow/settings.tcl
set source $::env(PIN_SOURCE)
set output $::env(PIN_FILE)

# ---- Layout ----
if {![file exists $source]} {
  puts "PINS FAIL: no layout $source"
  exit 1
}
if {[file extension $source] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $source
} else {
  read_db $source
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Outline ----
# The top's outline is an L, so each pin is matched to a side of the
# polygon and takes the name of the direction that side faces.
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [list [$point getX] [$point getY]]
}
set sides {}
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] xa ya
  lassign [lindex $outline [expr {($i + 1) % $count}]] xb yb
  if {$xa == $xb} {
    lappend sides [list vertical $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]]
  } else {
    lappend sides [list horizontal $ya [expr {min($xa, $xb)}] [expr {max($xa, $xb)}]]
  }
}

proc facing {box} {
  global sides
  foreach side $sides {
    lassign $side direction at low high
    if {$direction eq "vertical" && [$box yMin] >= $low && [$box yMax] <= $high} {
      if {[$box xMin] == $at} { return west }
      if {[$box xMax] == $at} { return east }
    }
    if {$direction eq "horizontal" && [$box xMin] >= $low && [$box xMax] <= $high} {
      if {[$box yMin] == $at} { return south }
      if {[$box yMax] == $at} { return north }
    }
  }
  return ""
}

# ---- Pins ----
# Supply pins are the straps of the power grid and are not listed.
set rows {}
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set edge [facing $box]
      if {$edge eq ""} {
        lappend stray $name
        continue
      }
      if {$edge in {west east}} {
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } else {
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
      lappend rows [list $name $edge [[$box getTechLayer] getName] $position]
    }
  }
  if {$boxes == 0} {
    lappend stray $name
  }
}
if {[llength $stray]} {
  puts "PINS FAIL: [llength $stray] pins unplaced or off the outline, first [lrange $stray 0 4]"
  exit 1
}

# ---- Pin file ----
# Edges in turn clockwise from the west, each from its low end.
set edge_rank {west 0 north 1 east 2 south 3}
set rows [lsort -command {apply {{a b} {
  global edge_rank
  set order [expr {[dict get $edge_rank [lindex $a 1]] - [dict get $edge_rank [lindex $b 1]]}]
  if {$order == 0} {
    set order [expr {[lindex $a 3] < [lindex $b 3] ? -1 : [lindex $a 3] > [lindex $b 3] ? 1 : 0}]
  }
  if {$order == 0} {
    set order [string compare [lindex $a 0] [lindex $b 0]]
  }
  return $order
}}} $rows]

file mkdir [file dirname $output]
set pins [open $output w]
puts $pins "# $level pin order, written by scripts/pin_order.tcl from the routed layout"
puts $pins [format "%-24s %-6s %-6s %s" "# pin" edge layer position_um]
foreach row $rows {
  lassign $row name edge layer position
  puts $pins [format "%-24s %-6s %-6s %9.3f" $name $edge $layer $position]
}
close $pins

set tally {}
foreach row $rows {
  dict incr tally [lindex $row 1]
}
puts "pin order of $level: [llength $rows] pins ([join [lmap {edge number} $tally {string cat "$edge $number"}] ", "]) to $output"
