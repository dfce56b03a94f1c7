# csa_port clock tree

# Repair margins after the tree
set cts_setup_margin_ps 10
set cts_hold_margin_ps 10

# Cells of the clock path
# Every cell from the clock pins to the registers is SLVT, because with LVT the latest register sat 372 ps
# after the clock pin, against 340 ps.
set clock_gate_master ICGx3_ASAP7_75t_SL
set clock_leaf_master BUFx6f_ASAP7_75t_SL
set clock_root_master BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set switch_masters {
  u_clk_switch.u_icg_core.u_cell ICGx2_ASAP7_75t_SL
  u_clk_switch.u_icg_tm.u_cell ICGx2_ASAP7_75t_SL
  u_clk_switch.u_tm_hold AND2x4_ASAP7_75t_SL
  u_clk_switch.u_clk_or OR2x4_ASAP7_75t_SL
  u_port_test_mux.u_mux AO22x2_ASAP7_75t_SL
  u_core_test_mux.u_mux AO22x2_ASAP7_75t_SL
}

# Register cluster size and span
set cluster_registers 24
set cluster_span_um 20.0

# Output registers on leaf buffers of their own
# The bypass registers drive upd_* in fabric-locked mode, and the core side's egress registers in line-locked
# mode.
set output_registers {u_egress.bypass_* u_egress.core_*}
set output_leaf_masters {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}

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

# Match a name against patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find register clock pins
proc register_clock_pins {net} {
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} {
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
proc cluster_clock_sinks {root_net} {
  global clock_gate_master clock_leaf_master cluster_registers cluster_span_um
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $clock_gate_master]
  set clones 0
  set leaves 0
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    $inst swapMaster $gate_master
    set gated_net [[$inst findITerm GCLK] getNet]
    set clusters [split_cluster [register_clock_pins $gated_net] $cluster_registers $cluster_span_um]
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
  set outputs {}
  set others {}
  foreach member [register_clock_pins $root_net] {
    set name [[[lindex $member 0] getInst] getName]
    if {[matches_any $name $::output_registers]} {
      lappend outputs $member
    } else {
      lappend others $member
    }
  }
  set index 0
  foreach cluster [split_cluster $others $cluster_registers $cluster_span_um] {
    incr index
    hang_cluster $cluster $clock_leaf_master "clkleaf_[$root_net getName]_$index" [dict create A $root_net] Y
    incr leaves
  }
  set index 0
  if {[llength $outputs] > 0} {
    foreach cluster [split_cluster $outputs $cluster_registers $cluster_span_um] {
      incr index
      hang_cluster $cluster $clock_leaf_master "clkout_[$root_net getName]_$index" [dict create A $root_net] Y
      incr leaves
    }
  }
  puts "Clustered the sinks of [$root_net getName]: $clones gate clones and $leaves leaf buffers"
}

