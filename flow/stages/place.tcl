source flow/lib/stage.tcl
source flow/lib/pins.tcl
open_stage floorplan
if {![info exists detail_place_args]} {
  set detail_place_args {}
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# ports
remove_buffers
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
split_port_ties
move_port_cells
estimate_parasitics -placement

# repair
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$detail_place_args
fix_port_cells

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
# a resized port cell must be legalized with its padding, so the port cells are unfixed around it
move_port_cells
detailed_placement {*}$detail_place_args
fix_port_cells
optimize_mirroring
check_placement

estimate_parasitics -placement
save_stage place
report_stage place
