# Early register trim on the routed top

# Once routed, a few clock gates of the flit packer came 50 ps before the top's mean at SS, and with the
# latest T1 flops that put the skew across the hierarchy at 104.8 ps against 100 ps (top-r7). The gate or
# delay buffer above each such group is swapped to a slower threshold voltage instead, which keeps its pin
# shapes and so every routed wire. The stage runs in steps, one mode and corner a session:
#   measure  the groups whose earliest register lies too far before the latest register, with the shared
#            pessimism removed, and the cells that only they hang on (fabric-locked mode at SS), then in every
#            mode and corner each swap's shift and the worst slack of the paths at the registers below
#   apply    swap one cell above each early group, while those paths keep their margins

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/balance.tcl

# Skew budget across the hierarchy at SS, the margin kept below it, and the margins of the paths
set early_skew_ps 100.0
set early_margin_ps 3.0
set early_setup_floor_ps 10.0
set early_hold_floor_ps 4.0

set step $::env(FLOW_EARLY_STEP)
set corner $::env(FLOW_CORNER)
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set work $out/reports/early_trim
file mkdir $work

# Load the routed design in one mode at one corner, with the parasitics extracted from it
# Scan shift ties SE to 1, so its sessions read the clock gates' arcs without their conditions.
source $flow_dir/lib/free_gates.tcl
if {$mode eq "scan_shift"} {
  read_views_with_free_gates $corner $work
} else {
  read_views $corner
}
read_db $out/$::env(FLOW_FROM).odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out/$::env(FLOW_SPEF).spef
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Tell whether an instance is a register of the top that core_clk reaches
proc core_register {inst} {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
      || [$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  return [expr {"core_clk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]}]
}

# Output pin of a tree cell
proc tree_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

# List the tree cells' output pins above a clock pin, nearest first
# A test mux passes core_clk on whichever input carries it in this mode.
proc ancestors {iterm} {
  set pins {}
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      return $pins
    }
    lappend pins "[$driver getName]/[tree_output $driver]"
    set input [tree_input $driver]
    if {$input eq "NULL"} {
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set pin [sta::find_pin "[$driver getName]/[[$candidate getMTerm] getName]"]
          if {"core_clk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
            set input $candidate
            break
          }
        }
      }
    }
    if {$input eq "NULL"} {
      return $pins
    }
    set iterm $input
  }
}

