# ============================================================================
# round.tcl : one timing ECO round of a level
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

set round      $::env(ROUND)
set start_odb  $::env(START_ODB)
set parasitics $::env(PARASITICS)
set round_dir  $::env(ROUND_DIR)
set touched    $::env(TOUCHED)
set sdc(func)  $::env(ECO_SDC_FUNC)
set sdc(shift) $::env(ECO_SDC_SHIFT)

# Revision A's top takes one round as its clock balance (flow/backend.mk),
# on revision A's lane views. Revision B's rounds read the lane's revision B
# views.
set revision   [expr {[info exists ::env(ECO_REVISION)] ? $::env(ECO_REVISION) : "B"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/txeq_lane_revb/views"}]
if {$level eq "txeq_top"} {
  set macro_lefs [lmap lef $macro_lefs {string map [list build/txeq_lane/views $lane_views] $lef}]
  foreach corner {SS FF TT} {
    set block_libs($corner) [list $lane_views/txeq_lane_$corner.lib]
  }
}

# ---- Timing of one mode and corner ----
# Each mode and corner is timed in a session of its own, as sign-off times
# it, with the SPEF read ahead of the SDC and again after it. The session
# prints one line of figures and exits.
if {[info exists ::env(ECO_MODE)]} {
  set mode   $::env(ECO_MODE)
  set corner $::env(ECO_CORNER)

  # OpenSTA passes no edge through a clock gate whose SE is held at 1, so
  # shift is timed on copies of the flop libraries without the gates'
  # condition on their clock arc, as the final report does.
  if {$mode eq "shift"} {
    file mkdir $round_dir/liberty
    set liberty($corner) [lmap library $liberty($corner) {
      if {![string match *_SEQ_* $library]} {
        set library
      } else {
        set source [open $library]
        set text [read $source]
        close $source
        regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text
        set copy $round_dir/liberty/[file tail $library]
        set target [open $copy w]
        puts -nonewline $target $text
        close $target
        set copy
      }
    }]
  }

  read_kit $corner
  read_db $::env(ECO_ODB)
  read_spef $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_constraints $sdc($mode)
  read_spef $::env(ECO_SPEF)

  set setup_fails [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold_fails  [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "ECO TIMING %s %s setup %.1f ps %d failing, hold %.1f ps %d failing" $mode $corner \
    [worst_slack -max] $setup_fails [worst_slack -min] $hold_fails]
  report_checks -path_delay max -format full_clock_expanded > $round_dir/${::env(ECO_TAG)}_setup_${mode}_$corner.rpt
  report_checks -path_delay min -format full_clock_expanded > $round_dir/${::env(ECO_TAG)}_hold_${mode}_$corner.rpt

  # Hold slack through each named buffer input, and the buffer's own step on
  # that path: the arrival at its output less that at the output before.
  if {[info exists ::env(ECO_PINS)]} {
    set source [open $::env(ECO_PINS)]
    set names [split [string trim [read $source]] \n]
    close $source
    set target [open $::env(ECO_PINS_OUT) w]
    foreach name $names {
      set path [lindex [find_timing_paths -path_delay min -through [get_pins $name]] 0]
      if {$path eq ""} {
        puts $target "$name none 0"
        continue
      }
      set buffer [file dirname $name]
      set step ""
      set last ""
      foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[file dirname $pin_name] eq $buffer && [string match */Y $pin_name] && $last ne ""} {
          set step [expr {$arrival - $last}]
        }
        if {[string match */Y $pin_name] || [string match */QN $pin_name] || [string match */Q $pin_name]} {
          set last $arrival
        }
        if {$last eq ""} {
          set last $arrival
        }
      }
      if {$step eq ""} {
        utl::error ECO 14 "no step for $buffer on its hold path in $mode at $corner"
      }
      puts $target [format "%s %.2f %.2f" $name [get_property $path slack] $step]
    }
    close $target
  }
  exit
}

# ---- Router's checker ----
# The router's own checker on a database without its fill, as the round
# routes it, in a session of its own: run in the round's session after the
# detailed route, it took that session to 31 GB.
if {[info exists ::env(ECO_DRC_ODB)]} {
  read_kit SS
  read_db $::env(ECO_DRC_ODB)
  set_routing_layers -signal $min_layer-$::env(MAX_LAYER) -clock $min_clock_layer-$::env(MAX_LAYER)
  remove_fillers
  drt::check_drc -output_file $::env(ECO_DRC_OUT)
  exit
}

# ---- Outputs of the round ----
# Read in a session of its own from the round's database, as sign-off reads
# it. ASAP7 has one set of extraction rules, so every corner reads one SPEF.
if {[info exists ::env(ECO_FINISH)]} {
  read_kit SS
  read_db $round_dir/final.odb
  set block [ord::get_db_block]
  check_supplies routed

  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    utl::error ECO 9 "[llength $open] nets without wires, first [lrange $open 0 4]"
  }

  write_def     $round_dir/final.def
  write_verilog $round_dir/final.v
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $round_dir/SS.spef
  foreach corner {FF TT} {
    file delete $round_dir/$corner.spef
    file copy $round_dir/SS.spef $round_dir/$corner.spef
  }
  exit
}

