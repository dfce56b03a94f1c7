# csa_port clock tree

# Margins of the repairs after the tree
set cts_setup_margin_ps 10
set cts_hold_margin_ps 10

proc build_clock_tree {} {
  # Move both test muxes beside the clock switch at the clock pins
  # The placer left the port mux halfway down the block, so the switch's OR gate drove the trunk unbuffered.
  # Each takes the OR gate's orientation too, since a cell flipped against its row puts VDD on the VSS rail.
  set block [ord::get_db_block]
  set switch_or [$block findInst u_clk_switch.u_clk_or]
  lassign [$switch_or getLocation] x y
  foreach {name offset} {u_port_test_mux.u_mux 540 u_core_test_mux.u_mux 1404} {
    set inst [$block findInst $name]
    $inst setOrient [$switch_or getOrient]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus FIRM
  }
  detailed_placement

  # Estimate clock wires on M5, since the platform's clock figure assumes about 51 ohm/um
  set_wire_rc -clock -layer M5

  # Build the trees without the builder's latency balancing
  # The balancer delayed core_clk ahead of the switch by 190 ps, since it does not see the port tree behind it.
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load

  # Hang the coalescing buffer's stage gate on the root of port_clk
  # Its 579 registers need three levels below the gate, which made that branch 110 ps later than the rest.
  set gate_clock [[$block findInst u_coalesce.u_stage_gate.u_cell] findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect [[[$block findInst clkbuf_0_port_clk] findITerm Y] getNet]

  # Drive each trunk from a strong buffer beside its test mux
  # The builder puts its root buffer at the middle of the block, which left the mux driving 60 um of wire.
  foreach name {u_port_test_mux.u_mux u_core_test_mux.u_mux} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set net [[$inst findITerm Y] getNet]
    set loads {}
    set load_x 0
    set load_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lassign [[$iterm getInst] getLocation] lx ly
        incr load_x $lx
        incr load_y $ly
      }
    }
    incr ::clock_delay_count
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clktrunk_$::clock_delay_count -net_name clktrunk_net_$::clock_delay_count

    # Repeat a trunk longer than 40 um halfway to its loads
    # In port-r2 one trunk buffer drove 64 um of wire to the root of port_clk, and three clock pins reached
    # 72 ps of slew at TT after routing, against 60 ps.
    set load_x [expr {$load_x / [llength $loads]}]
    set load_y [expr {$load_y / [llength $loads]}]
    set length [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
    if {$length > 40} {
      incr ::clock_delay_count
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads \
        -location [list [ord::dbu_to_microns [expr {($x + $load_x) / 2}]] [ord::dbu_to_microns [expr {($y + $load_y) / 2}]]] \
        -buffer_name clktrunk_$::clock_delay_count -net_name clktrunk_net_$::clock_delay_count
      puts [format "Repeated the trunk of %s halfway along %.1f um" $name $length]
    }
  }
  detailed_placement

  # Delay the early branches of port_clk and the core side to the latest register, in five rounds
  # Each round counts a buffer as a little slower than it is, so the chains never overshoot the target.
  set_propagated_clock [all_clocks]
  foreach round {1 2 3 4 5} {
    estimate_parasitics -placement
    balance_clock_tree {port_clk core_clk} {port_clk u_clk_switch.u_clk_or/Y} {} BUFx2_ASAP7_75t_R 26 {}
    detailed_placement
  }
}
