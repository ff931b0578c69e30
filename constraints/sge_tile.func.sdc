# clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode: the scan muxes and the test enables of the clock gates are off
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical
# The session that writes the views sets writing_views and leaves every input undriven, because
# write_timing_model adds the clock port's driver to every arc and the views are tabulated against
# the slews the top gives the tile's pins.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets
# The top's row registers reach the farthest tile over four buffered hops of M6 (west strip, then three
# tiles and their channels), about 300 ps with skew and derates, and the lanes of the west-most tile
# reach the east strip in about 250 ps, so the top is given 350 ps on each side. The east strip's
# registers need the lanes held for about 30 ps after the edge.
# The views session measures every port from the clock's own edge, so it leaves the budgets out.
if {![info exists ::writing_views]} {
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival core_clk]
  set inputs [get_ports {rst_n act_* load_* scan_in*}]
  set outputs [get_ports {psum_* fault_flag scan_out*}]

  set_input_delay {*}$outside -max 350 $inputs
  set_input_delay {*}$outside -min 0 $inputs

  set_output_delay {*}$outside -max 350 $outputs
  set_output_delay {*}$outside -min -30 $outputs
}
