# ============================================================================
# flat_timing.tcl : flat timing of a level and its lanes in sta
# ============================================================================

source flow/settings.tcl
suppress_msg 1212 198

set mode   $::env(MODE)
set corner $::env(CORNER)
set views_dir [expr {[info exists ::env(FLAT_VIEWS)] ? $::env(FLAT_VIEWS) : "build/checks"}]
set out_dir $views_dir/$level
file mkdir $out_dir

# Revision B (REVISION=B) reads the databases of the last ECO round and
# their sign-off runs, with revision B's SDC, and its reports are named
# flat_revb_*.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
if {$revision ni {A B}} {
  puts "FLAT FAIL $level $mode $corner: no revision $revision"
  exit 1
}
set suffix [expr {$revision eq "B" ? "_revb" : ""}]
set report_tag [expr {$revision eq "B" ? "flat_revb" : "flat"}]

# ---- Views ----
# A routed level is read from extracted views only: those of its last
# signoff run (LANE_SIGNOFF or TOP_SIGNOFF name the folder), else the
# flow's final.v and final.spef, each taken only when newer than the
# level's database. A level that is not routed yet falls back to its
# netlist with a SPEF of estimated wires (flat_views.tcl). FLAT_VIEWS names
# a folder whose views are taken as they stand, for the bad input.
proc views {name} {
  global corner views_dir mode
  if {[info exists ::env(FLAT_VIEWS)]} {
    set netlist $views_dir/$name/flat.v
    set spef    $views_dir/$name/flat_$corner.spef
    if {![file exists $netlist] || ![file exists $spef]} {
      puts "FLAT FAIL $name $mode $corner: no views in $views_dir/$name"
      exit 1
    }
    return [list $netlist $spef extracted final]
  }

  global suffix revision
  set database ""
  foreach stage {final route cts place} {
    if {[file exists build/$name$suffix/$stage.odb]} {
      set database build/$name$suffix/$stage.odb
      break
    }
  }
  if {$database eq ""} {
    puts "FLAT FAIL $name $mode $corner: no database in build/$name$suffix"
    exit 1
  }

  # Revision B takes only its sign-off run's views, since the ECO folder
  # keeps the SPEF of SS alone.
  if {$revision eq "B"} {
    set candidates [list build/signoff/$name$suffix/layout/final.v build/signoff/$name$suffix/parasitics/$corner.spef]
  } else {
    set variable [dict get {txeq_lane LANE_SIGNOFF txeq_top TOP_SIGNOFF} $name]
    set signoff_dir [expr {[info exists ::env($variable)] ? $::env($variable) : "build/signoff/$name"}]
    set candidates [list \
        $signoff_dir/layout/final.v $signoff_dir/parasitics/$corner.spef \
        build/$name/final.v build/$name/final.spef]
  }
  foreach {netlist spef} $candidates {
    if {[file exists $netlist] && [file exists $spef]
        && [file mtime $netlist] >= [file mtime $database]
        && [file mtime $spef] >= [file mtime $database]} {
      return [list $netlist $spef extracted $stage]
    }
  }
  if {$stage in {route final}} {
    puts "FLAT FAIL $name $mode $corner: $database is routed, and no extracted parasitics are newer"
    exit 1
  }

  set netlist build/checks/$name/flat.v
  set spef    build/checks/$name/flat_estimate.spef
  if {![file exists $netlist] || ![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    puts "FLAT FAIL $name $mode $corner: no estimated views newer than $database"
    exit 1
  }
  return [list $netlist $spef estimated $stage]
}

set levels [expr {$level eq "txeq_top" ? {txeq_lane txeq_top} : {txeq_lane}}]
set estimated 0
set untimed_tree 0
foreach name $levels {
  set view($name) [views $name]
  lassign $view($name) netlist spef kind stage
  puts "view $name: $netlist, $spef ($kind, $stage)"
  if {$kind eq "estimated"} {
    set estimated 1
  }
  if {$stage ni {cts route final}} {
    set untimed_tree 1
  }
}

# ---- Libraries ----
set libs $liberty($corner)
foreach name $levels {
  foreach macro $macros($name) {
    lappend libs $lib_dir/$macro.lib
  }
}
foreach lib $libs {
  read_liberty $lib
}

# ---- Netlists and parasitics ----
# Each lane copy gets the lane's own SPEF under its instance path.
foreach name $levels {
  read_verilog [lindex $view($name) 0]
}
link_design $level

if {$level eq "txeq_top"} {
  read_spef [lindex $view(txeq_top) 1]
  set lanes [get_cells -filter "ref_name == txeq_lane" *]
  if {[llength $lanes] != 4} {
    puts "FLAT FAIL $level $mode $corner: [llength $lanes] lane instances"
    exit 1
  }
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] [lindex $view(txeq_lane) 1]
  }
} else {
  read_spef [lindex $view(txeq_lane) 1]
}

