# The nets that carry the port views' timing, and their protection through the ECO. A port's arc runs
# through the clock tree to its register and through the logic between register and port, and it
# moves with any change to the resistance or capacitance of those nets: a new wire, a new pin, or a
# new wire beside them. These nets therefore keep their released wires:
#  - new cells are placed clear of their metal on M1 and M2 (place.tcl), so that no such net is
#    routed again for running through a new cell;
#  - such a net that gains a pin keeps its wire, and only a branch from the new pin to a point on the
#    wire is routed (access.tcl, route.tcl, restore.py);
#  - the routes of the ECO keep one track clear beside their wires on M3 to M7 (guard_nets).
# The APB inputs are left out (ports.tcl), since their decode changes anyway. The scan_en nets keep
# their released wires in the same way, without the free track: routed afresh, net14069 took mostly M2
# and M3, and its far enables read 345 ps of slew at SS against 320 ps, where its released wire gives
# 207 ps.
source flow/sge_top_eco1/ports.tcl

# nets reached from a clock port through buffers, inverters and clock gates
proc clock_tree_nets {port} {
  set start [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $start]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [[$inst getMaster] getName]
      if {!([regexp {^(BUF|INV|HB)} $kind] || ([regexp {^ICG} $kind] && [[$iterm getMTerm] getName] eq "CLK"))} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

# the protected nets that have a wire: the clock trees of both clocks and the nets on port paths
proc protected_nets {} {
  global port_facing
  mark_port_facing
  set found [dict create]
  foreach port {core_clk pclk} {
    foreach net [clock_tree_nets $port] {
      if {[$net getWire] ne "NULL"} {
        dict set found [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [facing $net]} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

# the scan_en nets that have a wire
proc enable_nets {} {
  set found [dict create]
  foreach net [clock_tree_nets scan_en] {
    if {[$net getWire] ne "NULL"} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

# a master's box in the design's coordinates
proc placed_box {inst box} {
  set location [$inst getBBox]
  set lx [$location xMin]
  set ly [$location yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$lx + $x0}] [expr {$ly + $y0}] [expr {$lx + $x1}] [expr {$ly + $y1}]] }
    MX { return [list [expr {$lx + $x0}] [expr {$ly + $height - $y1}] [expr {$lx + $x1}] [expr {$ly + $height - $y0}]] }
    MY { return [list [expr {$lx + $width - $x1}] [expr {$ly + $y0}] [expr {$lx + $width - $x0}] [expr {$ly + $y1}]] }
    R180 { return [list [expr {$lx + $width - $x1}] [expr {$ly + $height - $y1}] [expr {$lx + $width - $x0}] [expr {$ly + $height - $y0}]] }
    default { utl::error FLW 150 "[$inst getName]: orientation [$inst getOrient] is not handled" }
  }
}

# a cell's own metal on the given layers, pins and obstructions: {layer x0 y0 x1 y1}
proc cell_metal {inst layers} {
  set master [$inst getMaster]
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
          lappend boxes [list [[$box getTechLayer] getName] {*}[placed_box $inst $box]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
      lappend boxes [list [[$box getTechLayer] getName] {*}[placed_box $inst $box]]
    }
  }
  return $boxes
}

# a net's wire as {layer x0 y0 x1 y1 via}: segments, and each via as its own boxes on its two metal layers
proc wire_shapes {net} {
  set found {}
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
        set point [odb::dbWirePathShape_point_get $piece]
        set px [$point x]
        set py [$point y]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          lappend found [list [$layer getName] [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
            [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}] 1]
        }
      } else {
        lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
      }
    }
  }
  return $found
}

# Places where a wire of the given nets comes nearer than the layer's spacing to a cell's own metal on
# M1 or M2: {net layer x0 y0 x1 y1 cell}, the wire's box.
proc metal_conflicts {nets cells} {
  set tech [[ord::get_db] getTech]
  set grid 5000
  set metal [dict create]
  foreach inst $cells {
    foreach box [cell_metal $inst {M1 M2}] {
      lassign $box layer x0 y0 x1 y1
      for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
        for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
          dict lappend metal "$gx $gy" [list {*}$box [$inst getName]]
        }
      }
    }
  }
  set margin [dict create]
  foreach layer {M1 M2} {
    dict set margin $layer [[$tech findLayer $layer] getSpacing]
  }
  set found {}
  foreach net $nets {
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni {M1 M2}} continue
      set m [dict get $margin $layer]
      set hits {}
      for {set gx [expr {($x0 - $m) / $grid}]} {$gx <= ($x1 + $m) / $grid} {incr gx} {
        for {set gy [expr {($y0 - $m) / $grid}]} {$gy <= ($y1 + $m) / $grid} {incr gy} {
          if {![dict exists $metal "$gx $gy"]} continue
          foreach box [dict get $metal "$gx $gy"] {
            lassign $box cell_layer cx0 cy0 cx1 cy1 name
            if {$cell_layer eq $layer && $x0 < $cx1 + $m && $x1 > $cx0 - $m && $y0 < $cy1 + $m && $y1 > $cy0 - $m} {
              dict set hits $name 1
            }
          }
        }
      }
      foreach name [dict keys $hits] {
        lappend found [list [$net getName] $layer $x0 $y0 $x1 $y1 $name]
      }
    }
  }
  return $found
}

