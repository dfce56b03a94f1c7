# csa_top ECO

# Margins of the repairs on the extracted wires
set eco_setup_margin_ps 3
set eco_hold_margin_ps 3

# Router passes, which stop early once no marker is left
set eco_drt_end_iter 10

# Leave setup to the tree stage and the global route, and repair only hold on the routed top
# Sizing at SS gained nothing on the worst path (-17.8 ps before and after, 93 cells resized), and its
# legalization twice left a scan enable pin without an access point (DRT-1231) three minutes into the ECO's
# detailed route. The shared ECO script calls repair_timing with fixed arguments, so the top skips it here.
if {$::env(FLOW_CHECK) eq "setup" && [info commands repair_timing_for_setup] eq ""} {
  rename repair_timing repair_timing_for_setup
  proc repair_timing {args} {
    puts "ECO: setup repair skipped at the top"
  }
}

# Legalize only the new and resized cells, holding every other cell where the router left it
# Legalizing all cells moved u_bank0.u_record_fifo.read_pointer[0], and its scan enable pin then found no
# access point among the routed wires (DRT-1231), even with only 7 hold buffers added.
if {[info commands detailed_placement_of_all] eq ""} {
  rename detailed_placement detailed_placement_of_all
  proc detailed_placement {args} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::places $name]
          && [lindex [dict get $::places $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement_of_all {*}$args
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
}
