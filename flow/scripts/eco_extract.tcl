# Extraction for an ECO

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl

# Load the routed design
read_views SS
read_db $out/$::env(FLOW_FROM).odb

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so the ECO reads its parasitics from
# the file.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/$::env(FLOW_FROM).spef
puts "Wrote $out/$::env(FLOW_FROM).spef"
