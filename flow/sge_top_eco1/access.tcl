source flow/lib/stage.tcl
source flow/sge_top_eco1/protect.tcl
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
set frozen_insts [dict create]
foreach net [[[$frozen_db getChip] getBlock] getNets] {
  if {![$net isSpecial]} {
    dict set frozen [$net getName] [pins $net]
  }
}
foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
  dict set frozen_insts [$inst getName] 1
}
odb::dbDatabase_destroy $frozen_db

# A protected net (protect.tcl) that only gains pins of new cells keeps its wire, and a branch is routed
# from the new pins to it. The new pins, or none where the net gains another pin or loses one:
proc branch_pins {net frozen_pins} {
  global frozen_insts
  set extra {}
  set found [pins $net]
  foreach name $frozen_pins {
    if {$name ni $found} {
      return ""
    }
  }
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$name in $frozen_pins} continue
    if {[dict exists $frozen_insts [[$iterm getInst] getName]]} {
      return ""
    }
    lappend extra $iterm
  }
  if {[llength $extra] == 0 || [llength [$net getBTerms]] != [llength [lsearch -all $frozen_pins PIN/*]]} {
    return ""
  }
  return $extra
}

set protected [protected_nets]
utl::info FLW 138 "[dict size $protected] protected nets with a wire"

# a scan_en net that gains only new enables gets a branch too
set enables [enable_nets]

# The sweep leaves nets without pins, which keep their old wires until the restore removes them. The
# router can neither move nor check those wires against the new cells placed over them, so they go now.
set cleared 0
set changed {}
set held {}
set branched {}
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
  if {[dict exists $frozen $name] && [dict get $frozen $name] eq [pins $net] && [$net getWire] ne "NULL"} {
    lappend held $net
  } elseif {([dict exists $protected $name] || [dict exists $enables $name]) && [dict exists $frozen $name] &&
      [branch_pins $net [dict get $frozen $name]] ne ""} {
    lappend branched $net
  } else {
    lappend changed $net
  }
}
# A held wire that runs through a new cell on M1 or M2 would short to the cell's own metal (the scan
# flops have M2 inside), so its net is routed again too. New cells are those that the frozen database
# does not have. A protected net is routed again only where its wire comes near the new cell's own
# metal (metal_conflicts), since place.tcl has kept the new cells' metal clear of it.
set grid 5000
set cells [dict create]
set new_cells {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [dict exists $frozen_insts [$inst getName]]} continue
  lappend new_cells $inst
  set box [$inst getBBox]
  for {set gx [expr {[$box xMin] / $grid}]} {$gx <= [$box xMax] / $grid} {incr gx} {
    for {set gy [expr {[$box yMin] / $grid}]} {$gy <= [$box yMax] / $grid} {incr gy} {
      dict lappend cells "$gx $gy" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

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
set checked {}
set crossing 0
foreach net $held {
  if {[dict exists $protected [$net getName]]} {
    lappend checked $net
  } elseif {[crosses_new_cell $net]} {
    lappend changed $net
    incr crossing
  } else {
    lappend kept $net
  }
}
set met [dict create]
foreach conflict [metal_conflicts [concat $checked $branched] $new_cells] {
  dict set met [lindex $conflict 0] 1
}
foreach net $checked {
  if {[dict exists $met [$net getName]]} {
    lappend changed $net
    incr crossing
    utl::warn FLW 139 "protected net [$net getName] meets a new cell's metal and is routed again"
  } else {
    lappend kept $net
  }
}
set held $kept
set kept {}
foreach net $branched {
  if {[dict exists $met [$net getName]]} {
    lappend changed $net
    utl::warn FLW 146 "protected net [$net getName] meets a new cell's metal and is routed again"
  } else {
    lappend kept $net
  }
}
set branched $kept
utl::info FLW 137 "$crossing held nets run through new cells and are routed again"

# The branches. Each protected net that gains pins is held, and its new pins move, for the route's
# session only, to a branch net whose other pin is a tap on the held wire: a stretch of one of its
# segments on M2 to M7 (M4 to M7 for a clock net), nearest to the new pins. The route's session cuts a
# gap of twice the layer's pitch round the tap out of the held wiring (cut_tap), so the tap keeps
# 0.15 um beyond that gap from the segment's ends and 0.05 um beyond it from the net's vias. The splice
# adds the branch's wires to the net's own.
set units [$db_block getDbUnitsPerMicron]
set tap_length [expr {round(0.2 * $units)}]
set end_margin [expr {round(0.15 * $units)}]
set via_margin [expr {round(0.05 * $units)}]
set tech [[ord::get_db] getTech]
proc tap_place {net iterms} {
  global tap_length end_margin via_margin tech
  set sx 0
  set sy 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set cx [expr {$sx / [llength $iterms]}]
  set cy [expr {$sy / [llength $iterms]}]
  set layers [expr {[$net getSigType] eq "CLOCK" ? {M4 M5 M6 M7} : {M2 M3 M4 M5 M6 M7}}]
  set shapes [wire_shapes $net]
  set best ""
  set best_distance 1e18
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1 via
    if {$via || $layer ni $layers} continue
    set gap [expr {2 * [[$tech findLayer $layer] getPitch]}]
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    set low [expr {($horizontal ? $x0 : $y0) + $end_margin + $gap + $tap_length / 2}]
    set high [expr {($horizontal ? $x1 : $y1) - $end_margin - $gap - $tap_length / 2}]
    if {$high < $low} continue
    set along [expr {min(max($horizontal ? $cx : $cy, $low), $high)}]
    if {$horizontal} {
      set tap [list $layer [expr {$along - $tap_length / 2}] $y0 [expr {$along + $tap_length / 2}] $y1]
    } else {
      set tap [list $layer $x0 [expr {$along - $tap_length / 2}] $x1 [expr {$along + $tap_length / 2}]]
    }
    lassign $tap - tx0 ty0 tx1 ty1
    set clear 1
    foreach other $shapes {
      lassign $other other_layer ox0 oy0 ox1 oy1 other_via
      if {$other_via && $other_layer eq $layer && $ox0 < $tx1 + $gap + $via_margin && $ox1 > $tx0 - $gap - $via_margin \
          && $oy0 < $ty1 + $gap + $via_margin && $oy1 > $ty0 - $gap - $via_margin} {
        set clear 0
      }
    }
    if {!$clear} continue
    set dx [expr {$cx < $tx0 ? $tx0 - $cx : ($cx > $tx1 ? $cx - $tx1 : 0)}]
    set dy [expr {$cy < $ty0 ? $ty0 - $cy : ($cy > $ty1 ? $cy - $ty1 : 0)}]
    if {$dx + $dy < $best_distance} {
      set best $tap
      set best_distance [expr {$dx + $dy}]
    }
  }
  return $best
}

set file [open $reports/eco1_branches.txt w]
set index 0
set kept {}
foreach net $branched {
  set iterms [branch_pins $net [dict get $frozen [$net getName]]]
  set tap [tap_place $net $iterms]
  if {$tap eq ""} {
    utl::warn FLW 147 "protected net [$net getName] has no segment for a tap and is routed again"
    lappend changed $net
    continue
  }
  lappend kept $net
  lassign $tap layer x0 y0 x1 y1
  set branch [odb::dbNet_create $db_block eco1_branch_$index]
  $branch setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch eco1_branch_${index}_tap]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  puts $file [join [list eco1_branch_$index [$net getName] $layer $x0 $y0 $x1 $y1] "\t"]
  utl::info FLW 148 "branch eco1_branch_$index of [$net getName]: [llength $iterms] new pins, tap on $layer at\
    [format %.3f [expr {($x0 + $x1) / 2.0 / $units}]] [format %.3f [expr {($y0 + $y1) / 2.0 / $units}]]"
  incr index
}
close $file
set branched $kept

# the protected nets that keep their wires, for the route's guards
set file [open $reports/eco1_protected.txt w]
foreach net [concat $held $branched] {
  if {[dict exists $protected [$net getName]]} {
    puts $file [$net getName]
  }
}
close $file

set file [open $reports/eco1_rerouted.txt w]
foreach net $changed {
  puts $file [$net getName]
}
close $file
set file [open $reports/eco1_held.txt w]
foreach net [concat $held $branched] {
  puts $file [$net getName]
}
close $file
utl::info FLW 130 "[llength $changed] nets to route, [llength $held] held as they are, [llength $branched] held with a\
  branch, $cleared wires of nets without two pins removed"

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
