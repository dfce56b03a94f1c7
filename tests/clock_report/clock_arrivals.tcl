# Clock arrivals at every register, for the clock report

# Return {clock {early late}} in ps for the rising edge at a register's clock pin
proc rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# Write every register's arrivals and the registers on each side of each partition's outputs
proc write_clock_arrivals {out partitions} {
  worst_slack -max
  worst_slack -min

  puts "flat_timing: measuring clock arrivals"
  set stream [open $out/clock_pins.tsv w]
  puts $stream "pin\tcell\tclock\tearly_ps\tlate_ps"
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_name [[$pin instance] cell]]
    dict for {clock sides} [rise_arrivals $pin] {
      if {![dict exists $sides min] || ![dict exists $sides max]} {
        continue
      }
      puts $stream [format "%s\t%s\t%s\t%.2f\t%.2f" [get_full_name $pin] $cell $clock \
        [dict get $sides min] [dict get $sides max]]
      incr count
    }
  }
  close $stream
  puts "flat_timing: $count register clock arrivals written"

  # List the registers that drive each partition's update bus and the top registers that capture it
  set stream [open $out/partition_edges.tsv w]
  puts $stream "partition\tside\tregister"
  foreach partition $partitions {
    set outputs [get_pins [lmap name {upd_valid upd_voq* upd_delta*} {string cat $partition / $name}]]
    foreach register [get_fanin -to $outputs -flat -startpoints_only -only_cells] {
      set name [get_full_name $register]
      if {[string match $partition/* $name]} {
        puts $stream "$partition\toutput\t$name"
      }
    }
    foreach register [get_fanout -from $outputs -flat -endpoints_only -only_cells] {
      set name [get_full_name $register]
      if {![string match u_port*/* $name]} {
        puts $stream "$partition\tcapture\t$name"
      }
    }
  }
  close $stream
}

# Write the arrivals at the first cell behind each partition's clock pins
proc write_partition_pin_arrivals {out partitions} {
  worst_slack -max
  set stream [open $out/partition_pins.tsv w]
  puts $stream "partition\tport\tpin\tclock\tearly_ps\tlate_ps"
  foreach partition $partitions {
    foreach port {core_clk tm_clk scan_clk} {
      set loads {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/$port]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
          lappend loads $pin
        }
      }
      if {![llength $loads]} {
        error "$partition/$port reaches no cell input inside the partition"
      }
      foreach pin $loads {
        dict for {clock sides} [rise_arrivals $pin] {
          if {[dict exists $sides min] && [dict exists $sides max]} {
            puts $stream [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $partition $port [get_full_name $pin] $clock \
              [dict get $sides min] [dict get $sides max]]
          }
        }
      }
    }
  }
  close $stream
}

# Return the pins of the latest rising path of a clock to a pin, from the pin back to the clock's start
proc clock_path_pins {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set pins {}
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> clock] || $clock ne $clock_name} {
      continue
    }
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
      set pins [$path pins]
    }
  }
  $paths finish
  return $pins
}

# Return the master clock's pins up to a generated clock's source pin, from its cell's inputs
proc master_path_pins {source master_name} {
  set pins {}
  set latest ""
  foreach input [get_pins -quiet -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
    set found [clock_path_pins $input $master_name]
    if {[llength $found]} {
      set arrival [get_property $input arrival_max_rise]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set pins $found
      }
    }
  }
  return $pins
}

# Write the clock tree behind every register: each pin's parent on its clock path and its arrivals
# Skew is judged less the pessimism on the clock path that two registers share, so the report needs the
# last common pin of each pair. A generated clock's paths are joined to its master's path at its source pin.
proc write_clock_tree {out master_name} {
  worst_slack -max
  worst_slack -min
  puts "flat_timing: tracing the clock tree"
  set parents {}
  set clocks {}
  set missing 0
  foreach pin [all_registers -clock_pins] {
    foreach clock [dict keys [rise_arrivals $pin]] {
      set pins [clock_path_pins $pin $clock]
      if {![llength $pins]} {
        incr missing
        continue
      }
      set node_clock $clock
      while {1} {
        set names [lmap item $pins {get_full_name $item}]
        set joined 0
        for {set index 0} {$index < [llength $names]} {incr index} {
          set name [lindex $names $index]
          if {[dict exists $parents $name]} {
            set joined 1
            break
          }
          set parent [expr {$index + 1 < [llength $names] ? [lindex $names [expr {$index + 1}]] : ""}]
          dict set parents $name $parent
          dict set clocks $name [list $node_clock [lindex $pins $index]]
        }
        set start [lindex $pins end]
        if {$joined || ![[sta::find_clock $node_clock] is_generated]} {
          break
        }
        set pins [master_path_pins $start $master_name]
        if {![llength $pins]} {
          error "no $master_name path reaches [get_full_name $start], the source of $node_clock"
        }
        dict set parents [get_full_name $start] [get_full_name [lindex $pins 0]]
        set node_clock $master_name
      }
    }
  }
  if {$missing} {
    error "$missing register clock pins have no propagated clock path"
  }
  set stream [open $out/clock_tree.tsv w]
  puts $stream "pin\tparent\tclock\tearly_ps\tlate_ps"
  set count 0
  dict for {name parent} $parents {
    lassign [dict get $clocks $name] clock pin
    set arrivals [rise_arrivals $pin]
    if {![dict exists $arrivals $clock min] || ![dict exists $arrivals $clock max]} {
      error "the clock tree pin $name has no rising arrival of $clock"
    }
    puts $stream [format "%s\t%s\t%s\t%.2f\t%.2f" $name $parent $clock \
      [dict get $arrivals $clock min] [dict get $arrivals $clock max]]
    incr count
  }
  close $stream
  puts "flat_timing: $count clock tree pins written"
}