# ---- Constraints ----
# Clocks stay ideal until every level has its tree.
if {!$untimed_tree} {
  set ::clock_tree_built 1
}
# Revision B's SDCs are those of its sign-off configurations.
if {$revision eq "B"} {
  read_sdc eco/sdc/${level}_$mode.sdc
} else {
  read_sdc flow/sdc/${level}_$mode.sdc
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated flop unclocked in shift. The scan flops' SE pins take
# the constant instead, and the gates' SE follows scan_en as data.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# ---- Checks ----
set faults 0

# In functional mode scan_en holds every scan flop's SE at 0, so no SI pin
# is observed, and the scan links are timed in shift mode alone. The SDCs
# time the scan ports in functional mode only so that the flow repairs them
# while scan_en is released. The constant is confirmed at each SE pin before
# the SI pins are set false.
if {$mode eq "func"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  set free {}
  foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
      lappend free [get_full_name $pin]
    }
  }
  if {[llength $scan_flops] == 0 || [llength $free] > 0} {
    puts "MISS [llength $free] of [llength $scan_flops] scan flops without SE held at 0, first [lrange $free 0 3]"
    incr faults
  } else {
    set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
    puts "scan flops: [llength $scan_flops] with SE held at 0, SI pins not timed in func"
  }
}

with_output_to_variable setup_text { check_setup -verbose }
if {[string trim $setup_text] ne ""} {
  set handle [open $out_dir/${report_tag}_${mode}_${corner}_check_setup.txt w]
  puts $handle $setup_text
  close $handle
  puts [join [lrange [split $setup_text "\n"] 0 9] "\n"]
  puts "MISS check_setup is not clean"
  incr faults
}

