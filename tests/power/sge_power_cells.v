// Functional models of the two sequential cells, used in place of the kit's UDP models. A flop
// holds its state in q with QN its inverse, so that zero initial values give the netlist and the
// RTL the same register contents, which the tile replay's output check relies on.

`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  reg q;

  always @(posedge CLK)
    q <= SE ? SI : D;

  assign QN = ~q;

endmodule

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
