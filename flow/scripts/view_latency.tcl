# Partition register latency

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl

# Load the routed partition at one corner
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
read_views $corner
read_db $::env(FLOW_VIEW_ODB)
set view_dir $::env(FLOW_VIEW_DIR)
set ::clock_tree_built 1

# Read one mode's constraints
set mode $::env(FLOW_VIEW_MODE)
set pin [dict get {fabric_locked core_clk line_locked tm_clk scan_shift scan_clk} $mode]
set clocks [dict get {fabric_locked {port_clk core_clk} line_locked {port_clk} scan_shift {scan_clk}} $mode]
read_sdc [string map [list fabric_locked $mode] $::env(FLOW_SDC)]
read_spef $::env(FLOW_VIEW_SPEF)

# Take the corner again, since the line-locked SDC loops over the timer's corners in a variable named corner
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]

# Drive the clock ports ideally and without derates, as in the views
set_input_transition 0 [get_ports {core_clk tm_clk scan_clk}]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Free the scan enable in scan shift
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Average the register arrivals behind the pin
# The views' clock tree paths give only the earliest and latest register, and the earliest is a clock switch
# register on the raw clock (13 ps behind core_clk in port-r5). The top balances to this mean instead.
sta::worst_slack_cmd max
set times {}
set measured {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [string match u_clk_switch.* [$inst getName]]
      || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_pin [sta::find_pin "[$inst getName]/CLK"]
  if {[lindex [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}] 0] ni $clocks} {
    continue
  }
  set time [get_property $clock_pin arrival_max_rise]
  if {$time > -1e6 && $time < 1e6} {
    lappend times $time
    lappend measured $clock_pin
  }
}
if {[llength $times] == 0} {
  error "no register of $clocks in $mode"
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "%s: %d registers behind %s at %.1f ps on average at %s" $mode [llength $times] $pin $mean $corner]

# Average the same registers midway between early and late, with the derates
# The clock report centres each partition there, and the late arrival alone lies 8 ps later at SS (port-r5),
# since the late paths also take the Liberty's larger pin capacitances.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set middles {}
foreach clock_pin $measured {
  lappend middles [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2.0}]
}
set middle [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
puts [format "%s: the same registers at %.1f ps midway between early and late at %s" $mode $middle $corner]

# Write the mean for the top
set file $view_dir/${top}_latency.tcl
if {$mode eq "fabric_locked" && $corner eq "SS"} {
  set channel [open $file w]
  puts $channel "# Mean register latency behind each clock pin, written by flow/scripts/view_latency.tcl"
} else {
  set channel [open $file a]
}
if {$corner eq "SS"} {
  puts $channel [format "set view_register_latency(%s) %.1f" $pin $mean]
}
puts $channel [format "set view_corner_latency(%s,%s) %.1f" $corner $pin $mean]
puts $channel [format "set view_corner_middle(%s,%s) %.1f" $corner $pin $middle]
close $channel
puts "Wrote $file"
