# csa_top ECO

# Margins of the repairs on the extracted wires
set eco_setup_margin_ps 3
set eco_hold_margin_ps 3

# Router passes, which stop early once no marker is left
set eco_drt_end_iter 10

# Repair neither setup nor hold on the routed top
# Every ECO of top-r4, the hold pass's 7 buffers alone too, stopped its detailed route with DRT-1231 on a scan
# enable pin that no repair had touched. On top-r5, slew and setup repair with buffering (26 buffers, 40 cells
# resized, 169 nets) stopped once on DRT-1231, and the second route left 779 markers after ten passes, so the
# top's repairs stay before the router. The shared ECO script calls repair_timing with fixed arguments, so
# the top skips it here, and the routed database goes to the final stage as the router left it.
if {[info commands repair_timing_skipped] eq ""} {
  rename repair_timing repair_timing_skipped
  proc repair_timing {args} {
    puts "ECO: $::env(FLOW_CHECK) repair skipped at the top"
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

# Route again around pins that lose their access points
# A detailed route that starts on the routed top computes pin access only for the pins of the nets that it
# routes, then rips up neighbouring nets to clear its markers, and stopped with DRT-1231 on their pins
# (top-r4: the scan enables of u_bank0.u_record_fifo.read_pointer[0], then of a crossbar arbiter register,
# with no repair near either). Each such cell's nets are unrouted and the router runs again; after three
# attempts every signal wire is unrouted and the whole top is routed again on its guides.
if {[info commands detailed_route_once] eq ""} {
  rename detailed_route detailed_route_once
  proc detailed_route {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
      set ::drt_output ""
      set command [list detailed_route_once {*}$args]
      if {![catch {tee -variable ::drt_output $command} message]} {
        return
      }
      if {![regexp {Pin (\S+) does not have access point} $::drt_output -> pin_name]} {
        error $message
      }
      if {$attempt < 3} {
        set inst [$block findInst [file dirname $pin_name]]
        if {$inst eq "NULL"} {
          error "DRT-1231 on $pin_name, an instance not found in the database"
        }
        set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
      } else {
        set nets [$block getNets]
      }
      set unrouted 0
      foreach net $nets {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr unrouted
        }
      }
      puts "ECO: attempt $attempt stopped on $pin_name without access point, $unrouted nets unrouted"
    }
    error "ECO: detailed route stopped on pins without access points in four attempts"
  }
}

# Give the H-tree's nets names of their own
# Each H-tree buffer and its output net share one name, which a Verilog netlist can't hold: sign-off's Yosys
# stopped on the final netlist (htree_core_clk_level1_0 declared as a signal and as a cell).
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "ECO: renamed $renamed nets that shared an instance's name"
