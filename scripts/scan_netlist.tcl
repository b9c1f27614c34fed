# ============================================================================
# scan_netlist.tcl : scan netlist and traced chain lengths of a level
# ============================================================================

source flow/settings.tcl
set_thread_count 2

set out_dir build/checks/$level
file mkdir $out_dir

# The newest stitched database of the level, unless one is named.
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set odb $::env(CHECK_ODB)
} else {
  set odb ""
  foreach stage {final route cts place} {
    if {[file exists $build_dir/$stage.odb]} {
      set odb $build_dir/$stage.odb
      break
    }
  }
}
if {$odb eq "" || ![file exists $odb]} {
  puts "SCAN FAIL $level: no placed database"
  exit 1
}
read_db $odb
puts "database $odb"

set block [ord::get_db_block]
write_verilog $out_dir/scan.v

# ---- Physical cells ----
# Taps and fill have no signal pin and no Liberty model, so they get empty
# modules, those inside hardened blocks too. Every other cell must find its
# model elsewhere.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    dict set physical [$master getName] 1
  }
  if {[$master isBlock] && [file exists build/checks/[$master getName]/physical.v]} {
    set handle [open build/checks/[$master getName]/physical.v]
    foreach {line name} [regexp -all -inline -line {^module (\w+);} [read $handle]] {
      dict set physical $name 1
    }
    close $handle
  }
}
set handle [open $out_dir/physical.v w]
foreach name [dict keys $physical] {
  puts $handle "module $name;\nendmodule"
}
close $handle

# ---- Chains of hardened blocks ----
# A block's chain k runs from its pin scan_in[k] to scan_out[k]; its length
# and inversions come from the block's own trace.
array set block_chain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || [info exists block_chain($master,read)]} continue
  set table build/checks/$master/chains.txt
  if {![file exists $table]} continue
  set handle [open $table]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) length (\d+) inversions (\d+)} $line -> k length inversions]} {
      set block_chain($master,$k) [list $length $inversions]
    }
  }
  close $handle
  set block_chain($master,read) 1
}

# ---- Trace ----
# From scan_in[k], follow the net to the next SI pin, block scan_in pin or
# scan_out port. Functional loads of the same nets end nowhere. Buffers and inverters are passed through, and every
# inverter is counted, since SDFH's QN inverts as well.
proc next_stop {net} {
  set stops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin]} {
        lappend stops [list block $iterm 0]
      }
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      foreach stop [next_stop [$out getNet]] {
        lassign $stop type object inversions
        if {$kind eq "INV"} {
          incr inversions
        }
        lappend stops [list $type $object $inversions]
      }
    } elseif {$pin eq "SI"} {
      lappend stops [list flop $iterm 0]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend stops [list port $bterm 0]
    }
  }
  return $stops
}

# A chain that passes more flops than the level has instances has closed on
# itself.
set faults 0
set longest [llength [$block getInsts]]
set table [open $out_dir/chains.txt w]
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set inversions 0
  set steps 0
  set end ""
  while {$net ne "NULL"} {
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      puts "chain $chain: [llength $stops] scan loads on net [$net getName] after $length flops"
      incr faults
      break
    }
    lassign [lindex $stops 0] type object invert
    incr inversions $invert
    if {$type eq "port"} {
      set end [$object getName]
      break
    }
    set inst [$object getInst]
    if {$type eq "flop"} {
      incr length
      incr inversions
      set net [[$inst findITerm QN] getNet]
      if {[incr steps] > $longest} {
        puts "chain $chain: closes on itself"
        incr faults
        break
      }
      continue
    }
    set master [[$inst getMaster] getName]
    regexp {\[(\d+)\]} [[$object getMTerm] getName] -> k
    if {![info exists block_chain($master,$k)]} {
      puts "chain $chain: no traced chain $k of $master"
      incr faults
      break
    }
    lassign $block_chain($master,$k) block_length block_inversions
    incr length $block_length
    incr inversions $block_inversions
    set net [[$inst findITerm "scan_out\[$k\]"] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "chain $chain: ends at [expr {$end eq "" ? "no port" : $end}] after $length flops"
    incr faults
  }
  puts $table [format "chain %d length %d inversions %d" $chain $length $inversions]
  puts [format "chain %d length %d inversions %d" $chain $length $inversions]
  incr chain
}
close $table

if {$chain == 0 || $faults} {
  puts "SCAN FAIL $level: $chain chains, $faults faults in the trace"
  exit 1
}
