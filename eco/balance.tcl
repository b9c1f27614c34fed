# ============================================================================
# balance.tcl : clock balance of the top, sourced by round.tcl
# ============================================================================

# Flat timing counts the port budgets from the register nearest the mean
# clock arrival of all registers, most of them in the lanes, and the top's
# own timing from the top's own registers, which on release 1.0 were 37 ps
# ahead of the lanes' at SS. The top's own timing, and so its ECO rounds,
# then read every input into a lane that much better than flat timing did.
# This step brings the top's registers and the lanes' to one mean late
# arrival at SS, and each lane to its offset below, by removing or adding
# BUFx4 delay buffers of the chains in front of the lane pins and at the
# root of the top's tree, and by Vt swaps of those buffers and of the lane
# trunks' BUFx12. The common mean is as early as the buffers allow, since a
# shorter insertion takes less derate from every path.

# Flat timing judges every port register within 30 ps of their mean. Each
# lane's port registers lie about the lane's register mean as eco/spans.tcl
# measures them on the lane's revision B, and the top's about the top's
# register mean as this session times them (below). With 3 ps kept as
# margin, a register mean may lie from the port registers' mean less 27 ps
# plus the span before it, to that mean plus 27 ps less the span after it.
# The port registers' mean is taken as the lanes' own, since the lanes hold
# all but about ten of them. The din bus reaches u_lane3 across u_lane1 and
# u_lane2, and the samples out of u_lane1 leave across u_lane2 and u_lane3
# (the specification's floorplan section), so u_lane3 sits at the late end
# of the window at SS and u_lane1 at the early end, and the other two
# balance them, so that the lanes' targets average to the common mean. At
# FF each chain is only held inside its window.
# Revision A widens the window (ECO_WINDOW_REACH), since its lanes' din
# paths keep the hold buffers that revision B's lane round takes off.
set window_margin 3.0
set window_reach [expr {[info exists ::env(ECO_WINDOW_REACH)] ? $::env(ECO_WINDOW_REACH) : 30.0 - $window_margin}]
set lane_spans_dir [file dirname $lane_views]
foreach corner {SS FF} {
  set spans_file $lane_spans_dir/spans_$corner.txt
  if {![file exists $spans_file]} {
    utl::error ECO 26 "no lane spans $spans_file"
  }
  set handle [open $spans_file]
  set found 0
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq $corner && [llength $line] == 6} {
      lassign $line - - - before after port_mean
      dict set lane_spans $corner [list $before $after $port_mean]
      set found 1
    }
  }
  close $handle
  if {!$found} {
    utl::error ECO 27 "$spans_file has no line for $corner"
  }
}
# The lane's view loads its clock pin more than the lane's netlist does, so
# that the top's own timing reads each lane pin 10.3 ps later at SS and
# 0.9 ps later at FF than flat timing does (run 019, all four lanes within
# 2 ps of it). A lane's register mean as flat timing sees it is therefore
# its pin's arrival here plus the lane's mean flop arrival from its final
# report, less those figures.
set view_pin_excess {SS 10.3 FF 0.9}
# A chain is left as it is once within this many ps of its target.
set balance_tolerance 3.0

proc balance_late {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found [::clock_arrival::edges $vertex rise max]
  if {![dict exists $found [list dfe_clk $corner rise]]} {
    utl::error ECO 20 "no dfe_clk arrival at $pin at $corner"
  }
  return [sta::time_sta_ui [dict get $found [list dfe_clk $corner rise]]]
}

