// Bound into sge_tb, so that the bench itself writes no file. Verilator ignores $dumpoff, which is
// why the dump runs on to the end of the run and scripts/power_vcd.py cuts it to the window. Two
// levels below the design hold the top netlist's nets and the pins of its cells.

`timescale 1ns/1ps

module sge_power_vcd;

  string file;

  initial begin
    if ($value$plusargs("vcd=%s", file)) begin
      @(sge_tb.window_start_ns);
      $dumpfile(file);
      $dumpvars(2, sge_tb.dut);
      $display("FIGURE dump_start_ns %0.3f", $realtime);
    end
  end

endmodule

bind sge_tb sge_power_vcd u_power_vcd ();
