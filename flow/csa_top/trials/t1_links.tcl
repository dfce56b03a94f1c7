# T1 chain trial with wire links

# Rebuilds each partition's T1 chain on the tree stage's database from buffers that alternate between the test
# mux and a point a link away, so that each link carries a wire, and measures the T1 flops against the
# partition's mean. Not part of the flow. Run from the repository's root with the flow's environment:
#   TRIAL_STEP=build FLOW_CORNER=SS TRIAL_LINK=60 TRIAL_MASTER=BUFx12_ASAP7_75t_SL openroad -exit -no_init THIS
#   TRIAL_STEP=measure FLOW_CORNER=FF (same link and master)

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/lib/open.tcl
source $flow_dir/lib/balance.tcl
set corner $::env(FLOW_CORNER)
set trial_dir $out/trials
file mkdir $trial_dir
read_views $corner
set step $::env(TRIAL_STEP)
if {$step eq "build"} {
  read_db $out/cts.odb
} else {
  read_db $trial_dir/trial_$::env(TRIAL_LINK)_$::env(TRIAL_MASTER).odb
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
source $::env(FLOW_PORT_ABSTRACT)/csa_port_latency.tcl
set block [ord::get_db_block]
# Free the tree cells, which the flow keeps from its repairs
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

proc capture_flops {index} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^gen_capture\\?\[(\d+)\\?\]\.u_capture\.} [$inst getName] -> found] && $found == $index
        && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend flops [$inst getName]
    }
  }
  return $flops
}
proc capture_mux {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^gen_capture\\?\[(\d+)\\?\]\.u_capture_test_mux\.u_mux$} [$inst getName] -> found] && $found == $index} {
      return $inst
    }
  }
}
proc capture_chain {mux} {
  set chain {}
  set net [[$mux findITerm Y] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![string match clkdelay_* [[lindex $loads 0] getName]]} {
      break
    }
    lappend chain [lindex $loads 0]
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $chain
}
proc offsets {index flops} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set pin [sta::find_pin u_port$index/core_clk]
  set center [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 \
    + $::view_corner_middle($::corner,core_clk)}]
  set values {}
  foreach flop $flops {
    set clock_pin [sta::find_pin $flop/CLK]
    lappend values [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2.0 - $center}]
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
}
# Remove a chain, hanging its loads on the mux again
proc remove_chain {mux} {
  set block [ord::get_db_block]
  set chain [capture_chain $mux]
  if {![llength $chain]} { return }
  set head_net [[$mux findITerm Y] getNet]
  set tail_net [[[lindex $chain end] findITerm Y] getNet]
  set loads [lmap iterm [$tail_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    if {$net ne $head_net} { odb::dbNet_destroy $net }
  }
  foreach iterm $loads { $iterm connect $head_net }
}
# Build a chain whose buffers alternate between the mux and a point a link away
proc build_chain {mux count link_um} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [$mux getLocation] x0 y0
  set x1 [expr {$x0 + [ord::microns_to_dbu $link_um]}]
  set net [[$mux findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set input_net $net
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    incr ::trial_count
    set buffer [odb::dbInst_create $block [$db findMaster $::env(TRIAL_MASTER)] clkdelay_trial_$::trial_count]
    set output [odb::dbNet_create $block clkdelay_trial_net_$::trial_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    # Alternate ends, so that each link carries a wire of the given length
    $buffer setLocation [expr {$index % 2 ? $x0 : $x1}] $y0
    $buffer setPlacementStatus PLACED
    set input_net $output
    lappend buffers $buffer
  }
  foreach iterm $loads { $iterm disconnect; $iterm connect $input_net }
  return $buffers
}
set ::trial_count 0
set link $::env(TRIAL_LINK)
if {$step eq "build"} {
  for {set index 0} {$index < 8} {incr index} {
    set flops [capture_flops $index]
    set mux [capture_mux $index]
    lassign [offsets $index $flops] mean latest earliest
    puts [format "Trial: u_port%d before: %d chain buffers, %+.1f (%+.1f to %+.1f)" $index [llength [capture_chain $mux]] $mean $latest $earliest]
    remove_chain $mux
    # Take the delay of a buffer and its link from chains of two and six
    build_chain $mux 2 $link
    set short [lindex [offsets $index $flops] 0]
    remove_chain $mux
    build_chain $mux 6 $link
    set long [lindex [offsets $index $flops] 0]
    remove_chain $mux
    set slope [expr {($long - $short) / 4.0}]
    set count [expr {max(1, 2 + int(round(-$short / $slope)))}]
    build_chain $mux $count $link
    lassign [offsets $index $flops] mean latest earliest
    puts "Trial: [clock format [clock seconds] -format %T]"
    puts [format "Trial: u_port%d link %s um, %.1f ps a stage, %d buffers: SS %+.1f (%+.1f to %+.1f)" $index $link $slope $count $mean $latest $earliest]
  }
  write_db $trial_dir/trial_${link}_$::env(TRIAL_MASTER).odb
} else {
  for {set index 0} {$index < 8} {incr index} {
    set flops [capture_flops $index]
    set mux [capture_mux $index]
    lassign [offsets $index $flops] mean latest earliest
    puts "Trial: [clock format [clock seconds] -format %T]"
    puts [format "Trial: u_port%d link %s um %s: %d buffers, %+.1f (%+.1f to %+.1f)" $index $link $corner [llength [capture_chain $mux]] $mean $latest $earliest]
  }
}