# Mean late arrival of the top's own registers, macros and lanes left out.
proc balance_top_mean {corner} {
  global balance_top_pins
  set sum 0.0
  foreach pin $balance_top_pins {
    set sum [expr {$sum + [balance_late $pin $corner]}]
  }
  return [expr {$sum / [llength $balance_top_pins]}]
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The delay buffers in series in front of a pin, nearest the pin last.
proc balance_chain {iterm pattern} {
  set chain {}
  set inst [balance_driver [$iterm getNet]]
  while {$inst ne "NULL" && [string match $pattern [$inst getName]]
         && [string match BUFx4_* [[$inst getMaster] getName]]} {
    set chain [linsert $chain 0 $inst]
    set inst [balance_driver [[$inst findITerm A] getNet]]
  }
  return $chain
}

# Stage delay of a chain buffer: arrival at its output less that at the
# output of the cell driving it, at one corner.
proc balance_stage {inst corner} {
  set driver [balance_driver [[$inst findITerm A] getNet]]
  set from [expr {$driver eq "NULL" ? "" : "[$driver getName]/Y"}]
  set to [balance_late [$inst getName]/Y $corner]
  if {$from eq ""} {
    return $to
  }
  return [expr {$to - [balance_late $from $corner]}]
}

proc balance_remove {inst} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm [concat $loads [$inst getITerms]] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  return $in_net
}

# Nets whose pins change lose their wires, and round.tcl routes them with
# the others.
set balance_nets [dict create]
proc balance_unroute {net} {
  global balance_nets
  dict set balance_nets [$net getName] $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Swaps and removals are made in the database, ahead of the incremental
# global route, as the series buffers below are.
proc balance_vt {inst vt} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$vt master
  balance_swap $inst $master
}
proc balance_swap {inst master} {
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    utl::error ECO 25 "[$inst getName] could not be swapped to $master"
  }
}

set block [ord::get_db_block]
set delay_buffer BUFx4_ASAP7_75t_[dict get $vt_lef_tag [lindex $vt_names 0]]

# ---- Registers and chains ----
set lane_report build/txeq_lane/final.txt
if {![file exists $lane_report]} {
  utl::error ECO 21 "no lane report $lane_report for the lane's mean flop arrival"
}
set handle [open $lane_report]
set text [read $handle]
close $handle
foreach corner {SS FF} {
  if {![regexp -line "^clock_mean_func_${corner}_ps\\s+(\\S+)" $text -> bal_lane_insertion($corner)]} {
    utl::error ECO 22 "$lane_report has no clock_mean_func_${corner}_ps"
  }
  set bal_lane_insertion($corner) [expr {$bal_lane_insertion($corner) - [dict get $view_pin_excess $corner]}]
}

set balance_top_pins {}
foreach pin [all_registers -clock dfe_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in [concat txeq_lane $macros($level)]} continue
  lappend balance_top_pins [get_full_name $pin]
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txeq_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort $lanes]

