# csa_top clock tree

# Repair margins after the tree
set cts_setup_margin_ps 10
set cts_hold_margin_ps 10

# Estimate clock wires on M5 in every session that reads this file
# The repairs then see the trees as they were balanced. The platform's clock figure assumes about 51 ohm/um,
# where M5 has 19, and M6 and M7 less still.
set_wire_rc -clock -layer M5

source $flow_dir/csa_top/htree.tcl
source $flow_dir/csa_top/anchor.tcl

# Find instances by regular expression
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

# Move a cell for legalization
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Register clusters as in the partition
set cluster_registers 24
set cluster_span_um 20.0
set clock_gate_master ICGx3_ASAP7_75t_SL
set clock_leaf_master BUFx6f_ASAP7_75t_SL

# Halve clusters until they fit
proc split_cluster {members max_count max_span} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $max_count && max($width, $height) <= $max_span} {
    return [list $members]
  }
  set axis [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [split_cluster [lrange $sorted $half end] $max_count $max_span]]
}

# Find register clock pins
proc register_clock_pins {net} {
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend members [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $members
}

# Give a cluster its own driver
proc hang_cluster {members cell_master name input_nets output_pin} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $cell_master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  dict for {pin input_net} $input_nets {
    [$cell findITerm $pin] connect $input_net
  }
  [$cell findITerm $output_pin] connect $net
  set x 0.0
  set y 0.0
  foreach member $members {
    lassign $member iterm member_x member_y
    $iterm disconnect
    $iterm connect $net
    set x [expr {$x + $member_x}]
    set y [expr {$y + $member_y}]
  }
  set count [llength $members]
  $cell setLocation [ord::microns_to_dbu [expr {$x / $count}]] [ord::microns_to_dbu [expr {$y / $count}]]
  $cell setPlacementStatus PLACED
  return $cell
}

# Cluster a root net's sinks
# Gates with no register (the SRAM gates, whose pins are detached during the build) are left as they are.
proc cluster_clock_sinks {root_net kept_gates} {
  global clock_gate_master clock_leaf_master cluster_registers cluster_span_um
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $clock_gate_master]
  set tag [string map {\\ {} [ {} ] {} . _} [[net_driver $root_net] getName]]
  set clones 0
  set gates 0
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $kept_gates $inst] >= 0} {
      continue
    }
    set registers [register_clock_pins [[$inst findITerm GCLK] getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    $inst swapMaster $gate_master
    incr gates
    set clusters [split_cluster $registers $cluster_registers $cluster_span_um]
    set inputs [dict create CLK $root_net ENA [[$inst findITerm ENA] getNet] SE [[$inst findITerm SE] getNet]]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      incr index
      hang_cluster $cluster $clock_gate_master "[$inst getName]_clone$index" $inputs GCLK
      incr clones
    }
    # Move the gate to its cluster
    set kept [lindex $clusters 0]
    set x [expr {[tcl::mathop::+ {*}[lmap member $kept {lindex $member 1}]] / [llength $kept]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $kept {lindex $member 2}]] / [llength $kept]}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
  set leaves 0
  set free [register_clock_pins $root_net]
  if {[llength $free] > 0} {
    foreach cluster [split_cluster $free $cluster_registers $cluster_span_um] {
      incr leaves
      hang_cluster $cluster $clock_leaf_master "clkleaf_${tag}_$leaves" [dict create A $root_net] Y
    }
  }
  puts "Clustered the sinks of $tag: $gates gates with $clones clones, [llength $free] registers on $leaves leaf buffers"
}

# Remove idle tree buffers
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

# Return the partition's register latency
# The mean comes with the routed views (flow/scripts/view_latency.tcl) and counts as the top's late arrivals
# do. The middle of the views' own clock tree paths counts the clock switch's registers on the raw clock, and
# put the target 117 ps early with port-r5.
proc partition_register_latency {pin_name} {
  set file $::env(FLOW_PORT_ABSTRACT)/csa_port_latency.tcl
  if {![file exists $file]} {
    return [view_clock_latency $::env(FLOW_PORT_ABSTRACT)/csa_port_SS.lib $pin_name]
  }
  source $file
  return [expr {$view_register_latency($pin_name) * 1.05}]
}

# List late sinks as patterns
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

# Find sinks below a clock net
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

# Average the late arrival of pins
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

