source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage eco1_access
set db_block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/$block/reports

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
  return $swire
}

# patches (RECT) of the held wires, by net
set patches [dict create]
set file [open $build/$block/eco1_access.def]
set inside 0
set name ""
set written 0
set read 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS \d+ ;} $line]} {
    set inside 1
    continue
  }
  if {!$inside} continue
  if {$line eq "END NETS"} break
  if {[regexp {^    - (\S+)} $line -> name]} {
    set name [string map {\\ {}} $name]
  }
  incr written [regexp -all { RECT \(} $line]
  foreach {- layer x y x1 y1 x2 y2} [regexp -all -inline {(?:NEW|ROUTED|FIXED|COVER) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
    dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    incr read
  }
}
close $file
if {$read != $written} {
  utl::error FLW 136 "$written patches in eco1_access.def, $read of them read"
}
set tech [[ord::get_db] getTech]

set file [open $reports/eco1_held.txt]
set held 0
set patched 0
foreach name [split [string trim [read $file]] "\n"] {
  set net [$db_block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 134 "held net $name has no wire"
  }
  set swire [hold_net $net]
  set key [string map {\\ {}} $name]
  if {[dict exists $patches $key]} {
    foreach patch [dict get $patches $key] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr patched
    }
  }
  incr held
}
close $file
utl::info FLW 135 "$held nets held as special wiring, with $patched patches"

# the frozen guides would send the detailed router to the held nets too
foreach net [$db_block getNets] {
  $net clearGuides
}
global_route -verbose -congestion_report_file $reports/eco1_route.congestion.rpt
set_route_threads
detailed_route -output_drc $reports/eco1_route.drc.rpt -droute_end_iter 64 -no_pin_access -verbose 1
write_db $build/$block/eco1_routed.odb