# Routing obstructions one track wide beside the held wires of protected nets, on M3 to M7, where
# routes of the ECO may run: within 5 um of the pins of a routed net. Each of the held net's
# rectangles grows by the layer's pitch on every side, within the die. Within 1 um of a branch's tap (a list of
# {layer x0 y0 x1 y1}) the tapped net's own layer is left open, so that the branch can land.
proc guard_nets {protected routed taps} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set units [$block getDbUnitsPerMicron]
  set grid [expr {5 * $units}]
  set reach [expr {5 * $units}]
  set near [dict create]
  foreach net $routed {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} continue
    set x0 [expr {([tcl::mathfunc::min {*}$xs] - $reach) / $grid}]
    set x1 [expr {([tcl::mathfunc::max {*}$xs] + $reach) / $grid}]
    set y0 [expr {([tcl::mathfunc::min {*}$ys] - $reach) / $grid}]
    set y1 [expr {([tcl::mathfunc::max {*}$ys] + $reach) / $grid}]
    for {set gx $x0} {$gx <= $x1} {incr gx} {
      for {set gy $y0} {$gy <= $y1} {incr gy} {
        dict set near "$gx $gy" 1
      }
    }
  }
  set pitch [dict create]
  foreach layer {M3 M4 M5 M6 M7} {
    dict set pitch $layer [[$tech findLayer $layer] getPitch]
  }
  set open [expr {1 * $units}]
  set die [$block getDieArea]
  set made 0
  foreach net $protected {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {![dict exists $pitch $layer]} continue
        set p [dict get $pitch $layer]
        set x0 [expr {max([$box xMin] - $p, [$die xMin])}]
        set y0 [expr {max([$box yMin] - $p, [$die yMin])}]
        set x1 [expr {min([$box xMax] + $p, [$die xMax])}]
        set y1 [expr {min([$box yMax] + $p, [$die yMax])}]
        set wanted 0
        for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid && !$wanted} {incr gx} {
          for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
            if {[dict exists $near "$gx $gy"]} {
              set wanted 1
              break
            }
          }
        }
        if {!$wanted} continue
        set clear 1
        foreach tap $taps {
          lassign $tap tap_net tap_layer tx0 ty0 tx1 ty1
          if {$tap_net eq [$net getName] && $tap_layer eq $layer && $x0 < $tx1 + $open && $x1 > $tx0 - $open \
              && $y0 < $ty1 + $open && $y1 > $ty0 - $open} {
            set clear 0
          }
        }
        if {!$clear} continue
        odb::dbObstruction_create $block [$box getTechLayer] $x0 $y0 $x1 $y1
        incr made
      }
    }
  }
  utl::info FLW 151 "$made routing obstructions beside the wires of [llength $protected] held protected nets"
  return $made
}

# Cuts a gap round a branch's tap out of the held wiring of the tapped net, so that the branch's pin
# there and the held wiring stand apart by the gap while the session lasts; the held net keeps its
# whole wire in the database that the routes are spliced into.
proc cut_tap {net layer x0 y0 x1 y1 gap} {
  set gx0 [expr {$x0 - $gap}]
  set gy0 [expr {$y0 - $gap}]
  set gx1 [expr {$x1 + $gap}]
  set gy1 [expr {$y1 + $gap}]
  set cut 0
  foreach swire [$net getSWires] {
    set pieces {}
    set gone {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box xMin] < $gx1 && [$box xMax] > $gx0 && [$box yMin] < $gy1 && [$box yMax] > $gy0} {
          utl::error FLW 152 "[$net getName]: a via of the held wire lies in the gap of its branch's tap"
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne $layer} continue
      set bx0 [$box xMin]
      set by0 [$box yMin]
      set bx1 [$box xMax]
      set by1 [$box yMax]
      if {!($bx0 < $gx1 && $bx1 > $gx0 && $by0 < $gy1 && $by1 > $gy0)} continue
      lappend gone $box
      if {$bx0 < $gx0} { lappend pieces [list $bx0 $by0 $gx0 $by1] }
      if {$bx1 > $gx1} { lappend pieces [list $gx1 $by0 $bx1 $by1] }
      set mx0 [expr {max($bx0, $gx0)}]
      set mx1 [expr {min($bx1, $gx1)}]
      if {$by0 < $gy0} { lappend pieces [list $mx0 $by0 $mx1 $gy0] }
      if {$by1 > $gy1} { lappend pieces [list $mx0 $gy1 $mx1 $by1] }
    }
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    foreach box $gone {
      odb::dbSBox_destroy $box
      incr cut
    }
    foreach piece $pieces {
      odb::dbSBox_create $swire $tech_layer {*}$piece NONE
    }
  }
  if {$cut == 0} {
    utl::error FLW 153 "[$net getName]: no held wiring on $layer at its branch's tap"
  }
}

# New cells clear of the protected and the scan_en wires: where a cell's metal on M1 or M2 comes within
# the layer's spacing of such a wire, the wire's box, grown by that spacing, becomes a placement blockage
# and the cells that are not held are legalized again, in up to five rounds. The blockages go afterwards.
proc clear_protected_wires {cells} {
  global detail_place_args
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set protected [concat [dict values [protected_nets]] [dict values [enable_nets]]]
  set blockages {}
  for {set round 1} {$round <= 5} {incr round} {
    set conflicts [metal_conflicts $protected $cells]
    if {![llength $conflicts]} break
    foreach conflict $conflicts {
      lassign $conflict net layer x0 y0 x1 y1 cell
      set space [[$tech findLayer $layer] getSpacing]
      lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $space}] [expr {$y0 - $space}] \
        [expr {$x1 + $space}] [expr {$y1 + $space}]]
    }
    utl::info FLW 127 "round $round: [llength $conflicts] places where a new cell's metal meets a protected wire\
      ([join [lsort -unique [lmap conflict $conflicts {lindex $conflict 6}]] { }])"
    detailed_placement {*}$detail_place_args
  }
  set conflicts [metal_conflicts $protected $cells]
  if {[llength $conflicts]} {
    utl::warn FLW 128 "[llength $conflicts] places where a new cell's metal meets a protected wire remain; those nets are routed again"
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