# Times the given database in func and shift at SS and FF, and returns the
# figures as a dict keyed by mode, corner and check.
proc time_database {odb spef_dir tag} {
  global threads
  set figures [dict create]
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set ::env(ECO_MODE)   $mode
      set ::env(ECO_CORNER) $corner
      set ::env(ECO_ODB)    $odb
      set ::env(ECO_SPEF)   $spef_dir/$corner.spef
      set ::env(ECO_TAG)    $tag
      set output [exec openroad -no_init -exit -threads $threads eco/round.tcl 2>@1]
      if {![regexp -line {^ECO TIMING \S+ \S+ setup (\S+) ps (\d+) failing, hold (\S+) ps (\d+) failing$} \
              $output line setup setup_fails hold hold_fails]} {
        utl::error ECO 1 "no timing figures for $mode at $corner:\n[string range $output end-2000 end]"
      }
      puts "$tag: [string range $line 11 end]"
      dict set figures $mode $corner [list setup $setup setup_fails $setup_fails hold $hold hold_fails $hold_fails]
    }
  }
  foreach name {ECO_MODE ECO_CORNER ECO_ODB ECO_SPEF ECO_TAG} {
    unset ::env($name)
  }
  return $figures
}

proc failing {figures check} {
  set count 0
  dict for {mode corners} $figures {
    dict for {corner values} $corners {
      incr count [dict get $values ${check}_fails]
    }
  }
  return $count
}

file mkdir $round_dir
if {![file exists $start_odb]} {
  utl::error ECO 5 "no start database $start_odb"
}
foreach corner {SS FF} {
  if {![file exists $parasitics/$corner.spef]} {
    utl::error ECO 2 "no parasitics $parasitics/$corner.spef"
  }
  if {[file mtime $parasitics/$corner.spef] < [file mtime $start_odb]} {
    utl::error ECO 3 "$parasitics/$corner.spef is older than $start_odb"
  }
}

# ---- Failing paths ----
set before [time_database $start_odb $parasitics before]
set setup_fails [failing $before setup]
set hold_fails  [failing $before hold]
puts "round $round of $level: $setup_fails setup and $hold_fails hold endpoints fail at SS and FF"

# ---- Touched-instance budget ----
# The limit counts every instance but taps, fill and macros, over all
# rounds, against the start of the first round.
proc counted {master} {
  expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
        && ![string match ENDCAP* [$master getType]]}
}

