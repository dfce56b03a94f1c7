# Detailed route

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl
read_views SS
read_db $out/grt.odb

# Route on eight threads, since detailed routing is most of the flow's time
set_thread_count 8
source $flow_dir/$block/route.tcl

# Fill the rows first, so the router sees the fillers' rails
# Each Vt needs fillers of its own implant, so the list holds every flavour in use.
set fillers {}
foreach vt $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set_routing_layers -signal $min_layer-$max_layer
detailed_route -output_drc $out/reports/drt_violations.rpt -droute_end_iter 64 -save_guide_updates -verbose 1
write_stage route