# ---- Windows ----
# The top's port registers are its own registers on the block's ports, as
# flat timing finds them in functional mode, where scan_en is held at 0.
set top_port_pins {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    lappend top_port_pins [get_full_name $pin]
  }
}
foreach pin [get_fanout -from [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]] -endpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
    lappend top_port_pins [get_full_name $clock_pin]
  }
}
set top_port_pins [lsort -unique [lmap name $top_port_pins {expr {$name in $balance_top_pins ? $name : [continue]}}]]
if {[llength $top_port_pins] == 0} {
  utl::error ECO 28 "no port registers among the top's own"
}
foreach corner {SS FF} {
  set top_mean [balance_top_mean $corner]
  set offsets [lmap name $top_port_pins {expr {[balance_late $name $corner] - $top_mean}}]
  lassign [dict get $lane_spans $corner] lane_before lane_after port_mean
  set top_before [expr {-[tcl::mathfunc::min {*}$offsets]}]
  set top_after  [tcl::mathfunc::max {*}$offsets]
  set reach $window_reach
  set window($corner,lane) [list [expr {$port_mean - $reach + $lane_before}] [expr {$port_mean + $reach - $lane_after}]]
  set window($corner,top)  [list [expr {$port_mean - $reach + $top_before}] [expr {$port_mean + $reach - $top_after}]]
  puts [format "clock balance %s: lane port registers %.1f ps before to %.1f after the lane's mean, top's %d %.1f before to %.1f after; windows lane %.1f to %.1f, top %.1f to %.1f ps" \
          $corner $lane_before $lane_after [llength $top_port_pins] $top_before $top_after {*}$window($corner,lane) {*}$window($corner,top)]
}
set window_ff_lane $window(FF,lane)
set window_ff_top  $window(FF,top)
if {[info exists ::env(ECO_LANE_OFFSETS)]} {
  set balance_offsets $::env(ECO_LANE_OFFSETS)
} else {
  lassign $window(SS,lane) low high
  set late_end  [expr {floor($high)}]
  set early_end [expr {ceil($low)}]
  set middle    [expr {-($late_end + $early_end) / 2.0}]
  set balance_offsets [list u_lane0 $middle u_lane1 $early_end u_lane2 $middle u_lane3 $late_end]
}
puts "clock balance: offsets at SS $balance_offsets"
foreach lane $lanes {
  if {![dict exists $balance_offsets $lane]} {
    utl::error ECO 23 "no balance offset for $lane"
  }
  set bal_chain($lane) [balance_chain [[$block findInst $lane] findITerm dfe_clk] clkbuf_${lane}_*]
}
# The top's chain begins at the root: the port's net drives its first
# buffer, and the rest follow in series.
set root_net [[$block findBTerm dfe_clk] getNet]
set bal_chain(top) {}
foreach iterm [$root_net getITerms] {
  if {[string match clkbuf_top_delay_* [[$iterm getInst] getName]]} {
    set inst [$iterm getInst]
    while {1} {
      lappend bal_chain(top) $inst
      set loads [lmap i [[[$inst findITerm Y] getNet] getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![string match clkbuf_top_delay_* [$next getName]]} break
      set inst $next
    }
  }
}
if {[llength $bal_chain(top)] == 0} {
  utl::error ECO 24 "no delay chain at the root of the top's tree"
}

# ---- Means before ----
proc balance_means {} {
  global lanes bal_lane_insertion
  set means [dict create]
  foreach corner {SS FF} {
    dict set means top $corner [balance_top_mean $corner]
    foreach lane $lanes {
      dict set means $lane $corner [expr {[balance_late $lane/dfe_clk $corner] + $bal_lane_insertion($corner)}]
    }
  }
  return $means
}
proc balance_print {tag means} {
  global lanes
  foreach corner {SS FF} {
    set row [format "clock balance %s %s: top %.1f" $tag $corner [dict get $means top $corner]]
    foreach lane $lanes {
      append row [format ", %s %.1f" $lane [dict get $means $lane $corner]]
    }
    puts "$row ps (late register means)"
  }
}
set means [balance_means]
balance_print before $means

# ---- Stage delays ----
# A removed buffer takes its own stage with it, and an added buffer, at the
# chain's start, the mean stage of the chain. The last buffer of each chain
# drives the long wire and the pin at its end and always stays: the lane's
# view loads the pin differently from the lane's netlist (above), so that
# the cell that drives the pin must stay what the figures above were read
# with. In a first trial both of u_lane3's delay buffers were removed, and
# flat timing then read its pin 17 ps earlier than this session did.
foreach name [concat top $lanes] {
  set bal_stages($name) {}
  foreach inst $bal_chain($name) {
    lappend bal_stages($name) [list [balance_stage $inst SS] [balance_stage $inst FF]]
  }
  set inner [lrange $bal_stages($name) 0 end-1]
  if {[llength $inner] == 0} {
    set inner [lrange $bal_stages(top) 0 end-1]
  }
  foreach corner {SS FF} index {0 1} {
    set bal_mean_stage($name,$corner) [expr {[tcl::mathop::+ {*}[lmap s $inner {lindex $s $index}]] / [llength $inner]}]
  }
  puts [format "clock balance: %s has %d delay buffers, stages %s ps at SS" $name [llength $bal_chain($name)] \
    [join [lmap s $bal_stages($name) {format %.1f [lindex $s 0]}] " "]]
}

# ---- Common mean ----
# As early as the delay buffers let every lane reach its offset and the
# top reach the mean.
set common -inf
foreach name [concat top $lanes] {
  set removable 0.0
  foreach s [lrange $bal_stages($name) 0 end-1] {
    set removable [expr {$removable + [lindex $s 0]}]
  }
  set offset [expr {$name eq "top" ? 0.0 : [dict get $balance_offsets $name]}]
  set common [expr {max($common, [dict get $means $name SS] - $removable - $offset)}]
}
puts [format "clock balance: common mean %.1f ps at SS" $common]

# ---- Unit steps ----
# Each chain's buffers can be removed from its start or added there, and the
# delay buffers that stay and the lane's trunk buffers (BUFx12) can be
# swapped to RVT, which slows them, or to SLVT, which speeds them. A swap
# moves a chain less at FF than at SS, relative to a whole buffer, and the
# lanes' trunks are mostly wire, which slows less from FF to SS than a
# buffer does, so the swaps are what keeps the lanes in the window at both
# corners. Each kind of swap is timed once on each chain, in place.
proc balance_probe {name} {
  global bal_chain
  if {$name eq "top"} {
    return [[lindex $bal_chain(top) end] getName]/Y
  }
  return $name/dfe_clk
}
proc balance_trial {inst vt probe} {
  set master [[$inst getMaster] getName]
  set before [list [balance_late $probe SS] [balance_late $probe FF]]
  balance_vt $inst $vt
  set after [list [balance_late $probe SS] [balance_late $probe FF]]
  balance_swap $inst $master
  return [list [expr {[lindex $after 0] - [lindex $before 0]}] [expr {[lindex $after 1] - [lindex $before 1]}]]
}
foreach name [concat top $lanes] {
  set bal_trunk($name) {}
  if {$name ne "top"} {
    foreach inst [$block getInsts] {
      if {[regexp "^clkbuf_${name}_\\d+\$" [$inst getName]]} {
        lappend bal_trunk($name) $inst
      }
    }
  }
  set probe [balance_probe $name]
  set bal_unit($name,R4)   [balance_trial [lindex $bal_chain($name) end] R $probe]
  set bal_unit($name,SL4)  [balance_trial [lindex $bal_chain($name) end] SL $probe]
  if {[llength $bal_trunk($name)]} {
    set bal_unit($name,R12)  [balance_trial [lindex $bal_trunk($name) end] R $probe]
    set bal_unit($name,SL12) [balance_trial [lindex $bal_trunk($name) end] SL $probe]
  }
  puts [format "clock balance: %s swaps: BUFx4 to RVT %+.1f / %+.1f, to SLVT %+.1f / %+.1f ps at SS / FF%s" $name \
    {*}$bal_unit($name,R4) {*}$bal_unit($name,SL4) \
    [expr {[llength $bal_trunk($name)] ? [format ", BUFx12 to RVT %+.1f / %+.1f, to SLVT %+.1f / %+.1f" \
             {*}$bal_unit($name,R12) {*}$bal_unit($name,SL12)] : ""}]]
}

# ---- Plan ----
# At SS each lane's target is the common mean plus its offset, and the
# top's is the mean of the lanes' targets. At FF each need only stay within
# its window about the lanes' mean (above). The top's tree is mostly cells
# and the lanes' trunks mostly wire, so that a balance at SS leaves the top
# early at FF, which its window admits. Each chain takes the count of
# buffers removed or added, and of swaps (at most three of each kind, since
# adjacent swaps interact), whose predicted arrivals lie nearest the SS
# target while within the FF window, each cell touched counting 0.5 ps
# against it; the lanes' FF mean is taken again from the new predictions,
# twice.
proc balance_options {name} {
  global bal_chain bal_trunk bal_unit bal_stages bal_mean_stage
  set n [llength $bal_chain($name)]
  set t [llength $bal_trunk($name)]
  set options {}
  for {set k [expr {1 - $n}]} {$k <= 3} {incr k} {
    set ss 0.0
    set ff 0.0
    if {$k < 0} {
      foreach s [lrange $bal_stages($name) 0 [expr {-$k - 1}]] {
        set ss [expr {$ss - [lindex $s 0]}]
        set ff [expr {$ff - [lindex $s 1]}]
      }
      set kept [expr {$n + $k}]
    } else {
      set ss [expr {$k * $bal_mean_stage($name,SS)}]
      set ff [expr {$k * $bal_mean_stage($name,FF)}]
      set kept $n
    }
    for {set r4 0} {$r4 <= min($kept, 3)} {incr r4} {
      for {set s4 0} {$s4 <= min($kept - $r4, 3)} {incr s4} {
        for {set r12 0} {$r12 <= min($t, 3)} {incr r12} {
          for {set s12 0} {$s12 <= min($t - $r12, 3)} {incr s12} {
            set dss [expr {$ss + $r4 * [lindex $bal_unit($name,R4) 0] + $s4 * [lindex $bal_unit($name,SL4) 0]}]
            set dff [expr {$ff + $r4 * [lindex $bal_unit($name,R4) 1] + $s4 * [lindex $bal_unit($name,SL4) 1]}]
            if {$t} {
              set dss [expr {$dss + $r12 * [lindex $bal_unit($name,R12) 0] + $s12 * [lindex $bal_unit($name,SL12) 0]}]
              set dff [expr {$dff + $r12 * [lindex $bal_unit($name,R12) 1] + $s12 * [lindex $bal_unit($name,SL12) 1]}]
            }
            lappend options [list $dss $dff $k $r4 $s4 $r12 $s12]
          }
        }
      }
    }
  }
  return $options
}

foreach name [concat top $lanes] {
  set bal_options($name) [balance_options $name]
}
set lane_offsets [lmap lane $lanes {dict get $balance_offsets $lane}]
set bal_target(top,SS) [expr {$common + [tcl::mathop::+ {*}$lane_offsets] / [llength $lanes]}]
foreach lane $lanes {
  set bal_target($lane,SS) [expr {$common + [dict get $balance_offsets $lane]}]
}

# Shifts in place of offsets: each chain's target is its own mean moved by
# the shift that ECO_LANE_SHIFTS gives it, and the others stay.
if {[info exists ::env(ECO_LANE_SHIFTS)]} {
  foreach name [concat top $lanes] {
    set shift [expr {[dict exists $::env(ECO_LANE_SHIFTS) $name] ? [dict get $::env(ECO_LANE_SHIFTS) $name] : 0.0}]
    set bal_target($name,SS) [expr {[dict get $means $name SS] + $shift}]
  }
  puts "clock balance: shifts at SS $::env(ECO_LANE_SHIFTS), window reach $window_reach ps"
}
set ff_mean [expr {[tcl::mathop::+ {*}[lmap lane $lanes {dict get $means $lane FF}]] / [llength $lanes]}]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach name [concat $lanes top] {
    set best ""
    foreach option $bal_options($name) {
      lassign $option dss dff k r4 s4 r12 s12
      lassign [expr {$name eq "top" ? $window_ff_top : $window_ff_lane}] low high
      set off [expr {[dict get $means $name FF] + $dff - $ff_mean}]
      set outside [expr {max(0.0, $low - $off, $off - $high)}]
      set cost [expr {abs([dict get $means $name SS] + $dss - $bal_target($name,SS)) + 10.0 * $outside
                      + 0.5 * (abs($k) + $r4 + $s4 + $r12 + $s12)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $option
        set best_cost $cost
      }
    }
    set bal_choice($name) $best
    dict set predicted $name SS [expr {[dict get $means $name SS] + [lindex $best 0]}]
    dict set predicted $name FF [expr {[dict get $means $name FF] + [lindex $best 1]}]
  }
  set ff_mean [expr {[tcl::mathop::+ {*}[lmap lane $lanes {dict get $predicted $lane FF}]] / [llength $lanes]}]
}

# ---- Swaps ----
# The planned counts of swaps are only a guide, since a swap moves a chain
# by a different amount at each place in it, and adjacent swaps interact.
# The swaps are therefore chosen one at a time and timed as they are made:
# of the buffers that stay, the swap that lowers the cost most (the same
# cost as above, against the lanes' FF mean as it then stands) is kept,
# until none lowers it. The removals and additions of the plan come after,
# counted at their stages.
proc balance_cost {name ss ff ff_mean} {
  global bal_target window_ff_top window_ff_lane
  lassign [expr {$name eq "top" ? $window_ff_top : $window_ff_lane}] low high
  set off [expr {$ff - $ff_mean}]
  expr {abs($ss - $bal_target($name,SS)) + 10.0 * max(0.0, $low - $off, $off - $high)}
}
set swapped 0
foreach name [concat top $lanes] {
  set k [lindex $bal_choice($name) 2]
  set bal_shift($name) [list 0.0 0.0]
  if {$k < 0} {
    foreach s [lrange $bal_stages($name) 0 [expr {-$k - 1}]] {
      set bal_shift($name) [list [expr {[lindex $bal_shift($name) 0] - [lindex $s 0]}] [expr {[lindex $bal_shift($name) 1] - [lindex $s 1]}]]
    }
    set bal_kept($name) [lrange $bal_chain($name) [expr {-$k}] end]
  } else {
    set bal_shift($name) [list [expr {$k * $bal_mean_stage($name,SS)}] [expr {$k * $bal_mean_stage($name,FF)}]]
    set bal_kept($name) $bal_chain($name)
  }
  set bal_kept($name) [concat $bal_kept($name) $bal_trunk($name)]
}
proc balance_now {name} {
  global bal_shift
  set probe [balance_probe $name]
  list [expr {[balance_late $probe SS] + [lindex $bal_shift($name) 0]}] [expr {[balance_late $probe FF] + [lindex $bal_shift($name) 1]}]
}
foreach name [concat top $lanes] {
  set bal_base($name) [list [expr {[dict get $means $name SS] - [balance_late [balance_probe $name] SS]}] \
                        [expr {[dict get $means $name FF] - [balance_late [balance_probe $name] FF]}]]
}
proc balance_state {name} {
  global bal_base
  lassign [balance_now $name] ss ff
  list [expr {$ss + [lindex $bal_base($name) 0]}] [expr {$ff + [lindex $bal_base($name) 1]}]
}
proc balance_ff_mean {} {
  global lanes
  expr {[tcl::mathop::+ {*}[lmap lane $lanes {lindex [balance_state $lane] 1}]] / [llength $lanes]}
}
for {set move 0} {$move < 40} {incr move} {
  set ff_mean [balance_ff_mean]
  set best ""
  foreach name [concat top $lanes] {
    lassign [balance_state $name] ss ff
    set now_cost [balance_cost $name $ss $ff $ff_mean]
    if {$now_cost <= $balance_tolerance} continue
    foreach inst $bal_kept($name) {
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $master]} continue
      foreach vt {R SL} {
        balance_vt $inst $vt
        lassign [balance_state $name] try_ss try_ff
        balance_swap $inst $master
        set gain [expr {$now_cost - [balance_cost $name $try_ss $try_ff $ff_mean] - 0.5}]
        if {$gain > 0 && ($best eq "" || $gain > [lindex $best 0])} {
          set best [list $gain $name $inst $vt]
        }
      }
    }
  }
  if {$best eq ""} break
  lassign $best gain name inst vt
  balance_vt $inst $vt
  incr swapped
  lassign [balance_state $name] ss ff
  puts [format "clock balance: %s to %s, %s at %.1f / %.1f ps at SS / FF" [$inst getName] $vt $name $ss $ff]
}
foreach name [concat top $lanes] {
  lassign [balance_state $name] ss ff
  dict set predicted $name SS $ss
  dict set predicted $name FF $ff
}

# ---- Removals and additions ----
set removed 0
set added 0
foreach name [concat top $lanes] {
  set k [lindex $bal_choice($name) 2]
  if {$k < 0} {
    # The cell that drove the first removed buffer drives the rest on one
    # net, which each removal returns.
    foreach inst [lrange $bal_chain($name) 0 [expr {-$k - 1}]] {
      set merged [balance_remove $inst]
      incr removed
    }
    balance_unroute $merged
  }
  set first [lindex $bal_chain($name) [expr {max(0, -$k)}]]
  # An added buffer stands on the first buffer's place, and is legalized
  # with the other new cells.
  for {set n 0} {$n < $k} {incr n} {
    set pin [$first findITerm A]
    set source [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] clkbuf_${name}_balance_$n]
    set net [odb::dbNet_create $block clknet_${name}_balance_$n]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts [format "clock balance: %s %+d delay buffers, target %.1f ps at SS, predicted %.1f / %.1f ps at SS / FF" \
    $name $k $bal_target($name,SS) [dict get $predicted $name SS] [dict get $predicted $name FF]]
}
balance_print predicted $predicted
puts "clock balance: $removed delay buffers removed, $added added, $swapped swapped"
