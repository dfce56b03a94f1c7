# csa_port scan clock

# Find a clock pin's branch root
proc branch_root {iterm} {
  global branch_roots
  set node [net_driver [$iterm getNet]]
  set path {}
  if {$node eq "NULL"} {
    return NULL
  }
  while {$node ne "NULL" && [tree_input $node] ne "NULL"} {
    if {[info exists branch_roots([$node getName])]} {
      set node $branch_roots([$node getName])
      break
    }
    lappend path [$node getName]
    set net [[tree_input $node] getNet]
    set node [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
  }
  foreach name $path {
    set branch_roots($name) $node
  }
  return $node
}

# Delay scan_clk into the port test mux, so that the port side shifts on the core side's edge
# In shift the port test mux takes scan_clk straight, while the core side still runs through the delay chain
# that matches the clock switch. In port-r2 that left the port side about 200 ps early, and the hold buffers
# that the flow then put on the inputs cost setup in fabric-locked mode.
proc balance_scan_clock {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  # Sort scan registers by test mux
  set port_pins {}
  set core_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {"scan_clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      continue
    }
    set root [branch_root $iterm]
    if {$root eq "NULL"} {
      continue
    }
    switch -- [$root getName] {
      u_port_test_mux.u_mux {lappend port_pins $pin}
      u_core_test_mux.u_mux {lappend core_pins $pin}
    }
  }
  set port_mean [mean_arrival $port_pins]
  set core_mean [mean_arrival $core_pins]
  puts [format "Scan shift: %d port-side registers at %.1f ps, %d core-side registers at %.1f ps" \
    [llength $port_pins] $port_mean [llength $core_pins] $core_mean]

  # Delay the earlier side
  set step_ps 26
  set mux [expr {$port_mean < $core_mean ? "u_port_test_mux.u_mux" : "u_core_test_mux.u_mux"}]
  set count [expr {int(floor(abs($core_mean - $port_mean) / $step_ps))}]
  if {$count > 0} {
    lassign [[$block findInst $mux] getLocation] x y
    insert_delay_chain [list $mux/A1] $count BUFx2_ASAP7_75t_R [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  sta::network_changed_non_sdc
  puts "Scan shift: inserted $count delay buffers ahead of $mux"
}

# Average the arrival of pins
proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time > -1e6 && $time < 1e6} {
      lappend times $time
    }
  }
  if {[llength $times] < [llength $pins]} {
    puts "Scan shift: [expr {[llength $pins] - [llength $times]}] of [llength $pins] pins have no rising arrival"
  }
  if {[llength $times] == 0} {
    error "no rising clock arrival at any of [llength $pins] pins"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
