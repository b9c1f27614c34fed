# ============================================================================
# synth.tcl : Yosys synthesis of one level at SS
# ============================================================================

yosys -import
source flow/settings.tcl
package require json

set design [json::json2dict [read [open designs/$level.json]]]
set top    [dict get $design top]
set period [expr {[dict get [lindex [dict get $design clocks] 0] period_ns] * 1000.0}]

# ---- Read ----
# Every SRAM of the design is read, since the top's sources hold the lane's.
foreach lib $synth_liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro [lsort -unique [concat $macros(txeq_lane) $macros(txeq_top)]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

# The lane is hardened, so the top sees it as a cell with the lane's ports.
set slang_args {}
if {$level eq "txeq_top"} {
  lappend slang_args --blackboxed-module txeq_lane
}
read_slang --threads $threads --top $top --keep-hierarchy --ignore-assertions \
  {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# slang copies the lane's localparams onto the black box instances, which the
# netlist readers downstream refuse, so they are removed again.
if {$level eq "txeq_top"} {
  set source [read [open rtl/txeq_lane.sv]]
  foreach {match name} [regexp -all -inline {localparam\s+(?:\w+\s+)?(?:\[[^]]*\]\s*)?(\w+)\s*=} $source] {
    setparam -unset $name t:txeq_lane
  }
}

# ---- Register arrays ----
# Arrays of registers become flops before any memory pass. memory_share
# would merge their words into wider ones first, and the flops would then
# carry other names than the RTL's registers.
yosys proc
memory_collect
memory_map
opt_clean

# Register outputs of the top get an attribute of their own, so that a net
# which is also a register keeps the register's name. The words of register
# arrays have no hdlname, and the solver's multiplier named two of them
# after the sum they feed (run 010). The signed-off lane is left as built.
if {$level eq "txeq_top"} {
  setattr -set register_output 1 t:\$dff %co w:* %i
}

# ---- Generic synthesis ----
# Every unit keeps its own module, so its cells keep the unit's name. FSM
# recoding is left out: it renamed the state registers of four top units,
# and sign-off's rtl check could then pair 57 registers with none of the
# RTL's (run 009). The lane has no FSM that Yosys extracts.
# Flops are kept out of ROM read ports (-nordff). The memory pass turns the
# solver's entry table into ROMs and moved their address registers behind
# them, as flops that match no register of the RTL (run 010).
synth -top $top -nofsm -nordff -run :fine
keep_hierarchy
synth -top $top -flatten -nofsm -nordff -noabc -run coarse:fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -nofsm -noabc -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops are named after the registers they hold, which equivalence needs.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ---- Mapping ----
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $synth_liberty {
  lappend liberty_args -liberty $lib
}

# An empty adder map and a delay mapping script: the stock full adder cells
# gave slow ripple chains at this clock.
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ---- Reports and netlist ----
tee -o $build_dir/synth_check.txt check -mapped
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat -top $top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
