# csa_top ECO

# Repair hold at the fast corner, SRAM inputs included
repair_timing -hold -hold_margin 2
detailed_placement
check_placement
