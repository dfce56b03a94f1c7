# Scan flop swap and stitching

# Replace every plain flop by SDFHx1 of the same Vt, with SE on the scan enable port and SI left open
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

# Return the scan flops grouped by clock, each group in a serpentine order over square tiles of the core
proc scan_order {tile_um} {
  set tile [expr {int($tile_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set names {}
    foreach clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {
      lappend names [get_full_name $clock]
    }
    set domain [join [lsort $names] +]
    set row [expr {$y / $tile}]
    set forward [expr {$row % 2 == 0 ? 1 : -1}]
    lappend flops [list $domain $row [expr {$forward * ($x / $tile)}] [expr {$forward * $x}] $inst]
  }
  foreach index {3 2 1} {
    set flops [lsort -integer -index $index $flops]
  }
  set ordered {}
  foreach entry [lsort -index 0 $flops] {
    lappend ordered [lindex $entry 4]
  }
  return $ordered
}

# Stitch the placed scan flops into chains, one for each pair of scan input and output ports
# Grouping by clock keeps each functional-mode SI path inside one clock but for a few joins.
# A chain must not end on a synchronizer's first stage, so such a flop is moved one place up its chain.
proc scan_stitch {port_pairs tile_um} {
  set block [ord::get_db_block]
  set flops [scan_order $tile_um]
  set chain_count [llength $port_pairs]
  set length [expr {int(ceil(double([llength $flops]) / $chain_count))}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $port_pairs $chain] in_port out_port
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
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
    puts "Chain $chain: [llength $members] flops from $in_port, ending at [[lindex $members end] getName]"
  }
}

# Remove tie cells and buffers left driving a net with no load, back along the chain of such drivers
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