read_kit {SS FF}
read_db $start_odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ---- Lane master ----
# The start database holds revision A's lane master, whose obstructions
# lack the implant layers of the lane's SLVT cells. The lanes are moved to
# a master read from revision B's LEF, under a library name of its own,
# since a library of the old name exists. A later round starts from a round's
# database, which holds that master already.
if {$level eq "txeq_top" && $revision eq "B" && [$db findLib txeq_lane_revb] eq "NULL"} {
  set old_master [$db findMaster txeq_lane]
  file mkdir $round_dir/lef
  file copy -force $lane_views/txeq_lane.lef $round_dir/lef/txeq_lane_revb.lef
  read_lef -library $round_dir/lef/txeq_lane_revb.lef
  set new_master [[$db findLib txeq_lane_revb] findMaster txeq_lane]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $old_master && ![$inst swapMaster $new_master]} {
      error "lane master: [$inst getName] cannot take revision B's master"
    }
  }
  odb::dbMaster_destroy $old_master
  puts "lane master: read from $lane_views/txeq_lane.lef"
}

set instances 0
set snapshot [dict create]
foreach inst [$block getInsts] {
  if {![counted [$inst getMaster]]} continue
  incr instances
  dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getPlacementStatus]]
}

# Buffers added and cells removed by earlier rounds are taken back out of
# the count, which gives that of the first round's start.
set earlier {}
set first_instances $instances
foreach list_file $::env(EARLIER_TOUCHED) {
  set handle [open $list_file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [regexp -all -inline {\S+} $line] name before after action
    dict set earlier $name 1
    switch -- $action {
      buffer { incr first_instances -1 }
      remove { incr first_instances }
    }
  }
  close $handle
}
set budget [expr {int(floor(0.03 * $first_instances)) - [dict size $earlier]}]
puts "budget: [dict size $earlier] instances touched in earlier rounds, $budget of $first_instances left"

set header [list "# generated by eco/round.tcl, round $round of $level from [file tail $start_odb]" \
                 "# instance master_before master_after action"]

# ---- Nothing to repair ----
# The database is written back unchanged, and its parasitics are those of
# the start.
if {$setup_fails == 0 && $hold_fails == 0
    && !([info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE))} {
  puts "round $round of $level: no failing path, no instance touched"
  write_db      $round_dir/final.odb
  write_def     $round_dir/final.def
  write_verilog $round_dir/final.v
  foreach corner {SS FF TT} {
    file delete $round_dir/$corner.spef
    file copy $parasitics/$corner.spef $round_dir/$corner.spef
    file mtime $round_dir/$corner.spef [clock seconds]
  }
  set handle [open $touched w]
  puts $handle [join $header \n]
  close $handle
  exit
}

# ---- Repair ----
# Series buffers removed as below, then sizing, Vt swaps and buffers: no
# gate is cloned, no pin swapped, and the resizer removes no buffer of its
# own accord. SLVT is admitted as in the flow's repair.
foreach corner {SS FF} {
  read_spef -corner $corner $parasitics/$corner.spef
}
set ::clock_tree_built 1
read_constraints $sdc(func)
foreach corner {SS FF} {
  read_spef -corner $corner $parasitics/$corner.spef
}
source $platform_dir/setRC.tcl

unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set_routing_layers -signal $min_layer-$::env(MAX_LAYER) -clock $min_clock_layer-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $min_layer-$::env(MAX_LAYER) $route_adjustment

