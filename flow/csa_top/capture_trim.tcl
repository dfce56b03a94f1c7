# T1 capture flop trim on the routed top

# The capture chains are sized on the placement estimate, and routing moved each partition's T1 flops by
# 6 to 14 ps against their partition's registers, in either direction (top-r6). Each chain buffer is swapped
# between threshold voltages instead, which keeps its pin shapes and so every routed wire. The stage runs in
# steps, one mode and corner a session:
#   measure  the T1 flops' offsets from their partition's mean, and each chain buffer's effect on them
#            (fabric-locked mode at SS and FF), or the worst slack of the paths that touch the T1 flops
#   apply    give each chain the threshold voltages that bring its flops nearest the mean at both corners
#            while those paths keep their margins

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl

# Margins of the paths that start or end at the T1 flops
set trim_setup_floor_ps 10.0
set trim_hold_floor_ps 4.0
set trim_threshold_ps 2.0

set step $::env(FLOW_TRIM_STEP)
set corner $::env(FLOW_CORNER)
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set work $out/reports/capture_trim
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
source $::env(FLOW_PORT_ABSTRACT)/csa_port_latency.tcl

# Find a partition's T1 flops
proc capture_flops {index} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^gen_capture\\?\[(\d+)\\?\]\.u_capture\.} [$inst getName] -> found] && $found == $index
        && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend flops [$inst getName]
    }
  }
  if {![llength $flops]} {
    error "capture trim: no T1 flops of u_port$index"
  }
  return $flops
}

# Follow the chain of single delay buffers behind a partition's capture test mux
proc capture_chain {index} {
  set block [ord::get_db_block]
  set mux NULL
  foreach inst [$block getInsts] {
    if {[regexp {^gen_capture\\?\[(\d+)\\?\]\.u_capture_test_mux\.u_mux$} [$inst getName] -> found] && $found == $index} {
      set mux $inst
    }
  }
  if {$mux eq "NULL"} {
    error "capture trim: no capture test mux of u_port$index"
  }
  set chain {}
  set net [[$mux findITerm Y] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match clkdelay_* [[lindex $loads 0] getName]]} {
      break
    }
    set buffer [lindex $loads 0]
    lappend chain [$buffer getName]
    set net [[$buffer findITerm Y] getNet]
  }
  return $chain
}

# Give the other threshold voltages of a cell
proc other_masters {name} {
  foreach flavour {_SL _L _R} {
    if {[string match *_ASAP7_75t$flavour $name]} {
      set base [string range $name 0 end-[string length $flavour]]
      return [lmap other {_SL _L _R} {expr {$other eq $flavour ? [continue] : "$base$other"}}]
    }
  }
  return {}
}

# Measure the T1 flops' offsets from the partition's mean: mean, latest and earliest, midway between early and late
proc capture_offsets {index flops} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set pin [sta::find_pin u_port$index/core_clk]
  set center [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 \
    + $::view_corner_middle($::corner,core_clk)}]
  set offsets {}
  foreach flop $flops {
    set clock_pin [sta::find_pin $flop/CLK]
    lappend offsets [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2.0 - $center}]
  }
  return [list [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
    [tcl::mathfunc::max {*}$offsets] [tcl::mathfunc::min {*}$offsets]]
}

# Swap a tree buffer's master
# The tree buffers are kept from the repairs, and replace_cell refuses a cell that may not be touched.
proc swap_buffer {name master} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  replace_cell $name $master
  $inst setDoNotTouch 1
}

