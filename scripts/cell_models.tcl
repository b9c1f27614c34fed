# ============================================================================
# cell_models.tcl : simulation models of the kit's cells from Liberty
# ============================================================================

# Yosys builds each cell from its Liberty function and flop groups. The clock
# gate has no function there and is skipped, so its model comes from sim/.
source flow/settings.tcl

foreach lib $liberty(SS) {
  yosys read_liberty -ignore_miss_func $lib
}
yosys write_verilog -noattr build/checks/cells.v
