# ASAP7 kit views

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# Find a corner's Liberty files
proc kit_liberty {corner vt_tags} {
  global kit_dir
  set files {}
  foreach vt $vt_tags {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set found [lsort [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
      if {[llength $found] == 0} {
        error "no $group Liberty for ${vt}VT at $corner"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# List the technology and cell LEFs
proc kit_lef {vt_tags} {
  global kit_dir
  set files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_tags {
    lappend files $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc kit_macro_lef {name} {
  global kit_dir
  return $kit_dir/lef/$name.lef
}

proc kit_macro_liberty {name} {
  global kit_dir
  return $kit_dir/lib/NLDM/$name.lib
}
