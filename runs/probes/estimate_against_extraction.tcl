# Estimate against extraction

# Compares the global route's estimate with extracted parasitics on one database, for the top-r6 record.
# Run it twice from the repository, with PROBE_MODE=grt and PROBE_MODE=spef, and compare the .ends and .arr files:
#   FLOW_BLOCK=csa_top FLOW_OUT=<scratch> FLOW_SDC=constraints/csa_top/fabric_locked.sdc
#   FLOW_PORT_ABSTRACT=build/flow/csa_port/views PROBE_ODB=<grt.odb> PROBE_SPEF=<final.spef>
#   PROBE_OUT=<folder> PROBE_MODE=grt|spef openroad -exit -no_init runs/probes/estimate_against_extraction.tcl
# The SPEF must come from the same netlist. The H-tree's nets are renamed in the ECO stage, so they stay
# unannotated when the global route's database reads the final SPEF, and the partition pins' arrivals are
# not comparable.

source flow/lib/open.tcl
source $flow_dir/lib/report.tcl
read_views SS
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_constraints
if {[string match *scan_shift* $::env(FLOW_SDC)]} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_wire_parasitics
source $flow_dir/$block/route.tcl

# Write failing endpoints, clock arrivals and electrical violators
proc dump {tag} {
  set folder $::env(PROBE_OUT)
  set channel [open $folder/$tag.ends w]
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0] {
    puts $channel "[get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] [get_property $path slack]"
  }
  close $channel
  set channel [open $folder/$tag.arr w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins {rclk wclk core_clk tm_clk scan_clk hclk}
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set pins {CLK}
    } else {
      continue
    }
    foreach name $pins {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/$name"]
      puts $channel "[$inst getName]/$name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
  }
  close $channel
  report_check_types -max_slew -max_capacitance -violators > $folder/$tag.electrical
  puts "$tag: worst setup [worst_slack -max], total [total_negative_slack -max]"
}

# Time the estimate or the extraction
if {$::env(PROBE_MODE) eq "grt"} {
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} else {
  read_spef $::env(PROBE_SPEF)
}
dump $::env(PROBE_MODE)
