# ============================================================================
# feed_points.tcl : IR feed points of both levels from the top's straps
# ============================================================================

# The lane's IR run is fed where the top's M7 straps cross its M6 supply
# pins. This reads the top's database, finds those crossings for each lane
# copy in lane coordinates, and writes them as the sources of the lane's
# [power] table. FEED_COPY names the copy for each rail (VDD:u_lane2 ...),
# since the copies sit at different phases of the M7 pitch. The top's own
# run is fed where the chip's grid crosses its M7 straps, which is taken as
# straps at the M7 pitch and offsets, turned by 90 degrees.
set top_odb   $::env(TOP_ODB)
set feed_copy [string map {: " "} $::env(FEED_COPY)]
set out_dir   build/checks/feed_points
file mkdir $out_dir

if {![file exists $top_odb]} {
  puts "FEED FAIL: no top database $top_odb"
  exit 1
}
read_db $top_odb
puts "database $top_odb"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Top straps ----
# Each M7 strap as x centre, x half width and y span, in um.
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend straps($net) [list \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box xMax] - [$box xMin]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $straps($net)] == 0} {
    puts "FEED FAIL: no M7 strap on $net"
    exit 1
  }
}

# ---- Crossings ----
# A crossing counts where the strap covers the whole width of the lane's
# M6 pin shape. Lanes are placed R0, so lane coordinates are offsets from
# the instance origin.
set copies {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "txeq_lane"} continue
  set name [$inst getName]
  lappend copies $name
  if {[$inst getOrient] ne "R0"} {
    puts "FEED FAIL: $name placed [$inst getOrient], not R0"
    exit 1
  }
  lassign [$inst getOrigin] origin_x origin_y
  set origin_x [expr {$origin_x / double($dbu)}]
  set origin_y [expr {$origin_y / double($dbu)}]
  foreach net {VDD VSS} {
    set points {}
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
      puts "FEED FAIL: txeq_lane has no pin $net"
      exit 1
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set x0 [expr {$origin_x + [$box xMin] / double($dbu)}]
        set x1 [expr {$origin_x + [$box xMax] / double($dbu)}]
        set y0 [expr {$origin_y + [$box yMin] / double($dbu)}]
        set y1 [expr {$origin_y + [$box yMax] / double($dbu)}]
        foreach strap $straps($net) {
          lassign $strap x half v0 v1
          if {$x - $half < $x0 || $x + $half > $x1 || $v0 > $y0 || $v1 < $y1} continue
          lappend points [list [format %.3f [expr {$x - $origin_x}]] \
                               [format %.3f [expr {($y0 + $y1) / 2.0 - $origin_y}]]]
        }
      }
    }
    set feed($name,$net) [lsort -real -index 1 [lsort -real -index 0 $points]]
    set columns [lsort -unique -real [lmap point $points {lindex $point 0}]]
    puts [format "%-8s %-3s %3d points, %2d straps at x = %s" $name $net \
      [llength $points] [llength $columns] [join $columns " "]]
  }
}
if {[llength $copies] != 4} {
  puts "FEED FAIL: [llength $copies] lane copies, 4 planned"
  exit 1
}
foreach net {VDD VSS} {
  if {![dict exists $feed_copy $net] || [dict get $feed_copy $net] ni $copies} {
    puts "FEED FAIL: no lane copy named for $net in FEED_COPY"
    exit 1
  }
}

# ---- Sources ----
set handle [open $out_dir/lane_sources.toml w]
puts $handle "# Written by scripts/feed_points.tcl from $top_odb"
foreach net {VDD VSS} {
  set copy [dict get $feed_copy $net]
  puts $handle "# $net: the crossings over $copy"
  set entries [lmap point $feed($copy,$net) {format {["M6", %s, %s]} {*}$point}]
  puts $handle "sources.$net = \["
  foreach {a b c} $entries {
    puts $handle "  [join [lsearch -all -inline -not [list $a $b $c] {}] {, }],"
  }
  puts $handle "\]"
}
close $handle

# ---- Top feed points ----
# The pitch and each net's offset from the die's west edge are those of the
# M7 straps, and the chip's straps are taken at the same pitch and offsets
# from the south edge. A point counts where it lies on a strap.
set die [$block getDieArea]
set die_x [expr {[$die xMin] / double($dbu)}]
set die_y [expr {[$die yMin] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set columns [lsort -unique -real [lmap strap $straps(VDD) {lindex $strap 0}]]
set pitch [format %.3f [expr {[lindex $columns 1] - [lindex $columns 0]}]]
set handle [open $out_dir/top_sources.toml w]
puts $handle "# Written by scripts/feed_points.tcl from $top_odb"
foreach net {VDD VSS} {
  set first [tcl::mathfunc::min {*}[lmap strap $straps($net) {lindex $strap 0}]]
  set offset [expr {$first - $die_x}]
  set points {}
  foreach strap [lsort -real -index 0 $straps($net)] {
    lassign $strap x half v0 v1
    for {set y [expr {$die_y + $offset}]} {$y < $die_y + $die_h} {set y [expr {$y + $pitch}]} {
      if {$y >= $v0 && $y <= $v1} {
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts [format "top      %-3s %3d points, pitch %s um, offset %.3f um" $net [llength $points] $pitch $offset]
  if {[llength $points] == 0} {
    puts "FEED FAIL: no top feed point on $net"
    exit 1
  }
  puts $handle "sources.$net = \["
  foreach {a b c} $points {
    puts $handle "  [join [lsearch -all -inline -not [list $a $b $c] {}] {, }],"
  }
  puts $handle "\]"
}
close $handle

# Each copy is written too, so that the IR runs can compare them.
foreach name $copies {
  set handle [open $out_dir/sources_$name.toml w]
  foreach net {VDD VSS} {
    set entries [lmap point $feed($name,$net) {format {["M6", %s, %s]} {*}$point}]
    puts $handle "sources.$net = \[[join $entries {, }]\]"
  }
  close $handle
}
puts "sources written to $out_dir for the top and for [join $::env(FEED_COPY) {, }]"
