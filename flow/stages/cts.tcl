source flow/lib/stage.tcl
source flow/lib/pins.tcl
open_stage scan
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

source flow/$block/clock.tcl
set_placement_padding -global -left 1 -right 1
move_port_cells 1
detailed_placement
fix_port_cells 1
report_cts

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_skew
report_stage cts.unrepaired

# repair
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 8
move_port_cells 1
detailed_placement
fix_port_cells 1
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
# hold repair puts its buffers between some ports and their cells, and those go to the pins too
move_port_cells 1
detailed_placement
fix_port_cells 1
check_placement

estimate_parasitics -placement
save_stage cts
report_stage cts
