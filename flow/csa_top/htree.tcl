# csa_top clock H-tree

# Buffer cells by level
set htree_cells {
  pin BUFx24_ASAP7_75t_SL
  repeater BUFx24_ASAP7_75t_SL
  root BUFx24_ASAP7_75t_SL
  level1 BUFx16f_ASAP7_75t_SL
  level2 BUFx16f_ASAP7_75t_SL
  tap BUFx12f_ASAP7_75t_SL
}

# Clocks and row spacing
set htree_clocks {core_clk tm_clk scan_clk}
set htree_row_gap 2

# Return the row at a y whose span holds an x range, or NULL
# Rows are cut around the macros' halos, so only a few rows of the channel run the whole width.
proc htree_row {y low high} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $low && [$box xMax] >= $high} {
      return $row
    }
  }
  return NULL
}

# Find a row's blocked intervals
proc htree_row_blockages {row} {
  set box [$row getBBox]
  set intervals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box yMax] <= [$box yMin] || [$inst_box yMin] >= [$box yMax]} {
      continue
    }
    lappend intervals [list [$inst_box xMin] [$inst_box xMax]]
  }
  return $intervals
}

# Place a buffer on free sites
proc htree_buffer {name master_name row center_x} {
  global htree_blockages
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set site_width [[$row getSite] getWidth]
  set row_box [$row getBBox]
  lassign [$row getOrigin] row_x row_y
  set row_key $row_y
  if {![dict exists $htree_blockages $row_key]} {
    dict set htree_blockages $row_key [htree_row_blockages $row]
  }
  set base [expr {$row_x + round(double($center_x - $width / 2 - $row_x) / $site_width) * $site_width}]
  for {set step 0} {$step < 400} {incr step} {
    set offset [expr {($step % 2 == 0 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
    set x [expr {$base + $offset}]
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
      continue
    }
    set free 1
    foreach interval [dict get $htree_blockages $row_key] {
      lassign $interval low high
      if {$x < $high && $x + $width > $low} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus LOCKED
      dict lappend htree_blockages $row_key [list $x [expr {$x + $width}]]
      return $inst
    }
  }
  error "no free site for $name near x [ord::dbu_to_microns $center_x] in the row at y [ord::dbu_to_microns $row_y]"
}

# Create a double spaced tree net
proc htree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule htree_spaced]
  return $net
}

# Find a pin's x centre
proc htree_pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Take a net's loads, removing buffers
proc htree_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && ![string match htree_* [$inst getName]]} {
      set buffer_net [[$inst findITerm Y] getNet]
      lappend loads {*}[htree_net_loads $buffer_net]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $buffer_net
      puts "H-tree: removed buffer $master behind [$net getName]"
    } else {
      $iterm disconnect
      lappend loads $iterm
    }
  }
  return $loads
}

