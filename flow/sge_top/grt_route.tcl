source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage grt_repaired
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/$block/reports
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

pin_access
global_route -use_cugr -congestion_report_file $reports/grt.congestion.rpt -verbose

estimate_parasitics -global_routing
save_stage grt
report_stage grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt.electrical.rpt
