source flow/lib/stage.tcl
source flow/lib/pins.tcl
set ::clock_tree_built 1
open_stage cts
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set reports $build/$block/reports

# global route
pin_access
global_route -congestion_report_file $reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt.unrepaired

# repair with global-route parasitics
# Both modes hold scan_en constant, and repair_design leaves a constant net alone, so the case is
# lifted while the enable's tree is repaired. Its slews came out 10 % higher once extracted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
move_port_cells 1
detailed_placement
fix_port_cells 1
global_route -end_incremental -congestion_report_file $reports/grt.congestion.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
move_port_cells 1
detailed_placement
fix_port_cells 1
global_route -end_incremental -congestion_report_file $reports/grt.congestion.rpt
check_placement

estimate_parasitics -global_routing
save_stage grt
report_stage grt
