# ============================================================================
# crossings_bad.tcl : damaged top databases that crossings.tcl must reject
# ============================================================================

source flow/settings.tcl
file mkdir build/checks/bad

# ---- Damage ----
# One copy names u_lane2 otherwise, the other has lost the wire of the
# net that carries din_data[86] past u_lane2.
read_db build/txeq_top_revb/final.odb
set block [ord::get_db_block]
set lane  [$block findInst u_lane2]
set net   [$block findNet net6898]
if {$lane eq "NULL" || $net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "CROSSINGS FAIL: build/txeq_top_revb/final.odb has no u_lane2 or no routed net6898"
  exit 1
}

$lane rename u_lane2_moved
write_db build/checks/bad/crossings_lane.odb
$lane rename u_lane2

odb::dbWire_destroy [$net getWire]
write_db build/checks/bad/crossings_wire.odb
puts "damaged copies written: crossings_lane.odb, crossings_wire.odb"
