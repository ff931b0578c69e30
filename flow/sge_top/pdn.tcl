# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# the platform gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# strips and channels
# M5 straps carry the rails up to the mesh and cross the SRAMs, whose M4 supply pins they pick up.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# mesh
# M8 runs east-west over the tile rows, where the top's signals have M6 alone. Every via stack from M8
# down to the tiles' M5 pins leaves M6 pads across the row, so the stacks are cut to four cut rows
# (about six tracks a strap instead of 26). At 10.8 um the straps take about 100 of a row's 1,367 M6
# tracks, and the 570 that the signals need fill 60 % of the derated rest. A wider pitch would save
# tracks that are not short and lengthen the M5 runs from the cells to the stacks.
set m8_pitch 10.8
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$m8_pitch / 2 - 1.6}] -pitch $m8_pitch -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
define_pdn_grid -name tile -macro -cells sge_tile -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# srams
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
