# Synthesis

yosys -import
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/$::env(FLOW_BLOCK)/setup.tcl
set out $::env(FLOW_OUT)
set libs [kit_liberty SS $vt_tags]
foreach macro $blackboxes {
  if {[file exists [kit_macro_liberty $macro]]} {
    lappend libs [kit_macro_liberty $macro]
  }
}

# Read cells and RTL
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set slang_args [list --top $top --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FLOW_FILES)
setattr -unset init
hierarchy -check -top $top

# Map the register arrays to flops
# read_slang gives them as memories. They are mapped one element at a time, because the memory pass of synth
# would first merge their words into wider ones and the flops would lose the RTL's names.
memory_collect
memory_map

# Elaborate and flatten
# Leave the kit's adder map out, since its FAx1 and HAxp5 chains are slow at this size.
set synth_args [list -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:check
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map flops
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
set seq_libs [lsearch -all -inline $libs *_SEQ_RVT_*]
dfflibmap -liberty [lindex $seq_libs 0] {*}$dont_use
opt

# Map logic for delay
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
if {$abc_script eq "delay"} {
  set script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
} else {
  set script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
}
abc -script $script {*}$liberty_args {*}$dont_use -constr $out/abc.constr -D $abc_delay_target_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Report and write
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
check -assert
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
