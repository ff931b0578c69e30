# Holding nets for a partial route. A held net stands as a special net for the session, with its
# wire's rectangles and vias as special wiring, so that the routers leave it and see it as fixed metal.
# The routed nets' wires are then spliced into a database whose held nets never lost theirs
# (restore.py). The detailed router keeps its wires clear of such wiring by the spacing rules but not
# by the corner rule, so the route is checked again on the spliced design (mend.tcl).

proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  if {$wire ne "NULL"} {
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
  }
  $net setSpecial
  return $swire
}

# the patches (RECT) of the wires in a DEF of the design, by net; the wire's path shapes leave them out
proc read_patches {def} {
  set patches [dict create]
  set file [open $def]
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
    utl::error FLW 136 "$written patches in $def, $read of them read"
  }
  return $patches
}

# holds the nets of a list, each with its patches from the DEF
proc hold_nets {nets def} {
  set patches [read_patches $def]
  set tech [[ord::get_db] getTech]
  set patched 0
  foreach net $nets {
    set swire [hold_net $net]
    set key [string map {\\ {}} [$net getName]]
    if {[dict exists $patches $key]} {
      foreach patch [dict get $patches $key] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        incr patched
      }
    }
  }
  utl::info FLW 135 "[llength $nets] nets held as special wiring, with $patched patches"
}
