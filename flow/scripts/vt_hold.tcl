# Hold repair by threshold-voltage swaps on the routed database

# A hold buffer needs new wires, and on the routed top a detailed route after even five of them did not
# converge. A swap to a slower threshold voltage keeps every pin shape, so the routed wires stand and only
# the GDS changes. The stage runs in steps, one mode and corner a session, as sign-off times them:
#   extract the routed wires, with the platform's via resistances
#   find    hold endpoints under the margin in the mode of FLOW_SDC at FLOW_CORNER, and the cells of their paths
#   setup   each such cell's setup slack in the mode of FLOW_SDC at FLOW_CORNER (once a functional mode)
#   swap    slow the cells with the most setup slack, path by path, until each endpoint meets the margin
#   check   time setup in the mode of FLOW_SDC again and fail if the worst slack fell
# Setup misses left after routing are mended the other way, by swaps to a faster threshold voltage:
#   late    setup endpoints under the margin in the mode of FLOW_SDC at SS, and the cells of their paths
#   hold    each such cell's hold slack in the mode of FLOW_SDC at FLOW_CORNER
#   speed   speed up the cells with the most hold slack, path by path, until each endpoint meets the margin

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl

# Hold margin in the session, and the setup slack that a cell must keep to be slowed
set vt_hold_margin_ps 2.0
set vt_setup_floor_ps 25.0
set vt_max_swaps 200
set vt_setup_margin_ps 2.0
set vt_hold_floor_ps 10.0
if {[file exists $flow_dir/$block/vt_hold.tcl]} {
  source $flow_dir/$block/vt_hold.tcl
}
# A test of the setup steps on a block that meets timing raises the setup margin
if {[info exists ::env(FLOW_VT_SETUP_MARGIN_PS)]} {
  set vt_setup_margin_ps $::env(FLOW_VT_SETUP_MARGIN_PS)
}

set step $::env(FLOW_VT_STEP)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set work $out/reports/vt_hold
file mkdir $work

source $flow_dir/lib/free_gates.tcl

# Extract in a session of its own, with the platform's via resistances
# The technology LEF gives the cut layers no resistance, so the flow's other extractions leave vias out; the
# platform's wire settings give them in kilohms.
if {$step eq "extract"} {
  read_views SS
  read_db $out/$::env(FLOW_FROM).odb
  set channel [open $kit_dir/setRC.tcl]
  set cuts 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      incr cuts
    }
  }
  close $channel
  if {$cuts == 0} {
    error "VT hold: no via resistance found in $kit_dir/setRC.tcl"
  }
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out/$::env(FLOW_SPEF).spef
  puts "VT hold: extracted with the resistance of $cuts via layers into $out/$::env(FLOW_SPEF).spef"
  exit
}

# Load the routed design in one mode at one corner, with the parasitics extracted from it
read_views_with_free_gates $corner $work
read_db $out/$::env(FLOW_FROM).odb
set ::clock_tree_built 1
read_constraints
# Take the corner again, since the partition's line-locked SDC loops over the timer's corners in a variable named corner
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set_propagated_clock [all_clocks]
read_spef $out/$::env(FLOW_SPEF).spef

