module sge_sram
  import sge_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce,
  input  logic                   we,
  input  logic [SRAM_ADDR_W-1:0] addr,
  input  logic [SRAM_W-1:0]      wdata,
  output logic [SRAM_W-1:0]      rdata
);

  fakeram_256x64 u_ram (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
