# ============================================================================
# flat_views.tcl : netlist and estimated SPEF of a placed level
# ============================================================================

# Stands in for the extracted views until the level is routed. The SPEF then
# holds placement estimates of the wires, so its figures are estimates.
source flow/settings.tcl
set_thread_count 2

set out_dir build/checks/$level
file mkdir $out_dir

# A routed level is timed on extracted parasitics only, so no estimate is
# written for it, and an old one is removed.
if {[file exists $build_dir/route.odb] || [file exists $build_dir/final.odb]} {
  file delete $out_dir/flat.v $out_dir/flat_estimate.spef $out_dir/flat_source.txt
  puts "views $level: routed, so flat timing reads extracted parasitics"
  exit 0
}
set odb ""
foreach stage {cts place} {
  if {[file exists $build_dir/$stage.odb]} {
    set odb $build_dir/$stage.odb
    break
  }
}
if {$odb eq ""} {
  puts "FLAT FAIL $level: no placed database"
  exit 1
}

suppress_message STA 1212
foreach lib [concat $liberty(SS) $macro_libs] {
  read_liberty $lib
}
read_db $odb
puts "database $odb"

source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $out_dir/flat_estimate.spef
write_verilog $out_dir/flat.v

set handle [open $out_dir/flat_source.txt w]
puts $handle $odb
close $handle