# Give the next slower threshold voltage of a cell, or none
proc slower_master {name} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Give the next faster threshold voltage of a cell, or none
proc faster_master {name} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# List the cells of a path's data part that a swap could slow, or speed up
proc path_cells {path_end {direction slower}} {
  set cells {}
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  foreach pin [[$path_end path] pins] {
    set inst_name [file dirname [get_full_name $pin]]
    if {$inst_name eq "." || $inst_name in $cells} {
      continue
    }
    if {[string match $inst_name/* $start] || [string match $inst_name/* $end]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[${direction}_master [[$inst getMaster] getName]] eq ""} {
      continue
    }
    lappend cells $inst_name
  }
  return $cells
}

# List the tree's delay buffers on a register's clock, from the register up
proc capture_delays {inst} {
  set found {}
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return {}
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match clkdelay_* [$driver getName]]} {
      lappend found $driver
    }
    set next [$driver findITerm A]
    if {$next eq "NULL"} {
      set next [$driver findITerm CLK]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return $found
}

# Find the hold paths under the margin, several a endpoint
proc hold_paths {margin} {
  return [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 4 \
    -slack_max $margin]
}

# Give a cell's worst setup slack over its outputs
proc cell_setup_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin direction] eq "output"} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Give a cell's worst hold slack over its outputs
proc cell_hold_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin direction] eq "output"} {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Find the setup paths under the margin, several an endpoint, between the block's own pins
# A path from or to a port of the block is left out: the sessions count the ports from the ideal clock edge,
# where line-locked mode has no register of tm_clk in the top, so those counts are no timing to repair (flat
# timing checks the ports from the registers' mean arrival). A port's name holds no hierarchy separator.
proc setup_paths {margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 4 -slack_max $margin] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    if {[string first / $start] < 0 || [string first / $end] < 0} {
      continue
    }
    lappend paths $path_end
  }
  return $paths
}

switch $step {
  late {
    set paths [setup_paths $vt_setup_margin_ps]
    set cells {}
    foreach path_end $paths {
      foreach cell [path_cells $path_end faster] {
        dict set cells $cell 1
      }
    }
    set channel [open $work/late_cells_$mode.txt w]
    puts $channel [join [dict keys $cells] \n]
    close $channel
    puts [format "VT setup: %s %s, %d setup paths under %.1f ps, worst %.2f ps, %d cells on them" \
      $mode $corner [llength $paths] $vt_setup_margin_ps [worst_slack -max] [dict size $cells]]
  }
  hold {
    # The cells of every functional mode's late paths
    set cells {}
    set files [glob -nocomplain $work/late_cells_*.txt]
    if {[llength $files] == 0} {
      error "VT setup: no late_cells file in $work"
    }
    foreach file $files {
      foreach cell [split [string trim [exec cat $file]] \n] {
        if {$cell ne "" && $cell ni $cells} {
          lappend cells $cell
        }
      }
    }
    set channel [open $work/hold_${mode}_$corner.txt w]
    foreach cell $cells {
      puts $channel [format "%s %.3f" $cell [cell_hold_slack $cell]]
    }
    close $channel
    puts [format "VT setup: %s %s, worst hold %.2f ps, slack of %d cells written" $mode $corner [worst_slack -min] \
      [llength $cells]]
  }
  speed {
    # Take each cell's smallest hold slack over the modes and corners
    set budget [dict create]
    foreach file [glob -nocomplain $work/hold_*.txt] {
      set channel [open $file]
      while {[gets $channel line] >= 0} {
        lassign $line cell slack
        if {![dict exists $budget $cell] || $slack < [dict get $budget $cell]} {
          dict set budget $cell $slack
        }
      }
      close $channel
    }
    if {[dict size $budget] == 0 && [llength [setup_paths $vt_setup_margin_ps]] > 0} {
      error "VT setup: setup paths under the margin and no hold slack measured in $work"
    }
    # Charge the swaps that an earlier mode's session made
    foreach file [glob -nocomplain $work/speed_swaps_*.txt] {
      if {$file eq "$work/speed_swaps_$mode.txt"} {
        continue
      }
      set channel [open $file]
      while {[gets $channel line] >= 0} {
        set cell [lindex $line 0]
        if {[string match #* $cell] || ![dict exists $budget $cell]} {
          continue
        }
        dict set budget $cell [expr {[dict get $budget $cell] - $vt_hold_floor_ps}]
      }
      close $channel
    }
    set before [worst_slack -max]
    set swaps {}
    # Keep each endpoint's pin, and take its worst path over every path group
    # Without -sort_by_slack the first path returned is that of the endpoint's first group, which for the
    # register file's read data is a met path of another clock, so the misses behind it were never swapped.
    set endpoints [dict create]
    foreach path_end [setup_paths $vt_setup_margin_ps] {
      set pin [get_property $path_end endpoint]
      dict set endpoints [get_full_name $pin] $pin
    }
    dict for {endpoint pin} $endpoints {
      while {1} {
        set worst [lindex [find_timing_paths -path_delay max -to $pin -sort_by_slack -group_path_count 1] 0]
        if {$worst eq "" || [get_property $worst slack] >= $vt_setup_margin_ps} {
          break
        }
        # Speed up the cell of the worst path that keeps the most hold slack
        set best ""
        set best_slack $vt_hold_floor_ps
        foreach cell [path_cells $worst faster] {
          if {[dict exists $budget $cell] && [dict get $budget $cell] >= $best_slack} {
            set best $cell
            set best_slack [dict get $budget $cell]
          }
        }
        if {$best eq "" || [llength $swaps] >= $vt_max_swaps} {
          break
        }
        set inst [[ord::get_db_block] findInst $best]
        set from [[$inst getMaster] getName]
        set to [faster_master $from]
        replace_cell $best $to
        # Charge the swap to the cell's hold slack, so that a second swap of it needs twice the floor
        dict set budget $best [expr {$best_slack - $vt_hold_floor_ps}]
        lappend swaps [list $best $from $to $endpoint]
        puts [format "VT setup: %s %s -> %s for %s, slack %.2f ps before" $best $from $to $endpoint \
          [get_property $worst slack]]
      }
    }

    # Check that the swapped cells kept their routed wires
    foreach swap $swaps {
      set inst [[ord::get_db_block] findInst [lindex $swap 0]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
          error "VT setup: net [$net getName] of [lindex $swap 0] lost its wires"
        }
      }
    }
    set channel [open $work/speed_swaps_$mode.txt w]
    puts $channel "# cell from to endpoint"
    foreach swap $swaps {
      puts $channel [join $swap " "]
    }
    close $channel
    set left [dict create]
    foreach path_end [setup_paths $vt_setup_margin_ps] {
      set name [get_full_name [get_property $path_end endpoint]]
      if {![dict exists $left $name]} {
        dict set left $name [get_property $path_end slack]
      }
    }
    puts [format "VT setup: %s %s, %d swaps, worst setup %.2f ps before and %.2f ps after, %d endpoints left under the margin" \
      $mode $corner [llength $swaps] $before [worst_slack -max] [dict size $left]]
    dict for {name slack} $left {
      puts [format "VT setup: left under the margin: %s %.2f" $name $slack]
    }
    write_stage $::env(FLOW_TO)
  }
  find {
    set paths [hold_paths $vt_hold_margin_ps]
    set cells {}
    set endpoints {}
    foreach path_end $paths {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      dict set endpoints $endpoint 1
      foreach cell [path_cells $path_end] {
        dict set cells $cell 1
      }
    }
    set channel [open $work/cells_$mode.txt w]
    puts $channel [join [dict keys $cells] \n]
    close $channel
    puts [format "VT hold: %s %s, %d hold paths to %d endpoints under %.1f ps, worst %.2f ps, %d cells on them" \
      $mode $corner [llength $paths] [dict size $endpoints] $vt_hold_margin_ps [worst_slack -min] [dict size $cells]]
  }
  setup {
    set cells [split [string trim [exec cat $work/cells_$::env(FLOW_VT_HOLD_MODE).txt]] \n]
    set channel [open $work/setup_$mode.txt w]
    puts $channel [format "worst %.3f" [worst_slack -max]]
    foreach cell $cells {
      puts $channel [format "%s %.3f" $cell [cell_setup_slack $cell]]
    }
    close $channel
    puts [format "VT hold: %s %s, worst setup %.2f ps, slack of %d cells written" $mode $corner [worst_slack -max] \
      [llength $cells]]
  }
  swap {
    # Take each cell's smallest setup slack over the functional modes
    set budget [dict create]
    foreach setup_mode $::env(FLOW_VT_SETUP_MODES) {
      set channel [open $work/setup_$setup_mode.txt]
      gets $channel
      while {[gets $channel line] >= 0} {
        lassign $line cell slack
        if {![dict exists $budget $cell] || $slack < [dict get $budget $cell]} {
          dict set budget $cell $slack
        }
      }
      close $channel
    }
    set before [worst_slack -min]
    set swaps {}
    set paths [hold_paths $vt_hold_margin_ps]
    # Keep each endpoint's pin, and take its worst path over every path group
    set endpoints [dict create]
    foreach path_end $paths {
      set pin [get_property $path_end endpoint]
      dict set endpoints [get_full_name $pin] $pin
    }
    dict for {endpoint pin} $endpoints {
      while {1} {
        set worst [lindex [find_timing_paths -path_delay min -to $pin -sort_by_slack -group_path_count 1] 0]
        if {$worst eq "" || [get_property $worst slack] >= $vt_hold_margin_ps} {
          break
        }
        # Slow the cell of the worst path that keeps the most setup slack
        set best ""
        set best_slack $vt_setup_floor_ps
        foreach cell [path_cells $worst] {
          if {[dict exists $budget $cell] && [dict get $budget $cell] >= $best_slack} {
            set best $cell
            set best_slack [dict get $budget $cell]
          }
        }
        if {$best eq "" || [llength $swaps] >= $vt_max_swaps} {
          break
        }
        set inst [[ord::get_db_block] findInst $best]
        set from [[$inst getMaster] getName]
        set to [slower_master $from]
        replace_cell $best $to
        # Charge the swap to the cell's setup slack, so that a second swap of it needs twice the floor
        dict set budget $best [expr {$best_slack - $vt_setup_floor_ps}]
        lappend swaps [list $best $from $to $endpoint]
        puts [format "VT hold: %s %s -> %s for %s, slack %.2f ps before" $best $from $to $endpoint \
          [get_property $worst slack]]
      }
    }

    # Speed up the tree's delay buffers above the registers still under the margin
    # A shift path whose data cells are all RVT has no slower swap (the register file's thresholds, loaded
    # from the AHB bridge's write data through one NOR2). The tree's delay buffers above the capturing
    # registers swap to a faster threshold voltage without new wires and clock those registers earlier. Each
    # round moves every such buffer one step, and the ECO's later sessions time the functional modes again.
    for {set round 0} {$round < 2} {incr round} {
      set buffers [dict create]
      foreach path_end [hold_paths $vt_hold_margin_ps] {
        set inst [sta::sta_to_db_inst [[get_property $path_end endpoint] instance]]
        foreach buffer [capture_delays $inst] {
          dict set buffers [$buffer getName] $buffer
        }
      }
      set moved 0
      dict for {name buffer} $buffers {
        set from [[$buffer getMaster] getName]
        set to [faster_master $from]
        if {$to eq ""} {
          continue
        }
        $buffer setDoNotTouch 0
        replace_cell $name $to
        $buffer setDoNotTouch 1
        lappend swaps [list $name $from $to tree]
        incr moved
        puts [format "VT hold: tree delay buffer %s %s -> %s, worst hold %.2f ps after" $name $from $to [worst_slack -min]]
      }
      if {$moved == 0} {
        break
      }
    }

    # Check that the swapped cells kept their routed wires
    foreach swap $swaps {
      set inst [[ord::get_db_block] findInst [lindex $swap 0]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
          error "VT hold: net [$net getName] of [lindex $swap 0] lost its wires"
        }
      }
    }
    set channel [open $work/swaps.txt w]
    puts $channel "# cell from to endpoint"
    foreach swap $swaps {
      puts $channel [join $swap " "]
    }
    close $channel
    set left [dict create]
    foreach path_end [hold_paths $vt_hold_margin_ps] {
      set name [get_full_name [get_property $path_end endpoint]]
      if {![dict exists $left $name]} {
        dict set left $name [get_property $path_end slack]
      }
    }
    puts [format "VT hold: %s %s, %d swaps, worst hold %.2f ps before and %.2f ps after, %d endpoints left under the margin" \
      $mode $corner [llength $swaps] $before [worst_slack -min] [dict size $left]]
    dict for {name slack} $left {
      puts [format "VT hold: left under the margin: %s %.2f" $name $slack]
    }
    write_stage $::env(FLOW_TO)
  }
  check {
    set channel [open $work/setup_$mode.txt]
    set before [lindex [gets $channel] 1]
    close $channel
    set after [worst_slack -max]
    puts [format "VT hold: %s %s, worst setup %.2f ps before the swaps and %.2f ps after" $mode $corner $before $after]
    if {$after < $before - 0.05} {
      error [format "VT hold: the swaps took worst setup in %s from %.2f to %.2f ps" $mode $before $after]
    }
  }
  default {
    error "VT hold: unknown step $step"
  }
}
