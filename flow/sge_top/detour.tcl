source flow/lib/stage.tcl
set ::clock_tree_built 1
# The ECO routes again the nets that its edits touched, after a fresh global route, and a few of them
# came out far out of their way: in the second full pass one net from a buffer to three tiles ran
# 737 um for pins 179 um apart, over 20 kohm, which gave 1.56 ns of slew at a tile input and 133 ps of
# setup miss in flat timing. Their wires are taken out here and routed again (eco_route.tcl), while
# every other wire stays.
open_stage eco_hold
set db_block [ord::get_db_block]
set reports $build/$block/reports
file mkdir $reports
write_def $reports/eco_hold.def
set pins [open $reports/eco_hold.pins w]
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $pins "[$net getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $pins "[$net getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
}
close $pins
set names [split [string trim [exec python3 scripts/detours.py $reports/eco_hold.def $reports/eco_hold.pins]] "\n"]
set destroyed 0
foreach name $names {
  if {$name eq ""} continue
  set net [$db_block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 13 "no net $name in the database"
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
file delete $reports/eco_hold.def $reports/eco_hold.pins
utl::info FLW 12 "$destroyed nets far out of their way routed again: [join $names {, }]"
save_stage eco_edited_detour
