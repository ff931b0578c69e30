module sge_sequencer
  import sge_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   ready_reset,
  input  logic                                   pclk_reset,
  input  logic                                   start_request,
  input  logic                                   stop_request,
  output logic                                   start,
  output logic                                   start_wait,
  input  logic [TILES-1:0]                       config_tile_en,
  input  logic [SET_W-1:0]                       config_set_first,
  input  logic [SET_W-1:0]                       config_set_last,
  input  logic [15:0]                            config_rows,
  input  logic                                   pipeline_busy,
  input  logic                                   act_valid,
  output logic                                   act_ready,
  output logic                                   accept,
  input  logic                                   fill_pending,
  output logic                                   launch,
  output logic                                   running,
  output logic                                   loading,
  output logic [SET_W-1:0]                       set,
  output logic                                   bank,
  output logic [TILES-1:0]                       tile_en,
  output logic [1:0]                             load_phase,
  output logic [$clog2(TILE_COLS)-1:0]           load_column,
  output logic [SRAM_ADDR_W-$clog2(TILE_COLS)-1:0] load_quad_sel,
  output logic                                   load_bank_sel
);

  localparam int COLUMN_W = $clog2(TILE_COLS);
  localparam int QUAD_W = SRAM_ADDR_W - COLUMN_W;

  logic                 multi;
  logic [SET_W-1:0]     set_first;
  logic [SET_W-1:0]     set_last;
  logic [SET_W-1:0]     next_set;
  logic [15:0]          rows_last;
  logic [15:0]          rows_left;
  logic                 set_start;
  logic [QUAD_W-1:0]    load_quad;
  logic                 load_bank;
  logic                 idle;
  logic                 row_last;
  logic                 last_cycle;
  logic                 start_now;
  logic                 set_start_next;
  logic                 loading_next;
  logic                 first_load;
  logic [1:0]           settle;
  logic [1:0]           settle_next;

  // row of tile 0 of a set, above the column bits
  function automatic logic [QUAD_W-1:0] quad_of(input logic [SET_W-1:0] value);
    return QUAD_W'(value) + QUAD_W'({value, 1'b0});
  endfunction

  if (LOAD_DELAY != 0) begin : g_delay_check
    $error("sge_sequencer starts a load on the accepting edge and needs LOAD_DELAY = 0, got %0d", LOAD_DELAY);
  end

  assign idle = ~loading & ~pipeline_busy;
  assign start = start_request & idle;
  assign start_wait = start_request & ~idle;

  assign accept = act_valid & act_ready;
  assign row_last = rows_left == '0;
  assign start_now = accept & set_start & multi;
  assign last_cycle = load_phase == 2'd2 && load_column == COLUMN_W'(TILE_COLS - 1);
  assign launch = loading | start_now;

  // run state
  always_ff @(posedge clk) begin
    if (reset || pclk_reset) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (stop_request) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_en <= '0;
      set_first <= '0;
      set_last <= '0;
      rows_last <= '0;
      multi <= 1'b0;
    end else if (start) begin
      tile_en <= config_tile_en;
      set_first <= config_set_first;
      set_last <= config_set_last;
      rows_last <= config_rows - 1'b1;
      multi <= config_set_first != config_set_last;
    end
  end

  // sets, banks and rows
  always_ff @(posedge clk) begin
    if (reset) begin
      set <= '0;
      next_set <= '0;
      bank <= 1'b0;
      rows_left <= '0;
      set_start <= 1'b0;
    end else if (start) begin
      set <= config_set_first;
      next_set <= config_set_first + 1'b1;
      bank <= 1'b0;
      rows_left <= config_rows - 1'b1;
      set_start <= 1'b1;
    end else if (accept) begin
      set_start <= row_last;
      rows_left <= row_last ? rows_last : rows_left - 1'b1;
      if (row_last && multi) begin
        set <= next_set;
        next_set <= (next_set == set_last) ? set_first : next_set + 1'b1;
        bank <= ~bank;
      end
    end
  end

  // load cycle counter
  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      load_phase <= '0;
      load_column <= '0;
    end else begin
      loading <= start | start_now | loading & ~last_cycle;
      if (launch) begin
        if (load_phase == 2'd2) begin
          load_phase <= '0;
          load_column <= load_column + 1'b1;
        end else begin
          load_phase <= load_phase + 1'b1;
        end
      end
    end
  end

  // a load started by a slice takes the set after the current one into the other bank. its
  // first address leaves before these registers can follow, so it is taken from the set
  // registers directly and held from the next edge on.
  always_ff @(posedge clk) begin
    if (!loading) begin
      load_quad <= start ? quad_of(config_set_first) : quad_of(next_set);
      load_bank <= ~start & ~bank;
    end
  end

  assign load_quad_sel = loading ? load_quad : quad_of(next_set);
  assign load_bank_sel = loading ? load_bank : ~bank;

  // the first slice of a run waits for the last bank write of the first load, three edges
  // after its last address, so that no slice ever meets a write of its own bank in T0
  always_ff @(posedge clk) begin
    if (reset) begin
      first_load <= 1'b0;
      settle <= '0;
    end else begin
      first_load <= start | first_load & ~(loading & last_cycle);
      settle <= settle_next;
    end
  end

  assign settle_next = (first_load & loading & last_cycle) ? 2'd3 : settle - 2'(settle != '0);

  // act_ready
  assign set_start_next = accept ? row_last : set_start;
  assign loading_next = start_now | loading & ~last_cycle;

  always_ff @(posedge clk) begin
    if (ready_reset) begin
      act_ready <= 1'b0;
    end else begin
      act_ready <= running & ~stop_request & ~pclk_reset & settle_next == '0
                   & (~set_start_next | ~loading_next & ~(multi & fill_pending));
    end
  end

endmodule
