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
