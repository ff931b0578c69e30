module sge_output
  import sge_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                start,
  input  logic                                a1_valid,
  input  logic [TILES-1:0]                    tile_valid,
  input  logic [TILES-1:0][TILE_LANE_BITS-1:0] tile_data,
  input  logic [TILES-1:0]                    tile_fault,
  output logic                                busy,
  output logic                                psum_valid,
  output logic [LANE_BITS-1:0]                psum_data,
  output logic [TILES-1:0]                    fault_flag
);

  localparam int LINE = DEPTH_OUT - 1;

  logic [LINE-1:0] valid_line;
  logic            clear;

  // valid delay line from t0 to a2
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[LINE-2:0], a1_valid};
    end
  end

  assign psum_valid = valid_line[LINE-1];
  assign busy = |valid_line;

  // lanes are zeroed on the first edge after the core reset and on the edge after every run
  // start, so a tile that is not enabled shows zero instead of an earlier run's sums. the clear
  // is registered because the start decision sits in the west strip and the lanes in the east.
  always_ff @(posedge clk) begin
    clear <= reset | start;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic                      lane_clk;
    logic [TILE_LANE_BITS-1:0] lanes;

    sge_clock_gate u_gate (
      .clk        (clk),
      .enable     (tile_valid[t] | clear),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lanes <= tile_data[t] & {TILE_LANE_BITS{~clear}};
    end

    assign psum_data[t*TILE_LANE_BITS +: TILE_LANE_BITS] = lanes;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_flag <= '0;
    end else begin
      fault_flag <= tile_fault;
    end
  end

endmodule
