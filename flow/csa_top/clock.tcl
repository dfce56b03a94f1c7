# csa_top clock tree

# Margins of the repairs after the tree
set cts_setup_margin_ps 10
set cts_hold_margin_ps 10

# Estimate clock wires on M5 in every session that reads this file, so that the repairs see the trees as they
# were balanced: the platform's clock figure assumes about 51 ohm/um, M5 has 19, and M6 and M7 less still
set_wire_rc -clock -layer M5

source $flow_dir/csa_top/htree.tcl
source $flow_dir/csa_top/anchor.tcl

# Return the instances whose names match a regular expression, sorted by name
# The database keeps the brackets of generate blocks escaped (gen_capture\[0\]).
proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Move a movable cell to a point, to be legalized afterwards
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Return the number of buffer levels between a clock gate and its registers
proc levels_below {inst} {
  set levels 0
  set net [[$inst findITerm GCLK] getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    incr levels
    set net $next
  }
  return $levels
}

# Remove tree buffers left without loads, up their branch
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getITermCount] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# Return the partition's mean register latency behind one of its clock pins, as the top's late arrivals count it
# Its routed views come with the mean (flow/scripts/view_latency.tcl); the middle of the views' own clock tree
# paths counts the clock switch's registers on the raw clock and put the target 117 ps early with port-r5.
proc partition_register_latency {pin_name} {
  set file $::env(FLOW_PORT_ABSTRACT)/csa_port_latency.tcl
  if {![file exists $file]} {
    return [view_clock_latency $::env(FLOW_PORT_ABSTRACT)/csa_port_SS.lib $pin_name]
  }
  source $file
  return [expr {$view_register_latency($pin_name) * 1.05}]
}

# Return, as match patterns, the registers and SRAMs whose clock arrives after a time
proc late_sinks {time} {
  sta::worst_slack_cmd max
  set late {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set pins {}
    if {[$master getName] eq "fakeregfile_128x64"} {
      set pins {rclk wclk}
    } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      set pins {CLK}
    }
    foreach pin_name $pins {
      set pin [sta::find_pin "[$inst getName]/$pin_name"]
      if {$pin ne "" && [get_property $pin arrival_max_rise] > $time} {
        lappend late [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$inst getName]]
        break
      }
    }
  }
  return $late
}

# Return the clock pins of the sequential cells below a clock net, through its buffers
proc tree_sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend pins {*}[tree_sink_pins [[$inst findITerm Y] getNet]]
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Return the mean late arrival at a list of pin names, or an empty string if none is timed
proc mean_arrival {pin_names} {
  set arrivals {}
  foreach name $pin_names {
    set pin [sta::find_pin $name]
    if {$pin ne ""} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Split or strengthen the tree's leaf nets whose sinks see more than a slew at SS on the placement estimate
# The builder hung seven of the AHB bridge's held address registers, 90 um apart, on one BUFx12: 144 ps of
# slew at SS (top-p8), against a limit of 60 ps at TT. A buffer's net is split in two halves along its longer
# side, each half behind a buffer of its own at its centre; a clock gate's net is driven by a larger gate.
proc split_slow_leaves {limit_ps} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set split 0
  set sized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_master [[$driver getMaster] getName]
    set is_buffer [string match clkbuf* [$driver getName]]
    set is_gate [string match ICG* $driver_master]
    if {!$is_buffer && !$is_gate} {
      continue
    }
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} {
        set sinks {}
        break
      }
      lappend sinks $iterm
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      }
    }
    if {$worst <= $limit_ps || [llength $sinks] < 2} {
      continue
    }
    if {$is_gate && $driver_master ne "ICGx4_ASAP7_75t_SL"} {
      $driver swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
      incr sized
      continue
    }
    set points {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      incr ::clock_split_count
      set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] clkbuf_split_$::clock_split_count]
      set buffer_net [odb::dbNet_create $block clknet_split_$::clock_split_count]
      $buffer_net setSigType CLOCK
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $buffer_net
      }
      [$buffer findITerm Y] connect $buffer_net
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    incr split
    puts [format "Split %s (%d sinks, %.1f ps at SS)" [$net getName] [llength $sinks] $worst]
  }
  puts "Split $split slow leaf nets and sized up $sized clock gates"
}