# Pessimism shared at a tree pin, late less early arrival
proc credit {pin_name} {
  set pin [sta::find_pin $pin_name]
  return [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
}

# List the registers below a tree cell
proc registers_below {inst} {
  set found {}
  foreach iterm [[[$inst findITerm [tree_output $inst]] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend found [$load getName]
    } elseif {[tree_input $load] ne "NULL"} {
      lappend found {*}[registers_below $load]
    }
  }
  return $found
}

# Give the slower threshold voltages of a cell
proc slower_masters {name} {
  foreach {flavour slower} {_SL {_L _R} _L {_R}} {
    if {[string match *_ASAP7_75t$flavour $name]} {
      set base [string range $name 0 end-[string length $flavour]]
      return [lmap other $slower {string cat $base $other}]
    }
  }
  return {}
}

# Swap a tree cell's master
# The tree cells are kept from the repairs, and replace_cell refuses a cell that may not be touched.
proc swap_cell {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $master
  $inst setDoNotTouch $kept
}

# Give the worst slack of the paths from or to a set of registers, or a large number
proc register_slack {direction delay names} {
  set cells [lmap name $names {sta::find_instance $name}]
  set path [lindex [find_timing_paths $direction $cells -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

switch $step {
  measure {
    if {$mode eq "fabric_locked" && $corner eq "SS"} {
      set block [ord::get_db_block]

      # Take every register's arrivals, and each partition's latest register behind its clock pin
      source $out/reports/late_trim/partition.tcl
      set arrivals {}
      foreach inst [$block getInsts] {
        if {[core_register $inst]} {
          set pin [sta::find_pin "[$inst getName]/CLK"]
          dict set arrivals [$inst getName] [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        }
      }
      set latest -1e9
      dict for {name times} $arrivals {
        set latest [expr {max($latest, [lindex $times 1])}]
      }
      set late {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "csa_port"} {
          set iterm [$inst findITerm core_clk]
          set time [expr {[get_property [sta::find_pin "[$inst getName]/core_clk"] arrival_max_rise] + $partition_latest_ps}]
          set latest [expr {max($latest, $time)}]
          lappend late [list "[$inst getName]/latest" $time [ancestors $iterm]]
        }
      }

      # List the late registers with the tree pins above them
      dict for {name times} $arrivals {
        if {[lindex $times 1] > $latest - 20.0} {
          set iterm [[$block findInst $name] findITerm CLK]
          lappend late [list $name [lindex $times 1] [ancestors $iterm]]
        }
      }

      # Find the early groups of the top's own registers against each late register
      # The T1 flops are left to the capture trim.
      set aim [expr {$early_skew_ps - $early_margin_ps}]
      set groups {}
      dict for {name times} $arrivals {
        if {[string match gen_capture* $name] || [lindex $times 0] >= $latest - $aim} {
          continue
        }
        set iterm [[$block findInst $name] findITerm CLK]
        set leaf [net_driver [$iterm getNet]]
        if {$leaf eq "NULL" || [tree_input $leaf] eq "NULL"} {
          continue
        }
        set key [$leaf getName]
        if {[dict exists $groups $key] && [lindex [dict get $groups $key] 0] <= [lindex $times 0]} {
          continue
        }
        dict set groups $key [list [lindex $times 0] $name [ancestors $iterm]]
      }
      set needs {}
      dict for {key entry} $groups {
        lassign $entry early name above
        set worst -1e9
        foreach other $late {
          lassign $other late_name late_time late_above
          if {$late_name eq $name} {
            continue
          }
          set shared ""
          foreach pin $above {
            if {$pin in $late_above} {
              set shared $pin
              break
            }
          }
          set value [expr {$late_time - $early - ($shared eq "" ? 0.0 : [credit $shared])}]
          if {$value > $worst} {
            set worst $value
            set partner $late_name
          }
        }
        if {$worst > $aim} {
          lappend needs [list $key [expr {$worst - $aim}] $worst $name $partner]
        }
      }
      puts [format "Early trim: latest register %.1f ps, %d late registers, %d early groups over %.1f ps" \
        $latest [llength $late] [llength $needs] $aim]

      # Take the cells that hang only over each group: the leaf and any single-load buffers above it
      set channel [open $work/groups.tsv w]
      puts $channel "group\tneed\tskew\tregister\tpartner\tcells"
      foreach entry [lsort -real -decreasing -index 1 $needs] {
        lassign $entry key need worst name partner
        set cells [list $key]
        set inst [$block findInst $key]
        while {1} {
          set net [[tree_input $inst] getNet]
          set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
          set driver [net_driver $net]
          if {[llength $loads] != 1 || $driver eq "NULL" || [tree_input $driver] eq "NULL"
              || ![string match clkdelay_* [$driver getName]]} {
            break
          }
          lappend cells [$driver getName]
          set inst $driver
        }
        puts $channel [join [list $key $need $worst $name $partner [join $cells ,]] \t]
        puts [format "Early trim: %s %.1f ps against %s, %.1f ps to gain over %s" $name $worst $partner $need [join $cells ,]]
      }
      close $channel
    }

    # Measure each swap's shift at this corner, and the worst slack of the paths at the registers below
    if {![file exists $work/groups.tsv]} {
      error "early trim: measure fabric_locked at SS first"
    }
    set cells {}
    set channel [open $work/groups.tsv]
    gets $channel
    while {[gets $channel line] >= 0} {
      foreach cell [split [lindex [split $line \t] 5] ,] {
        dict set cells $cell 1
      }
    }
    close $channel
    # A gate's own enable check changes with its master, so its slack is taken after each swap.
    set channel [open $work/cells_${mode}_$corner.tsv w]
    puts $channel "cell\tmaster\tshift\tsetup_from\thold_to\tgate_setup\tgate_hold"
    foreach cell [dict keys $cells] {
      set inst [[ord::get_db_block] findInst $cell]
      set below [registers_below $inst]
      set start [[$inst getMaster] getName]
      puts $channel [join [list $cell $start 0.0 [register_slack -from max $below] [register_slack -to min $below] \
        [register_slack -to max [list $cell]] [register_slack -to min [list $cell]]] \t]
      set pin [sta::find_pin "$cell/[tree_output $inst]"]
      set before [get_property $pin arrival_min_rise]
      foreach master [slower_masters $start] {
        swap_cell $cell $master
        sta::worst_slack_cmd max
        sta::worst_slack_cmd min
        puts $channel [join [list $cell $master [expr {[get_property $pin arrival_min_rise] - $before}] - - \
          [register_slack -to max [list $cell]] [register_slack -to min [list $cell]]] \t]
      }
      swap_cell $cell $start
      sta::worst_slack_cmd min
    }
    close $channel
    puts "Early trim: $mode $corner, [dict size $cells] cells measured"
  }
  apply {
    # Read the groups, and each swap's shift and room at every mode and corner
    set groups {}
    set channel [open $work/groups.tsv]
    gets $channel
    while {[gets $channel line] >= 0} {
      lappend groups [split $line \t]
    }
    close $channel
    set shifts {}
    set room {}
    set gate {}
    foreach file [glob $work/cells_*.tsv] {
      set label [file rootname [string range [file tail $file] 6 end]]
      set point [lindex [split $label _] end]
      set channel [open $file]
      gets $channel
      while {[gets $channel line] >= 0} {
        lassign [split $line \t] cell master shift setup_from hold_to gate_setup gate_hold
        if {$setup_from eq "-"} {
          dict set shifts $cell $master $label $shift
          dict set gate $cell $master $label [list $gate_setup $gate_hold]
          continue
        }
        set available [expr {$hold_to - $early_hold_floor_ps}]
        dict set room $cell $label hold $available
        dict set room $cell $label setup [expr {$point eq "SS" ? $setup_from - $early_setup_floor_ps : 1e6}]
        dict set room $cell $label gate [list $gate_setup $gate_hold]
      }
      close $channel
    }
    set labels [lmap file [glob $work/cells_*.tsv] {file rootname [string range [file tail $file] 6 end]}]
    if {[llength $labels] != 6} {
      error "early trim: measurements of [llength $labels] mode and corner points, not 6, in $work"
    }

    # Swap the cell that reaches the need with the least shift, or else the one that gains most
    # A later clock takes setup from the paths out of the registers below and hold from the paths into them.
    set swaps {}
    set left {}
    foreach group $groups {
      lassign $group key need worst name partner cells
      set best ""
      foreach cell [split $cells ,] {
        if {![dict exists $shifts $cell]} {
          continue
        }
        dict for {master points} [dict get $shifts $cell] {
          set fits 1
          foreach label $labels {
            set shift [dict get $points $label]
            if {$shift > [dict get $room $cell $label hold] || $shift > [dict get $room $cell $label setup]} {
              set fits 0
            }
            # Keep the gate's own enable check above its floor, or no worse than before
            lassign [dict get $room $cell $label gate] setup_before hold_before
            lassign [dict get $gate $cell $master $label] setup_after hold_after
            if {[string match *_SS $label] && $setup_after < min($setup_before, $early_setup_floor_ps)} {
              set fits 0
            }
            if {$hold_after < min($hold_before, $early_hold_floor_ps)} {
              set fits 0
            }
          }
          if {!$fits} {
            continue
          }
          set gain [dict get $points fabric_locked_SS]
          set reaches [expr {$gain >= $need}]
          if {$best eq "" || ($reaches && (![lindex $best 3] || $gain < [lindex $best 2]))
              || (!$reaches && ![lindex $best 3] && $gain > [lindex $best 2])} {
            set best [list $cell $master $gain $reaches]
          }
        }
      }
      if {$best eq ""} {
        lappend left [format "%s %.1f ps, no swap within the margins" $name $worst]
        continue
      }
      lassign $best cell master gain reaches
      set start [[[ord::get_db_block] findInst $cell] getMaster]
      swap_cell $cell $master
      lappend swaps [list $cell [$start getName] $master [format %.1f $gain] $name]
      puts [format "Early trim: %s %s -> %s, +%.1f ps, for %s at %.1f ps against %s" $cell [$start getName] $master $gain $name $worst $partner]
      if {!$reaches} {
        lappend left [format "%s %.1f ps" $name [expr {$worst - $gain}]]
      }
    }

    # Check that the swapped cells kept their routed wires
    foreach swap $swaps {
      set inst [[ord::get_db_block] findInst [lindex $swap 0]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
          error "early trim: net [$net getName] of [lindex $swap 0] lost its wires"
        }
      }
    }
    set channel [open $work/swaps.txt w]
    puts $channel "# cell from to shift_ps register"
    foreach swap $swaps {
      puts $channel [join $swap " "]
    }
    close $channel
    puts [format "Early trim: %d swaps, %d groups left over the aim" [llength $swaps] [llength $left]]
    foreach line $left {
      puts "Early trim: left over the aim: $line"
    }
    write_stage $::env(FLOW_TO)
  }
  default {
    error "early trim: unknown step $step"
  }
}
