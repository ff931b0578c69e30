module sge_tile
  import sge_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_CHAINS-1:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_CHAINS-1:0]    scan_out,
  input  logic                      act_valid,
  input  logic                      act_bank,
  input  logic [SLICE_W-1:0]        act_data,
  input  logic                      load_en,
  input  logic                      load_bank,
  input  logic [1:0]                load_group,
  input  logic [LOAD_W-1:0]         load_data,
  output logic                      psum_valid,
  output logic [TILE_LANE_BITS-1:0] psum_data,
  output logic                      fault_flag
);

  localparam int GROUP_SIZE = ACT_N / GROUPS;
  localparam int PART_SIZE = 4;
  localparam int COLUMN_PARTS = ENTRIES / PART_SIZE;
  localparam int CHECK_PARTS = ACT_N / PART_SIZE;
  localparam int COLUMN_PART_W = PROD_W + $clog2(PART_SIZE);
  localparam int CHECK_PART_W = CSPROD_W + $clog2(PART_SIZE);

  if (COLS < 3 || COLS > 5) begin : g_cols_check
    $error("sge_tile supports COLS from 3 to 5, got %0d", COLS);
  end

  logic [1:0]                                     bank_load;
  logic [1:0][COLS-1:0][ENTRIES-1:0][VAL_W-1:0]   bank_values;
  logic [1:0][COLS-1:0][ENTRIES-1:0][POS_W-1:0]   bank_positions;
  logic [1:0][ACT_N-1:0][CSW_W-1:0]               bank_check_weights;

  logic                                           t0_clk;
  logic                                           t1_clk;
  logic                                           t2_clk;
  logic                                           t3_clk;
  logic                                           t4_clk;
  logic                                           t5_clk;

  logic                                           t0_valid;
  logic                                           t1_valid;
  logic                                           t2_valid;
  logic                                           t3_valid;
  logic                                           t4_valid;
  logic                                           t5_valid;

  logic [GROUPS-1:0][GROUP_SIZE-1:0][ACT_W-1:0]   t0_act;
  logic                                           t0_bank;
  logic [COLS-1:0][ENTRIES-1:0][POS_W-1:0]        t0_positions;
  logic [COLS-1:0][ENTRIES-1:0][ACT_W-1:0]        gathered;

  logic [COLS-1:0][ENTRIES-1:0][ACT_W-1:0]        t1_operand;
  logic [ACT_N-1:0][ACT_W-1:0]                    t1_check_operand;
  logic                                           t1_bank;
  logic [COLS-1:0][ENTRIES-1:0][VAL_W-1:0]        t1_values;
  logic [ACT_N-1:0][CSW_W-1:0]                    t1_check_weights;
  logic [COLS-1:0][ENTRIES-1:0][PROD_W-1:0]       products;
  logic [ACT_N-1:0][CSPROD_W-1:0]                 check_products;

  logic [COLS-1:0][ENTRIES-1:0][PROD_W-1:0]       t2_product;
  logic [ACT_N-1:0][CSPROD_W-1:0]                 t2_check_product;
  logic [COLS-1:0][COLUMN_PARTS-1:0][COLUMN_PART_W-1:0] column_parts;
  logic [CHECK_PARTS-1:0][CHECK_PART_W-1:0]       check_parts;

  logic [COLS-1:0][COLUMN_PARTS-1:0][COLUMN_PART_W-1:0] t3_column_part;
  logic [CHECK_PARTS-1:0][CHECK_PART_W-1:0]       t3_check_part;
  logic [COLS-1:0][COLSUM_W-1:0]                  column_sums;
  logic [CHECKSUM_W-1:0]                          checksum;

  logic [COLS-1:0][COLSUM_W-1:0]                  t4_column_sum;
  logic [CHECKSUM_W-1:0]                          t4_checksum;
  logic [CHECKSUM_W-1:0]                          column_total;

  logic [COLS-1:0][COLSUM_W-1:0]                  t5_lane;
  logic                                           t5_fault;

  // weight banks
  assign bank_load[0] = load_en & ~load_bank;
  assign bank_load[1] = load_en & load_bank;

  sge_tile_bank u_bank_0 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .load_en      (bank_load[0]),
    .load_group   (load_group),
    .load_data    (load_data),
    .values       (bank_values[0]),
    .positions    (bank_positions[0]),
    .check_weights(bank_check_weights[0])
  );

  sge_tile_bank u_bank_1 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .load_en      (bank_load[1]),
    .load_group   (load_group),
    .load_data    (load_data),
    .values       (bank_values[1]),
    .positions    (bank_positions[1]),
    .check_weights(bank_check_weights[1])
  );

  // a bank may be written on the t2 edge of the last slice that reads it, never while a slice
  // of its tag enters t1. a slice of its tag may enter t0 on a write edge only as the first
  // slice of a new set, which follows slices of the other bank, so the t0 tag differs.
  always_ff @(posedge core_clk) begin
    if (rst_n && load_en) begin
      bank_reuse: assert (!(t0_valid && t0_bank == load_bank)
                          && !(act_valid && act_bank == load_bank && t0_bank == load_bank));
    end
  end

  // valid pipeline
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      t0_valid <= 1'b0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      t4_valid <= 1'b0;
      t5_valid <= 1'b0;
    end else begin
      t0_valid <= act_valid;
      t1_valid <= t0_valid;
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
      t4_valid <= t3_valid;
      t5_valid <= t4_valid;
    end
  end

  // stage clock gates
  sge_clock_gate u_gate_t0 (
    .clk        (core_clk),
    .enable     (act_valid),
    .test_enable(scan_en),
    .gated_clk  (t0_clk)
  );

  sge_clock_gate u_gate_t1 (
    .clk        (core_clk),
    .enable     (t0_valid),
    .test_enable(scan_en),
    .gated_clk  (t1_clk)
  );

  sge_clock_gate u_gate_t2 (
    .clk        (core_clk),
    .enable     (t1_valid),
    .test_enable(scan_en),
    .gated_clk  (t2_clk)
  );

  sge_clock_gate u_gate_t3 (
    .clk        (core_clk),
    .enable     (t2_valid),
    .test_enable(scan_en),
    .gated_clk  (t3_clk)
  );

  sge_clock_gate u_gate_t4 (
    .clk        (core_clk),
    .enable     (t3_valid),
    .test_enable(scan_en),
    .gated_clk  (t4_clk)
  );

  sge_clock_gate u_gate_t5 (
    .clk        (core_clk),
    .enable     (t4_valid),
    .test_enable(scan_en),
    .gated_clk  (t5_clk)
  );

  // t0 slice and bank tag
  always_ff @(posedge t0_clk) begin
    t0_act <= act_data;
    t0_bank <= act_bank;
  end

  // gather
  assign t0_positions = bank_positions[t0_bank];

  for (genvar c = 0; c < COLS; c++) begin : g_gather
    for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
      assign gathered[c][j] = t0_act[j/2][t0_positions[c][j]];
    end
  end

  // t1 gathered and checksum operands
  always_ff @(posedge t1_clk) begin
    t1_operand <= gathered;
    t1_check_operand <= t0_act;
    t1_bank <= t0_bank;
  end

  // multipliers
  assign t1_values = bank_values[t1_bank];
  assign t1_check_weights = bank_check_weights[t1_bank];

  for (genvar c = 0; c < COLS; c++) begin : g_multiply
    for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
      assign products[c][j] = PROD_W'($signed(t1_operand[c][j])) * PROD_W'($signed(t1_values[c][j]));
    end
  end

  always_comb begin
    for (int i = 0; i < ACT_N; i++) begin
      check_products[i] = CSPROD_W'($signed(t1_check_operand[i])) * CSPROD_W'($signed(t1_check_weights[i]));
    end
  end

  // t2 products
  always_ff @(posedge t2_clk) begin
    t2_product <= products;
    t2_check_product <= check_products;
  end

  // first reduction
  for (genvar c = 0; c < COLS; c++) begin : g_reduce
    for (genvar h = 0; h < COLUMN_PARTS; h++) begin : g_part
      always_comb begin
        column_parts[c][h] = '0;
        for (int q = 0; q < PART_SIZE; q++) begin
          column_parts[c][h] += COLUMN_PART_W'($signed(t2_product[c][PART_SIZE*h+q]));
        end
      end
    end
  end

  always_comb begin
    for (int h = 0; h < CHECK_PARTS; h++) begin
      check_parts[h] = '0;
      for (int q = 0; q < PART_SIZE; q++) begin
        check_parts[h] += CHECK_PART_W'($signed(t2_check_product[PART_SIZE*h+q]));
      end
    end
  end

  // t3 partial sums
  always_ff @(posedge t3_clk) begin
    t3_column_part <= column_parts;
    t3_check_part <= check_parts;
  end

  // column sums and checksum
  for (genvar c = 0; c < COLS; c++) begin : g_sum
    always_comb begin
      column_sums[c] = '0;
      for (int h = 0; h < COLUMN_PARTS; h++) begin
        column_sums[c] += COLSUM_W'($signed(t3_column_part[c][h]));
      end
    end
  end

  always_comb begin
    checksum = '0;
    for (int h = 0; h < CHECK_PARTS; h++) begin
      checksum += CHECKSUM_W'($signed(t3_check_part[h]));
    end
  end

  // t4 column sums and checksum
  always_ff @(posedge t4_clk) begin
    t4_column_sum <= column_sums;
    t4_checksum <= checksum;
  end

  // checksum compare
  always_comb begin
    column_total = '0;
    for (int c = 0; c < COLS; c++) begin
      column_total += CHECKSUM_W'($signed(t4_column_sum[c]));
    end
  end

  // t5 lanes
  always_ff @(posedge t5_clk) begin
    t5_lane <= t4_column_sum;
  end

  // the flag is ungated and reset, so a tile that sees no valid slice shows zero
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      t5_fault <= 1'b0;
    end else begin
      t5_fault <= t4_valid & (column_total != t4_checksum);
    end
  end

  // outputs
  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      psum_data[c*PSUM_W +: PSUM_W] = PSUM_W'($signed(t5_lane[c]));
    end
  end

  assign psum_valid = t5_valid;
  assign fault_flag = t5_fault;

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