# Return how far a partition's T1 flops lie after its registers on the placement estimate (negative: early)
proc capture_error {flop_pins capture_pin partition_latency} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target [expr {[get_property [sta::find_pin $capture_pin] arrival_max_rise] + $partition_latency}]
  return [expr {[mean_arrival $flop_pins] - $target}]
}

# Return the input pins that a test mux drives
proc mux_loads {mux} {
  set loads {}
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

# Remove the delay buffer right behind a test mux, joining its loads to the mux again
proc remove_chain_head {mux} {
  set net [[$mux findITerm Y] getNet]
  set head NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkdelay_* [[$iterm getInst] getName]]} {
      set head [$iterm getInst]
    }
  }
  if {$head eq "NULL"} {
    error "no delay buffer behind [$mux getName]"
  }
  set head_net [[$head findITerm Y] getNet]
  foreach iterm [$head_net getITerms] {
    if {[$iterm getInst] ne $head} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $head_net
}

# Return the balancing target: the mean core_clk arrival at the partition pins plus the partition's own latency
proc balance_target {} {
  set partition_latency [partition_register_latency core_clk]
  estimate_parasitics -placement
  set arrivals {}
  foreach inst [instances_matching {^u_port[0-7]$}] {
    lappend arrivals [get_property [sta::find_pin "[$inst getName]/core_clk"] arrival_max_rise]
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "Partition pins at %.1f to %.1f ps, mean %.1f ps, registers %.1f ps below them" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $pin_mean $partition_latency]
  return [expr {$pin_mean + $partition_latency}]
}

