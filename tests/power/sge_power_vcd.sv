// Dumps the bench's design from the start of its measurement window, for the power ratios. It is
// bound into sge_tb, so that the bench itself writes no file. Verilator dumps the whole bench and
// goes on to the end of the run, and scripts/power_vcd.py keeps the design and the window.

`timescale 1ns/1ps

module sge_power_vcd;

  string file;

  initial begin
    if ($value$plusargs("vcd=%s", file)) begin
      @(sge_tb.window_start_ns);
      $dumpfile(file);
      $dumpvars(0, sge_tb.dut);
    end
  end

endmodule

bind sge_tb sge_power_vcd u_power_vcd ();
