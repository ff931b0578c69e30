source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage eco1_access
set db_block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/$block/reports

source flow/sge_top_eco1/hold.tcl
set held {}
set file [open $reports/eco1_held.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$db_block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 134 "held net $name has no wire"
  }
  lappend held $net
}
close $file
hold_nets $held $build/$block/eco1_access.def

# the frozen guides would send the detailed router to the held nets too
foreach net [$db_block getNets] {
  $net clearGuides
}
global_route -verbose -congestion_report_file $reports/eco1_route.congestion.rpt
set_route_threads
detailed_route -output_drc $reports/eco1_route.drc.rpt -droute_end_iter 64 -no_pin_access -verbose 1
write_db $build/$block/eco1_routed.odb
