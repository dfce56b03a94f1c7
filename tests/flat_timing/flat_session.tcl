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

  # Take the corner and mode again, because the SDCs run at global level and the partition's line-locked SDC
  # loops over the timer's corners in a variable named corner
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)

  # Load the clock arrival procs
  source $repository/tests/clock_report/clock_arrivals.tcl

  # Set each TM bus's delays from the mean arrival at its partition's TM registers
  if {$mode in {fabric_locked line_locked}} {
    set tm_budget $::env(FLAT_TM_BUDGET_PS)
    set tm_clock [dict get {fabric_locked core_clk line_locked tm_clk} $mode]
    worst_slack -max
    set clock_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    set stream [open $out/tm_registers.tsv w]
    puts $stream "partition\tside\tregister\tclock\tearly_ps\tlate_ps"
    foreach partition $partition_names {
      set index [string range $partition end end]
      set port_clock port_clk$index
      set data_ports [get_ports tm${index}_data*]
      set credit_port [get_ports tm${index}_credit]
      set sides [list capture [get_fanout -from $data_ports -flat -endpoints_only -only_cells] \
        launch [get_fanin -to $credit_port -flat -startpoints_only -only_cells]]
      set middles {}
      set counts {}
      set others 0
      foreach {side cells} $sides {
        set names [lsort -unique [lmap cell $cells {get_full_name $cell}]]
        dict set counts $side 0
        foreach name $names {
          if {![dict exists $clock_pins $name]} {
            incr others
            continue
          }
          if {![string match $partition/* $name]} {
            stop "the TM register $name of $partition lies outside it"
          }
          set arrivals [rise_arrivals [dict get $clock_pins $name]]
          if {![dict exists $arrivals $port_clock min] || ![dict exists $arrivals $port_clock max]} {
            stop "the TM register $name takes no $port_clock"
          }
          set early [dict get $arrivals $port_clock min]
          set late [dict get $arrivals $port_clock max]
          puts $stream [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $partition $side $name $port_clock $early $late]
          dict set middles $name [expr {($early + $late) / 2.0}]
          dict incr counts $side
        }
        if {[dict get $counts $side] == 0} {
          stop "no register on the $side side of the TM bus of $partition"
        }
      }
      set mean [expr {[tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles]}]

      # Count the budget from that mean, with minimum delays of zero
      set_input_delay -clock $tm_clock -max [expr {$mean + $tm_budget}] $data_ports
      set_input_delay -clock $tm_clock -min $mean $data_ports
      set_output_delay -clock $tm_clock -max [expr {$tm_budget - $mean}] $credit_port
      set_output_delay -clock $tm_clock -min [expr {-$mean}] $credit_port
      record tm_mean $partition $tm_clock $port_clock capture [dict get $counts capture] \
        launch [dict get $counts launch] registers [dict size $middles] other_endpoints $others \
        mean_ps [format %.2f $mean] budget_ps $tm_budget
    }
    close $stream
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

  # Report the TM ports' worst setup and hold paths for each partition
  if {[info exists tm_clock]} {
    foreach tm_check {setup hold} tm_side {max min} {
      foreach {group ports} [list tm_data [get_ports tm*_data*] tm_credit [get_ports tm*_credit]] {
        set direction [expr {$group eq "tm_data" ? "-from" : "-to"}]
        report_checks -path_delay $tm_side $direction $ports -group_path_count 3 -endpoint_path_count 1 \
          -sort_by_slack -format full_clock_expanded -digits 2 > $out/${group}_$tm_check.rpt
      }
      foreach partition $partition_names {
        set index [string range $partition end end]
        foreach group {tm_data tm_credit} direction {-from -to} pattern [list tm${index}_data* tm${index}_credit] {
          set ports [get_ports $pattern]
          set paths [find_timing_paths -path_delay $tm_side $direction $ports -group_path_count 100000 \
            -endpoint_path_count 1]
          if {![llength $paths]} {
            record tm_slack $partition $group $tm_check none - - timed 0 of [llength $ports]
            continue
          }
          set timed {}
          set worst [lindex $paths 0]
          foreach path $paths {
            set port [expr {$group eq "tm_data" ? [get_property $path startpoint] : [get_property $path endpoint]}]
            dict set timed [get_full_name $port] 1
            if {[get_property $path slack] < [get_property $worst slack]} {
              set worst $path
            }
          }
          record tm_slack $partition $group $tm_check [format %.2f [get_property $worst slack]] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
            timed [dict size $timed] of [llength $ports]
        }
      }
    }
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
    write_clock_arrivals $out $partition_names
    write_clock_tree $out [dict get {fabric_locked core_clk line_locked tm_clk} $mode]
    record clocks written
  }
  write_partition_pin_arrivals $out $partition_names
  record partition_pins written
} message]} {
  puts $::errorInfo
  stop "session failed: $message"
}

record done
close $summary
