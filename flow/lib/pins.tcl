# track positions across the die for a horizontal layer, away from the supply rails on row edges
proc pin_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set row_height [ord::microns_to_dbu 0.27]
  set clearance [ord::microns_to_dbu 0.07]
  set tracks {}
  foreach y [[$block findTrackGrid $layer] getGridY] {
    set offset [expr {$y % $row_height}]
    if {$offset >= $clearance && $row_height - $offset >= $clearance} {
      lappend tracks $y
    }
  }
  return [lsort -integer -unique $tracks]
}

proc nearest_track {tracks target} {
  set best [lindex $tracks 0]
  foreach y $tracks {
    if {abs($y - $target) < abs($best - $target)} {
      set best $y
    }
  }
  return $best
}

# spreads the pins evenly along the west or east edge in the order given, alternating layers
proc place_edge_pins {side names layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
  set step [expr {double([$die dy]) / [llength $names]}]
  foreach layer $layers {
    set tracks($layer) [pin_tracks $layer]
    set width($layer) [[[$block getTech] findLayer $layer] getWidth]
  }
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set y [nearest_track $tracks($layer) [expr {[$die yMin] + ($i + 0.5) * $step}]]
    place_pin -pin_name $name -layer $layer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -pin_size [list 0.2 [ord::dbu_to_microns $width($layer)]] -force_to_die_boundary
    incr i
  }
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# The first cell of each input and the last cell of each output stand at the port's pin, so that no
# wire lies between a port and its cell that the level's Liberty view cannot represent (a port's wire
# is lumped into its pin capacitance there). The cells are moved next to their pins after global
# placement, legalized with the rest, and then fixed (FIRM), so that no later legalization moves them
# away. They are not kept from resizing or buffering: hold repair must be free to put delay between a
# port and its cell, and the floorplan check measures what the last stage leaves. The scan ports, stitched after placement, are treated so in the scan stage,
# and the clock ports' first buffers once the clock tree is built.
proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# {pin cell} pairs: a data port with a single cell on its net, or with clocks set, every cell on a
# clock port's net as well. A data port with several cells, such as the scan enable ahead of its
# buffer, is left alone.
proc port_cells {{clocks 0}} {
  set block [ord::get_db_block]
  set clock_ports [clock_port_names]
  set cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set insts [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[$bterm getName] in $clock_ports} {
      if {$clocks} {
        foreach inst $insts {
          if {![[$inst getMaster] isBlock]} {
            lappend cells [list $bterm $inst]
          }
        }
      }
    } elseif {[llength $insts] == 1 && ![[[lindex $insts 0] getMaster] isBlock]} {
      lappend cells [list $bterm [lindex $insts 0]]
    }
  }
  return $cells
}

# Each port cell more than 2 um from its pin is centred on the pin as far as the core allows, for the
# next detailed placement to legalize; the port cells are unfixed so that a resized one can be legalized
# too. With new_only, used in the ECO stages on a routed database, only cells that the ECO added or
# resized (neither LOCKED nor FIRM) are touched, since the router keeps the wires of every other cell.
proc move_port_cells {{clocks 0} {new_only 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set near [expr {2 * [$block getDbUnitsPerMicron]}]
  set moved 0
  set cells 0
  foreach pair [port_cells $clocks] {
    lassign $pair bterm inst
    if {$new_only && [$inst getPlacementStatus] in {LOCKED FIRM}} {
      continue
    }
    incr cells
    $inst setPlacementStatus PLACED
    set box [$bterm getBBox]
    set inst_box [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - [$inst_box xMax], [$inst_box xMin] - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$inst_box yMax], [$inst_box yMin] - [$box yMax]))}]
    if {$dx + $dy <= $near} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    incr moved
  }
  if {$cells == 0 && !$new_only} {
    utl::error FLW 50 "no port cell to place"
  }
  utl::info FLW 51 "$moved of $cells port cells moved to their pins"
}

proc fix_port_cells {{clocks 0}} {
  set fixed 0
  foreach pair [port_cells $clocks] {
    set inst [lindex $pair 1]
    $inst setPlacementStatus FIRM
    incr fixed
  }
  utl::info FLW 52 "$fixed port cells fixed at their pins"
}

# A tie cell that drives several output ports (the read data bits outside the register fields) cannot
# stand at all of their pins, so each further port gets a tie cell of its own.
proc split_port_ties {} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    if {[llength $bterms] < 2 || [llength $iterms] != 1} {
      continue
    }
    set tie [[lindex $iterms 0] getInst]
    set master [$tie getMaster]
    if {![string match TIE* [$master getName]]} {
      continue
    }
    set output [[lindex $iterms 0] getMTerm]
    foreach bterm [lrange $bterms 1 end] {
      regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
      set new_net [odb::dbNet_create $block "${name}_tie_net"]
      set new_tie [odb::dbInst_create $block $master "${name}_tie"]
      $bterm disconnect
      $bterm connect $new_net
      [$new_tie findITerm [$output getName]] connect $new_net
      incr added
    }
  }
  utl::info FLW 53 "$added tie cells added for ports that shared one"
}
