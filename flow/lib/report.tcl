# Stage reports

# Report timing, area and SLVT
proc report_stage {name} {
  global out slvt_limit_pct
  set file $out/reports/$name.txt
  set channel [open $file w]
  set design_worst 1e9
  set design_total 0.0
  set group_worst {}
  set group_count {}
  # Take the crossings' set_max_delay bounds too, which OpenSTA reports in a group of their own
  set path_groups [lmap clock [all_clocks] {get_name $clock}]
  lappend path_groups "path delay"
  foreach group_name $path_groups {
    set worst 0.0
    set total 0.0
    set paths [find_timing_paths -path_group [list $group_name] -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      set group [list $group_name [path_end_name [get_property $path startpoint]] [path_end_name [get_property $path endpoint]]]
      if {![dict exists $group_worst $group]} {
        dict set group_worst $group $slack
      }
      dict incr group_count $group
    }
    if {[llength $paths] == 0} {
      set best [find_timing_paths -path_group [list $group_name] -group_path_count 1]
      if {[llength $best] > 0} {
        set worst [get_property [lindex $best 0] slack]
      } else {
        set worst "none"
      }
    }
    if {$worst ne "none"} {
      set design_worst [expr {min($design_worst, $worst)}]
      set design_total [expr {$design_total + $total}]
      set worst [format %.1f $worst]
    }
    set label [expr {$group_name eq "path delay" ? "max delay" : "clock $group_name"}]
    puts $channel [format "%-16s wns %s tns %.1f failing %d" $label $worst $total [llength $paths]]
  }
  puts $channel [format "design wns %.1f tns %.1f" $design_worst $design_total]

  # Count cells, area and SLVT
  set cells 0
  set slvt 0
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isEndCap] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  puts $channel [format "cells %d area %.1f um2 utilization %.1f%% slvt %.1f%% (limit %d%%)" \
    $cells [expr {$area / double($dbu) / $dbu}] [expr {100.0 * $area / $core_area}] \
    [expr {100.0 * $slvt / max($cells, 1)}] $slvt_limit_pct]
  close $channel
  puts [exec cat $file]

  # List failing groups, worst first
  set channel [open $out/reports/${name}_groups.txt w]
  puts $channel [format "%-10s %9s %9s  %s" group "worst ps" endpoints "start -> end"]
  foreach {group worst} [lsort -stride 2 -index 1 -real $group_worst] {
    lassign $group group_name start end
    puts $channel [format "%-10s %9.1f %9d  %s -> %s" $group_name $worst [dict get $group_count $group] $start $end]
  }
  close $channel

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/reports/${name}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${name}_electrical.txt
}

# Group path ends by bus
proc path_end_name {pin} {
  set name [get_full_name $pin]
  regsub {\$_[A-Z0-9_]*} $name {} name
  regsub {/(D|CLK)$} $name {} name
  regsub -all {\\} $name {} name
  regsub -all {\d+} $name N name
  return $name
}
