{
  "top": "sge_tile",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_clock_gate.sv",
    "rtl/sge_tile_bank.sv",
    "rtl/sge_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sge_tb",
    "files": [
      "rtl/sge_sync.sv",
      "rtl/sge_sram.sv",
      "rtl/sge_handshake.sv",
      "rtl/sge_apb.sv",
      "rtl/sge_core_regs.sv",
      "rtl/sge_sequencer.sv",
      "rtl/sge_fill.sv",
      "rtl/sge_loader.sv",
      "rtl/sge_input.sv",
      "rtl/sge_output.sv",
      "rtl/sge_top.sv",
      "tb/sge_tb_pkg.sv",
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
    "plusargs": ["+test=workload", "+test=faults"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sge_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/sge_tile/setup.tcl", "sdc": ["constraints/sge_tile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
