// the synthesized netlists hold the plain flop, which the kit models only with UDPs; the scan flop
// and the clock gate come from tests/power/sge_power_cells.v

`timescale 1ns/1ps

module DFFHQNx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  CLK
);

  reg q;

  always @(posedge CLK)
    q <= D;

  assign QN = ~q;

endmodule
