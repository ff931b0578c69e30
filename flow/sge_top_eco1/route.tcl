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
utl::info FLW 130 "[llength $changed] nets to route, [llength $held] held as they are"

# Every held net stands as a special net for the session, with its wire's rectangles and vias as
# special wiring, so the routers leave it and see it as fixed metal. The routed nets' wires are then
# copied into the placed database, whose held nets never lost theirs (restore.py).
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $piece]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point x] [$point y] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net $held {
  hold_net $net
}

# the frozen guides would send the detailed router to the held nets too
foreach net [$db_block getNets] {
  $net clearGuides
}
global_route -verbose -congestion_report_file $reports/eco1_route.congestion.rpt
set_route_threads
detailed_route -output_drc $reports/eco1_route.drc.rpt -droute_end_iter 64 -verbose 1

write_db $build/$block/eco1_routed.odb
