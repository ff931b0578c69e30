set design sge_top
set design_files {
  rtl/sge_pkg.sv rtl/sge_clock_gate.sv rtl/sge_sync.sv rtl/sge_sram.sv rtl/sge_handshake.sv rtl/sge_apb.sv
  rtl/sge_core_regs.sv rtl/sge_sequencer.sv rtl/sge_fill.sv rtl/sge_loader.sv rtl/sge_input.sv rtl/sge_output.sv
  rtl/sge_top.sv
}

# libraries
set vts {L SL}
set synth_vts {L}
# the routed tile's views, copied by flow/sge_top.mk
set views [file join [expr {[info exists build] ? $build : "build"}] sge_top views]
set macro_gds [file join [expr {[info exists build] ? $build : "build"}] sge_tile final.gds]
set fakeram $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $views/sge_tile.lef]
set macro_libs(slow) [list $fakeram $views/sge_tile_slow.lib]
set macro_libs(typical) [list $fakeram $views/sge_tile_typical.lib]
set macro_libs(fast) [list $fakeram $views/sge_tile_fast.lib]

# synthesis
set blackboxes {}

# constraints
set sdc_func constraints/sge_top.func.sdc
set sdc_shift constraints/sge_top.shift.sdc

# layout
set min_layer M2
set max_layer M7
# The router keeps clock nets between buffers on M4 to M7, but leaf nets and the stacks down to the
# pins use M2 and M3. Wires of the tree are estimated at M4 resistance, not at M7's, which read the
# tree's long nets in the west strip with a third of their routed resistance.
set clock_rc_layer M4
set place_density 0.62
# repair buffers land on a net's straight line, often over a 76 um tile, so legalization must be
# allowed to move them to the nearest channel
set detail_place_args {-max_displacement {1600 400}}
