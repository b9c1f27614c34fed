# ============================================================================
# targets_bad.tcl : damaged databases that targets.tcl must reject
# ============================================================================

source flow/settings.tcl
file mkdir build/checks/bad

# ---- Lane ----
# A third of the logic cells become SLVT and one SRAM is turned R90.
if {$level eq "txeq_lane"} {
  read_db $build_dir/place.odb
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set swapped 0
  set count   0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr count
    if {$count % 3 != 0} continue
    set twin [$db findMaster [regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL]]
    if {$twin ne "NULL" && $twin ne $master} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "cells swapped to SLVT: $swapped of $count"

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R90
      puts "[$inst getName] turned R90"
      break
    }
  }
  write_db build/checks/bad/targets_txeq_lane.odb
  exit
}

# ---- Top ----
# The planned floorplan drawn with empty lane blocks of the planning size
# (113 x 77 um) and the top logic region, with 14 um between u_lane2 and
# u_lane3 where 10 are planned.
read_lef $tech_lef
set db   [ord::get_db]
set tech [$db getTech]
set dbu  [$tech getDbUnitsPerMicron]

set lib    [odb::dbLib_create $db lane_outline $tech]
set master [odb::dbMaster_create $lib txeq_lane]
$master setWidth  [expr {round(113 * $dbu)}]
$master setHeight [expr {round(77 * $dbu)}]
$master setType BLOCK
$master setFrozen

set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip txeq_top]
$block setDieArea [odb::new_Rect 0 0 [expr {368 * $dbu}] [expr {184 * $dbu}]]

foreach {name x y} {u_lane1 2 2  u_lane2 125 2  u_lane3 252 2  u_lane0 2 89} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set region [odb::dbRegion_create $block top_logic]
odb::dbBox_create $region [expr {125 * $dbu}] [expr {89 * $dbu}] [expr {182 * $dbu}] [expr {177 * $dbu}]
write_db build/checks/bad/targets_txeq_top.odb