# Split leaf nets slower than a slew limit at SS
# The builder hung seven of the AHB bridge's held address registers, 90 um apart, on one BUFx12 with 144 ps of
# slew at SS (top-p8). The second half of the sinks gets a clone of the driver, fed from the same net, so that
# no level is added, since a split buffer below the crossbar queue's head gate made one of the worst setup
# paths of top-r4.
proc split_slow_leaves {limit_ps} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_name [$driver getName]
    if {![string match clkbuf* $driver_name] && ![string match clkleaf* $driver_name]
        && ![string match ICG* [[$driver getMaster] getName]]} {
      continue
    }
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        set sinks {}
        break
      }
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      }
    }
    if {$worst <= $limit_ps || [llength $sinks] < 2} {
      continue
    }
    set halves [split_cluster $sinks [expr {([llength $sinks] + 1) / 2}] 1e9]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
    incr ::clock_split_count
    hang_cluster [lindex $halves 1] [[$driver getMaster] getName] "${driver_name}_split$::clock_split_count" $inputs $output
    set kept [lindex $halves 0]
    set x [expr {[tcl::mathop::+ {*}[lmap member $kept {lindex $member 1}]] / [llength $kept]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $kept {lindex $member 2}]] / [llength $kept]}]
    $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    incr split
    puts [format "Split %s (%d sinks, %.1f ps at SS)" [$net getName] [llength $sinks] $worst]
  }
  puts "Split $split slow leaf nets"
}

# Measure T1 flop lateness, negative when early
proc capture_error {flop_pins capture_pin partition_latency} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target [expr {[get_property [sta::find_pin $capture_pin] arrival_max_rise] + $partition_latency}]
  return [expr {[mean_arrival $flop_pins] - $target}]
}

