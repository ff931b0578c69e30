module sge_tile_bank
  import sge_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   load_en,
  input  logic [1:0]                             load_group,
  input  logic [LOAD_W-1:0]                      load_data,
  output logic [COLS-1:0][ENTRIES-1:0][VAL_W-1:0] values,
  output logic [COLS-1:0][ENTRIES-1:0][POS_W-1:0] positions,
  output logic [ACT_N-1:0][CSW_W-1:0]            check_weights
);

  localparam logic [1:0] GROUP_LOW = 2'd0;
  localparam logic [1:0] GROUP_HIGH = 2'd1;
  localparam logic [1:0] GROUP_CHECK = 2'd2;
  localparam int COLUMN_BITS = ENTRIES * VAL_W;
  localparam int POS_OFFSET = 2 * SRAM_W;

  logic                                     low_enable;
  logic                                     high_enable;
  logic                                     check_enable;
  logic                                     low_clk;
  logic                                     high_clk;
  logic                                     check_clk;
  logic [1:0][ENTRIES-1:0][VAL_W-1:0]       low_values;
  logic [COLS-3:0][ENTRIES-1:0][VAL_W-1:0]  high_values;

  // one gate per load group
  assign low_enable = load_en & (load_group == GROUP_LOW);
  assign high_enable = load_en & (load_group == GROUP_HIGH);
  assign check_enable = load_en & (load_group == GROUP_CHECK);

  sge_clock_gate u_gate_low (
    .clk        (clk),
    .enable     (low_enable),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  sge_clock_gate u_gate_high (
    .clk        (clk),
    .enable     (high_enable),
    .test_enable(scan_en),
    .gated_clk  (high_clk)
  );

  sge_clock_gate u_gate_check (
    .clk        (clk),
    .enable     (check_enable),
    .test_enable(scan_en),
    .gated_clk  (check_clk)
  );

  // values of columns 0 and 1 with all positions
  always_ff @(posedge low_clk) begin
    low_values <= load_data[2*COLUMN_BITS-1:0];
    positions <= load_data[POS_OFFSET +: COLS*ENTRIES*POS_W];
  end

  // values of the other columns
  always_ff @(posedge high_clk) begin
    high_values <= load_data[GROUP1_W-1:0];
  end

  // checksum weights
  always_ff @(posedge check_clk) begin
    check_weights <= load_data[ACT_N*CSW_W-1:0];
  end

  assign values = {high_values, low_values};

endmodule
