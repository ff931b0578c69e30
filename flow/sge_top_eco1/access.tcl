source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage eco1_place
set db_block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/$block/reports

# nets whose pins differ from the frozen database's, or that it does not have
proc pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names "PIN/[$bterm getName]"
  }
  return [lsort $names]
}

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $build/sge_top/final.odb
set frozen [dict create]
foreach net [[[$frozen_db getChip] getBlock] getNets] {
  if {![$net isSpecial]} {
    dict set frozen [$net getName] [pins $net]
  }
}
odb::dbDatabase_destroy $frozen_db

set changed {}
set held {}
foreach net [$db_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![dict exists $frozen $name] || [dict get $frozen $name] ne [pins $net] || [$net getWire] eq "NULL"} {
    lappend changed $net
  } else {
    lappend held $net
  }
}
set file [open $reports/eco1_rerouted.txt w]
foreach net $changed {
  puts $file [$net getName]
}
close $file
set file [open $reports/eco1_held.txt w]
foreach net $held {
  puts $file [$net getName]
}
close $file
utl::info FLW 130 "[llength $changed] nets to route, [llength $held] held as they are"

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Pin access runs here, on the design as it stands, and its access points are saved with the database.
# Run with the held nets special, the router crashed while writing them back (malloc_consolidate),
# and in the session of the route it would take every net of the design as its own.
pin_access
write_db $build/$block/eco1_access.odb
# the router's patches on held wires are read back from DEF, which the wire's path shapes leave out
write_def $build/$block/eco1_access.def