# ---- Clock balance ----
# The top's first round first moves the clocks of the lanes and of its own
# tree (eco/balance.tcl), so that its own timing counts the port budgets as
# flat timing does, and then reads the failing paths again.
set balance_nets [dict create]
if {[info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE)} {
  source eco/balance.tcl
  set setup_fails [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold_fails  [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "round %s of %s: after the clock balance, setup %.1f ps, hold %.1f ps, %d setup and %d hold endpoints fail" \
          $round $level [worst_slack -max] [worst_slack -min] $setup_fails $hold_fails]
}

# ---- Series buffers ----
# A failing path can run through buffers in series that stand a few
# micrometres apart. In run 017 the worst path of revision B at the top
# crossed the channel between u_lane1 and u_lane2 through three buffers,
# each the single load of the one before, that ran back 19 um and added
# about 54 ps; sizing and Vt swaps cannot mend that. On each path within the
# setup margin, a buffer that is the single load of its input net and drives
# a single load is removed when the cell that would then drive that load
# stands within series_reach of it, so that the wire left behind stays
# short. Buffers at ports are kept, since their nets reach a port. A buffer
# is also kept where the hold slack of the paths through it, less its own
# delay and that of the buffers removed before it on the path, would fall
# below the larger of the hold and input hold margins (see the margins in
# flow/settings.tcl): the hold buffers that the flow put on input paths
# stay unless the input hold margin is kept without them. Delays are read
# as the path's arrival steps at its slow corner, which for the hold guard
# errs towards keeping a buffer.
# The removal comes ahead of the incremental global route, whose callback
# stopped on a removed buffer (GRT-0703) in a trial. The merged nets lose
# their wires and are routed with the others below.
#
# Only the first round removes series buffers. A merged net has no
# parasitics until it is routed and extracted, so the round times it with
# no wire: in run 023 the removal of place4858, which left an INVx2 driving
# 23 um to the next buffer, read 35.7 ps on its path and gave 4.9 ps once
# routed, and the path ended at -10.4 ps. A later round starts from the
# extracted result and mends what is left with Vt swaps and sizing, whose
# nets keep their parasitics (a swap in run 023's top kept each net's wire
# capacitance). A later round swaps Vt only (below).
set series_reach 30.0
set series_rounds 1

proc single_load {net} {
  expr {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 2}
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance_um {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}
}
proc is_buffer {inst} {
  regexp {^BUFx\d+f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The cells of a path in order, each with the arrival step at its output.
proc path_stages {path} {
  set block [ord::get_db_block]
  set stages {}
  set last_arrival ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set iterm [$block findITerm [get_full_name [get_property $point pin]]]
    if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
      set step [expr {$last_arrival eq "" ? 0.0 : $arrival - $last_arrival}]
      lappend stages [list [$iterm getInst] $step]
    }
    set last_arrival $arrival
  }
  return $stages
}

proc hold_slack_through {inst} {
  set pin [get_pins -quiet [$inst getName]/[[[input_iterm $inst] getMTerm] getName]]
  if {[llength $pin] != 1} {
    utl::error ECO 12 "no pin for the input of [$inst getName]"
  }
  set path [lindex [find_timing_paths -path_delay min -through $pin] 0]
  if {$path eq ""} {
    return 1e9
  }
  get_property $path slack
}

# The stages of every path are read before the first hold query, since a
# new query frees the paths of the one before (an assertion in the trial).
set series_guard [expr {max([dict get $margin hold],
                            [dict exists $margin input_hold] ? [dict get $margin input_hold] : 0)}]
set series [dict create]
set series_paths [find_timing_paths -path_delay max -slack_max [dict get $margin setup] \
                    -group_path_count 100000 -endpoint_path_count 1]
if {$round > $series_rounds} {
  set series_paths {}
}
set series_stages [lmap path $series_paths {path_stages $path}]
set series_slacks [lmap path $series_paths {get_property $path slack}]

# ---- Hold buffers on the lane's failing paths ----
# The lane takes hold buffers off each path within the setup margin until
# the path has its deficit back, and no further. A hold buffer goes only
# where the hold slack through it at FF, less its own step and those of the
# buffers removed before it on the path, stays at or above the guard in
# both modes: the scan flops' D pins are hold-checked in shift too, and
# shift has its own SDC. Those figures come from sessions of their own, one
# a mode. Buffers at a port and the input buffers stay.
proc hold_through {odb spef_dir names} {
  global round_dir threads
  set list_file $round_dir/guard_pins.txt
  set handle [open $list_file w]
  puts $handle [join $names \n]
  close $handle
  set figures [dict create]
  foreach mode {func shift} {
    set ::env(ECO_MODE)     $mode
    set ::env(ECO_CORNER)   FF
    set ::env(ECO_ODB)      $odb
    set ::env(ECO_SPEF)     $spef_dir/FF.spef
    set ::env(ECO_TAG)      guard
    set ::env(ECO_PINS)     $list_file
    set ::env(ECO_PINS_OUT) $round_dir/guard_$mode.txt
    exec openroad -no_init -exit -threads $threads eco/round.tcl 2>@1
    set handle [open $round_dir/guard_$mode.txt]
    foreach line [split [string trim [read $handle]] \n] {
      lassign $line name slack step
      if {$slack eq "none"} {
        set slack 1e9
      }
      dict set figures $mode $name [list $slack $step]
    }
    close $handle
    if {[dict size [dict get $figures $mode]] != [llength $names]} {
      utl::error ECO 15 "hold figures for [dict size [dict get $figures $mode]] of [llength $names] buffers in $mode"
    }
  }
  foreach name {ECO_MODE ECO_CORNER ECO_ODB ECO_SPEF ECO_TAG ECO_PINS ECO_PINS_OUT} {
    unset ::env($name)
  }
  return $figures
}

if {$level eq "txeq_lane"} {
  set candidates {}
  foreach stages $series_stages {
    for {set i 1} {$i < [llength $stages] - 1} {incr i} {
      set inst [lindex $stages $i 0]
      if {[string match hold* [$inst getName]] && [is_buffer $inst]
          && [single_load [[input_iterm $inst] getNet]] && [single_load [[output_iterm $inst] getNet]]} {
        dict set candidates [$inst getName]/[[[input_iterm $inst] getMTerm] getName] 1
      }
    }
  }
  set guard [dict create]
  if {[dict size $candidates] > 0} {
    set guard [hold_through $start_odb $parasitics [dict keys $candidates]]
  }
  foreach stages $series_stages slack $series_slacks {
    set deficit [expr {[dict get $margin setup] - $slack}]
    set removed 0.0
    set removed_hold {func 0.0 shift 0.0}
    set kept ""
    for {set i 0} {$i < [llength $stages] && $removed < $deficit} {incr i} {
      lassign [lindex $stages $i] inst step
      set name [$inst getName]
      set pin $name/[[[input_iterm $inst] getMTerm] getName]
      if {[dict exists $series $name]} {
        set removed [expr {$removed + $step}]
        foreach mode {func shift} {
          dict set removed_hold $mode [expr {[dict get $removed_hold $mode] + [lindex [dict get $guard $mode $pin] 1]}]
        }
        continue
      }
      set next [lindex $stages [expr {$i + 1}] 0]
      if {$kept ne "" && $next ne "" && [dict exists $candidates $pin] && [distance_um $kept $next] <= $series_reach} {
        set fits 1
        set worst 1e9
        foreach mode {func shift} {
          lassign [dict get $guard $mode $pin] hold hold_step
          set left [expr {$hold - [dict get $removed_hold $mode] - $hold_step}]
          set worst [expr {min($worst, $hold)}]
          if {$left < $series_guard} {
            set fits 0
          }
        }
        if {$fits} {
          dict set series $name [list [$kept getName] [[$inst getMaster] getName] $step $worst]
          set removed [expr {$removed + $step}]
          foreach mode {func shift} {
            dict set removed_hold $mode [expr {[dict get $removed_hold $mode] + [lindex [dict get $guard $mode $pin] 1]}]
          }
          continue
        }
        puts [format "hold buffer %s kept: hold slack %.1f ps in func, %.1f ps in shift at FF" $name \
                [lindex [dict get $guard func $pin] 0] [lindex [dict get $guard shift $pin] 0]]
      }
      set kept $inst
    }
    if {$removed < $deficit} {
      puts [format "path to %s: %.1f of %.1f ps taken back by hold buffers" \
              [[lindex $stages end 0] getName] $removed $deficit]
    }
  }
  set series_stages {}
}

foreach stages $series_stages {
  set removed 0.0
  set kept ""
  for {set i 0} {$i < [llength $stages]} {incr i} {
    lassign [lindex $stages $i] inst step
    set name [$inst getName]
    if {[dict exists $series $name]} {
      set removed [expr {$removed + $step}]
      continue
    }
    set next [lindex $stages [expr {$i + 1}] 0]
    set candidate [expr {$kept ne "" && $next ne "" && [is_buffer $inst]
                         && [single_load [[input_iterm $inst] getNet]]
                         && [single_load [[output_iterm $inst] getNet]]}]
    if {$candidate && [distance_um $kept $next] <= $series_reach} {
      set hold [hold_slack_through $inst]
      if {$hold - $removed - $step >= $series_guard} {
        dict set series $name [list [$kept getName] [[$inst getMaster] getName] $step $hold]
        set removed [expr {$removed + $step}]
        continue
      }
      puts [format "series buffer %s kept: hold slack %.1f ps" $name $hold]
    }
    set kept $inst
  }
}

set merged_nets $balance_nets
if {[dict size $series] > 0} {
  dict for {name facts} $series {
    lassign $facts driver master step hold
    puts [format "series buffer %s (%s) removed, %.1f ps on its path, hold slack %.1f ps, driven from %s" \
            $name $master $step $hold $driver]
  }
  # The cell that drove each removed buffer, directly or through removed
  # ones, drives the merged net afterwards.
  set drivers [lsort -unique [lmap facts [dict values $series] {lindex $facts 0}]]
  # The resizer's remove_buffers refused every one of these buffers in a
  # trial (RSZ-0097, "constrained"), and takes every buffer of the design
  # when its list matches nothing. The buffers are therefore taken out in
  # the database: the load moves onto the buffer's input net, and the
  # buffer and its output net are destroyed.
  foreach name [dict keys $series] {
    set inst    [$block findInst $name]
    set in_net  [[input_iterm $inst] getNet]
    set out_net [[output_iterm $inst] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [$out_net getBTermCount] != 0} {
      utl::error ECO 11 "series buffer $name no longer drives a single load"
    }
    foreach iterm [concat $loads [$inst getITerms]] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    [lindex $loads 0] connect $in_net
    odb::dbNet_destroy $out_net
  }
  foreach driver $drivers {
    set net [[output_iterm [$block findInst $driver]] getNet]
    dict set merged_nets [$net getName] $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "round %s of %s: %d series buffers removed, %d nets merged, setup %.1f ps" \
          $round $level [dict size $series] [dict size $merged_nets] [worst_slack -max]]
}

# The lane's flops stay as they are: a moved or resized flop reroutes its
# clock leaf, and the top's clock balance has about 1 ps to spare at SS.
if {$level eq "txeq_lane"} {
  set_dont_touch [all_registers -cells]
}

remove_fillers

# The resizer needs the incremental global route started, or it stops on
# its first swap (a segmentation fault in the router's callback).
global_route -start_incremental

# Vt swaps are tried first, because a round of swaps alone needs no
# detailed route (see Fill). At the top that route runs over the whole die
# and needs about 20 GB, so sizing and buffers follow only where the swaps
# leave a path short of the setup margin. The nets of swapped cells are
# estimated, not extracted, from here on: in the top's first round on run
# 012d the swaps read +0.4 ps, short of the 20 ps margin but above zero,
# and extraction then gave -15.4 ps on one of the paths.
proc family {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master ""
}

if {$setup_fails > 0} {
  repair_timing -setup -setup_margin [dict get $margin setup] -sequence vt_swap -verbose
  puts [format "round %s of %s: setup %.1f ps after Vt swaps" $round $level [worst_slack -max]]
}

# The resizer's Vt sequence also sizes some cells (on run 024's first
# round, 6 of 8 changes), and a new footprint needs a route. A later round
# gives those cells their masters back, so that it keeps only Vt swaps.
if {$round > $series_rounds} {
  set taken_back 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} continue
    set was [lindex [dict get $snapshot $name] 0]
    set now [[$inst getMaster] getName]
    if {$now ne $was && [family $was] ne [family $now]} {
      if {![$inst swapMaster [$db findMaster $was]]} {
        utl::error ECO 13 "$name could not take back $was"
      }
      incr taken_back
    }
  }
  puts [format "round %s of %s: %d resizes taken back, setup %.1f ps" $round $level $taken_back [worst_slack -max]]
}
# A later round swaps Vt only. Sizing needs a detailed route of the whole
# level, and on run 024's first round it moved nothing: the one failing
# path, the din bus into u_lane3, read -15.1 ps after 5 resizes as after
# the swaps alone.
if {$round == 1 && $setup_fails > 0 && [worst_slack -max] < [dict get $margin setup]} {
  repair_timing -setup -setup_margin [dict get $margin setup] -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -max_utilization 70 -verbose
}
if {$hold_fails > 0} {
  repair_timing -hold -hold_margin [dict get $margin hold] -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -max_utilization 70 -verbose
}

