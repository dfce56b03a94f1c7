# csa_top clock tree

# Margins of the repairs after the tree
set cts_setup_margin_ps 10
set cts_hold_margin_ps 10

proc build_clock_tree {} {
  set block [ord::get_db_block]

  # Detach the SRAM clock pins from their gates
  # The tree builder puts SRAMs on a macro tree of their own and clocks them far ahead of the registers, so
  # each SRAM is driven straight from its gate once the gate has become a leaf of the register tree.
  set sram_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }

  # Estimate clock wires on M5, since the platform's clock figure assumes about 51 ohm/um
  set_wire_rc -clock -layer M5

  # Build trunks to the partitions and the top's trees below their test muxes, without the builder's balancing
  # With it, the builder delayed the top's registers to 1.86 ns against partition registers at 0.82 ns.
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load

  # Join the SRAM clock pins to their gates again
  foreach {iterm net} $sram_clocks {
    $iterm connect $net
  }
  puts "Joined [expr {[llength $sram_clocks] / 2}] SRAM clock pins to their gates"

  # Delay the top's registers to the partitions' own registers, in one round
  # A second round read stale arrivals behind the chains that the first had built in the database, and put a
  # 950 ps chain at the root. The SRAM clocks are left out of the target, since they lie 30 ps after the
  # latest register and would pull every register after them.
  set_propagated_clock [all_clocks]
  set partition_latency [view_clock_latency $::env(FLOW_PORT_ABSTRACT)/csa_port_SS.lib core_clk]
  estimate_parasitics -placement
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csa_port"} {
      lappend arrivals [get_property [sta::find_pin "[$inst getName]/core_clk"] arrival_max_rise]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $partition_latency}]
  puts [format "Partition pins at %.1f ps and registers %.1f ps below them" [expr {$target - $partition_latency}] $partition_latency]
  balance_clock_tree {core_clk} {} {} BUFx2_ASAP7_75t_R 26 {} $target
  detailed_placement
}
