# outline
# About 3,850 um2 of cells and taps after the scan swap, at 58 %. The height is a multiple of 2.16 um,
# which both the row pair and the M4 pitch divide, so that abutted tile rows keep the top's M4 tracks
# on the tile's pins.
set rows 328
set width 76.464
set height [expr {$rows * 0.27}]
# the core leaves one row free at each edge, where pdngen would drop the rails' vias
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 0.27 $width [expr {$height - 0.27}]]
source $platform_dir/openRoad/make_tracks.tcl

# pins
set west [concat [port_names {rst_n scan_en scan_in*}] [port_names act_*] [port_names load_*]]
set west [linsert $west [expr {[llength $west] / 2}] core_clk]
place_edge_pins west $west {M4 M2}

set east [concat [port_names psum_valid] [port_names psum_data*] [port_names {fault_flag scan_out*}]]
place_edge_pins east $east {M4 M2}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen
