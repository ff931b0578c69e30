module bank_check_enable
  import sge_pkg::*;
#(
  parameter int TILE = 0,
  parameter int BANK = 1,
  parameter int RESET_LENGTH = 1
) (
  input logic                         free_reset,
  input logic                         free_pclk_reset,
  input logic                         free_start_request,
  input logic                         free_stop_request,
  input logic [TILES-1:0]             free_tile_en,
  input logic [SET_W-1:0]             free_set_first,
  input logic [SET_W-1:0]             free_set_last,
  input logic [15:0]                  free_rows,
  input logic                         free_output_busy,
  input logic                         free_act_valid,
  input logic [SLICE_W-1:0]           free_act_data,
  input logic                         free_fill_pending,
  input logic                         free_fill_write,
  input logic [FILL_PTR_W-1:0]        free_fill_ptr,
  input logic [SRAMS-1:0][SRAM_W-1:0] free_sram_rdata
);

  localparam int ROW = TILE / TILE_COLS;
  localparam int COLUMN_W = $clog2(TILE_COLS);
  localparam int QUAD_W = SRAM_ADDR_W - COLUMN_W;

  logic                         clk;
  logic                         reset_early = 1'b1;
  logic                         core_reset = 1'b1;
  logic                         pclk_reset;
  logic                         start_request;
  logic                         stop_request;
  logic [TILES-1:0]             config_tile_en;
  logic [SET_W-1:0]             config_set_first;
  logic [SET_W-1:0]             config_set_last;
  logic [15:0]                  config_rows;
  logic                         output_busy;
  logic                         act_valid;
  logic [SLICE_W-1:0]           act_data;
  logic                         fill_pending;
  logic                         fill_write;
  logic [FILL_PTR_W-1:0]        fill_ptr;
  logic [SRAMS-1:0][SRAM_W-1:0] sram_rdata;

  logic                              start;
  logic                              start_wait;
  logic                              act_ready;
  logic                              accept;
  logic                              launch;
  logic                              running;
  logic                              loading;
  logic [SET_W-1:0]                  set;
  logic                              bank;
  logic [TILES-1:0]                  tile_en;
  logic [1:0]                        load_phase;
  logic [COLUMN_W-1:0]               load_column;
  logic [QUAD_W-1:0]                 load_quad;
  logic                              load_bank;
  logic [SRAMS-1:0]                  sram_ce;
  logic                              sram_we;
  logic [SRAMS-1:0][SRAM_ADDR_W-1:0] sram_addr;
  logic [TILES-1:0]                  load_en;
  logic [TILE_ROWS-1:0]              load_row_bank;
  logic [TILE_ROWS-1:0][1:0]         load_row_group;
  logic [TILE_ROWS-1:0][LOAD_W-1:0]  load_row_data;
  logic                              a0_valid;
  logic                              a1_valid;
  logic [TILES-1:0]                  act_tile_valid;
  logic [TILE_ROWS-1:0]              act_row_bank;
  logic [TILE_ROWS-1:0][SLICE_W-1:0] act_row_data;
  logic                              psum_valid;
  logic [TILE_LANE_BITS-1:0]         psum_data;
  logic                              fault_flag;
  logic [TILE_CHAINS-1:0]            scan_out;

  logic [COLS-1:0][ENTRIES-1:0][VAL_W-1:0] mutant_values;
  logic [COLS-1:0][ENTRIES-1:0][POS_W-1:0] mutant_positions;
  logic [ACT_N-1:0][CSW_W-1:0]            mutant_check_weights;

  formal_clock u_clock (
    .clk(clk)
  );

  // free inputs change only after a rising edge, as the outputs of the top's flops do
  always_ff @(posedge clk) begin
    reset_early <= free_reset;
    pclk_reset <= free_pclk_reset;
    start_request <= free_start_request;
    stop_request <= free_stop_request;
    config_tile_en <= free_tile_en;
    config_set_first <= free_set_first;
    config_set_last <= free_set_last;
    config_rows <= free_rows;
    output_busy <= free_output_busy;
    act_valid <= free_act_valid;
    act_data <= free_act_data;
    fill_pending <= free_fill_pending;
    fill_write <= free_fill_write;
    fill_ptr <= free_fill_ptr;
    sram_rdata <= free_sram_rdata;
  end

  always_ff @(posedge clk) begin
    core_reset <= reset_early;
  end

  // sequencer, loader, broadcast and tile as in sge_top
  sge_sequencer u_sequencer (
    .clk             (clk),
    .reset           (core_reset),
    .ready_reset     (reset_early),
    .pclk_reset      (pclk_reset),
    .start_request   (start_request),
    .stop_request    (stop_request),
    .start           (start),
    .start_wait      (start_wait),
    .config_tile_en  (config_tile_en),
    .config_set_first(config_set_first),
    .config_set_last (config_set_last),
    .config_rows     (config_rows),
    .pipeline_busy   (a0_valid | a1_valid | output_busy),
    .act_valid       (act_valid),
    .act_ready       (act_ready),
    .accept          (accept),
    .fill_pending    (fill_pending),
    .launch          (launch),
    .running         (running),
    .loading         (loading),
    .set             (set),
    .bank            (bank),
    .tile_en         (tile_en),
    .load_phase      (load_phase),
    .load_column     (load_column),
    .load_quad_sel   (load_quad),
    .load_bank_sel   (load_bank)
  );

  sge_loader u_loader (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (1'b0),
    .launch     (launch),
    .load_phase (load_phase),
    .load_column(load_column),
    .load_quad  (load_quad),
    .load_bank  (load_bank),
    .tile_en    (tile_en),
    .fill_write (fill_write),
    .fill_ptr   (fill_ptr),
    .sram_ce    (sram_ce),
    .sram_we    (sram_we),
    .sram_addr  (sram_addr),
    .sram_rdata (sram_rdata),
    .load_en    (load_en),
    .row_bank   (load_row_bank),
    .row_group  (load_row_group),
    .row_data   (load_row_data)
  );

  sge_input u_input (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (1'b0),
    .accept    (accept),
    .act_data  (act_data),
    .bank      (bank),
    .tile_en   (tile_en),
    .a0_valid  (a0_valid),
    .a1_valid  (a1_valid),
    .tile_valid(act_tile_valid),
    .row_bank  (act_row_bank),
    .row_data  (act_row_data)
  );

  sge_tile u_tile (
    .core_clk  (clk),
    .rst_n     (~core_reset),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out),
    .act_valid (act_tile_valid[TILE]),
    .act_bank  (act_row_bank[ROW]),
    .act_data  (act_row_data[ROW]),
    .load_en   (load_en[TILE]),
    .load_bank (load_row_bank[ROW]),
    .load_group(load_row_group[ROW]),
    .load_data (load_row_data[ROW]),
    .psum_valid(psum_valid),
    .psum_data (psum_data),
    .fault_flag(fault_flag)
  );

  // mutant beside the tile's own bank, on the same strobe, group and data
  sge_tile_bank_mutant u_mutant (
    .clk          (clk),
    .scan_en      (1'b0),
    .load_en      (u_tile.bank_load[BANK]),
    .load_group   (u_tile.load_group),
    .load_data    (u_tile.load_data),
    .values       (mutant_values),
    .positions    (mutant_positions),
    .check_weights(mutant_check_weights)
  );

  // same power-up state in both copies
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (first) begin
      assume (u_tile.bank_values[BANK] == mutant_values);
      assume (u_tile.bank_positions[BANK] == mutant_positions);
      assume (u_tile.bank_check_weights[BANK] == mutant_check_weights);
    end
  end

  // the APB refuses a start while RUN is set
  always_ff @(posedge clk) begin
    assume (!(start_request && running));
  end

  // shortest synchronized core reset, in cycles
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (!reset_early) begin
      reset_cycles <= '0;
    end else if (reset_cycles < 5'(RESET_LENGTH)) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_early && int'(reset_cycles) + 1 < RESET_LENGTH) begin
      assume (free_reset);
    end
  end

  // observers
  logic initialized = 1'b0;
  logic check_last = 1'b0;
  logic read;

  always_ff @(posedge clk) begin
    initialized <= initialized | core_reset;
    if (u_tile.bank_load[BANK]) begin
      check_last <= u_tile.load_group == 2'd2;
    end
  end

  // a t2 capture on a reset edge is dropped, because t2_valid clears on that edge
  assign read = u_tile.rst_n & u_tile.t1_valid & (u_tile.t1_bank == BANK);

  // reachable states, for the induction. stale_waits holds for bank 1 of tile 0, whose stale
  // check weights are always followed by its own load. that load is either under way, up to the
  // check beat three edges after launch 2, or is started by the next slice of the run.
  logic bank_loading;

  assign bank_loading = loading & u_sequencer.load_bank
                        & (load_column == 2'd0 && load_phase != 2'd0 || load_column == 2'd1);

  always_ff @(posedge clk) begin
    reset_first: assert (first || initialized);
    if (initialized) begin
      idle_counter: assert (loading || load_phase == 2'd0 && load_column == '0);
    end
    if (initialized && !check_last) begin
      stale_waits: assert (bank_loading || !tile_en[TILE]
                           || !bank && (!u_sequencer.multi || u_sequencer.set_start));
    end
  end

  // equivalence of the bank's outputs
  always_ff @(posedge clk) begin
    weights_equal: assert (u_tile.bank_values[BANK] == mutant_values
                           && u_tile.bank_positions[BANK] == mutant_positions);
    check_equal_after_check: assert (!check_last || u_tile.bank_check_weights[BANK] == mutant_check_weights);
    if (read) begin
      read_after_check: assert (check_last);
      check_equal_at_read: assert (u_tile.bank_check_weights[BANK] == mutant_check_weights);
    end
  end

  // a weight beat that makes the copies differ, and a read after a load
  logic equal_before_beat = 1'b0;

  always_ff @(posedge clk) begin
    if (u_tile.bank_load[BANK]) begin
      equal_before_beat <= u_tile.bank_check_weights[BANK] == mutant_check_weights;
    end
    beat_makes_differ: cover (initialized && equal_before_beat && u_tile.bank_load[BANK]
                              && u_tile.bank_check_weights[BANK] != mutant_check_weights);
    read_after_load: cover (read && check_last);
  end

endmodule