# Drivers without a load, such as unused SRAM outputs, need no parasitics.
# A partly annotated driver counts as well. Its loads are the lines indented
# further, which are skipped.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loose {}
set partial 0
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially unannotated*" $line]} {
    set partial 1
  }
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  if {$partial} {
    lappend loose $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend loose $name
    continue
  }
  # A pin without a net gives the string NULL, which get_pins took for a
  # name (about 1,800 warnings "object 'NULL' not found" per session).
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  puts "MISS [llength $loose] loaded nets without parasitics, first [lrange $loose 0 3]"
  incr faults
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
set tns   [total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/${report_tag}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/${report_tag}_${mode}_${corner}_hold.rpt

puts [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]
if {$setup < 0} {
  puts [format "MISS setup slack %.1f ps" $setup]
  incr faults
}
if {$hold < 0} {
  puts [format "MISS hold slack %.1f ps" $hold]
  incr faults
}

# ---- Port register clocks ----
# Across the levels, the port registers of the top are mostly inside the
# lanes. Each one's insertion delay must lie within the clock's setup
# uncertainty of the mean, since the port budgets count from that mean.
set port_skew_limit {dfe_clk 30.0 hclk 120.0}
if {$mode eq "func" && !$untimed_tree} {
  set clock_pins {}
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      lappend clock_pins [get_full_name $pin]
    }
  }
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
      lappend clock_pins [get_full_name $clock_pin]
    }
  }
  set clock_pins [lsort -unique $clock_pins]

  # Macros are left out of the mean, as the specification's clock tree
  # section sets: each lane SRAM is clocked ahead of the flops on purpose,
  # and the level's own timing sees that lead. Their arrivals are printed.
  set blocks [concat $macros(txeq_lane) $macros(txeq_top) txeq_lane]
  set macro_pins {}
  set register_pins {}
  foreach name $clock_pins {
    if {[get_property [get_cells -of_objects [get_pins $name]] ref_name] in $blocks} {
      lappend macro_pins $name
    } else {
      lappend register_pins $name
    }
  }
  set clock_pins $register_pins

  set handle [open $out_dir/${report_tag}_${mode}_${corner}_port_clocks.tsv w]
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set arrivals {}
    foreach name $clock_pins {
      set pin [get_pins $name]
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock_name] < 0} continue
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      puts $handle "$clock_name\t$name\t$arrival"
    }
    foreach name $macro_pins {
      set pin [get_pins $name]
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock_name] < 0} continue
      set arrival [get_property $pin arrival_max_rise]
      puts $handle "$clock_name\t$name\t$arrival\tmacro"
      puts [format "port clocks %s: macro %s at %.1f ps, not judged" $clock_name $name $arrival]
    }
    if {[llength $arrivals] == 0} {
      puts "MISS $clock_name: no port register found"
      incr faults
      continue
    }
    set low    [tcl::mathfunc::min {*}$arrivals]
    set high   [tcl::mathfunc::max {*}$arrivals]
    set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [expr {max($high - $mean, $mean - $low)}]
    set limit  [dict get $port_skew_limit $clock_name]
    puts [format "port clocks %s: %d registers, insertion %.1f / %.1f / %.1f ps (min, mean, max), %.1f ps from the mean (limit %.0f)" \
      $clock_name [llength $arrivals] $low $mean $high $spread $limit]
    if {$spread > $limit} {
      puts [format "MISS %s: port register %.1f ps from the mean arrival, above %.0f" $clock_name $spread $limit]
      incr faults
    }
  }
  close $handle
}

