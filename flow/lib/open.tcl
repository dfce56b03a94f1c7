# Shared OpenROAD steps

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
set block $::env(FLOW_BLOCK)
source $flow_dir/$block/setup.tcl
set out $::env(FLOW_OUT)
set_thread_count 4

# Find a macro's views
proc macro_views {name corner} {
  if {$name eq "csa_port"} {
    set abstract [file normalize $::env(FLOW_PORT_ABSTRACT)]
    return [list $abstract/csa_port.lef $abstract/csa_port_$corner.lib]
  }
  return [list [kit_macro_lef $name] [kit_macro_liberty $name]]
}

# Read all views at one corner
proc read_views {corner} {
  global vt_tags macros
  # Silence the kit's harmless warnings
  suppress_message STA 1212
  foreach lef [kit_lef $vt_tags] {
    read_lef $lef
  }
  foreach lib [kit_liberty $corner $vt_tags] {
    read_liberty $lib
  }
  foreach macro $macros {
    lassign [macro_views $macro $corner] lef lib
    read_lef $lef
    read_liberty $lib
  }
}

# Pad the block's named cells
proc pad_cells {} {
  global padded_masters padding_sites
  if {[info exists padded_masters]} {
    set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
  }
}

# Read the block's SDC and hold the derates to the specification's 5%
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Set wire RC and routing layers
proc set_wire_parasitics {} {
  global kit_dir min_layer max_layer
  source $kit_dir/setRC.tcl
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  # Estimate clock wires on M5, as the trees are built, since the platform's clock figure assumes about 51 ohm/um
  set_wire_rc -clock -layer M5
}

# Sum the area with scan flops
proc scan_cell_area {} {
  set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
  set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQNx1_* [$master getName]]} {
      set area [expr {$area + $scan_area}]
    } else {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# Snap a length to a pitch
proc snap {length pitch} {
  return [expr {round($length / $pitch) * $pitch}]
}

proc insert_taps {} {
  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb
  puts "Wrote $out/$name.odb"
}
