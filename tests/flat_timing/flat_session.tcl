# Flat timing session across the hierarchy

set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out [file normalize $::env(FLAT_OUT)]
set partition_names {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
file mkdir $out
set summary [open $out/summary.txt w]

# Record one result line for the judge and echo it
proc record {args} {
  puts $::summary [join $args "\t"]
  flush $::summary
  puts "flat_timing: [join $args { }]"
}

proc stop {reason} {
  record error $reason
  close $::summary
  exit 1
}

# Stop on any error, so that a session never ends without a verdict
if {[catch {
  # Check every input before reading any
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set port_netlist $::env(FLAT_PORT_NETLIST)
  set inputs [list $top_netlist $port_netlist $repository/constraints/csa_top/$mode.sdc \
    $repository/constraints/csa_port/$mode.sdc]
  set skip_spef [expr {$::env(FLAT_SKIP_SPEF) eq "1"}]
  if {!$skip_spef} {
    set top_spef $::env(FLAT_TOP_SPEF)
    set port_spef $::env(FLAT_PORT_SPEF)
    lappend inputs $top_spef $port_spef
  }
  foreach input $inputs {
    if {![file readable $input]} {
      stop "missing input $input"
    }
    record input $input [clock format [file mtime $input] -format %Y-%m-%dT%H:%M:%S]
  }

  # Take the Vt flavours that either level's flow may use
  set vt_tags {}
  foreach block {csa_port csa_top} {
    set settings [interp create]
    $settings eval [list source $repository/flow/$block/setup.tcl]
    set vt_tags [lsort -unique [concat $vt_tags [$settings eval {set vt_tags}]]]
    interp delete $settings
  }

  # Read the kit cells of this corner and the SRAM view
  source $repository/flow/lib/kit.tcl
  suppress_msg 1212
  foreach liberty [concat [kit_liberty $corner $vt_tags] [list [kit_macro_liberty fakeregfile_128x64]]] {
    if {[catch {read_liberty $liberty} message]} {
      stop "cannot read $liberty: $message"
    }
  }

  # Link both levels
  read_verilog $top_netlist
  read_verilog $port_netlist
  if {[catch {link_design csa_top} message] || $message == 0} {
    stop "link of csa_top failed: $message"
  }
  foreach partition $partition_names {
    if {[llength [get_cells -quiet $partition]] != 1 || ![get_property [get_cells $partition] is_hierarchical]} {
      stop "$partition is not linked to the partition netlist"
    }
  }
  record linked [llength [get_cells -hierarchical *]] instances

  # Read the top's parasitics, then the partition's once for each copy
  if {$skip_spef} {
    record parasitics skipped
  } else {
    if {[catch {read_spef $top_spef} message]} {
      stop "cannot read $top_spef: $message"
    }
    foreach partition $partition_names {
      if {[catch {read_spef -path $partition $port_spef} message]} {
        stop "cannot read $port_spef for $partition: $message"
      }
    }
    # Count the unannotated drivers that have a load, since a dangling output has no wire to extract
    report_parasitic_annotation -report_unannotated > $out/annotation.txt
    set unannotated 0
    set dangling 0
    set loaded {}
    foreach line [split [read [set stream [open $out/annotation.txt]]] "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set driver [get_pins -quiet $name]
      if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
      } else {
        set net [get_nets -quiet $name]
      }
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr unannotated
        lappend loaded $name
      } else {
        incr dangling
      }
    }
    close $stream
    record parasitics read unannotated $unannotated dangling $dangling
    if {$unannotated > 0} {
      stop "$unannotated loaded nets have no parasitics, such as [lrange $loaded 0 2] (list in $out/annotation.txt)"
    }
  }

  # Source the constraints of both levels
  set ::clock_tree_built 1
  source $repository/tests/flat_timing/flat_constraints.tcl
  cd $repository
  if {[catch {read_flat_constraints $mode $partition_names} message]} {
    puts $::errorInfo
    stop "constraints of $mode failed: $message"
  }
  foreach {command count} [array get ::flat_constraints::skipped] {
    record skipped $command $count
  }

  # Report the worst paths and the totals
  if {$corner eq "FF"} {
    set side min
    set check hold
  } else {
    set side max
    set check setup
  }
  puts "flat_timing: timing $check in $mode at $corner"
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 > $out/$check.rpt
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set missed [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]]
  record $check wns [format %.2f $worst] tns [format %.2f $total] failing_endpoints $missed
  set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    record path $check [format %.2f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }

  # Report the worst path that crosses a partition's edge
  set edge_pins [get_pins -quiet [lmap partition $partition_names {string cat $partition /*}]]
  set edge_paths [find_timing_paths -path_delay $side -through $edge_pins -group_path_count 1 -sort_by_slack]
  if {[llength $edge_paths]} {
    set path [lindex $edge_paths 0]
    record edge $check [format %.2f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    report_checks -path_delay $side -through $edge_pins -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -digits 2 > $out/${check}_edge.rpt
  }

  # Measure clock arrivals for the clock report
  if {$mode in {fabric_locked line_locked}} {
    source $repository/tests/clock_report/clock_arrivals.tcl
    write_clock_arrivals $out $partition_names
    record clocks written
  }
} message]} {
  puts $::errorInfo
  stop "session failed: $message"
}

record done
close $summary
