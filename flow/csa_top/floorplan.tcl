# csa_top floorplan

set block [ord::get_db_block]

# List a master's instances by number
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)} [$inst getName] -> number
      lappend found [list $number $inst]
    }
  }
  set insts {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

proc width_um {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_um {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Find the partitions and SRAMs
set partitions [instances_of csa_port]
set srams [instances_of fakeregfile_128x64]
set partition_width [width_um [lindex $partitions 0]]
set partition_height [height_um [lindex $partitions 0]]

# Fix the core at the frozen size
lassign $core_size_um core_width core_height
set cell_area [scan_cell_area]
set die_width [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]
set row_width [expr {[llength $partitions] * ($partition_width + $partition_channel_um) + $partition_channel_um}]
puts [format "Cells, SRAMs and partitions %.1f um2 at %.0f%%: core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area [expr {100 * $cell_area / ($core_width * $core_height)}] $core_width $core_height $die_width $die_height]
puts [format "Partition row %.1f um wide, leaving %.1f um at the east end" $row_width [expr {$die_width - $row_width}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um \
    [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Place the partition row
set x $partition_channel_um
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] [snap $partition_y_um 0.27]] -orientation R0
  set x [expr {$x + $partition_width + $partition_channel_um}]
}

# Place the SRAM row above the partitions, each channel west of its SRAM
# Each SRAM is rounded down to the site grid from the placed east edge of the one before, because rounding to
# the nearest site let a channel grow past the 12 um limit.
set sram_y [expr {$partition_y_um + $partition_height + $partition_channel_um}]
set east_edge 0.0
foreach inst $srams {
  set x [format %.3f [expr {floor(($east_edge + $sram_channel_um) / 0.054 + 1e-6) * 0.054}]]
  place_macro -macro_name [$inst getName] -location [list $x [snap $sram_y 0.27]] -orientation R0
  set east_edge [ord::dbu_to_microns [[$inst getBBox] xMax]]
}
set sram_top [expr {$sram_y + [height_um [lindex $srams 0]]}]
puts [format "SRAM row from y %.2f to %.2f um, %.1f um of north region" $sram_y $sram_top [expr {$die_height - $sram_top}]]

# Place TM pins under their partitions
set port 0
foreach inst $partitions {
  foreach name [bus_pins tm${port}_data tm${port}_credit] {
    regsub "^tm${port}_" $name "tm_" inner
    set pin_box [[$inst findITerm $inner] getBBox]
    place_edge_pin $name south [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  }
  incr port
}

# Place flow control and AHB east
set east_start [expr {$row_width + 2.0}]
set east_end [expr {$die_width - $core_margin_um - 1.0}]
spread_pins [bus_pins fc_data fc_valid fc_ready] south $east_start $east_end
spread_pins [bus_pins hclk hresetn ahb_sel ahb_write ahb_ready ahb_addr ahb_trans ahb_size ahb_wdata ahb_rdata ahb_readyout ahb_resp] \
  north $east_start $east_end

# Place clocks and resets north
set middle [expr {$die_width / 2}]
spread_pins [bus_pins core_clk tm_clk scan_clk] north [expr {$middle - 0.6}] [expr {$middle + 0.6}]
spread_pins [bus_pins core_rst_n port_rst_n] north [expr {$middle + 1.0}] [expr {$middle + 5.0}]

# Place scan pins west
spread_pins [bus_pins scan_mode scan_en scan_in scan_out] west [expr {$sram_top + 1.0}] [expr {$die_height - $core_margin_um - 1.0}]

check_pins

insert_taps

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts, since pdngen's default array breaks the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the macro supply pins
define_pdn_grid -name partitions -macro -cells csa_port -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen
