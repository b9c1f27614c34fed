# ============================================================================
# postroute.tcl : timing repair on extracted routes
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
set stage_in  [expr {[info exists ::env(POSTROUTE_IN)] ? $::env(POSTROUTE_IN) : "route"}]
set stage_out [expr {[info exists ::env(POSTROUTE_OUT)] ? $::env(POSTROUTE_OUT) : "postroute"}]

# ---- Extraction ----
# Extraction rewrites the router's patches in the database it runs on, so it
# runs in a session of its own, and the repair reads the routed database
# untouched.
if {[info exists ::env(EXTRACT_ONLY)]} {
  read_kit SS
  read_db $build_dir/$stage_in.odb
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${stage_out}_in.spef
  exit
}
set ::env(EXTRACT_ONLY) 1
exec openroad -no_init -exit -threads $threads flow/postroute.tcl >@ stdout 2>@ stderr
unset ::env(EXTRACT_ONLY)

read_kit {SS FF}
read_db $build_dir/$stage_in.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set_routing_layers -signal $min_layer-$::env(MAX_LAYER) -clock $min_clock_layer-$::env(MAX_LAYER)
set block [ord::get_db_block]

# New and changed nets are estimated from their placement, every other net
# keeps its extracted parasitics.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/${stage_out}_in.spef
}

set figures {}
proc slack_figures {tag} {
  upvar figures figures
  foreach corner {SS FF} {
    set setup [worst_slack -corner $corner -max]
    set hold  [worst_slack -corner $corner -min]
    puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $tag $corner $setup $hold]
    lappend figures [format "%s_setup_wns_%s_ps %.1f" $tag $corner $setup] \
                    [format "%s_setup_tns_%s_ps %.1f" $tag $corner [total_negative_slack -corner $corner -max]] \
                    [format "%s_hold_wns_%s_ps  %.1f" $tag $corner $hold]
  }
}
slack_figures extracted

# ---- Repair ----
# Repair may resize, add and remove cells and swap pins, so each net's
# pins are recorded first, and a net whose pins differ afterwards is
# routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_before [$net getName] [net_pins $net]
  }
}

# The repeaters on the samples out are held through placement and the tree,
# so that repair keeps their spacing. Once routed they may be resized.
set held [get_cells -quiet repeater_*]
if {[llength $held] > 0} {
  unset_dont_touch $held
}

remove_fillers
lower_input_hold
repair_design {*}$repair_design_args
repair_timing -setup -hold -setup_margin [dict get $margin setup] -hold_margin [dict get $margin hold] \
  -max_utilization 80 -verbose

# ---- Legalization ----
# Only new and resized cells may move. Every other cell is locked while the
# placement is legalized, and released after.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- Reroute ----
# Each net on a new, resized or moved cell, and each net whose pins
# changed, loses its wires and is routed again.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# A net that the router of the previous stage left with a marker is routed
# again as well.
set markers $build_dir/${stage_in}_drc.rpt
if {[file exists $markers]} {
  set handle [open $markers]
  foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
    if {[string match net:* $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  close $handle
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "postroute: [llength $changed] cells new or resized, $rerouted nets rerouted"
global_connect

# The whole level is routed globally again for fresh guides, and the
# detailed router keeps every wire that is left. An incremental global
# route of the changed nets alone ran for over 45 minutes in maze routing
# at the top (run 006e) and was stopped.
set_global_routing_layer_adjustment $min_layer-$::env(MAX_LAYER) $route_adjustment
global_route -congestion_iterations 30 -congestion_report_file $build_dir/${stage_out}_congestion.rpt \
  {*}$global_route_args

utl::teeStringBegin
detailed_route -output_drc $build_dir/${stage_out}_drc.rpt -verbose 1
set drt_log [utl::teeStringEnd]
set violations unknown
foreach line [split $drt_log \n] {
  regexp {Number of violations = (\d+)} $line -> violations
}
write_db $build_dir/$stage_out.odb

set out [open $build_dir/$stage_out.txt w]
puts $out [join $figures \n]
puts $out [format "changed_cells       %d" [llength $changed]]
puts $out [format "rerouted_nets       %d" $rerouted]
puts $out [format "drt_violations      %s" $violations]
close $out
