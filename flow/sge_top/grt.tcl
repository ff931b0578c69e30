source flow/lib/stage.tcl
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

# repair with global-route parasitics
# Both modes hold scan_en constant, and repair_design leaves a constant net alone, so the case is
# lifted while the enable's tree is repaired.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement {*}$detail_place_args
global_route -use_cugr -allow_congestion -congestion_report_file $reports/grt.congestion.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement {*}$detail_place_args
check_placement
global_route -use_cugr -congestion_report_file $reports/grt.congestion.rpt

estimate_parasitics -global_routing
save_stage grt
report_stage grt
