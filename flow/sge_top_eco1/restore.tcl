source flow/lib/stage.tcl
set ::clock_tree_built 1
read_libraries
read_db $build/$block/eco1_mended.odb
read_constraints $sdc_func
set_parasitics
set db_block [ord::get_db_block]
set reports $build/$block/reports

# global connections do not travel in DEF, so the spliced design gets the top's own again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_antennas -report_file $reports/eco1_route.antenna.rpt
save_stage eco1_route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$block/eco1_route.spef
read_spef $build/$block/eco1_route.spef
report_stage eco1_route
