# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk pclk}]

# functional mode: the scan muxes and the test enables of the clock gates are off
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# fakeram_256x64 has a typical view only, so its own delays get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# electrical
# The session that writes the views sets writing_views and leaves every input undriven, because
# write_timing_model adds the clock ports' drivers to every arc and the views are tabulated against
# the slews the parent gives the pins.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The views session measures every port from its clock's own edge, so it leaves the port budgets out.
if {![info exists ::writing_views]} {
  # core_clk ports
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival core_clk]

  set activations [get_ports {act_valid act_data[*]}]
  set_input_delay {*}$outside -max 400 $activations
  set_input_delay {*}$outside -min 0 $activations
  set_output_delay {*}$outside -max 400 [get_ports act_ready]
  set_output_delay {*}$outside -min 0 [get_ports act_ready]

  set fill [get_ports {wfill_valid wfill_data[*]}]
  set_input_delay {*}$outside -max 500 $fill
  set_input_delay {*}$outside -min 0 $fill
  set_output_delay {*}$outside -max 500 [get_ports wfill_ready]
  set_output_delay {*}$outside -min 0 [get_ports wfill_ready]

  set sums [get_ports {psum_valid psum_data[*]}]
  set_output_delay {*}$outside -max 400 $sums
  set_output_delay {*}$outside -min 0 $sums

  set flags [get_ports {fault_flag[*] irq}]
  set_output_delay {*}$outside -max 550 $flags
  set_output_delay {*}$outside -min 0 $flags

  # pclk ports
  set apb_outside [at_mean_arrival pclk]

  set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
  set_input_delay {*}$apb_outside -max 2250 $apb_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_inputs

  set apb_outputs [get_ports {prdata[*] pready pslverr}]
  set_output_delay {*}$apb_outside -max 2250 $apb_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_outputs

  # scan ports
  # Chains 0 to 7 shift on core_clk and chain 8 on pclk. The scan pins get the fill port's 500 ps in both
  # modes.
  set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_input_delay {*}$outside -max 500 $core_scan_in
  set_input_delay {*}$outside -min 0 $core_scan_in
  set_output_delay {*}$outside -max 500 $core_scan_out
  set_output_delay {*}$outside -min 0 $core_scan_out

  set_input_delay {*}$apb_outside -max 500 [get_ports {scan_in[8]}]
  set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
  set_output_delay {*}$apb_outside -max 500 [get_ports {scan_out[8]}]
  set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]
}

# asynchronous resets
set core_reset_sync [get_pins -hierarchical u_core_reset_sync.meta_reg/D]
set pclk_reset_sync [get_pins -hierarchical u_pclk_reset_sync.meta_reg/D]

# Each reset port feeds only the first stage of its own two-flop synchronizer. One core period keeps
# the release on a short wire. A Liberty check has no form for a bound that ignores the clock's
# latency, so the views session leaves both bounds out and times the resets against their clocks, as
# write_timing_model does.
if {![info exists ::writing_views]} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
}
# a reset port has no clock, so there is no hold relation
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# presetn is bounded like core_rst_n, far inside the 5 ns of pclk
if {![info exists ::writing_views]} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn] -to $pclk_reset_sync
}
# a reset port has no clock, so there is no hold relation
set_false_path -hold -from [get_ports presetn] -to $pclk_reset_sync

# clock crossings
set pclk_sources [get_cells -hierarchical {u_apb.* u_handshake.req_reg u_pclk_reset_sync.q_reg}]
set core_sources [get_cells -hierarchical {u_core_regs.response* u_handshake.ack_reg u_core_reset_sync.q_reg}]

# pclk values reach the core through two-flop synchronizers (the handshake request and the pclk reset)
# and as request and configuration data that u_apb holds steady while the toggle handshake runs. One
# core period is less than the two core edges a request needs to leave its synchronizer, so held data
# has settled before the core samples it.
set_max_delay 1000 -ignore_clock_latency -from $pclk_sources -to [get_clocks core_clk]
# pclk and core_clk are asynchronous, so hold between them has no meaning
set_false_path -hold -from $pclk_sources -to [get_clocks core_clk]

# Core values return through synchronizers (the acknowledge and the core reset) and as the read
# response, which the core holds until the synchronized acknowledge reaches u_apb two pclk edges later.
set_max_delay 1000 -ignore_clock_latency -from $core_sources -to [get_clocks pclk]
# pclk and core_clk are asynchronous, so hold between them has no meaning
set_false_path -hold -from $core_sources -to [get_clocks pclk]
