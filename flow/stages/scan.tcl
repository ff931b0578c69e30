source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
open_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# chains
stitch_scan_chains BUFx2_ASAP7_75t_L $build/$block/reports/scan.chains.rpt

# scan enable tree
# The modes hold scan_en constant, and repair_design leaves a constant net alone, so the case is
# lifted here to let it split the enable's fanout of every flop and gate.
unset_case_analysis [get_ports scan_en]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net scan_en -buffer_name scan_en_buffer -net_name scan_enable
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
# the scan ports' buffers and the enable's first buffer join the other port cells at their pins
move_port_cells

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement
fix_port_cells

estimate_parasitics -placement
save_stage scan
report_stage scan
