# Hand-off parasitics at one corner

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl

# Load the final design
set corner $::env(FLOW_CORNER)
set spef $::env(FLOW_HANDOFF_SPEF)
read_views $corner
read_db $::env(FLOW_VIEW_ODB)

# Extract the routed block
# The kit's rules hold one RC model, so every corner gets the same parasitics under its own name.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
puts "Wrote $spef"
