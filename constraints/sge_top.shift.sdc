# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk pclk}]

# shift mode: every flop takes its scan input and the clock gates are open
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# fakeram_256x64 has a typical view only, so its own delays get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# In shift mode the tester drives and samples every pin at 100 MHz, and each pin gets 500 ps on its side
# of the boundary. Chains 0 to 7 shift on core_clk and chain 8 on pclk.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

set core_inputs [get_ports {act_valid act_data[*] wfill_valid wfill_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {act_ready wfill_ready psum_valid psum_data[*] fault_flag[*] irq scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set pclk_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[8]}]
set pclk_outputs [get_ports {prdata[*] pready pslverr scan_out[8]}]
set_input_delay {*}$apb_outside -max 500 $pclk_inputs
set_input_delay {*}$apb_outside -min 0 $pclk_inputs
set_output_delay {*}$apb_outside -max 500 $pclk_outputs
set_output_delay {*}$apb_outside -min 0 $pclk_outputs

# asynchronous resets
set core_reset_sync [get_pins -hierarchical u_core_reset_sync.meta_reg/D]
set pclk_reset_sync [get_pins -hierarchical u_pclk_reset_sync.meta_reg/D]

# Each reset port feeds only the first stage of its own two-flop synchronizer. The functional bound of
# 1 ns is kept, since the wires are the same in both modes.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
# a reset port has no clock, so there is no hold relation
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# presetn is bounded like core_rst_n
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn] -to $pclk_reset_sync
# a reset port has no clock, so there is no hold relation
set_false_path -hold -from [get_ports presetn] -to $pclk_reset_sync

# clock crossings
set pclk_sources [get_cells -hierarchical {u_apb.* u_handshake.req_reg u_pclk_reset_sync.q_reg}]
set core_sources [get_cells -hierarchical {u_core_regs.response* u_handshake.ack_reg u_core_reset_sync.q_reg}]

# pclk values reach the core through two-flop synchronizers and as data that u_apb holds steady while
# the toggle handshake runs. The functional bound of one core period (1 ns) is kept in shift mode.
set_max_delay 1000 -ignore_clock_latency -from $pclk_sources -to [get_clocks core_clk]
# pclk and core_clk are asynchronous, so hold between them has no meaning
set_false_path -hold -from $pclk_sources -to [get_clocks core_clk]

# core values return the same way, with the same bound
set_max_delay 1000 -ignore_clock_latency -from $core_sources -to [get_clocks pclk]
# pclk and core_clk are asynchronous, so hold between them has no meaning
set_false_path -hold -from $core_sources -to [get_clocks pclk]
