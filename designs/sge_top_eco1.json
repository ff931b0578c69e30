{
  "top": "sge_top",
  "files": [
    "build/sge_top_eco1/src/rtl/sge_pkg.sv",
    "build/sge_top_eco1/src/rtl/sge_clock_gate.sv",
    "build/sge_top_eco1/src/rtl/sge_sync.sv",
    "build/sge_top_eco1/src/rtl/sge_sram.sv",
    "build/sge_top_eco1/src/rtl/sge_handshake.sv",
    "build/sge_top_eco1/src/rtl/sge_apb.sv",
    "build/sge_top_eco1/src/rtl/sge_core_regs.sv",
    "build/sge_top_eco1/src/rtl/sge_sequencer.sv",
    "build/sge_top_eco1/src/rtl/sge_fill.sv",
    "build/sge_top_eco1/src/rtl/sge_loader.sv",
    "build/sge_top_eco1/src/rtl/sge_input.sv",
    "build/sge_top_eco1/src/rtl/sge_output.sv",
    "build/sge_top_eco1/src/rtl/sge_tile_bank.sv",
    "build/sge_top_eco1/src/rtl/sge_tile.sv",
    "build/sge_top_eco1/src/rtl/sge_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sge_tb",
    "files": [
      "build/sge_top_eco1/src/tb/sge_tb_pkg.sv",
      "build/sge_top_eco1/src/tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=four_tiles",
      "+test=faults",
      "+test=sets",
      "+test=fill_load",
      "+test=apb",
      "+test=resets",
      "+test=apb +period_ns=9.7",
      "+test=faults +seed=2",
      "+test=first_fault",
      "+test=first_fault_random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/sge_top_eco1/src/model/sge_model.py",
  "macros": [
    "fakeram_256x64",
    "sge_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sge_top/setup.tcl",
    "sdc": [
      "constraints/sge_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": 384
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
