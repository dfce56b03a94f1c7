# Placement checks for CI

source [file dirname [file dirname [file normalize [info script]]]]/lib/open.tcl

# Load the placed design
read_views SS
read_db $out/place.odb
set failures {}

# Fail on constraints that match nothing
utl::teeStringBegin
read_constraints
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[WARNING STA-\d+\]} $line]} {
    lappend failures "constraint: $line"
  }
}

# Check for unconstrained endpoints and unclocked registers
# OpenSTA also lists a partition pin whose view has checks against a clock that this mode disables or holds
# constant, even where another clock times that pin, so only pins with no timed path and clocks not held
# constant count.
set loose {}
foreach {kind flags} {unclocked {0 0 0 1 0 0 0} unconstrained {0 0 0 0 1 0 0}} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        set pin [get_ports $name]
      }
      if {$kind eq "unclocked" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
      }
      if {$kind eq "unconstrained" && [llength [find_timing_paths -to $pin -group_path_count 1]] > 0} {
        continue
      }
      lappend loose "$kind $name"
    }
  }
}
puts "ci-place: [llength $loose] unconstrained endpoints or unclocked registers"
foreach item [lrange $loose 0 20] {
  lappend failures "check_setup: $item"
}

# Test two boxes for overlap
proc boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Check the macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
foreach inst $macro_insts {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name: status [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
  foreach other $macro_insts {
    if {$other ne $inst && [boxes_overlap [$other getBBox] $box] && [string compare $name [$other getName]] < 0} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
}

# Check the supply connections
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "supply: [expr {$open_supplies - 10}] more supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# Report the findings
puts "ci-place: [llength $macro_insts] macros, [llength [$block getInsts]] instances checked"
foreach failure [lrange $failures 0 39] {
  puts "ci-place: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "ci-place: FAIL ([llength $failures] findings)"
  exit 1
}
puts "ci-place: PASS"