# Give the worst slack of the paths from or to a set of flops, or a large number
proc flop_slack {direction delay flops} {
  set cells [lmap flop $flops {sta::find_instance $flop}]
  set path [lindex [find_timing_paths $direction $cells -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

# Score a choice of masters: the farthest T1 flop from the mean at either corner
# A later T1 clock takes setup and hold slack from the paths that start and end at the T1 flops, and an
# earlier one from the others. A choice that takes more than their room is refused.
proc trim_score {choice base effect room} {
  set worst 0.0
  foreach point {SS FF} {
    set shift 0.0
    dict for {buffer master} $choice {
      set shift [expr {$shift + [dict get $effect $buffer $master $point]}]
    }
    if {$point eq "SS" && ($shift > [dict get $room SS setup_from] || -$shift > [dict get $room SS setup_to])} {
      return 1e6
    }
    if {$shift > [dict get $room $point hold_to] || -$shift > [dict get $room $point hold_from]} {
      return 1e6
    }
    lassign [dict get $base $point] latest earliest
    set worst [expr {max($worst, abs($latest + $shift), abs($earliest + $shift))}]
  }
  return $worst
}

switch $step {
  measure {
    set channel [open $work/${mode}_$corner.tsv w]
    puts $channel "partition\tbuffer\tmaster\tmean\tlatest\tearliest\tsetup_from\tsetup_to\thold_from\thold_to"
    for {set index 0} {$index < 8} {incr index} {
      set flops [capture_flops $index]
      set chain [capture_chain $index]
      set slacks [list [flop_slack -from max $flops] [flop_slack -to max $flops] \
        [flop_slack -from min $flops] [flop_slack -to min $flops]]
      lassign {0.0 0.0 0.0} mean latest earliest
      if {$mode eq "fabric_locked"} {
        lassign [capture_offsets $index $flops] mean latest earliest
      }
      puts $channel [join [concat [list u_port$index - - $mean $latest $earliest] $slacks] \t]
      puts [format "Capture trim: %s %s u_port%d, %d flops %+.1f ps (%+.1f to %+.1f) from the mean, %d chain buffers, slacks %s" \
        $mode $corner $index [llength $flops] $mean $latest $earliest [llength $chain] [lmap slack $slacks {format %.1f $slack}]]
      if {$mode ne "fabric_locked"} {
        continue
      }
      foreach buffer $chain {
        set inst [[ord::get_db_block] findInst $buffer]
        set start [[$inst getMaster] getName]
        puts $channel [join [list u_port$index $buffer $start $mean $latest $earliest] \t]
        foreach master [other_masters $start] {
          swap_buffer $buffer $master
          lassign [capture_offsets $index $flops] trial_mean trial_latest trial_earliest
          puts $channel [join [list u_port$index $buffer $master $trial_mean $trial_latest $trial_earliest] \t]
        }
        swap_buffer $buffer $start
      }
    }
    close $channel
    puts "Capture trim: wrote $work/${mode}_$corner.tsv"
  }
  apply {
    # Read every measurement
    set rows {}
    foreach file [glob $work/*.tsv] {
      set label [file rootname [file tail $file]]
      set channel [open $file]
      gets $channel
      while {[gets $channel line] >= 0} {
        dict lappend rows $label [split $line \t]
      }
      close $channel
    }
    foreach label {fabric_locked_SS fabric_locked_FF} {
      if {![dict exists $rows $label]} {
        error "capture trim: no measurement $label in $work"
      }
    }
    set swaps {}
    for {set index 0} {$index < 8} {incr index} {
      set partition u_port$index

      # Take the offsets and each buffer's change to them at both corners
      set base {}
      set effect {}
      set current {}
      set reference {}
      foreach point {SS FF} {
        foreach row [dict get $rows fabric_locked_$point] {
          lassign $row name buffer master mean latest earliest
          if {$name ne $partition} {
            continue
          }
          if {$buffer eq "-"} {
            dict set base $point [list $latest $earliest]
          } elseif {![dict exists $reference $buffer $point]} {
            dict set current $buffer $master
            dict set effect $buffer $master $point 0.0
            dict set reference $buffer $point $mean
          } else {
            set shift [expr {$mean - [dict get $reference $buffer $point]}]
            dict set effect $buffer $master $point $shift
          }
        }
      }

      # Take the room that the paths at the T1 flops leave above their floors, over every mode, at each corner
      # Each corner's shift is held to that corner's room. With one room over both, a chain's swap, which moves
      # the T1 flops three times as far at SS as at FF, was refused against the FF hold room (top-r7).
      set room {}
      foreach point {SS FF} {
        dict set room $point [dict create setup_from 1e6 setup_to 1e6 hold_from 1e6 hold_to 1e6]
      }
      dict for {label label_rows} $rows {
        set point [lindex [split $label _] end]
        foreach row $label_rows {
          lassign $row name buffer master mean latest earliest setup_from setup_to hold_from hold_to
          if {$name ne $partition || $buffer ne "-"} {
            continue
          }
          if {$point eq "SS"} {
            foreach key {setup_from setup_to} {
              dict set room $point $key [expr {min([dict get $room $point $key], [set $key] - $trim_setup_floor_ps)}]
            }
          }
          foreach key {hold_from hold_to} {
            dict set room $point $key [expr {min([dict get $room $point $key], [set $key] - $trim_hold_floor_ps)}]
          }
        }
      }
      set choice $current

      # Swap one buffer at a time while the score falls
      set best [trim_score $choice $base $effect $room]
      set start_score $best
      while {1} {
        set move ""
        dict for {buffer masters} $effect {
          foreach master [dict keys $masters] {
            if {$master eq [dict get $choice $buffer]} {
              continue
            }
            set trial [dict replace $choice $buffer $master]
            set trial_score [trim_score $trial $base $effect $room]
            if {$trial_score < $best - 0.1} {
              set best $trial_score
              set move [list $buffer $master]
            }
          }
        }
        if {$move eq ""} {
          break
        }
        dict set choice {*}$move
      }
      if {$start_score - $best < $trim_threshold_ps} {
        set choice $current
        set best $start_score
      }
      dict for {buffer master} $choice {
        if {$master ne [dict get $current $buffer]} {
          swap_buffer $buffer $master
          lappend swaps [list $buffer [dict get $current $buffer] $master $partition]
        }
      }
      puts [format "Capture trim: %s farthest flop %.1f ps from the mean before and %.1f ps expected after" \
        $partition $start_score $best]
    }

    # Check that the swapped buffers kept their routed wires
    foreach swap $swaps {
      set inst [[ord::get_db_block] findInst [lindex $swap 0]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
          error "capture trim: net [$net getName] of [lindex $swap 0] lost its wires"
        }
      }
    }
    set channel [open $work/swaps.txt w]
    puts $channel "# buffer from to partition"
    foreach swap $swaps {
      puts $channel [join $swap " "]
    }
    close $channel
    puts "Capture trim: [llength $swaps] swaps"
    write_stage $::env(FLOW_TO)
  }
  default {
    error "capture trim: unknown step $step"
  }
}
