# csa_top ECO

# Repair margins on extracted wires
set eco_setup_margin_ps 3
set eco_hold_margin_ps 3

# Router pass limit
set eco_drt_end_iter 10

# Repair neither setup nor hold on the routed top
# Every ECO of top-r4, even the hold pass's 7 buffers alone, stopped its detailed route with DRT-1231 on a
# scan enable pin that no repair had touched, and in top-r5 the second route left 779 markers after ten
# passes. The top's repairs stay before the router, and the shared ECO script's repair_timing is skipped here.
if {[info commands repair_timing_skipped] eq ""} {
  rename repair_timing repair_timing_skipped
  proc repair_timing {args} {
    puts "ECO: $::env(FLOW_CHECK) repair skipped at the top"
  }
}

# Legalize only the new and resized cells
# Legalizing all cells moved a read pointer register of u_bank0.u_record_fifo, and its scan enable pin then
# found no access point among the routed wires (DRT-1231), even with only 7 hold buffers added.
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
# A detailed route on the routed top computes pin access only for the nets that it routes, then rips up
# neighbouring nets to clear its markers, and stopped with DRT-1231 on their pins in top-r4. Each such cell's
# nets are unrouted and the router runs again, and after three attempts the whole top is routed again on its
# guides.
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
# Each H-tree buffer and its output net share one name, which a Verilog netlist cannot hold, and sign-off's
# Yosys stopped on the final netlist (htree_core_clk_level1_0 declared as a signal and as a cell).
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "ECO: renamed $renamed nets that shared an instance's name"
