set design sge_tile
set design_files {rtl/sge_pkg.sv rtl/sge_clock_gate.sv rtl/sge_tile_bank.sv rtl/sge_tile.sv}

# libraries
set vts {L SL}
set synth_vts {L}
set macro_lefs {}
set macro_libs(slow) {}
set macro_libs(typical) {}
set macro_libs(fast) {}

# synthesis
set blackboxes {}

# constraints
set sdc_func constraints/sge_tile.func.sdc
set sdc_shift constraints/sge_tile.shift.sdc

# layout
set min_layer M2
set max_layer M5
set place_density 0.70
