# csa_port ECO

# Repair hold at the fast corner on the routed database, with room for the top's flat timing
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
