# Partition mean against the clock port's drive

# Averages the routed partition's registers midway between their derated early and late arrivals, as the
# views' latency file and the clock report do, with the clock port driven ideally and with 20 ps of input
# transition. Not part of the flow. Run from the repository's root:
#   FLOW_BLOCK=csa_port FLOW_OUT=build/flow/csa_port FLOW_CORNER=SS openroad -exit -no_init THIS

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/lib/open.tcl
set corner $::env(FLOW_CORNER)
read_views $corner
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/csa_port/fabric_locked.sdc
read_spef $out/final.spef
set corner $::env(FLOW_CORNER)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [string match u_clk_switch.* [$inst getName]]
      || [$inst findITerm CLK] eq "NULL"} { continue }
  lappend pins [sta::find_pin "[$inst getName]/CLK"]
}
# Drive the clock port with 20 ps of transition, then ideally
foreach slew {20 0} {
  if {$slew == 0} { set_drive 0 [get_ports {core_clk}] } else { set_input_transition $slew [get_ports {core_clk}] }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set m {}
  foreach p $pins {
    set a [get_property $p arrival_max_rise]; set b [get_property $p arrival_min_rise]
    if {$a > -1e6 && $a < 1e6} { lappend m [expr {($a+$b)/2.0}] }
  }
  puts [format "Partition mean: %s, input transition %s ps (0: ideal drive), %d registers, %.2f ps midway" $corner $slew [llength $m] [expr {[tcl::mathop::+ {*}$m]/[llength $m]}]]
}
