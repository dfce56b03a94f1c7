# csa_port floorplan

# Fix the core at the frozen size
lassign $core_size_um core_width core_height
set die_width [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]
set cell_area [scan_cell_area]
puts [format "Cells %.1f um2 at %.0f%%: core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area [expr {100 * $cell_area / ($core_width * $core_height)}] $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um \
    [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Place TM pins south in bit order
set x_low [expr {$core_margin_um + 1.0}]
set x_high [expr {$die_width - $core_margin_um - 1.0}]
spread_pins [bus_pins tm_data tm_credit] south $x_low $x_high

# Place the north edge pins
set middle [expr {$die_width / 2}]
spread_pins {core_clk tm_clk scan_clk} north [expr {$middle - 0.6}] [expr {$middle + 0.6}]
set west_pins [bus_pins upd_valid upd_voq upd_delta upd_ready port_rst_n core_rst_n scan_mode scan_en scan_in scan_out]
spread_pins $west_pins north $x_low [expr {$middle - 1.0}]
set east_pins [bus_pins csr_req csr_write csr_addr csr_wdata csr_ack csr_err csr_rdata]
spread_pins $east_pins north [expr {$middle + 1.0}] $x_high

check_pins

insert_taps

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen
