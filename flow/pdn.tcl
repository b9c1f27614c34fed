# ============================================================================
# pdn.tcl : power grid of one level
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
read_kit SS
read_db $build_dir/floorplan.odb

# ---- Supply nets ----
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Standard cell grid ----
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's
# supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(PDN_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---- Top straps and lane pins ----
# At the top, M7 straps cross the whole outline, the lanes included, and are
# its supply pins. Each lane's M6 pins are joined to them where they cross.
if {$level eq "txeq_top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch $::env(PDN_M7_PITCH) -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  define_pdn_grid -name lanes -voltage_domains CORE -macro -cells txeq_lane
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# ---- SRAM grid ----
# The SRAM supply pins are M4 bars across the macro. M5 straps cross them and
# join the M6 straps of the core grid above.
#
# The top's SRAMs are 6 um wide, so at the core pitch one strap of each
# supply crossed a macro, and the covariance banks dropped 4.2% on VDD and
# 4.9% on VSS (run 009a, limit 2%). There the M5 straps come at SRAM_PITCH.
set sram_pitch [expr {[info exists ::env(SRAM_PITCH)] ? $::env(SRAM_PITCH) : $::env(PDN_PITCH)}]
set banks      [expr {[info exists ::env(BANK_CELLS)] ? $::env(BANK_CELLS) : {}}]
set plain      [lmap cell $macros($level) {expr {$cell in $banks ? [continue] : $cell}}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $plain \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ---- Covariance bank grid ----
# Even so each bank drew its 6 mA through the two core M6 straps that
# cross it, from the M7 straps beside its west edge, and dropped 3.3% on
# VDD and 4.0% on VSS (run 009g). Most of that fell on the 2.8 um of M6
# between the VSS strap and the bank's M5 straps, and on the 5 um of M5
# below them. The banks therefore get M6 straps of their own at
# BANK_M6_PITCH and M5 straps at BANK_M5_PITCH, in the widths and vias of
# the core grid.
#
# pdngen lays a macro grid's straps over the macro's pins alone, and the
# VSS M7 strap lies 1.5 um west of the banks, so such straps left the VSS
# pins unconnected (run 009f). A ring at BANK_RING_OFFSET takes the M6
# straps out past that strap, and BANK_HALO keeps the core grid clear of
# the ring.
if {[llength $banks]} {
  define_pdn_grid -name bank -voltage_domains CORE -macro -cells $banks \
    -halo [lrepeat 4 $::env(BANK_HALO)]
  add_pdn_ring   -grid bank -layers {M5 M6} -widths {0.12 0.288} -spacings {0.096 0.096} \
    -core_offsets $::env(BANK_RING_OFFSET)
  add_pdn_stripe -grid bank -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(BANK_M5_PITCH) -offset 1.0
  add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(BANK_M6_PITCH) -offset 0.5 \
    -extend_to_core_ring
  add_pdn_connect -grid bank -layers {M4 M5}
  add_pdn_connect -grid bank -layers {M5 M6}
  add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# ---- Checks ----
check_supplies floorplan
write_db $build_dir/pdn.odb
