source flow/lib/stage.tcl
source flow/lib/pins.tcl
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
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set connections {}
foreach net [$db_block getNets] {
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

global_route -start_incremental
source flow/$block/eco.tcl
# cells that the ECO puts on a port's net go to the pin, and the port cells are fixed again after
move_port_cells 1 1
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
fix_port_cells 1
check_placement

# Every signal net is routed again from its guides. With the wires of unchanged nets kept, the router
# was left with 61 spacing faults on the clock nets' non-default rule, which it could not clear in
# 64 iterations, once the port cells stood at the pins.
set changed 0
set routed 0
foreach net [$db_block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    incr changed
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
utl::info FLW 7 "$changed nets changed, $routed nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

# A pin can lose its access point to a new cell beside it (DRT-1231), on a net that the ECO left alone.
# That net's wires are then taken out and the route runs again, up to three more times.
set_route_threads
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt > 3 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name pin_name]} {
    error $message
  }
  set inst [$db_block findInst $inst_name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $inst_name/$pin_name, which has no access point"
  }
  set net [$iterm getNet]
  utl::info FLW 54 "no access point on $inst_name/$pin_name: [$net getName] is routed again"
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
}
check_antennas -report_file $reports/eco.antenna.rpt

save_stage eco

# extraction drops the router's patches, so it follows the save
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$block/eco.spef
read_spef $build/$block/eco.spef
report_stage eco
