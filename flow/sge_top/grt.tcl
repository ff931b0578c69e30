source flow/lib/stage.tcl
source flow/lib/pins.tcl
set ::clock_tree_built 1
open_stage cts
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/$block/reports

# layer adjustment
# The tiles block M2 to M5, so every wire across a tile row runs on M6 and turns on M7 in the
# channels. The router's derate is kept for the strips, where cells crowd the pins, and left off M6
# and M7, whose tracks the supply stacks already take out of the count.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# slew and capacitance
# repair_design rebuilds each net's tree from the global routes, and on CUGR's routes it stops with
# RSZ-0074 (a route that reaches fewer pins than the net has), so slew and capacitance are repaired on
# the placement estimate ahead of routing. Both modes hold scan_en constant, and repair_design leaves
# a constant net alone, so the case is lifted while the enable's tree is repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
move_port_cells 1
detailed_placement {*}$detail_place_args
fix_port_cells 1
check_placement

# global route
# The tiles block M2 to M5, so every wire across a tile row runs on M6 and turns on M7 in the
# channels. FastRoute, the default router, counts about 5 of the 9 M6 tracks in each 0.57 um cell of
# its grid as free even where only short supply-stack pads stand, and its congestion loop then ran for
# over 20 minutes without removing the overflow over the third tile column, where M6 carries about 520
# nets of 1,383 tracks. The CUGR router models the pads by their size and routes the same netlist with
# no overflow, so every routing pass here uses it, and the passes after repair route the whole design
# again instead of running incrementally.
pin_access
global_route -use_cugr -allow_congestion -congestion_report_file $reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt.unrepaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt.unrepaired.electrical.rpt

# setup and hold
# These are repaired on the global-route parasitics, which show the routed lengths of the clock tree's
# nets in the west strip. Incremental routing after edits made on another estimate crashed the
# hold repair (in GlobalRouter::addDirtyNet), and a second CUGR pass in the same session adds its
# demand to the first's (19,657 overflow), so the repaired design is routed again in a session of its
# own (flow/sge_top/grt_route.tcl).
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
move_port_cells 1
detailed_placement {*}$detail_place_args
fix_port_cells 1
check_placement
save_stage grt_repaired
