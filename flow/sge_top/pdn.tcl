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
# M8 runs east-west over the tile rows, where the top's signals have M6 alone, and M9 north-south.
# Neither carries signals, so both are as dense as the rules allow: a strap of each net every 5.8 um,
# 1.9 um wide, so that the straps stand 1.0 um apart, the deck's spacing beside edges of 1 um or
# longer, and a 16 um bump pad covers two or three M9 straps of its net. With 1.6 um straps every
# 10.8 um the first full pass read a static drop of 3.93 % on VDD and 3.46 % on VSS against 2.0 %;
# on the same routed database with this mesh and ten cut rows over the tiles it read 1.67 % and
# 1.81 % (runs/sge_top_ir.rst).
# Every via stack from M8 down to M5 leaves M6 pads across a tile row, so the stacks in the strips and
# channels are cut to four cut rows. Over the tiles, where each tile's current enters at its M5
# straps, the stacks have eight cut rows, whose M6 pads stand 0.60 um tall: ten rows gave 0.756 um,
# which the deck forbids (M6.W.2, at most 0.64 um), and four rows left the tiles at up to 2.06 % in
# the comparison. On the second full pass's routed database, eight rows read 1.81 % on VDD and
# 1.95 % on VSS. The pads cover about 320 of a tile row's 1,384 M6 tracks, against 88 with the first
# mesh, and the signals need about 580 of the rest.
set mesh_pitch 5.8
set mesh_width 1.9
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.7
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.7
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
define_pdn_grid -name tile -macro -cells sge_tile -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# srams
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
