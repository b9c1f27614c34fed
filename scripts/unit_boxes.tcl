# ============================================================================
# unit_boxes.tcl : instance boxes of a database, grouped by unit
# ============================================================================
#
# Usage: ODB=build/LEVEL/STAGE.odb OUT=FILE openroad -no_init -exit scripts/unit_boxes.tcl

source flow/settings.tcl
read_kit SS
read_db $::env(ODB)

set block [ord::get_db_block]
set file  [open $::env(OUT) w]

# ---- Die ----
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

# ---- Instances ----
# Cells are grouped by their first level of hierarchy. The accumulator's
# multiply-accumulate units get a group each, since their spread matters.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set group tap
  } else {
    set group [lindex [split $name /] 0]
    if {$group eq "u_covacc" && [regexp {g_unit\\?\[(\d)} $name -> unit]} {
      set group u_cmac$unit
    }
    if {![string match u_* $group]} {
      set group top
    }
  }
  set box [$inst getBBox]
  puts $file "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ---- Pins ----
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
