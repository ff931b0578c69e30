source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage eco1_access
set db_block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/$block/reports

source flow/sge_top_eco1/hold.tcl
source flow/sge_top_eco1/protect.tcl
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

# Each branch's tap, apart from its net's held wiring by twice the layer's pitch (access.tcl). At twice the
# spacing, the tap's ends and the held wire's met the end-of-line keep-out (48 nm on M5) in the session only.
set taps {}
set file [open $reports/eco1_branches.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  lassign [split $line "\t"] branch name layer x0 y0 x1 y1
  set gap [expr {2 * [[[[ord::get_db] getTech] findLayer $layer] getPitch]}]
  cut_tap [$db_block findNet $name] $layer $x0 $y0 $x1 $y1 $gap
  lappend taps [list $name $layer $x0 $y0 $x1 $y1]
}
close $file
utl::info FLW 149 "[llength $taps] branch taps cut out of their nets' held wiring"

# a free track beside the held wires of the protected nets, near the nets to route
set protected {}
set file [open $reports/eco1_protected.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name ne ""} {
    lappend protected [$db_block findNet $name]
  }
}
close $file
set routed {}
foreach net [$db_block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend routed $net
  }
}
guard_nets $protected $routed $taps

# the frozen guides would send the detailed router to the held nets too
foreach net [$db_block getNets] {
  $net clearGuides
}
# The top's own router and layer adjustments (flow/sge_top/grt.tcl). FastRoute with no adjustment laid
# a long net of the ECO almost wholly on M2 and M3 (a scan_en net of 137 um of M2 and 86 um of M3 guides,
# 4 um of M4), where the top had it on M3 to M6.
source flow/sge_top_eco1/grt.tcl
eco_global_route $reports/eco1_route.congestion.rpt
set_route_threads
detailed_route -output_drc $reports/eco1_route.drc.rpt -droute_end_iter 64 -no_pin_access -verbose 1
write_db $build/$block/eco1_routed.odb