proc build_clock_tree {} {
  global anchored_registers
  set block [ord::get_db_block]

  # Move the registers that the block anchors beside their input logic, ahead of the tree
  anchor_registers $anchored_registers
  detailed_placement

  # Detach the SRAM clock pins from their gates
  # The tree builder puts SRAMs on a macro tree of their own and clocks them far ahead of the registers, so
  # each SRAM is driven straight from its gate once the gate has become a leaf of the register tree.
  set sram_clocks {}
  set sram_gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      lappend sram_clocks $iterm $net
      lappend sram_gates [net_driver $net]
      $iterm disconnect
    }
  }

  # Build the H-tree from the clock pins to the partitions
  build_htrees

  # Move each capture test mux over its partition's clock pins
  foreach mux [instances_matching {^gen_capture\\?\[\d+\\?\]\.u_capture_test_mux\.u_mux$}] {
    regexp {^gen_capture\\?\[(\d+)} [$mux getName] -> index
    set pin_box [[[$block findInst u_port$index] findITerm core_clk] getBBox]
    lassign [[$block findInst htree_core_clk_level2_[expr {$index / 2}]] getLocation] x y
    place_near $mux [$pin_box xMin] [expr {$y + 270}]
    puts "Placed [$mux getName] over the clock pins of u_port$index"
  }
  detailed_placement

  # Size the clock gates, and let a gate of up to 16 registers drive them without a tree
  # Such a gate then stands where a leaf buffer would. Driven straight, gates of 28 to 44 registers read up
  # to 167 ps of slew and 78 ps of spread at SS, so they keep a tree. Each SRAM gate drives its 25 fF pin.
  set tree_gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set master ICGx2_ASAP7_75t_SL
    if {[lsearch -exact $sram_gates $inst] >= 0} {
      set master ICGx4_ASAP7_75t_SL
    } elseif {[[[$inst findITerm GCLK] getNet] getITermCount] > 17} {
      lappend tree_gates $inst
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts "Sized the clock gates, [llength $tree_gates] of them with a tree"

  # Make the test muxes SLVT, as the gates and tree buffers are
  # With LVT buffers and an RVT core test mux (80 ps) the top's registers sat at 486 ps on average before any
  # balancing, 32 ps after the partitions' mean, so no chain could bring them to it (top-p8's first attempt).
  foreach mux [instances_matching {test_mux\.u_mux$}] {
    $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
  }

  # Build the top's trees below its test muxes and clock gates only, so that the H-tree is kept
  # The builder balances no gated branch against the free ones here, which the delay chains below do.
  set tree_nets {}
  foreach mux [instances_matching {test_mux\.u_mux$}] {
    lappend tree_nets [[[$mux findITerm Y] getNet] getName]
  }
  foreach inst $tree_gates {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
  puts "Building trees on [llength $tree_nets] nets"

  # Hold the hclk and capture test muxes where they are, since the builder moves a clock gater to the middle
  # of its loads: it took the hclk test mux 70 um from its pin. The core test mux may go, since held under
  # its taps it drove 110 um to the tree's root and put the top's registers 70 ps later.
  set muxes {}
  foreach mux [instances_matching {test_mux\.u_mux$}] {
    if {[$mux getName] ne "u_core_test_mux.u_mux"} {
      $mux setPlacementStatus FIRM
      lappend muxes $mux
    }
  }
  clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load
  foreach mux $muxes {
    $mux setPlacementStatus PLACED
  }

  # Bring the core test mux's select inverter to where the builder moved the mux, give the select a buffer
  # and net of its own there, and repair the test ports' nets to it with the ports freed from their case
  # analysis, as placement does
  # Left on the select net of placement, the mux's select inverter read 593 ps of slew in top-r3.
  lassign [[$block findInst u_core_test_mux.u_mux] getLocation] x y
  place_near [$block findInst u_core_test_mux.u_sel_inv] $x $y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins {u_core_test_mux.u_mux/A2 u_core_test_mux.u_sel_inv/A} \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name test_select_buffer -net_name test_select
  detailed_placement
  estimate_parasitics -placement
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  read_constraints
  split_slow_leaves 55.0
  detailed_placement

  # Join the SRAM clock pins to their gates again, and hang every gate one level above its leaves
  # The builder takes each gate for a register, so its registers or SRAM pin came a gate delay after the
  # registers beside it, and a gate with a tree of its own that many levels more.
  foreach {iterm net} $sram_clocks {
    $iterm connect $net
  }

  # Keep a gate below a driver more than 40 um away: one flit gate hung 146 um from its new driver
  set lift_limit [ord::microns_to_dbu 40]
  set lifted {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set levels [expr {[levels_below $inst] + 1}]
    lassign [$inst getLocation] gate_x gate_y
    for {set level 0} {$level < $levels} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      set upper_driver [net_driver $upper]
      if {$upper_driver eq "NULL"} {
        break
      }
      lassign [$upper_driver getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $lift_limit} {
        break
      }
      set net $upper
    }
    if {$net ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $net
    }
    dict incr lifted $level
  }
  puts "Hung the clock gates up their trees, gates by levels: $lifted"
  puts "Removed [remove_idle_buffers] tree buffers left without loads"
  detailed_placement

  # Lift each gate whose registers still come more than 10 ps after the balancing target by one more level,
  # in up to two passes, from a driver up to 60 um away
  # Chains can only delay a branch, so the gated groups that the levels above left late stayed late: in
  # top-p8, 674 flit packer registers at 437 to 496 ps (mean 473), crossbar queues up to 519 ps and register
  # file groups up to 540 ps, against a target of 454 ps.
  set_propagated_clock [all_clocks]
  set target [balance_target]
  set lift_limit [ord::microns_to_dbu 60]
  foreach pass {1 2} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set mean [mean_arrival [tree_sink_pins [[$inst findITerm GCLK] getNet]]]
      if {$mean eq "" || $mean <= $target + 10.0} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set driver [net_driver [$clock_pin getNet]]
      if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} {
        continue
      }
      set upper [[$driver findITerm A] getNet]
      set upper_driver [net_driver $upper]
      if {$upper_driver eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] gate_x gate_y
      lassign [$upper_driver getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $lift_limit} {
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $upper
      incr moved
    }
    puts "Lift pass $pass: hung $moved late clock gates one level higher"
    puts "Removed [remove_idle_buffers] tree buffers left without loads"
    detailed_placement
  }

  # Delay the top's registers and SRAM pins to the partitions' own registers
  # The target is the mean core_clk arrival at the partition pins plus the partition's own latency from its
  # view. The chains round down, so the last round aims half a step above it.
  set_propagated_clock [all_clocks]
  set step_ps 26
  set partition_latency [partition_register_latency core_clk]
  set target [balance_target]
  set capture_muxes [instances_matching {^gen_capture\\?\[\d+\\?\]\.u_capture_test_mux\.u_mux$}]
  set skip [expr {[llength $capture_muxes] > 0 ? {gen_capture*} : {}}]

  # Balance in two rounds to one target, the second for the branches that the first left a step early
  # A chain takes its loads off a tree net, which then runs faster, so one round left some siblings up to
  # 100 ps early. Each round leaves out the sinks that already lie after the target, since the balancer would
  # otherwise raise its target to them and delay every branch: the deep gated tree of one group reached
  # 657 ps before balancing, against a target of 454 ps (top-p8's first attempt).
  set aim [expr {$target + $step_ps / 2.0}]
  foreach round {1 2} {
    estimate_parasitics -placement
    set late [concat $skip [late_sinks $aim]]
    set late_count [expr {[llength $late] - [llength $skip]}]
    puts "Round $round leaves out $late_count sinks after [format %.1f $aim] ps"
    balance_clock_tree {core_clk} {} {rclk wclk} BUFx2_ASAP7_75t_R $step_ps $late $aim
    detailed_placement
  }

  # Balance the capture flops' trees among themselves, leaving out every other sink by its top name
  if {[llength $capture_muxes] > 0} {
    set others {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential] && ![string match gen_capture* [$inst getName]]} {
        dict set others [lindex [split [$inst getName] .] 0] 1
      }
    }
    set skip_others [lmap prefix [dict keys $others] {string cat [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $prefix] *}]
    estimate_parasitics -placement
    balance_clock_tree {core_clk} {} {} BUFx2_ASAP7_75t_R $step_ps $skip_others 0.0
    detailed_placement
  }

  # Delay each partition's capture flops to that partition's own registers, after their test mux
  # A chain's delay per buffer depends on its length and on where legalization puts its buffers, so each
  # chain is legalized, measured and lengthened in up to three passes.
  foreach mux $capture_muxes {
    regexp {^gen_capture\\?\[(\d+)} [$mux getName] -> index
    set flops {}
    foreach inst [instances_matching "^gen_capture\\\\?\\\[$index\\\\?\\\]\\.u_capture\\."] {
      if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    set flop_pins [lmap inst $flops {string cat [$inst getName] /CLK}]
    set capture_pin u_port$index/core_clk
    lassign [$mux getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set total 0
    # Whole steps of RVT buffers while the flops lie at least a step early, so that they are not overshot:
    # rounded to the nearest step, four partitions' T1 flops ended 16 to 24 ps from their mean (top-p8)
    foreach pass {1 2 3} {
      set error [capture_error $flop_pins $capture_pin $partition_latency]
      set count [expr {int(floor(-$error / $step_ps))}]
      if {$count <= 0} {
        break
      }
      insert_delay_chain [mux_loads $mux] $count BUFx2_ASAP7_75t_R $location
      detailed_placement
      incr total $count
    }
    # Then one last buffer of the flavour that leaves the smallest error, if any does better than none
    set error [capture_error $flop_pins $capture_pin $partition_latency]
    set best_cell ""
    set best_error $error
    if {$error < -5.0} {
      foreach cell {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
        insert_delay_chain [mux_loads $mux] 1 $cell $location
        detailed_placement
        set trial [capture_error $flop_pins $capture_pin $partition_latency]
        remove_chain_head $mux
        if {abs($trial) < abs($best_error)} {
          set best_cell $cell
          set best_error $trial
        }
      }
      if {$best_cell ne ""} {
        insert_delay_chain [mux_loads $mux] 1 $best_cell $location
        detailed_placement
        incr total
      }
    }
    set error [capture_error $flop_pins $capture_pin $partition_latency]
    puts [format "Capture flops of u_port%d: %d, %+.1f ps from the partition's registers, %d delay buffers (trim %s)" \
      $index [llength $flop_pins] $error $total [expr {$best_cell eq "" ? "none" : $best_cell}]]
  }
  detailed_placement

  # Keep the repairs off the tree buffers and delay buffers
  # Setup repair resized tree buffers and removed delay buffers, which left 2,256 sinks outside the window.
  # The clock gates stay free, since repair buffers their enables and stops on a gate that it may not touch.
  # Join their supplies first, since global_connect skips a cell that may not be touched
  global_connect
  set kept 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkdelay_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "Kept $kept tree buffers from the repairs"
}
