# Steps of the clock tree and routed stages

# Report latency, skew and slack
proc report_clock_tree {name} {
  global out
  set file $out/reports/${name}_skew.txt
  report_clock_skew -setup -digits 1 > $file
  report_clock_latency -digits 1 >> $file
  set channel [open $file a]
  puts $channel [format "worst setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]
  close $channel
  puts [exec cat $file]
}

# Stream the final DEF out through KLayout, with the cell and block layouts merged in
# The technology file names its LEFs relative to the DEF's folder, so it is written there. From anywhere else
# the GDS loses its vias with only a warning.
proc write_gds {} {
  global kit_dir vt_tags macros out top
  set lefs [kit_lef $vt_tags]
  set layouts {}
  foreach vt $vt_tags {
    lappend layouts $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  foreach macro $macros {
    lappend lefs [lindex [macro_views $macro SS] 0]
    if {$macro eq "csa_port"} {
      lappend layouts [file normalize $::env(FLOW_PORT_GDS)]
    }
  }
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit_dir/KLayout/asap7.lyt \
    --output $out/klayout.lyt --lef-files {*}$lefs --reference-dir $out >@ stdout 2>@ stderr
  # Let the SRAM cells stay empty, since the kit ships no layout for fakeregfile_128x64
  set ::env(GDS_ALLOW_EMPTY) {fakeregfile_128x64}
  exec klayout -zz -rd design_name=$top -rd in_def=$out/final.def -rd in_files=[join $layouts] \
    -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  puts "Wrote $out/final.gds"
}

# Draw a DEF with KLayout
proc draw_layout {def_file png} {
  global kit_dir vt_tags macros flow_dir
  set lefs [kit_lef $vt_tags]
  foreach macro $macros {
    lappend lefs [lindex [macro_views $macro SS] 0]
  }
  set die [[ord::get_db_block] getDieArea]
  set pixels_per_um [expr {1600.0 / max([$die dx], [$die dy]) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  exec klayout -zz -r $flow_dir/scripts/image.py -rd kit=$kit_dir -rd lefs=$lefs -rd def_file=$def_file \
    -rd png=$png -rd width=[expr {int([ord::dbu_to_microns [$die dx]] * $pixels_per_um)}] \
    -rd height=[expr {int([ord::dbu_to_microns [$die dy]] * $pixels_per_um)}] >@ stdout 2>@ stderr
}