# ---- Legalize ----
# Untouched cells are held LOCKED, so that only new and resized cells move,
# and get their status back after. Vt swaps keep the footprint and are held
# too. Left free, a few of them were moved in the top's trial, and their
# nets then needed a detailed route of the whole die.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $snapshot $name]
      && [family [lindex [dict get $snapshot $name] 0]] eq [family [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- Touched instances ----
set rows {}
dict for {name was} $snapshot {
  lassign $was master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend rows [list $name $master - remove]
    continue
  }
  set now [[$inst getMaster] getName]
  lassign [$inst getOrigin] now_x now_y
  if {$now ne $master} {
    lappend rows [list $name $master $now [expr {[family $master] eq [family $now] ? "vt_swap" : "resize"}]]
  } elseif {$now_x != $x || $now_y != $y} {
    lappend rows [list $name $master $now move]
  }
}
foreach inst [$block getInsts] {
  if {[counted [$inst getMaster]] && ![dict exists $snapshot [$inst getName]]} {
    lappend rows [list [$inst getName] - [[$inst getMaster] getName] buffer]
  }
}
set fresh 0
foreach row $rows {
  if {![dict exists $earlier [lindex $row 0]]} {
    incr fresh
  }
}
puts "round $round of $level: [llength $rows] instances touched, $fresh of them for the first time"
if {$fresh > $budget} {
  utl::error ECO 4 "$fresh instances touched, over the $budget left of 3% of $first_instances"
}

# ---- SLVT share ----
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  if {![counted [$inst getMaster]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "round %s of %s: SLVT %d of %d cells, %.2f%%" $round $level $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {100.0 * $slvt > 28.0 * $cells} {
  utl::error ECO 7 "SLVT share above 28% after the repair"
}

# ---- Reroute ----
# Only the nets of touched instances lose their wires, and the nets merged
# where series buffers were removed. A Vt swap in place keeps the cell's
# layout and pins, so its nets keep theirs.
set nets $merged_nets
foreach row $rows {
  lassign $row name before after action
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {$action eq "vt_swap" && [$inst getOrigin] eq [lrange [dict get $snapshot $name] 1 2]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "round $round of $level: [dict size $nets] nets rerouted"

# The incremental global route ends only when a net lost its wires. It then
# guides the detailed router over those nets and over the nets of swapped
# cells, whose wires the resizer took off.
if {[dict size $nets] > 0} {
  global_route -end_incremental -congestion_report_file $round_dir/route_congestion.rpt
}

# The lane's routed database reads clean in the router that built it, yet
# a detailed route after its ECO left 283 spacing violations between
# untouched clock wires and the supply rails, far from every change, which
# 64 rounds of rip-up did not move. The router's own checker, run apart,
# finds 265 in revision A's database and 263 after the round, of other
# kinds, and the sign-off deck passes revision A. Leftover violations are
# therefore judged by that checker against the start database, and the
# round stops only where it finds more of a kind than at the start. Rip-up
# stops after 20 rounds.
proc read_drc_counts {file} {
  if {![file exists $file]} {
    utl::error ECO 16 "no checker report $file"
  }
  set handle [open $file]
  set counts [dict create]
  foreach line [split [read $handle] \n] {
    if {[regexp {^violation type: (.+)$} $line -> kind]} {
      dict incr counts $kind
    }
  }
  close $handle
  return $counts
}

# The detailed router can stop with DRT-1231 on a pin of an untouched
# net, which then loses its wires too before the next attempt. After three
# attempts every signal wire is destroyed, and the guides are kept.
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set attempt 0
while {[dict size $nets] > 0} {
  incr attempt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $round_dir/route_drc.rpt -droute_end_iter 20 -verbose 1} message]
  set drt_log [utl::teeStringEnd]
  if {!$failed} {
    set violations unknown
    regexp {.*Number of violations = (\d+)} $drt_log -> violations
    puts "round $round of $level: detailed route ended with $violations violations"
    if {$violations ne "0"} {
      write_db $round_dir/unclean.odb
      foreach {tag odb} [list start $start_odb round $round_dir/unclean.odb] {
        set ::env(ECO_DRC_ODB) $odb
        set ::env(ECO_DRC_OUT) $round_dir/drc_$tag.rpt
        exec openroad -no_init -exit -threads $threads eco/round.tcl >@ stdout 2>@ stderr
        set counts($tag) [read_drc_counts $round_dir/drc_$tag.rpt]
      }
      unset ::env(ECO_DRC_ODB) ::env(ECO_DRC_OUT)
      set worse {}
      dict for {kind count} $counts(round) {
        set before [expr {[dict exists $counts(start) $kind] ? [dict get $counts(start) $kind] : 0}]
        puts "round $round of $level: checker, $kind: $before at the start, $count after"
        if {$count > $before} {
          lappend worse $kind
        }
      }
      if {[llength $worse]} {
        utl::error ECO 8 "detailed route left $violations violations, and the checker finds more than at the start: $worse ($round_dir/route_drc.rpt, unclean.odb)"
      }
      puts "round $round of $level: the router's $violations violations stand where the checker finds no more than at the start"
    }
    break
  }
  set stuck [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$drt_log\n$message"]
  if {[llength $stuck] == 0 || $attempt == 4} {
    utl::error ECO 6 "detailed route failed: $message"
  }
  if {$attempt == 3} {
    puts "round $round of $level: every signal wire destroyed for attempt 4"
    destroy_wires [$block getNets]
    continue
  }
  foreach {line pin} $stuck {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set net  [[$inst findITerm [file tail $pin]] getNet]
    puts "round $round of $level: $pin has no access point, [$net getName] rerouted"
    destroy_wires [list $net]
  }
}

# ---- Fill ----
# The resizer takes the wires off the nets of every cell that it swaps, even
# in place (375 nets of the top's trial). A round of Vt swaps alone therefore
# makes its swaps again on the start database, read apart, which keeps its
# wires and fill, and that copy is the round's database.
set swaps_alone [expr {[dict size $nets] == 0 && [llength [lsearch -all -inline -not -index 3 $rows vt_swap]] == 0}]
if {$swaps_alone} {
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $start_odb
  set copy_block [[$copy getChip] getBlock]
  foreach row $rows {
    lassign $row name before after action
    if {![[$copy_block findInst $name] swapMaster [$copy findMaster $after]]} {
      utl::error ECO 10 "$name could not be swapped to $after"
    }
  }
  odb::write_db $copy $round_dir/final.odb
  puts "round $round of $level: [llength $rows] Vt swaps made on the start database"
} else {
  set fillers {}
  foreach vt [concat $vt_names $repair_vt] {
    set tag [dict get $vt_lef_tag $vt]
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
  write_db $round_dir/final.odb
}

# ---- Outputs ----
set ::env(ECO_FINISH) 1
exec openroad -no_init -exit -threads $threads eco/round.tcl >@ stdout 2>@ stderr
unset ::env(ECO_FINISH)

set handle [open $touched w]
puts $handle [join $header \n]
foreach row [lsort -index 0 $rows] {
  puts $handle [join $row " "]
}
close $handle

# ---- Timing after ----
set after [time_database $round_dir/final.odb $round_dir after]
puts "round $round of $level: [failing $after setup] setup and [failing $after hold] hold endpoints fail after the round"
