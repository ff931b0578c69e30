source flow/lib/stage.tcl
set ::clock_tree_built 1
set pass $::env(PASS)
set stage [dict get {clock eco_clock hold eco_hold detour eco} $pass]
open_stage eco_edited_$pass
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/$block/reports

# CUGR's incremental pass crashed after an edit (in CUGR::updateDbCongestion), so the edited design
# gets a fresh global route in a session of its own, and the detailed router keeps the wires of the
# nets that the edits left alone.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
pin_access
global_route -use_cugr -congestion_report_file $reports/${stage}.congestion.rpt

detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/$stage.antenna.rpt
save_stage $stage

# extraction drops the router's patches, so it follows the save
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$block/$stage.spef
read_spef $build/$block/$stage.spef
report_stage $stage
