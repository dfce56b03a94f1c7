# Late register trim on the routed top

# The top's register tree is balanced on the placement estimate with RVT delay chains, and once routed a few
# leaves came 37 ps after the top's mean, which with the partitions' earliest registers put the skew across
# the hierarchy at 116 ps at SS against 100 ps (release-1.0). A delay buffer above such a leaf is swapped to a
# faster threshold voltage instead, which keeps its pin shapes and so every routed wire. The stage runs in
# steps, one mode and corner a session:
#   partition  the partition's earliest register behind its clock pin at SS, midway between its derates
#   measure    the latest registers, the delay buffers above them and the effect of each swap (fabric-locked
#              mode at SS), or the worst slack of the paths at the registers below each buffer
#   apply      swap one buffer above each register that is later than the limit, while those paths keep
#              their margins

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
source $flow_dir/lib/balance.tcl

# Skew budget across the hierarchy at SS, the margin kept below it, and the margins of the paths
set late_skew_ps 100.0
set late_margin_ps 5.0
set late_setup_floor_ps 10.0
set late_hold_floor_ps 4.0

set step $::env(FLOW_LATE_STEP)
set corner $::env(FLOW_CORNER)
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set work $out/reports/late_trim
file mkdir $work

# Measure the partition's earliest register in a session of its own
if {$step eq "partition"} {
  read_views SS
  read_db $::env(FLOW_LATE_PARTITION)/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_propagated_clock [all_clocks]
  read_spef $::env(FLOW_LATE_PARTITION)/final.spef
  sta::worst_slack_cmd min
  sta::worst_slack_cmd max
  set earliest 1e9
  set latest -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [string match u_clk_switch.* [$inst getName]]
        || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set time [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_min_rise]
    if {$time > -1e6 && $time < $earliest} {
      set earliest $time
      set name [$inst getName]
    }
    set late_time [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    if {$late_time < 1e6 && $late_time > $latest} {
      set latest $late_time
    }
  }
  set channel [open $work/partition.tcl w]
  puts $channel [format "set partition_earliest_ps %.2f" $earliest]
  puts $channel [format "set partition_latest_ps %.2f" $latest]
  close $channel
  puts [format "Late trim: the partition's earliest register %s at %.1f ps behind its pin (early, SS)" $name $earliest]
  exit
}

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

# Tell whether an instance is one of the top's own registers
proc top_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
    && ![string match gen_capture* [$inst getName]] && [$inst findITerm CLK] ne "NULL"}]
}

# Find the clock input of a tree cell
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# List the delay buffers above a register, from the register up to the test mux
proc buffers_above {inst} {
  set buffers {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *test_mux.u_mux [$driver getName]]} {
      break
    }
    if {[string match clkdelay_* [$driver getName]]} {
      lappend buffers [$driver getName]
    }
    set input [clock_input $driver]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $buffers
}

# List the top's registers below a tree cell, with a macro's name where one hangs below
proc registers_below {inst} {
  set found {}
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock]} {
      lappend found [$load getName]
    } elseif {[top_register $load]} {
      lappend found [$load getName]
    } elseif {![$master isSequential] || [string match ICG* [$master getName]]} {
      lappend found {*}[registers_below $load]
    }
  }
  return $found
}

