source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage grt
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/$block/reports

set_route_threads
detailed_route -output_drc $reports/route.drc.rpt -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1

# the kit has no antenna rules, so this is expected to find nothing
check_antennas -report_file $reports/route.antenna.rpt

save_stage route

# extraction drops the router's patches, so it follows the save
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$block/route.spef
read_spef $build/$block/route.spef
report_stage route
