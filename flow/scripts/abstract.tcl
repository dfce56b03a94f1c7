# Partition views, one corner a session

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
set corner $::env(FLOW_CORNER)
file mkdir $out/abstract
read_views $corner
read_db $out/place.odb

# Leave clock ports without a driving cell, since the view would add that cell's delay to every arc
rename ::sta::set_driving_cell ::sta::set_driving_cell_all
proc ::sta::set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $::sdc_clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    set_driving_cell_all {*}[lrange $args 0 end-1] $ports
  }
}
rename ::set_driving_cell ""
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
read_constraints

set_wire_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${top}_$corner $out/abstract/${top}_$corner.lib
puts "Wrote $out/abstract/${top}_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$top.lef
  puts "Wrote $out/abstract/$top.lef"
}
