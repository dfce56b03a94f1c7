# Detailed route, then fill

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl

# Load the global route
read_views SS
read_db $out/grt.odb
source $flow_dir/$block/detail.tcl

# Route on a pinned thread count, so that a run repeats exactly
set_thread_count $drt_threads
set_routing_layers -signal $min_layer-$max_layer
detailed_route -output_drc $out/reports/drt_violations.rpt -droute_end_iter $drt_end_iter \
  -save_guide_updates -verbose 1

# Fill the rows after routing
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
write_stage route