# List a test mux's loads
proc mux_loads {mux} {
  set loads {}
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

# Remove a test mux's chain head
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

# Return the balancing target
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

  # Anchor registers beside their input logic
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

  # Build the H-tree
  build_htrees

  # Place the capture test muxes
  foreach mux [instances_matching {^gen_capture\\?\[\d+\\?\]\.u_capture_test_mux\.u_mux$}] {
    regexp {^gen_capture\\?\[(\d+)} [$mux getName] -> index
    set pin_box [[[$block findInst u_port$index] findITerm core_clk] getBBox]
    lassign [[$block findInst htree_core_clk_level2_[expr {$index / 2}]] getLocation] x y
    place_near $mux [$pin_box xMin] [expr {$y + 270}]
    puts "Placed [$mux getName] over the clock pins of u_port$index"
  }
  detailed_placement

  # Size the SRAM gates, which drive their 25 fF pin straight
  foreach inst $sram_gates {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  }

  # Cluster the register sinks
  # With one gate for each enable, the builder put trees below 52 gates, and the crossbar queues' head
  # registers sat two levels below their gate at 546 ps, against a target of 454 ps (top-r4).
  set roots {}
  foreach mux [instances_matching {test_mux\.u_mux$}] {
    set root_net [[$mux findITerm Y] getNet]
    cluster_clock_sinks $root_net $sram_gates
    lappend roots $root_net
  }
  detailed_placement

  # Make the test muxes SLVT, as the gates and tree buffers are
  # With LVT buffers and an RVT core test mux (80 ps) the top's registers sat at 486 ps on average before any
  # balancing, 32 ps after the partitions' mean, so no chain could bring them to it (top-p8's first attempt).
  foreach mux [instances_matching {test_mux\.u_mux$}] {
    $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
  }

  # Build trees below the test muxes only
  set tree_nets [lmap net $roots {$net getName}]
  puts "Building trees on [llength $tree_nets] nets"

  # Hold the hclk and capture test muxes in place
  # The builder moves a clock gater to the middle of its loads, and took the hclk test mux 70 um from its pin.
  # The core test mux may move, since held under its taps it drove 110 um to the tree's root and put the top's
  # registers 70 ps later.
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

  # Give the core test mux's select a buffer of its own
  # The select inverter follows the mux to where the builder moved it, and the test ports' nets are repaired
  # with their case analysis lifted, as in placement. Left on the select net of placement, the inverter read
  # 593 ps of slew in top-r3.
  lassign [[$block findInst u_core_test_mux.u_mux] getLocation] x y
  place_near [$block findInst u_core_test_mux.u_sel_inv] $x $y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins {u_core_test_mux.u_mux/A2 u_core_test_mux.u_sel_inv/A} \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name test_select_buffer -net_name test_select
  detailed_placement
  estimate_parasitics -placement
  unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
  repair_design -slew_margin 10 -cap_margin 10
  read_constraints

  # Split slow leaf nets
  split_slow_leaves 55.0
  detailed_placement

  # Join the SRAM clock pins again
  foreach {iterm net} $sram_clocks {
    $iterm connect $net
  }
  detailed_placement

  # Lift late clock gates one level
  # Chains can only delay a branch, so the gated groups that the levels above left late stayed late. In top-p8
  # flit packer registers reached 496 ps and register file groups 540 ps, against a target of 454 ps.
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

  # Balance the top to the partitions
  set_propagated_clock [all_clocks]
  set step_ps 26
  set partition_latency [partition_register_latency core_clk]
  set target [balance_target]
  set capture_muxes [instances_matching {^gen_capture\\?\[\d+\\?\]\.u_capture_test_mux\.u_mux$}]
  set skip [expr {[llength $capture_muxes] > 0 ? {gen_capture*} : {}}]

  # Balance in two rounds, half a step above the target
  # The chains round down, and a chain takes its loads off a tree net, which then runs faster, so one round
  # left some siblings up to 100 ps early. Sinks already after the target are left out, or the balancer would
  # raise its target to them (one gated group at 657 ps against 454 ps, top-p8's first attempt).
  set aim [expr {$target + $step_ps / 2.0}]
  foreach round {1 2} {
    estimate_parasitics -placement
    set late [concat $skip [late_sinks $aim]]
    set late_count [expr {[llength $late] - [llength $skip]}]
    puts "Round $round leaves out $late_count sinks after [format %.1f $aim] ps"
    balance_clock_tree {core_clk} {} {rclk wclk} BUFx2_ASAP7_75t_R $step_ps $late $aim
    detailed_placement
  }

  # Balance the capture flops among themselves in SLVT steps
  # The partitions' trees are SLVT, and RVT delay grows more from FF to SS. With RVT chains the T1 flops sat
  # 13 ps after their partition's mean at SS and 19 ps before it at FF (top-r6 on port-r5), so the T1 chains
  # are SLVT and their shorter steps also balance more finely.
  set capture_step_ps 16
  set capture_delay_master BUFx2_ASAP7_75t_SL
  if {[llength $capture_muxes] > 0} {
    set others {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential] && ![string match gen_capture* [$inst getName]]} {
        dict set others [lindex [split [$inst getName] .] 0] 1
      }
    }
    set skip_others [lmap prefix [dict keys $others] {string cat [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $prefix] *}]
    estimate_parasitics -placement
    balance_clock_tree {core_clk} {} {} $capture_delay_master $capture_step_ps $skip_others 0.0
    detailed_placement
  }

  # Delay each partition's capture flops to its registers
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
    # Add whole steps while the flops lie at least a step early
    # Rounded to the nearest step instead, four partitions' T1 flops ended 16 to 24 ps from their mean (top-p8).
    foreach pass {1 2 3} {
      set error [capture_error $flop_pins $capture_pin $partition_latency]
      set count [expr {int(floor(-$error / $capture_step_ps))}]
      if {$count <= 0} {
        break
      }
      insert_delay_chain [mux_loads $mux] $count $capture_delay_master $location
      detailed_placement
      incr total $count
    }
    # Trim with one best buffer
    set error [capture_error $flop_pins $capture_pin $partition_latency]
    set best_cell ""
    set best_error $error
    if {$error < -5.0} {
      foreach cell {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} {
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

  # Buffer the CSR request bus at each partition's pins
  # The register file's write data reaches all eight partitions on one net, which a BUFx3 drove with 258 ps of
  # slew at their pins, and flat timing missed setup into their CSR hold registers by 63.3 ps (top-r4), a miss
  # that the partitions' views do not show.
  set buffered 0
  foreach inst [instances_matching {^u_port[0-7]$}] {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^csr_(write|addr|wdata)} $pin_name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set suffix [string map {[ _ ] {}} "[$inst getName]_$pin_name"]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list [sta::find_pin "[$inst getName]/$pin_name"]] \
        -location [list $x $y] -buffer_name csrbuf_$suffix -net_name csrbuf_net_$suffix
      incr buffered
    }
  }
  detailed_placement
  puts "Buffered $buffered CSR request pins at the partitions"

  # Keep the repairs off the tree buffers and delay buffers
  # Setup repair resized tree buffers and removed delay buffers, which left 2,256 sinks outside the window.
  # The clock gates stay free, since repair buffers their enables and stops on a gate that it may not touch.
  # Supplies are joined first, since global_connect skips a cell that may not be touched.
  global_connect
  set kept 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkdelay_* [$inst getName]] || [string match clkleaf_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "Kept $kept tree buffers from the repairs"
}
