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

# The sweep leaves nets without pins, which keep their old wires until the restore removes them. The
# router can neither move nor check those wires against the new cells placed over them, so they go now.
set cleared 0
set changed {}
set held {}
foreach net [$db_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    continue
  }
  if {![dict exists $frozen $name] || [dict get $frozen $name] ne [pins $net] || [$net getWire] eq "NULL"} {
    lappend changed $net
  } else {
    lappend held $net
  }
}
# A held wire that runs through a new cell on M1 or M2 would short to the cell's own metal (the scan
# flops have M2 inside), so its net is routed again too. New cells are those that the frozen database does not have.
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $build/sge_top/final.odb
set frozen_block [[$frozen_db getChip] getBlock]
set grid 5000
set cells [dict create]
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$frozen_block findInst [$inst getName]] ne "NULL"} continue
  set box [$inst getBBox]
  for {set gx [expr {[$box xMin] / $grid}]} {$gx <= [$box xMax] / $grid} {incr gx} {
    for {set gy [expr {[$box yMin] / $grid}]} {$gy <= [$box yMax] / $grid} {incr gy} {
      dict lappend cells "$gx $gy" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
odb::dbDatabase_destroy $frozen_db

proc crosses_new_cell {net} {
  global cells grid
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} continue
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
        for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
          if {![dict exists $cells "$gx $gy"]} continue
          foreach box [dict get $cells "$gx $gy"] {
            lassign $box cx0 cy0 cx1 cy1
            if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

set kept {}
set crossing 0
foreach net $held {
  if {[crosses_new_cell $net]} {
    lappend changed $net
    incr crossing
  } else {
    lappend kept $net
  }
}
set held $kept
utl::info FLW 137 "$crossing held nets run through new cells and are routed again"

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
utl::info FLW 130 "[llength $changed] nets to route, [llength $held] held as they are, $cleared wires of nets without two pins removed"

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