# Build one clock's H-tree
proc build_htree {clock_index clock_name partitions} {
  global htree_cells htree_row_gap
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Sort the pin's loads
  set port_net [[$block findBTerm $clock_name] getNet]
  set loads [htree_net_loads $port_net]
  set partition_pins {}
  set capture_pins {}
  set other_pins {}
  foreach load $loads {
    set name [[$load getInst] getName]
    if {[regexp {^u_port(\d+)$} $name -> index]} {
      dict set partition_pins $index $load
    } elseif {[regexp {^gen_capture\\?\[(\d+)\\?\]\.u_capture_test_mux\.} $name -> index]} {
      dict lappend capture_pins $index $load
    } else {
      lappend other_pins $load
    }
  }
  if {[dict size $partition_pins] != 8} {
    error "$clock_name reaches [dict size $partition_pins] partition pins, not 8"
  }
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

  # Find the buffer rows
  set first_x [htree_pin_x [dict get $partition_pins 0]]
  set last_x [htree_pin_x [dict get $partition_pins 7]]
  set tree_y [[[lindex $partitions 0] getBBox] yMax]
  while {[htree_row $tree_y $first_x $last_x] eq "NULL"} {
    set tree_y [expr {$tree_y + $row_height}]
    if {$tree_y > [[$block getCoreArea] yMax]} {
      error "no row above the partitions runs from x [ord::dbu_to_microns $first_x] to [ord::dbu_to_microns $last_x]"
    }
  }
  set tree_y [expr {$tree_y + $clock_index * $htree_row_gap * $row_height}]
  set tree_row [htree_row $tree_y $first_x $last_x]
  set pin_row [htree_row [expr {[[$block getCoreArea] yMax] - (2 + $clock_index * $htree_row_gap) * $row_height}] $pin_x $pin_x]
  set tap_row [htree_row [expr {[[$block getCoreArea] yMax] - (8 + $clock_index * $htree_row_gap) * $row_height}] $pin_x $pin_x]
  set repeater_y $tree_y
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set repeater_y [expr {max($repeater_y, [[$inst getBBox] yMax])}]
    }
  }
  set repeater_y [expr {[[$block getCoreArea] yMin] + (($repeater_y - [[$block getCoreArea] yMin]) / $row_height + 1) * $row_height}]
  while {[htree_row $repeater_y $pin_x $pin_x] eq "NULL" && $repeater_y < [[$block getCoreArea] yMax]} {
    set repeater_y [expr {$repeater_y + $row_height}]
  }
  set repeater_row [htree_row [expr {$repeater_y + $clock_index * $htree_row_gap * $row_height}] $pin_x $pin_x]
  if {$tree_row eq "NULL" || $pin_row eq "NULL" || $tap_row eq "NULL" || $repeater_row eq "NULL"} {
    error "no row for the $clock_name tree at y [ord::dbu_to_microns $tree_y] or under its pin"
  }
  set pin_y [lindex [$pin_row getOrigin] 1]

  # Place each level at midpoints
  set level_x {}
  for {set index 0} {$index < 8} {incr index} {
    lappend level_x [htree_pin_x [dict get $partition_pins $index]]
  }
  set levels [list leaf $level_x]
  foreach level {level2 level1 root} {
    set above {}
    foreach {left right} $level_x {
      lappend above [expr {($left + $right) / 2}]
    }
    set level_x $above
    lappend levels $level $level_x
  }

  # Create the buffers, top down
  set pin_buffer [htree_buffer htree_${clock_name}_pin [dict get $htree_cells pin] $pin_row $pin_x]
  [$pin_buffer findITerm A] connect $port_net
  set pin_net [htree_net htree_${clock_name}_pin]
  [$pin_buffer findITerm Y] connect $pin_net
  set repeater [htree_buffer htree_${clock_name}_repeater [dict get $htree_cells repeater] $repeater_row $pin_x]
  [$repeater findITerm A] connect $pin_net
  set trunk_net [htree_net htree_${clock_name}_trunk]
  [$repeater findITerm Y] connect $trunk_net
  set repeater_y [lindex [$repeater getLocation] 1]
  puts [format "H-tree %s: pin buffer at x %.1f um, trunk %.1f um to the repeater and %.1f um on to the root" $clock_name \
    [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr {$pin_y - $repeater_y}]] \
    [ord::dbu_to_microns [expr {abs([lindex [dict get $levels root] 0] - $pin_x) + $repeater_y - $tree_y}]]]

  # Give each of the top's test muxes a tap of its own
  # With one tap for both, scan_clk drove the core and hclk test muxes, 150 um apart on either side of the pin,
  # on one net, the core side's registers shifted 34 ps after the partitions' registers at SS, and every
  # partition pin took a delay buffer, which put scan_clk 214 ps behind its port (top-r6).
  set tap_index 0
  foreach load $other_pins {
    set name htree_${clock_name}_tap[expr {$tap_index == 0 ? "" : "_$tap_index"}]
    set tap [htree_buffer $name [dict get $htree_cells tap] $tap_row $pin_x]
    [$tap findITerm A] connect $pin_net
    set tap_net [htree_net $name]
    [$tap findITerm Y] connect $tap_net
    $load connect $tap_net
    puts "H-tree $clock_name: tap $name for [[$load getInst] getName]/[[$load getMTerm] getName]"
    incr tap_index
  }

  set driving_nets [list $trunk_net]
  foreach level {root level1 level2} {
    set next_nets {}
    set index 0
    foreach x [dict get $levels $level] {
      set name htree_${clock_name}_${level}_$index
      set buffer [htree_buffer $name [dict get $htree_cells $level] $tree_row $x]
      [$buffer findITerm A] connect [lindex $driving_nets [expr {$index / 2}]]
      set net [htree_net $name]
      [$buffer findITerm Y] connect $net
      lappend next_nets $net
      incr index
    }
    set driving_nets $next_nets
  }

  # Connect the leaves
  set leaf_nets {}
  for {set index 0} {$index < 8} {incr index} {
    set leaf_net [lindex $driving_nets [expr {$index / 2}]]
    lappend leaf_nets $leaf_net
    [dict get $partition_pins $index] connect $leaf_net
    if {[dict exists $capture_pins $index]} {
      foreach load [dict get $capture_pins $index] {
        $load connect $leaf_net
        puts "H-tree $clock_name: [[$load getInst] getName]/[[$load getMTerm] getName] on the branch to u_port$index"
      }
    }
  }

  # Report the level wire lengths
  foreach {level upper} {level1 root level2 level1 leaf level2} {
    set lower_x [dict get $levels $level]
    set upper_x [dict get $levels $upper]
    set lengths {}
    for {set index 0} {$index < [llength $lower_x]} {incr index} {
      set parent [lindex $upper_x [expr {$index / 2}]]
      lappend lengths [format %.2f [ord::dbu_to_microns [expr {abs([lindex $lower_x $index] - $parent)}]]]
    }
    puts "H-tree $clock_name: $level wires [join $lengths { }] um"
  }
  return [lmap net $leaf_nets {$net getName}]
}

# Build the trees of the three clocks, double spaced on M6 and M7
# The width stays at the minimum, because double width breaks the deck's rule against even multiples of the
# minimum width (port-r5), and the first wide width of the table, 0.16 um, stopped the global route with
# GRT-0229 (an edge usage of 65351, top-p8).
proc build_htrees {} {
  global htree_clocks htree_blockages
  set htree_blockages {}
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule htree_spaced] eq "NULL"} {
    create_ndr -name htree_spaced -width {M1:M3 0.018 M4:M5 0.024 M6:M7 0.032 M8:M9 0.04} \
      -spacing {M1:M3 0.018 M4:M5 0.024 M6:M7 0.064 M8:M9 0.04}
  }
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csa_port"} {
      lappend partitions $inst
    }
  }
  set leaves {}
  set index 0
  foreach clock_name $htree_clocks {
    dict set leaves $clock_name [build_htree $index $clock_name $partitions]
    incr index
  }

  # Keep the resizer off the tree's buffers, once their supplies are joined
  global_connect
  foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return $leaves
}
