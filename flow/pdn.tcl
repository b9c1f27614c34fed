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
# M6 straps of the SRAM grid's own, over the pins or over the macro's
# boundary, left the VSS pins unconnected (run 009f).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros($level) \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
set sram_pitch [expr {[info exists ::env(SRAM_PITCH)] ? $::env(SRAM_PITCH) : $::env(PDN_PITCH)}]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ---- Checks ----
check_supplies floorplan
write_db $build_dir/pdn.odb
