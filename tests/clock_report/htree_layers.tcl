# H-tree wire by layer

# Read the routed database that HTREE_ODB names (run under openroad -exit -no_init)
read_db $::env(HTREE_ODB)
set block [ord::get_db_block]
set rule_name [expr {[info exists ::env(HTREE_RULE)] ? $::env(HTREE_RULE) : "htree_spaced"}]
set rule [$block findNonDefaultRule $rule_name]
if {$rule eq "NULL"} {
  error "htree_layers: no rule $rule_name in $::env(HTREE_ODB)"
}

# Sum the routed length of each H-tree net's segments by layer
set totals {}
set nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "htree_layers: [$net getName] has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $last] == 2} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr totals $layer $length
      }
      set last [lrange $point 0 1]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [[$via getTopLayer] getName]
    }
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "H-tree nets: $nets"
foreach layer [lsort [dict keys $totals]] {
  puts [format "%-4s %9.1f um" $layer [expr {double([dict get $totals $layer]) / $dbu}]]
}
