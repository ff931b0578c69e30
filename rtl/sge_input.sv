module sge_input
  import sge_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              accept,
  input  logic [SLICE_W-1:0]                act_data,
  input  logic                              bank,
  input  logic [TILES-1:0]                  tile_en,
  output logic                              a0_valid,
  output logic                              a1_valid,
  output logic [TILES-1:0]                  tile_valid,
  output logic [TILE_ROWS-1:0]              row_bank,
  output logic [TILE_ROWS-1:0][SLICE_W-1:0] row_data
);

  logic               a0_clk;
  logic               a0_bank;
  logic [SLICE_W-1:0] a0_data;

  // a0
  sge_clock_gate u_gate_a0 (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (a0_clk)
  );

  always_ff @(posedge a0_clk) begin
    a0_data <= act_data;
    a0_bank <= bank;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a0_valid <= 1'b0;
      a1_valid <= 1'b0;
      tile_valid <= '0;
    end else begin
      a0_valid <= accept;
      a1_valid <= a0_valid;
      tile_valid <= {TILES{a0_valid}} & tile_en;
    end
  end

  // a1, one copy for each tile row
  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    logic               row_clk;
    logic               data_bank;
    logic [SLICE_W-1:0] data;

    sge_clock_gate u_gate (
      .clk        (clk),
      .enable     (a0_valid & |tile_en[r*TILE_COLS +: TILE_COLS]),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      data <= a0_data;
      data_bank <= a0_bank;
    end

    assign row_data[r] = data;
    assign row_bank[r] = data_bank;
  end

endmodule
