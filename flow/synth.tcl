yosys -import
source [file join [file dirname [info script]] settings.tcl]
package require json

set build $::env(FLOW_BUILD)
set engines $::env(ENGINES)
file mkdir $build

# sources in the order of the design description
set channel [open $::env(FLOW_DESIGN_JSON)]
set description [json::json2dict [read $channel]]
close $channel
set top [dict get $description top]
set sources [dict get $description files]

# libraries
foreach lib [concat $std_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaboration
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions -G ENGINES=$engines]
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
# a run for the cells of each unit keeps the hierarchy, and writes no netlist
set units [info exists ::env(SYNTH_UNITS_OUTPUT)]
if {$units} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $top

# generic synthesis
# no adder map and no abc here, so that the mapping below gets whole cones with the delay target;
# carries use a parallel prefix, as a ripple chain is too slow at this period
synth -top $top {*}[expr {$units ? "" : "-flatten"}] -noabc -extra-map $carry_map
opt_clean -purge

# flops keep the register names of the rtl, for a quick equivalence check
splitnets
yosys rename -wire t:*DFF*
techmap -map $platform_dir/yoSys/cells_latch_L.v
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt

# combinational mapping
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -script [file join [file dirname [info script]] abc.script] -D $clock_period_ps \
  -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
# sort by name, as splitnets adds wires in address order and the buffers would differ from run to run
sort
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# reports
set stat_args {}
foreach lib [concat $synth_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
if {$units} {
  tee -q -o $::env(SYNTH_UNITS_OUTPUT) stat -top $top {*}$stat_args
  exit
}
tee -o $build/synth_check.txt check -mapped
tee -o $build/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
