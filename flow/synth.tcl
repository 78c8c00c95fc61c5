# Synthesis of cdf_emulator at the slow corner
yosys -import
source flow/config.tcl

set out_dir $build_dir/synth
file mkdir $out_dir
set rtl_files $::env(FLOW_RTL)

# libraries
set cell_libs [corner_libs SS]
foreach lib [concat $cell_libs [macro_libs]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang --top $design --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# Memory inference keeps each array at its own width: widened words would name
# their flops after one slot and break the register names that sign-off compares.
yosys proc
yosys memory -nowiden

# generic synthesis, flat
# The stock full-adder map is left out because it was slower at this period.
synth -flatten -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge

# Registers are named after the wires they drive, so that netlist, RTL and layout agree.
yosys rename -wire {t:$_*FF*}

# flops
set seq_lib [lsearch -inline -glob $cell_libs *SEQ_[lindex $vt_flavors 0]_SS*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic, timed for the core clock
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$primary_suffix"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $synth_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
# One tie cell for each constant pin: a single shared one leaves a net that repair never buffers.
hilomap -hicell $tie_high H -locell $tie_low L
insbuf -buf $pass_buffer A Y

# reports
tee -o $out_dir/check.txt check -mapped
set stat_args {}
foreach lib [concat $cell_libs [macro_libs]] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/stat.txt stat {*}$stat_args

set report [open $out_dir/cells.txt w]
set total [lindex [tee -q -s result.string select -count t:*] 0]
puts $report "cells $total"
foreach vt $vt_flavors {
  set suffix [dict get $vt_suffix $vt]
  puts $report "cells_$vt [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_$suffix] 0]"
}
puts $report "flops [lindex [tee -q -s result.string select -count t:DFF*] 0]"
puts $report "clock_gates [lindex [tee -q -s result.string select -count t:ICG*] 0]"
foreach name $macro_masters {
  puts $report "macros_$name [lindex [tee -q -s result.string select -count t:$name] 0]"
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