# ---- Top shares of the lane ports ----
# With SHARES naming a file, the top's share of each lane pin is written
# there: for an input, its arrival at the lane's first cell less the
# budgets' reference clock, and for an output, the arrival at the top port
# less that at the lane's driver. Late arrivals at SS, early ones at FF.
if {[info exists ::env(SHARES)] && $level eq "txeq_top"} {
  set late [expr {$corner eq "SS"}]
  set kind [expr {$late ? "max" : "min"}]
  set reference ""
  foreach name [array names ::clock_arrival::chosen dfe_clk,*] {
    set reference $::clock_arrival::chosen($name)
  }
  if {$reference eq ""} {
    puts "MISS shares: no reference pin of dfe_clk"
    incr faults
  } else {
    worst_slack -$kind
    set reference_arrival [get_property $reference arrival_${kind}_rise]
    proc pick {values late} {
      set values [lmap value $values {expr {$value ne "" && abs($value) < 1e9 ? $value : [continue]}}]
      if {[llength $values] == 0} { return "" }
      expr {$late ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}
    }
    set handle [open $::env(SHARES) w]
    puts $handle [format "# generated by scripts/flat_timing.tcl, %s %s, reference %s at %.2f ps late, %.2f ps early" \
                    $mode $corner [get_full_name $reference] [get_property $reference arrival_max_rise] \
                    [get_property $reference arrival_min_rise]]
    puts $handle "# lane pin direction share_ps lane_cell_pin top_arrival_ps"
    set rows 0
    set lanes [lsort [lmap cell [get_cells -filter "ref_name == txeq_lane" *] {get_full_name $cell}]]
    foreach lane $lanes {
      foreach pin [get_pins $lane/*] {
        set name [get_name $pin]
        if {$name eq "dfe_clk"} continue
        set net [get_nets -quiet $lane/$name]
        if {$net eq ""} continue
        set leaves [get_pins -quiet -of_objects $net]
        if {[get_property $pin direction] eq "input"} {
          set best ""
          foreach load $leaves {
            if {[get_property $load direction] ne "input"} continue
            set value [pick [list [get_property $load arrival_${kind}_rise] [get_property $load arrival_${kind}_fall]] $late]
            if {$value eq ""} continue
            if {$best eq "" || ($late ? $value > [lindex $best 0] : $value < [lindex $best 0])} {
              set best [list $value [get_full_name $load]]
            }
          }
          if {$best eq ""} continue
          incr rows
          puts $handle [format "%s %s input %.1f %s %.1f" $lane $name [expr {[lindex $best 0] - $reference_arrival}] \
                          [lindex $best 1] [lindex $best 0]]
        } else {
          # An output's share runs from the lane's driver to each top port that
          # it reaches.
          set driver ""
          foreach leaf $leaves {
            if {[get_property $leaf direction] eq "output"} { set driver $leaf }
          }
          if {$driver eq ""} continue
          set start [pick [list [get_property $driver arrival_${kind}_rise] [get_property $driver arrival_${kind}_fall]] $late]
          if {$start eq ""} continue
          set paths [find_timing_paths -path_delay $kind -through $driver -group_path_count 1 -endpoint_path_count 1]
          foreach path $paths {
            set end [get_property $path endpoint]
            set end_name [get_full_name $end]
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            incr rows
            puts $handle [format "%s %s output %.1f %s %.1f" $lane $name [expr {$arrival - $start}] $end_name $arrival]
          }
        }
      }
    }

    # Each copy's clock as its port budgets see it: the latest and earliest
    # arrival at the cells on its dfe_clk pin, and the mean late and early
    # arrival at its registers.
    foreach lane $lanes {
      set roots [get_pins -quiet -of_objects [get_nets -quiet $lane/dfe_clk] -filter "direction == input"]
      if {[llength $roots] == 0} {
        puts "MISS shares: $lane/dfe_clk drives no cell"
        incr faults
        continue
      }
      set root_late  [tcl::mathfunc::max {*}[lmap pin $roots {get_property $pin arrival_max_rise}]]
      set root_early [tcl::mathfunc::min {*}[lmap pin $roots {get_property $pin arrival_min_rise}]]
      set registers {}
      foreach clock_pin [all_registers -clock_pins -clock dfe_clk] {
        set pin_name [get_full_name $clock_pin]
        if {[string first $lane/ $pin_name] == 0
            && [get_property [get_cells -of_objects $clock_pin] ref_name] ni $macros(txeq_lane)} {
          lappend registers $clock_pin
        }
      }
      set late_arrivals  [lmap pin $registers {get_property $pin arrival_max_rise}]
      set early_arrivals [lmap pin $registers {get_property $pin arrival_min_rise}]
      incr rows
      puts $handle [format "%s dfe_clk clock %.1f %d %.1f %.1f %.1f %d" $lane \
                      $root_late [llength $roots] $root_early \
                      [expr {[tcl::mathop::+ {*}$late_arrivals] / [llength $late_arrivals]}] \
                      [expr {[tcl::mathop::+ {*}$early_arrivals] / [llength $early_arrivals]}] [llength $registers]]
    }
    close $handle
    if {$rows == 0} {
      puts "MISS shares: no lane pin timed"
      incr faults
    } else {
      puts "shares: $rows lane pins written to $::env(SHARES)"
    }
  }
}

# ---- Verdict ----
if {$estimated} {
  puts "note: wires are placement estimates, not extracted parasitics"
}
if {$untimed_tree} {
  puts "note: no clock tree yet, so clocks are ideal"
}
set label [expr {$revision eq "B" ? "$level revision B" : $level}]
if {$faults} {
  puts "FLAT FAIL $label $mode $corner: $faults misses"
  exit 1
}
puts "FLAT PASS $label $mode $corner"
