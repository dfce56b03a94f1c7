# Scan flop swap and stitching

# Swap plain flops for scan flops
proc scan_swap {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  puts "Swapped $count flops for SDFHx1"
  return $count
}

# Order scan flops in a serpentine
proc scan_order {clock_name tile_um} {
  set tile [expr {int($tile_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
      continue
    }
    set names [lmap clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {get_full_name $clock}]
    if {$names ne [list $clock_name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $tile}]
    set forward [expr {$row % 2 == 0 ? 1 : -1}]
    lappend flops [list $row [expr {$forward * ($x / $tile)}] [expr {$forward * $x}] $inst]
  }
  foreach index {2 1 0} {
    set flops [lsort -integer -index $index $flops]
  }
  return [lmap entry $flops {lindex $entry 3}]
}

# Check each scan flop's clock
proc check_scan_clocks {chains} {
  set chain_clocks [lsort -unique [lmap chain $chains {lindex $chain 2}]]
  set stray {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
      continue
    }
    set names [lmap clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {get_full_name $clock}]
    if {[llength $names] != 1 || [lindex $names 0] ni $chain_clocks} {
      lappend stray "[$inst getName] ([join $names +])"
    }
  }
  if {[llength $stray] > 0} {
    error "[llength $stray] scan flops on no chain's clock, for example [lrange $stray 0 4]"
  }
}

# Stitch chains of one clock each
# A chain that crossed clocks would put a setup path between clocks on the join, timed in the functional modes
# with scan_en held low, so every clock gets its own chains and chains of one clock share its flops evenly.
# A chain must not end on a synchronizer's first stage, so such a flop is moved one place up its chain.
proc scan_stitch {chains tile_um} {
  set block [ord::get_db_block]
  check_scan_clocks $chains
  foreach clock [lsort -unique [lmap chain $chains {lindex $chain 2}]] {
    set flops [scan_order $clock $tile_um]
    set clock_chains [lsearch -all -inline -index 2 $chains $clock]
    set chain_count [llength $clock_chains]
    set length [expr {int(ceil(double([llength $flops]) / $chain_count))}]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      lassign [lindex $clock_chains $chain] in_port out_port
      set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      if {[llength $members] == 0} {
        error "chain from $in_port on $clock has no flops"
      }
      if {[string match *stage1_q* [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
      }
      set previous [[$block findBTerm $in_port] getNet]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set out_bterm [$block findBTerm $out_port]
      set old_net [$out_bterm getNet]
      $out_bterm disconnect
      $out_bterm connect $previous
      remove_dead_drivers $old_net
      puts "Chain $in_port to $out_port on $clock: [llength $members] flops, ending at [[lindex $members end] getName]"
    }
  }
}

# Remove drivers left without loads
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
    set next NULL
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
