`verilator_config

// The power analysis needs the pins of the top netlist's cells only. The tile RTL stays out of the
// trace, which shortens the C++ build several times over. The patterns name the tile instances
// exactly, because the top's tile clock buffers (u_tile_0_clock) share their prefix.
tracing_off -scope "sge_tb.dut.u_tile_?"
tracing_off -scope "sge_tb.dut.u_tile_??"
