# Pin placement

# Place one pin on an edge track
# The location is the pin's centre, so it is set half a pin length inside the die.
proc place_edge_pin {name edge position} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set x [expr {0.009 + round(($position - 0.009) / 0.036) * 0.036}]
  set y [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
  set half 0.072
  switch $edge {
    south {
      place_pin -pin_name $name -layer M3 -location [list $x $half] -pin_size {0.018 0.144}
    }
    north {
      place_pin -pin_name $name -layer M3 -location [list $x [expr {$height - $half}]] -pin_size {0.018 0.144}
    }
    west {
      place_pin -pin_name $name -layer M4 -location [list $half $y] -pin_size {0.144 0.024}
    }
    east {
      place_pin -pin_name $name -layer M4 -location [list [expr {$width - $half}] $y] -pin_size {0.144 0.024}
    }
  }
}

# Spread pins evenly along an edge
proc spread_pins {names edge start end} {
  set pitch [expr {($end - $start) / max([llength $names], 1)}]
  set position [expr {$start + $pitch / 2}]
  foreach name $names {
    place_edge_pin $name $edge $position
    set position [expr {$position + $pitch}]
  }
}

# List bus ports, lowest bit first
proc bus_pins {args} {
  set names {}
  foreach bus $args {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $bus} {
        lappend bits [list 0 $name]
      } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $bus} {
        lappend bits [list $bit $name]
      }
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Fail on unplaced ports
proc check_pins {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin"
    }
  }
}
