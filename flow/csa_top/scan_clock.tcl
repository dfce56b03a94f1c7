# csa_top scan clock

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

# Find registers below a clock net
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    } elseif {[string match ICG* [$master getName]]} {
      lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[$master isSequential]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        lappend pins $pin
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[registers_below [$output getNet]]
        }
      }
    }
  }
  return $pins
}

# Delay the hclk side's scan leg beyond the estimate's balance
# Routed and extracted, the hclk side's registers came 45 to 55 ps before the core side's in scan shift at SS
# (top-r5), where the placement estimate had balanced them within 11 ps, and the AHB bridge's paths into the
# register file missed hold by 19.2 ps at FF. The allowance is two more buffer steps on that leg.
set ::hclk_scan_leg_allowance_ps 45.0

# Delay scan_clk to each test mux and partition pin, so that every branch shifts on one edge
# scan_clk reaches each partition's pin straight from its port, while the top's registers take it behind
# their test muxes, the core side delayed to the partitions' latency and the hclk side about 210 ps sooner.
# In top-r2 scan shift missed hold by up to 523 ps between the levels.
proc balance_scan_clock {} {
  set block [ord::get_db_block]

  # Estimate clock wires as the tree stage did
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Average the registers behind each mux
  set muxes {u_core_test_mux.u_mux u_hclk_test_mux.u_mux}
  set means {}
  foreach mux $muxes {
    set pins [registers_below [[[$block findInst $mux] findITerm Y] getNet]]
    dict set means $mux [mean_arrival $pins]
    puts [format "Scan shift: %d registers behind %s at %.1f ps" [llength $pins] $mux [dict get $means $mux]]
  }

  # Add the partitions' own latency
  set partition_latency [partition_register_latency scan_clk]
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csa_port"} {
      lappend partition_pins [sta::find_pin "[$inst getName]/scan_clk"]
    }
  }
  set partition_mean [expr {[mean_arrival $partition_pins] + $partition_latency}]
  puts [format "Scan shift: %d partitions' registers at %.1f ps (%.1f ps inside)" \
    [llength $partition_pins] $partition_mean $partition_latency]

  # Delay earlier branches to the latest
  set target [tcl::mathfunc::max $partition_mean {*}[dict values $means]]
  set step_ps 26
  set inserted 0
  foreach pin $partition_pins {
    set count [expr {int(floor(($target - [get_property $pin arrival_max_rise] - $partition_latency) / $step_ps))}]
    if {$count > 0} {
      set name [get_full_name $pin]
      set box [[[$block findInst [file dirname $name]] findITerm scan_clk] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      insert_delay_chain [list $name] $count BUFx2_ASAP7_75t_R [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr inserted $count
    }
  }
  foreach mux $muxes {
    set allowance [expr {$mux eq "u_hclk_test_mux.u_mux" ? $::hclk_scan_leg_allowance_ps : 0.0}]
    set count [expr {int(floor(($target + $allowance - [dict get $means $mux]) / $step_ps))}]
    if {$count > 0} {
      lassign [[$block findInst $mux] getLocation] x y
      insert_delay_chain [list $mux/A1] $count BUFx2_ASAP7_75t_R [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr inserted $count
      puts "Scan shift: $count delay buffers ahead of $mux"
    }
  }
  sta::network_changed_non_sdc
  puts [format "Scan shift: inserted %d delay buffers towards %.1f ps" $inserted $target]
}
