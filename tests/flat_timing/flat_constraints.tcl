# Constraints of both levels in one flat session

namespace eval flat_constraints {
  variable skipped
  array set skipped {}
  variable partition ""

  proc skip {command args} {
    variable skipped
    incr skipped($command)
  }

  # Run a script with some SDC commands replaced by procs of this namespace
  proc with_commands {commands script} {
    foreach command $commands {
      rename ::$command ::flat_constraints::saved_$command
      interp alias {} ::$command {} ::flat_constraints::instead_$command
    }
    set code [catch {uplevel #0 $script} result options]
    foreach command $commands {
      interp alias {} ::$command {}
      rename ::flat_constraints::saved_$command ::$command
    }
    return -options $options $result
  }

  proc hierarchical {objects} {
    foreach object $objects {
      if {[sta::object_type $object] in {Instance Pin} && [get_property $object is_hierarchical]} {
        return 1
      }
    }
    return 0
  }

  # Turn -from and -to on a partition's own pins into -through, since those pins are no startpoints or
  # endpoints once flat
  proc through_edge {arguments} {
    set result {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      if {$word in {-from -rise_from -fall_from -to -rise_to -fall_to} && [hierarchical [lindex $arguments $i+1]]} {
        lappend result [string map {from through to through} $word] [lindex $arguments [incr i]]
      } else {
        lappend result $word
      }
    }
    return $result
  }

  # Skip the top's disabled arcs on partition views, since each copy's own SDC takes their place
  proc instead_set_disable_timing {args} {
    if {[hierarchical [lindex $args end]]} {
      skip set_disable_timing_on_partition_view
      return
    }
    saved_set_disable_timing {*}$args
  }

  # Keep the top's clocks, drivers, loads and port budgets over the partition's
  proc instead_source {args} {
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
      return
    }
    uplevel 1 [list ::flat_constraints::saved_source {*}$args]
  }

  proc instead_create_clock {args} {
    skip create_clock
  }

  proc instead_set_input_delay {args} {
    variable partition
    if {$partition eq ""} {
      top_port_delay set_input_delay $args
      return
    }
    skip set_input_delay
  }

  proc instead_set_output_delay {args} {
    variable partition
    if {$partition eq ""} {
      top_port_delay set_output_delay $args
      return
    }
    skip set_output_delay
  }

  # Leave out the top's TM port delays. The session sets them from the mean arrival at each partition's
  # TM registers, which the top's reference pin no longer stands for once the port clocks are defined.
  proc top_port_delay {command arguments} {
    set names {}
    foreach object [lindex $arguments end] {
      if {[catch {get_full_name $object} name]} {
        set name $object
      }
      lappend names $name
    }
    set tm_ports [lsearch -all -inline -regexp $names {^tm\d+_(data|credit)}]
    if {![llength $tm_ports]} {
      saved_$command {*}$arguments
      return
    }
    if {[llength $tm_ports] != [llength $names]} {
      error "$command mixes TM ports with others ([lindex $names 0] ...)"
    }
    skip top_tm_port_delay
  }

  proc instead_set_driving_cell {args} {
    skip set_driving_cell
  }

  proc instead_set_load {args} {
    skip set_load
  }

  proc instead_at_mean_arrival {clock} {
    return [list -clock $clock]
  }

  # Name each copy's port_clk apart (port_clk0 to port_clk7)
  proc instead_create_generated_clock {args} {
    variable partition
    set name [lsearch -exact $args -name]
    if {$name >= 0} {
      lset args $name+1 "[lindex $args $name+1][string range $partition end end]"
    }
    saved_create_generated_clock {*}$args
  }

  # Map a partition port that the top lacks to the copy's own pin
  proc instead_get_ports {args} {
    variable partition
    set found [saved_get_ports -quiet {*}$args]
    if {[llength $found]} {
      return $found
    }
    sta::set_current_instance [sta::top_instance]
    set found [get_pins -quiet [lmap pattern [lindex $args end] {string cat $partition / $pattern}]]
    sta::set_current_instance [sta::find_instance $partition]
    return $found
  }

  # Map port_clk to the copy's own clock
  proc instead_get_clocks {args} {
    variable partition
    set patterns [lmap pattern [lindex $args end] {
      expr {$pattern eq "port_clk" ? "port_clk[string range $partition end end]" : $pattern}
    }]
    return [saved_get_clocks {*}[lrange $args 0 end-1] $patterns]
  }

  proc instead_set_max_delay {args} {
    saved_set_max_delay {*}[through_edge $args]
  }

  proc instead_set_false_path {args} {
    saved_set_false_path {*}[through_edge $args]
  }

  proc instead_set_multicycle_path {args} {
    saved_set_multicycle_path {*}[through_edge $args]
  }
}

# Source the top's SDC, then the partition's SDC once inside each copy
proc read_flat_constraints {mode partitions} {
  set flat_constraints::partition ""
  set top_replaced {set_disable_timing}
  if {$mode in {fabric_locked line_locked}} {
    lappend top_replaced set_input_delay set_output_delay
  }
  flat_constraints::with_commands $top_replaced [list source constraints/csa_top/$mode.sdc]

  set replaced {source create_clock create_generated_clock at_mean_arrival set_input_delay set_output_delay
    set_driving_cell set_load get_ports get_clocks set_max_delay set_false_path set_multicycle_path}
  foreach partition $partitions {
    set flat_constraints::partition $partition
    sta::set_current_instance [sta::find_instance $partition]
    set code [catch {
      flat_constraints::with_commands $replaced [list source constraints/csa_port/$mode.sdc]
    } message options]
    sta::set_current_instance [sta::top_instance]
    if {$code} {
      set flat_constraints::partition ""
      return -options $options "$partition: $message"
    }
  }
  set flat_constraints::partition ""
}
