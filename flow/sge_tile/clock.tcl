# stage clock gates
# The placer leaves each gate near its enable logic, up to 70 um from the registers that it clocks.
# Each gate is moved to the middle of its registers so that the gated branches start level.
set db_block [ord::get_db_block]
foreach gate [get_cells -hierarchical *u_icg] {
  set inst [$db_block findInst [get_full_name $gate]]
  set sinks [[[$inst findITerm GCLK] getNet] getITerms]
  set x 0
  set y 0
  set count 0
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
      incr count
    }
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# tree
# Sign-off allows 60 ps of slew at a clock pin at TT, and the tree is built for 50 ps at SS.
configure_cts_characterization -max_slew 50
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# The tree builder leaves its root buffer among the registers, so the clock port drove a wire across
# half the tile. The root goes to the port's pin with the other port cells.
move_port_cells 1