# Tell whether a register takes core_clk
proc core_register {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  return [expr {"core_clk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]}]
}

# Give the faster threshold voltages of a cell
proc faster_masters {name} {
  foreach {flavour faster} {_R {_L _SL} _L {_SL}} {
    if {[string match *_ASAP7_75t$flavour $name]} {
      set base [string range $name 0 end-[string length $flavour]]
      return [lmap other $faster {string cat $base $other}]
    }
  }
  return {}
}

# Swap a tree buffer's master
# The tree buffers are kept from the repairs, and replace_cell refuses a cell that may not be touched.
proc swap_buffer {name master} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  replace_cell $name $master
  $inst setDoNotTouch 1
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
      # Set the limit from the partitions' earliest registers and the pessimism shared at the pin buffer
      source $work/partition.tcl
      sta::worst_slack_cmd max
      sta::worst_slack_cmd min
      set partition_early 1e9
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "csa_port"} {
          set pin [sta::find_pin "[$inst getName]/core_clk"]
          set partition_early [expr {min($partition_early, [get_property $pin arrival_min_rise] + $partition_earliest_ps)}]
        }
      }
      set pin [sta::find_pin htree_core_clk_pin/Y]
      set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
      set limit [expr {$partition_early + $credit + $late_skew_ps - $late_margin_ps}]

      # Find the registers after the limit and the buffers above them
      set late {}
      set buffers {}
      set earliest 1e9
      foreach inst [[ord::get_db_block] getInsts] {
        if {![top_register $inst] || ![core_register $inst]} {
          continue
        }
        set pin [sta::find_pin "[$inst getName]/CLK"]
        set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
        set time [get_property $pin arrival_max_rise]
        if {$time > $limit} {
          set above [buffers_above $inst]
          lappend late [list [$inst getName] $time $above]
          foreach buffer $above {
            dict set buffers $buffer 1
          }
        }
      }
      puts [format "Late trim: limit %.1f ps (partitions' earliest %.1f ps, %.1f ps shared), %d registers after it, %d delay buffers above them, top's earliest %.1f ps" \
        $limit $partition_early $credit [llength $late] [dict size $buffers] $earliest]

      # Measure each swap at the buffer's output, and the registers below it
      set channel [open $work/buffers.tsv w]
      puts $channel "buffer\tmaster\tshift\tearliest_below"
      set macro_count 0
      foreach buffer [dict keys $buffers] {
        set inst [[ord::get_db_block] findInst $buffer]
        set start [[$inst getMaster] getName]
        set pin [sta::find_pin $buffer/Y]
        set before [get_property $pin arrival_max_rise]
        set below [registers_below $inst]

        # Leave a buffer above an SRAM as it is, since its paths are not among those weighed here
        if {[llength [lmap name $below {expr {[[[[ord::get_db_block] findInst $name] getMaster] isBlock] ? $name : [continue]}}]]} {
          incr macro_count
          continue
        }
        set lowest [tcl::mathfunc::min {*}[lmap name $below {get_property [sta::find_pin $name/CLK] arrival_min_rise}]]
        foreach master [faster_masters $start] {
          swap_buffer $buffer $master
          sta::worst_slack_cmd max
          puts $channel [join [list $buffer $master [expr {[get_property $pin arrival_max_rise] - $before}] $lowest] \t]
        }
        swap_buffer $buffer $start
        sta::worst_slack_cmd max
      }
      close $channel
      puts "Late trim: $macro_count buffers above SRAMs left out"
      set channel [open $work/late.tsv w]
      puts $channel [format "limit\t%.3f\t%.3f" $limit $earliest]
      foreach entry $late {
        puts $channel [join [list [lindex $entry 0] [lindex $entry 1] [join [lindex $entry 2] ,]] \t]
      }
      close $channel
    }

    # Take the worst slack of the paths at the registers below each buffer
    if {![file exists $work/buffers.tsv]} {
      error "late trim: measure fabric_locked at SS first"
    }
    set names {}
    set channel [open $work/buffers.tsv]
    gets $channel
    while {[gets $channel line] >= 0} {
      dict set names [lindex [split $line \t] 0] 1
    }
    close $channel
    set channel [open $work/slack_${mode}_$corner.tsv w]
    puts $channel "buffer\tsetup_to\thold_from"
    foreach buffer [dict keys $names] {
      set below [registers_below [[ord::get_db_block] findInst $buffer]]
      puts $channel [join [list $buffer [register_slack -to max $below] [register_slack -from min $below]] \t]
    }
    close $channel
    puts "Late trim: $mode $corner, slack below [dict size $names] buffers written"
  }
  apply {
    # Read the measurements
    set channel [open $work/late.tsv]
    lassign [split [gets $channel] \t] - limit top_earliest
    set late {}
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] name time above
      lappend late [list $name $time [split $above ,]]
    }
    close $channel
    set shifts {}
    set channel [open $work/buffers.tsv]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] buffer master shift lowest
      dict set shifts $buffer $master $shift
      dict set lowest_below $buffer $lowest
    }
    close $channel
    set room {}
    foreach file [glob $work/slack_*.tsv] {
      set point [lindex [split [file rootname [file tail $file]] _] end]
      set channel [open $file]
      gets $channel
      while {[gets $channel line] >= 0} {
        lassign [split $line \t] buffer setup_to hold_from
        set available [expr {$hold_from - $late_hold_floor_ps}]
        if {$point eq "SS"} {
          set available [expr {min($available, $setup_to - $late_setup_floor_ps)}]
        }
        if {![dict exists $room $buffer] || $available < [dict get $room $buffer]} {
          dict set room $buffer $available
        }
      }
      close $channel
    }

    # Swap one buffer above each late register, latest first, never two on one path
    # An earlier clock takes setup from the paths into the registers below and hold from the paths out of
    # them, and must not put them before the top's earliest register.
    set chosen {}
    set blocked {}
    set swaps {}
    set left {}
    foreach entry [lsort -real -decreasing -index 1 $late] {
      lassign $entry name time above
      set shift 0.0
      foreach buffer $above {
        if {[dict exists $chosen $buffer]} {
          set shift [dict get $chosen $buffer shift]
        }
      }
      if {$time + $shift <= $limit} {
        continue
      }
      if {$shift != 0.0} {
        lappend left [format "%s %.1f" $name [expr {$time + $shift}]]
        continue
      }
      set best ""
      foreach buffer $above {
        if {![dict exists $shifts $buffer] || ![dict exists $room $buffer] || [dict exists $blocked $buffer]} {
          continue
        }
        dict for {master change} [dict get $shifts $buffer] {
          if {-$change > [dict get $room $buffer]
              || [dict get $lowest_below $buffer] + $change * 0.95 / 1.05 < $top_earliest} {
            continue
          }
          set reaches [expr {$time + $change <= $limit}]
          if {$best eq "" || ($reaches && (![lindex $best 3] || $change > [lindex $best 2]))
              || (!$reaches && ![lindex $best 3] && $change < [lindex $best 2])} {
            set best [list $buffer $master $change $reaches]
          }
        }
      }
      if {$best eq ""} {
        lappend left [format "%s %.1f" $name $time]
        continue
      }
      lassign $best buffer master change
      set start [[[ord::get_db_block] findInst $buffer] getMaster]
      swap_buffer $buffer $master
      dict set chosen $buffer shift $change
      foreach upper [lrange $above [expr {[lsearch -exact $above $buffer] + 1}] end] {
        dict set blocked $upper 1
      }
      lappend swaps [list $buffer [$start getName] $master [format %.1f $change] $name]
      puts [format "Late trim: %s %s -> %s, %.1f ps, for %s at %.1f ps" $buffer [$start getName] $master $change $name $time]
    }

    # Check that the swapped buffers kept their routed wires
    foreach swap $swaps {
      set inst [[ord::get_db_block] findInst [lindex $swap 0]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
          error "late trim: net [$net getName] of [lindex $swap 0] lost its wires"
        }
      }
    }
    set channel [open $work/swaps.txt w]
    puts $channel "# buffer from to shift_ps register"
    foreach swap $swaps {
      puts $channel [join $swap " "]
    }
    close $channel
    puts [format "Late trim: %d swaps below the limit of %.1f ps, %d registers left after it" [llength $swaps] $limit [llength $left]]
    foreach line $left {
      puts "Late trim: left after the limit: $line"
    }
    write_stage $::env(FLOW_TO)
  }
  default {
    error "late trim: unknown step $step"
  }
}
