# Clock latency balancing

set clock_delay_count 0

# Find a net's driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Find a tree cell's clock input
proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# Insert a delay chain ahead of loads
# The chain is built in the database directly, since insert_buffer took minutes for each thousand buffers.
proc insert_delay_chain {load_pins count buffer_cell location} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $location x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set iterms [lmap pin $load_pins {[$block findInst [file dirname $pin]] findITerm [file tail $pin]}]
  set net [[lindex $iterms 0] getNet]
  for {set index 0} {$index < $count} {incr index} {
    # Drive a group of sinks from a leaf-sized buffer, since a small one gave them 100 ps slews
    set cell $buffer_cell
    if {[llength $iterms] > 1} {
      set cell BUFx8_ASAP7_75t_L
    }
    # Skip names of earlier chains
    incr ::clock_delay_count
    while {[$block findInst clkdelay_$::clock_delay_count] ne "NULL" || [$block findNet clkdelay_net_$::clock_delay_count] ne "NULL"} {
      incr ::clock_delay_count
    }
    set buffer [odb::dbInst_create $block [$db findMaster $cell] clkdelay_$::clock_delay_count]
    set buffer_net [odb::dbNet_create $block clkdelay_net_$::clock_delay_count]
    $buffer_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm Y] connect $buffer_net
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set iterms [list [$buffer findITerm A]]
  }
}

# Tell whether a tree cell drives only balanced tree cells and sinks, down to the sinks
# A chain ahead of any other cell delays more than its branch. The root of core_clk also feeds the clock
# switch, and a chain there delayed port_clk in a loop.
proc drives_only_balanced {inst parent direct} {
  set name [$inst getName]
  set sinks {}
  if {[dict exists $direct $name]} {
    set sinks [lmap sink [dict get $direct $name] {lindex $sink 0}]
  }
  foreach iterm [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $parent [$load getName]] && [dict get $parent [$load getName]] eq $name
        && [drives_only_balanced $load $parent $direct]} {
      continue
    }
    if {[lsearch -exact $sinks "[$load getName]/[[$iterm getMTerm] getName]"] >= 0} {
      continue
    }
    return 0
  }
  return 1
}

# Delay every branch of the given clocks to the latest sink
# A generated clock's arrivals count from its source pin, so the arrival at that pin is added for each clock
# in source_pins. Each branch gets its chain at the highest tree cell below which all sinks are early, and
# sinks that share a net with a later branch get a chain of their own once they lack two buffers.
proc balance_clock_tree {clock_names source_pins macro_pins buffer_cell step_ps skip_patterns {target 0.0}} {
  set block [ord::get_db_block]
  set parent {}
  set arrival {}
  set direct {}
  set sink_count 0
  set offsets {}
  # Update timing in full, so that clock arrivals exist behind chains built in the database
  sta::worst_slack_cmd max
  foreach clock_name $clock_names {
    dict set offsets $clock_name 0.0
  }
  dict for {clock_name pin_name} $source_pins {
    dict set offsets $clock_name [get_property [sta::find_pin $pin_name] arrival_max_rise]
  }

  # Find each sink's arrival and branch
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set sink_terms {}
    if {[$master isBlock]} {
      foreach pin $macro_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
          lappend sink_terms $iterm
        }
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL"} {
        lappend sink_terms $iterm
      }
    }
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    foreach iterm $sink_terms {
      if {$skip || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $pin_name]
      set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
      set clock_name [lindex $clocks 0]
      if {[lsearch -exact $clock_names $clock_name] < 0} {
        continue
      }
      set time [expr {[get_property $pin arrival_max_rise] + [dict get $offsets $clock_name]}]
      set node [net_driver [$iterm getNet]]
      if {$node eq "NULL" || [tree_input $node] eq "NULL"} {
        continue
      }
      dict lappend direct [$node getName] [list $pin_name $time]
      while {$node ne "NULL"} {
        set name [$node getName]
        if {![dict exists $arrival $name] || [dict get $arrival $name] < $time} {
          dict set arrival $name $time
        }
        if {![dict exists $parent $name]} {
          set up [net_driver [[tree_input $node] getNet]]
          if {$up ne "NULL" && [tree_input $up] ne "NULL"} {
            dict set parent $name [$up getName]
          } else {
            dict set parent $name ""
          }
        }
        set up_name [dict get $parent $name]
        set node [expr {$up_name eq "" ? "NULL" : [$block findInst $up_name]}]
      }
      incr sink_count
    }
  }
  set target [expr {max($target, [tcl::mathfunc::max {*}[dict values $arrival]])}]
  puts [format "Balancing %d sinks of %s to %.1f ps" $sink_count $clock_names $target]

  # Add chains from the roots down
  set children {}
  set roots {}
  dict for {name up} $parent {
    if {$up eq ""} {
      lappend roots $name
    } else {
      dict lappend children $up $name
    }
  }
  set pending [lmap root $roots {list $root 0.0}]
  set inserted 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry name added
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set count [expr {int(floor(($target - [dict get $arrival $name] - $added) / $step_ps))}]
    if {$count > 0 && ![drives_only_balanced $inst $parent $direct]} {
      set count 0
    }
    if {$count > 0} {
      insert_delay_chain [list "$name/[[[tree_input $inst] getMTerm] getName]"] $count $buffer_cell $location
      incr inserted $count
      set added [expr {$added + $count * $step_ps}]
    }
    if {[dict exists $direct $name]} {
      set sinks [dict get $direct $name]
      set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
      set count [expr {int(floor(($target - $latest - $added) / $step_ps))}]
      if {$count > 1} {
        insert_delay_chain [lmap sink $sinks {lindex $sink 0}] $count $buffer_cell $location
        incr inserted $count
      }
    }
    if {[dict exists $children $name]} {
      foreach child [dict get $children $name] {
        lappend pending [list $child $added]
      }
    }
  }
  # Tell the timer that the network has changed, or the next round reads stale arrivals behind the chains
  sta::network_changed_non_sdc
  puts [format "Inserted %d delay buffers" $inserted]
  return $inserted
}

# Middle of a view's clock latency
proc view_clock_latency {liberty pin_name} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "no pin $pin_name in $liberty"
  }
  set text [string range $text $start end]
  if {![regexp {timing_type : min_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> early]
      || ![regexp {timing_type : max_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> late]} {
    error "no clock tree paths for $pin_name in $liberty"
  }
  return [expr {($early + $late) / 2.0}]
}
