source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage route
read_spef $build/$block/route.spef
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/$block/reports
report_stage eco.before

# Only new and resized cells may move, so the placed cells are locked while the edits are legalized.
set db_block [ord::get_db_block]
set placed {}
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set connections {}
foreach net [$db_block getNets] {
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# hold at the fast corner
# The margin covers the difference between the flow's two-corner session and sign-off, which times
# the fast corner alone.
repair_timing -hold -hold_margin 6
repair_timing -setup -setup_margin 3

detailed_placement {*}$detail_place_args
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement

# the router keeps old wires on a net whose pins changed, so those nets are routed again from scratch
set changed 0
foreach net [$db_block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $connections $name]
      || [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]])} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
utl::info FLW 7 "$changed nets routed again"
save_stage eco_edited