proc build_clock_tree {} {
  global switch_masters clock_root_master clock_buffers
  set block [ord::get_db_block]

  # Upsize the switch and test muxes
  dict for {name master} $switch_masters {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }

  # Buffer core_clk and tm_clk at their pins, since sign-off wants a buffer behind every input port
  set switch_or [$block findInst u_clk_switch.u_clk_or]
  lassign [$switch_or getLocation] x y
  foreach port {core_clk tm_clk} {
    set loads {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkpin_$port -net_name clkpin_net_$port
  }

  # Make the scan_clk buffer SLVT
  foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
    }
  }

  # Move both test muxes beside the clock switch at the clock pins
  # The placer left the port mux halfway down the block, so the switch's OR gate drove the trunk unbuffered.
  # Each takes the OR gate's orientation too, since a cell flipped against its row puts VDD on the VSS rail.
  foreach {name offset} {u_port_test_mux.u_mux 540 u_core_test_mux.u_mux 1404} {
    set inst [$block findInst $name]
    $inst setOrient [$switch_or getOrient]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus FIRM
  }
  foreach name {u_clk_switch.u_icg_core.u_cell u_clk_switch.u_icg_tm.u_cell u_clk_switch.u_tm_hold u_clk_switch.u_clk_or} {
    [$block findInst $name] setPlacementStatus FIRM
  }

  # Cluster the register sinks
  # With one gate for each enable, a sum's 29 registers spread over 75 um and the coalescing stage's 579 took
  # three levels of buffers below their gate, 110 ps later than the rest (port-r4).
  set roots {}
  foreach name {u_port_test_mux.u_mux u_core_test_mux.u_mux} {
    set root_net [[[$block findInst $name] findITerm Y] getNet]
    cluster_clock_sinks $root_net
    lappend roots $root_net
  }
  detailed_placement

  # Estimate clock wires on M5
  set_wire_rc -clock -layer M5

  # Build the distribution below each test mux only
  # Given every clock net, the builder buffered core_clk ahead of the switch by two levels.
  clock_tree_synthesis -root_buf $clock_root_master \
    -buf_list $clock_buffers \
    -clk_nets [lmap net $roots {$net getName}] \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load

  # Drive each trunk from a strong buffer beside its test mux
  # The builder puts its root buffer at the middle of the block, which left the mux driving 60 um of wire.
  set trunks {}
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
    insert_buffer -buffer_cell $clock_root_master -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clktrunk_$::clock_delay_count -net_name clktrunk_net_$::clock_delay_count
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend trunks [$iterm getInst]
      }
    }

    # Repeat a trunk longer than 80 um halfway to its loads
    # In port-r2 a BUFx12 drove 64 um of wire to the root of port_clk and three clock pins reached 72 ps of
    # slew at TT after routing. The SLVT BUFx16f drives the same trunk without a repeater, 14 ps sooner.
    set load_x [expr {$load_x / [llength $loads]}]
    set load_y [expr {$load_y / [llength $loads]}]
    set length [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
    if {$length > 80} {
      incr ::clock_delay_count
      insert_buffer -buffer_cell $clock_root_master -load_pins $loads \
        -location [list [ord::dbu_to_microns [expr {($x + $load_x) / 2}]] [ord::dbu_to_microns [expr {($y + $load_y) / 2}]]] \
        -buffer_name clktrunk_$::clock_delay_count -net_name clktrunk_net_$::clock_delay_count
      puts [format "Repeated the trunk of %s halfway along %.1f um" $name $length]
    }
  }
  detailed_placement
  foreach trunk $trunks {
    $trunk setPlacementStatus FIRM
  }

  # Route the distribution wide and double spaced on M5
  # The width is 0.12 um, the first wide width of M5's width table, because double width broke the deck's rule
  # against even multiples of the minimum width on M4 and M5 jogs. Double width on M4 left six router markers
  # where the rule that M4 shapes stay rectangles met its vias (port-r5's first route).
  create_ndr -name clock_wide -spacing {M5 0.048} -width {M5 0.12}
  set ndr_nets 0
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set name [$driver getName]
    if {[string match u_*_test_mux.u_mux $name] || [string match clktrunk_* $name]
        || ([string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name])} {
      assign_ndr -ndr clock_wide -net [$net getName]
      incr ndr_nets
    }
  }
  puts "Wide M5 on $ndr_nets distribution nets"

  # Delay the core side to the port_clk mean
  # The port_clk registers are left as built, because the balancer's 26 ps steps cannot narrow their 45 ps,
  # and chasing the latest register moved the whole tree 60 ps later in five rounds. The chain stays short of
  # the mean, the output leaves make up the rest, and the switch's own registers stay on the raw clocks.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set port_mean [mean_clock_arrival port_clk]
  puts [format "port_clk registers at %.1f ps on average" $port_mean]
  balance_clock_tree {core_clk} {} {} BUFx2_ASAP7_75t_R 26 {u_clk_switch.*} $port_mean
  detailed_placement

  # Size output leaves to the mean
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach inst [$block getInsts] {
    if {![string match clkout_* [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set best ""
    foreach master $::output_leaf_masters {
      $inst swapMaster [[ord::get_db] findMaster $master]
      sta::worst_slack_cmd max
      set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
      set error [expr {abs($mean - $port_mean)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $master $error $mean]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts [format "Output leaf %s: %s, registers at %.1f ps" [$inst getName] [lindex $best 0] [lindex $best 2]]
  }
  sta::network_changed_non_sdc
  detailed_placement

  # Fix the tree cells in place
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clk* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Average a clock's register arrivals
proc mean_clock_arrival {clock_name} {
  sta::worst_slack_cmd max
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {[lindex [lmap clock [get_property $pin clocks] {get_full_name $clock}] 0] eq $clock_name} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
