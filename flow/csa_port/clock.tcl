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

# Core side delay chain
set core_delay_master BUFx2_ASAP7_75t_SL
set core_delay_step_ps 16

# Leaf sizes, all SLVT
# Gate clones of 2 to 24 registers left their registers 21 to 50 ps after the distribution (port-r5), so each
# leaf is sized to bring its registers to the mean. Mixed threshold voltages would drift apart between SS and FF.
set leaf_gate_masters {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set leaf_buffer_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set leaf_driver_masters {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set leaf_sizing_rounds 2
set leaf_delay_threshold_ps 7

# Slew bound on a leaf's registers at SS, on placement wires
# An ICGx1 clone of 7 registers spread over 14 um read 67 ps at TT and 98 ps at SS once routed, against the
# clock slew limit of 60 ps at TT (port-r8). SS reads about 1.47 times TT, so 60 ps at TT is 88 ps at SS, and
# the bound leaves room for the routed wire.
set leaf_slew_limit_ps 70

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
  }

  # Legalize the upsized switch cells and the moved muxes before holding them
  # Once fixed, no later legalization moves a cell: after an RTL change the upsized AND gate of the switch
  # overlapped its OR gate, and then a test mux, and the tree stage stopped (DPL-0033).
  detailed_placement
  foreach name {u_port_test_mux.u_mux u_core_test_mux.u_mux u_clk_switch.u_icg_core.u_cell u_clk_switch.u_icg_tm.u_cell
      u_clk_switch.u_tm_hold u_clk_switch.u_clk_or} {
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
    if {$name eq "u_port_test_mux.u_mux"} {
      set port_root [list [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]]
    }
    if {$length > 80} {
      incr ::clock_delay_count
      insert_buffer -buffer_cell $clock_root_master -load_pins $loads \
        -location [list [ord::dbu_to_microns [expr {($x + $load_x) / 2}]] [ord::dbu_to_microns [expr {($y + $load_y) / 2}]]] \
        -buffer_name clktrunk_$::clock_delay_count -net_name clktrunk_net_$::clock_delay_count
      puts [format "Repeated the trunk of %s halfway along %.1f um" $name $length]
    }
  }

  # Turn the core side's trunk at the port_clk root
  # Wire delay stays the same from SS to FF while cell delay does not. With all of its delay in cells, the core
  # side met the port_clk mean at SS and sat 11 ps early at FF, so its trunk runs out to the port_clk root and
  # back, about as much wire as the port_clk trunk and root nets.
  set core_trunk [lindex $trunks end]
  set loads {}
  foreach iterm [[[$core_trunk findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  incr ::clock_delay_count
  insert_buffer -buffer_cell $clock_root_master -load_pins $loads -location $port_root \
    -buffer_name clktrunk_$::clock_delay_count -net_name clktrunk_net_$::clock_delay_count
  foreach iterm [[[$core_trunk findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend trunks [$iterm getInst]
    }
  }
  detailed_placement
  foreach trunk $trunks {
    $trunk setPlacementStatus FIRM
  }

  # Route the distribution wide and double spaced on M5
  # The width is 0.12 um, the first wide width of M5's width table, because double width broke the deck's rule
  # against even multiples of the minimum width on M4 and M5 jogs. Double width on M4 left six router markers
  # where the rule that M4 shapes stay rectangles met its vias (port-r5's first route). The spacing is the
  # width table's 0.072 um for wires of 0.025 um and wider, because with 0.048 the ECO's reroute of port-r7
  # left 12 M5 spacing errors beside these nets at sign-off while the router reported none.
  create_ndr -name clock_wide -spacing {M5 0.072} -width {M5 0.12}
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
  # The port_clk registers are left as built, because the balancer's steps cannot narrow their spread, and
  # chasing the latest register moved the whole tree 60 ps later in five rounds. The chain stays short of the
  # mean, the leaf sizing below makes up the rest, and the switch's own registers stay on the raw clocks.
  # The chain is SLVT like the port_clk path that it matches: port-r5's RVT chain met the mean at SS and left
  # the core side's output registers 19 ps early at FF.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set port_mean [mean_clock_arrival port_clk]
  puts [format "port_clk registers at %.1f ps on average" $port_mean]
  balance_clock_tree {core_clk} {} {} $::core_delay_master $::core_delay_step_ps {u_clk_switch.*} $port_mean
  detailed_placement

  # Size the leaf drivers, then every leaf, to the register mean
  estimate_parasitics -placement
  for {set round 1} {$round <= $::leaf_sizing_rounds} {incr round} {
    size_leaf_drivers $round
    size_leaves_to_mean $round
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

# Resize a tree cell and estimate its two nets again
# A swap drops the estimated wires of the cell's nets, and without them every size but the first looked 3 to
# 6 ps early, so port-r5 sized its output leaves on arrivals without wire.
proc resize_clock_cell {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

# Find the leaves and their register clock pins
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && ![string match u_clk_switch.* $name]} {
      set masters $::leaf_gate_masters
      set output GCLK
    } elseif {[string match clkleaf_* $name] || [string match clkout_* $name]} {
      set masters $::leaf_buffer_masters
      set output Y
    } else {
      continue
    }
    set pins {}
    foreach member [register_clock_pins [[$inst findITerm $output] getNet]] {
      set iterm [lindex $member 0]
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {[llength $pins] > 0} {
      lappend leaves [list $inst $masters $pins]
    }
  }
  return $leaves
}

# Average arrival at pins
proc mean_pin_arrival {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
}

proc worst_pin_slew {pins} {
  # Bring the timing up to date first, since reading a vertex's slew does not
  get_property [lindex $pins 0] arrival_max_rise
  set worst 0.0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew $edge max]])}]
    }
  }
  return $worst
}

# Find the size that brings a leaf's registers nearest a target, and how far off they are
# Sizes over the slew bound are skipped, and where every size is over, the one with the least slew is kept.
proc best_leaf_size {inst masters pins target} {
  set best ""
  set sharpest ""
  foreach master $masters {
    resize_clock_cell $inst $master
    set error [expr {[mean_pin_arrival $pins] - $target}]
    set slew [worst_pin_slew $pins]
    if {$sharpest eq "" || $slew < [lindex $sharpest 2]} {
      set sharpest [list $master $error $slew]
    }
    if {$slew > $::leaf_slew_limit_ps} {
      continue
    }
    if {$best eq "" || abs($error) < abs([lindex $best 1])} {
      set best [list $master $error $slew]
    }
  }
  if {$best eq ""} {
    set best $sharpest
  }
  resize_clock_cell $inst [lindex $best 0]
  return [lrange $best 0 1]
}

# Give each leaf the size that brings its registers nearest the mean of all registers
proc size_leaves_to_mean {round} {
  sta::worst_slack_cmd max
  set leaves [clock_leaves]
  set sum 0.0
  set count 0
  foreach leaf $leaves {
    foreach pin [lindex $leaf 2] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set target [expr {$sum / $count}]
  set swaps 0
  set worst 0.0
  set early {}
  foreach leaf $leaves {
    lassign $leaf inst masters pins
    set start [[$inst getMaster] getName]
    lassign [best_leaf_size $inst $masters $pins $target] master error
    if {$error < -$::leaf_delay_threshold_ps} {
      lappend early $leaf
    }
    if {$master ne $start} {
      incr swaps
    }
    set worst [expr {max($worst, abs($error))}]
  }

  # Delay the leaves that stay early at every size, and size them again
  # Gate clones of two or three registers stayed 12 to 14 ps early at their slowest size.
  foreach leaf $early {
    set inst [lindex $leaf 0]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    lassign [$inst getLocation] x y
    insert_delay_chain [list "[$inst getName]/$input"] 1 $::core_delay_master \
      [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  if {[llength $early] > 0} {
    sta::network_changed_non_sdc
    estimate_parasitics -placement
    set worst 0.0
    foreach leaf $leaves {
      lassign $leaf inst masters pins
      if {[lsearch -exact $early $leaf] >= 0} {
        lassign [best_leaf_size $inst $masters $pins $target] master error
      } else {
        set error [expr {[mean_pin_arrival $pins] - $target}]
      }
      set worst [expr {max($worst, abs($error))}]
    }
  }
  set worst_slew [tcl::mathfunc::max {*}[lmap leaf $leaves {worst_pin_slew [lindex $leaf 2]}]]
  puts [format "Leaf sizing round %d: %d leaves to %.1f ps, %d resized, %d delayed, worst leaf %.1f ps off, worst slew %.1f ps" \
    $round [llength $leaves] $target $swaps [llength $early] $worst $worst_slew]
}

# Give each buffer that drives leaves the size that brings its output nearest the mean of all of them
# The builder's cluster buffers reached their gates 13 ps apart (port-r5), more than a gate's sizes can take up.
proc size_leaf_drivers {round} {
  sta::worst_slack_cmd max
  set drivers {}
  foreach leaf [clock_leaves] {
    set inst [lindex $leaf 0]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set driver [net_driver [[$inst findITerm $input] getNet]]
    if {$driver ne "NULL" && [string match clkbuf_* [$driver getName]]} {
      dict lappend drivers [$driver getName] [llength [lindex $leaf 2]]
    }
  }
  set sum 0.0
  set count 0
  dict for {name weights} $drivers {
    set weight [tcl::mathop::+ {*}$weights]
    set sum [expr {$sum + $weight * [get_property [sta::find_pin $name/Y] arrival_max_rise]}]
    incr count $weight
  }
  set target [expr {$sum / $count}]
  set swaps 0
  set worst 0.0
  dict for {name weights} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set pin [sta::find_pin $name/Y]
    set start [[$inst getMaster] getName]
    set best ""
    foreach master $::leaf_driver_masters {
      resize_clock_cell $inst $master
      set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $master $error]
      }
    }
    resize_clock_cell $inst [lindex $best 0]
    if {[lindex $best 0] ne $start} {
      incr swaps
    }
    set worst [expr {max($worst, [lindex $best 1])}]
  }
  puts [format "Leaf driver sizing round %d: %d drivers to %.1f ps, %d resized, worst %.1f ps off" \
    $round [dict size $drivers] $target $swaps $worst]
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
