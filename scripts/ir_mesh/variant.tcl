# Rebuilds the top's supply mesh on a routed database with other strap widths, pitches and stack
# cut rows, for a static drop comparison by `signoff run --only ir` (scripts/ir_mesh/variant.sh).
# Signal wires are left as they are, so the database serves only that comparison.
read_db $::env(IN)
set W $::env(W)
set ROWS $::env(ROWS)
set M5W [expr {[info exists ::env(M5W)] ? $::env(M5W) : 0.12}]
set M5P [expr {[info exists ::env(M5P)] ? $::env(M5P) : 5.4}]
pdngen -ripup
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $M5W -spacing 0.072 -pitch $M5P -offset 0.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
set p8 [expr {[info exists ::env(P8)] ? $::env(P8) : 10.8}]
set p9 [expr {[info exists ::env(P9)] ? $::env(P9) : 10.8}]
add_pdn_stripe -grid top -layer M8 -width $W -spacing [expr {$p8 / 2 - $W}] -pitch $p8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width $W -spacing [expr {$p9 / 2 - $W}] -pitch $p9 -offset 2.7
if {$ROWS > 0} {
  add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $ROWS
} else {
  add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name tile -macro -cells sge_tile -halo {0 0 0 0}
set TROWS [expr {[info exists ::env(TROWS)] ? $::env(TROWS) : $ROWS}]
if {$TROWS > 0} {
  add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows $TROWS
} else {
  add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078
}
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
write_db $::env(OUT)
