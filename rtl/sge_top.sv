module sge_top
  import sge_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   act_valid,
  input  logic [SLICE_W-1:0]     act_data,
  output logic                   act_ready,
  input  logic                   wfill_valid,
  input  logic [SRAM_W-1:0]      wfill_data,
  output logic                   wfill_ready,
  output logic                   psum_valid,
  output logic [LANE_BITS-1:0]   psum_data,
  output logic [TILES-1:0]       fault_flag,
  output logic                   irq,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0]  scan_out
);

  localparam int COLUMN_W = $clog2(TILE_COLS);
  localparam int QUAD_W = SRAM_ADDR_W - COLUMN_W;

  // resets
  logic core_rst_n_sync;
  logic presetn_sync;
  logic core_rst_n_pclk;
  logic presetn_core;
  logic core_reset_early;
  logic pclk_reset_early;
  logic core_reset;
  logic pclk_reset;
  logic core_reset_pclk;
  logic pclk_reset_core;

  // registers and handshake
  logic [TILES-1:0]     config_tile_en;
  logic [SET_W-1:0]     config_set_first;
  logic [SET_W-1:0]     config_set_last;
  logic [15:0]          config_rows;
  logic                 launch_request;
  logic                 acknowledged;
  logic [3:0]           request_index;
  logic                 request_write;
  logic [TILES-1:0]     request_data;
  logic [31:0]          response;
  logic                 request;
  logic                 start_request;
  logic                 stop_request;
  logic                 start;
  logic                 start_wait;

  // sequencer and fill
  logic                 accept;
  logic                 launch;
  logic                 running;
  logic                 loading;
  logic [SET_W-1:0]     set;
  logic                 bank;
  logic [TILES-1:0]     tile_en;
  logic [1:0]           load_phase;
  logic [COLUMN_W-1:0]  load_column;
  logic [QUAD_W-1:0]    load_quad;
  logic                 load_bank;
  logic                 fill_accept;
  logic [FILL_PTR_W-1:0] fill_ptr;
  logic                 buffer_full;
  logic                 buffer_next;
  logic                 fill_write;
  logic [FILL_PTR_W-1:0] fill_write_ptr;
  logic [SRAM_W-1:0]    fill_data;

  // SRAMs and row load buses
  logic [SRAMS-1:0]                  sram_ce;
  logic                              sram_we;
  logic [SRAMS-1:0][SRAM_ADDR_W-1:0] sram_addr;
  logic [SRAMS-1:0][SRAM_W-1:0]      sram_rdata;
  logic [TILES-1:0]                  load_en;
  logic [TILE_ROWS-1:0]              load_row_bank;
  logic [TILE_ROWS-1:0][1:0]         load_row_group;
  logic [TILE_ROWS-1:0][LOAD_W-1:0]  load_row_data;

  // row broadcast and outputs
  logic                                 a0_valid;
  logic                                 a1_valid;
  logic                                 output_busy;
  logic [TILES-1:0]                     act_tile_valid;
  logic [TILE_ROWS-1:0]                 act_row_bank;
  logic [TILE_ROWS-1:0][SLICE_W-1:0]    act_row_data;
  logic [TILES-1:0]                     tile_psum_valid;
  logic [TILES-1:0][TILE_LANE_BITS-1:0] tile_psum_data;
  logic [TILES-1:0]                     tile_fault;
  // verilator lint_off UNUSEDSIGNAL
  logic [TILES-1:0][TILE_CHAINS-1:0]    tile_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // the copy of each reset for the other domain is taken from the synchronized reset, so it
  // arrives there no later than a handshake toggle that the reset causes.
  sge_sync u_core_reset_sync (
    .clk(core_clk),
    .d  (core_rst_n),
    .q  (core_rst_n_sync)
  );

  sge_sync u_pclk_reset_sync (
    .clk(pclk),
    .d  (presetn),
    .q  (presetn_sync)
  );

  sge_sync u_core_reset_pclk_sync (
    .clk(pclk),
    .d  (core_rst_n_sync),
    .q  (core_rst_n_pclk)
  );

  sge_sync u_pclk_reset_core_sync (
    .clk(core_clk),
    .d  (presetn_sync),
    .q  (presetn_core)
  );

  // the ready outputs fall on the synchronized reset and the logic behind them resets one
  // edge later, so no transfer completes on an edge at which its logic is held in reset
  assign core_reset_early = ~core_rst_n_sync;
  assign pclk_reset_early = ~presetn_sync;

  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_early;
  end

  always_ff @(posedge pclk) begin
    pclk_reset <= pclk_reset_early;
  end

  assign core_reset_pclk = ~core_rst_n_pclk;
  assign pclk_reset_core = ~presetn_core;

  // apb and crossing
  sge_apb u_apb (
    .pclk         (pclk),
    .reset        (pclk_reset),
    .ready_reset  (pclk_reset_early),
    .core_reset   (core_reset_pclk),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .tile_en      (config_tile_en),
    .set_first    (config_set_first),
    .set_last     (config_set_last),
    .rows_per_set (config_rows),
    .launch       (launch_request),
    .acknowledged (acknowledged),
    .request_index(request_index),
    .request_write(request_write),
    .request_data (request_data),
    .response     (response)
  );

  sge_handshake u_handshake (
    .pclk        (pclk),
    .pclk_reset  (pclk_reset),
    .launch      (launch_request),
    .acknowledged(acknowledged),
    .core_clk    (core_clk),
    .core_clear  (core_reset | pclk_reset_core),
    .hold        (start_wait),
    .request     (request)
  );

  // core registers and sequencer
  sge_core_regs u_core_regs (
    .clk          (core_clk),
    .reset        (core_reset),
    .request      (request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data (request_data),
    .response     (response),
    .start_request(start_request),
    .stop_request (stop_request),
    .fill_accept  (fill_accept),
    .fill_ptr     (fill_ptr),
    .running      (running),
    .loading      (loading),
    .fill_full    (buffer_full),
    .set          (set),
    .bank         (bank),
    .fault_flag   (fault_flag),
    .irq          (irq)
  );

  sge_sequencer u_sequencer (
    .clk             (core_clk),
    .reset           (core_reset),
    .ready_reset     (core_reset_early),
    .pclk_reset      (pclk_reset_core),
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
    .fill_pending    (buffer_next),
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

  sge_fill u_fill (
    .clk        (core_clk),
    .reset      (core_reset),
    .ready_reset(core_reset_early),
    .scan_en    (scan_en),
    .wfill_valid(wfill_valid),
    .wfill_data (wfill_data),
    .wfill_ready(wfill_ready),
    .fill_accept(fill_accept),
    .fill_ptr   (fill_ptr),
    .launch     (launch),
    .buffer_full(buffer_full),
    .buffer_next(buffer_next),
    .write      (fill_write),
    .write_ptr  (fill_write_ptr),
    .write_data (fill_data)
  );

  // weight memory and row load buses
  sge_loader u_loader (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .launch     (launch),
    .load_phase (load_phase),
    .load_column(load_column),
    .load_quad  (load_quad),
    .load_bank  (load_bank),
    .tile_en    (tile_en),
    .fill_write (fill_write),
    .fill_ptr   (fill_write_ptr),
    .sram_ce    (sram_ce),
    .sram_we    (sram_we),
    .sram_addr  (sram_addr),
    .sram_rdata (sram_rdata),
    .load_en    (load_en),
    .row_bank   (load_row_bank),
    .row_group  (load_row_group),
    .row_data   (load_row_data)
  );

  sge_sram u_sram_0 (
    .clk  (core_clk),
    .ce   (sram_ce[0]),
    .we   (sram_we),
    .addr (sram_addr[0]),
    .wdata(fill_data),
    .rdata(sram_rdata[0])
  );

  sge_sram u_sram_1 (
    .clk  (core_clk),
    .ce   (sram_ce[1]),
    .we   (sram_we),
    .addr (sram_addr[1]),
    .wdata(fill_data),
    .rdata(sram_rdata[1])
  );

  sge_sram u_sram_2 (
    .clk  (core_clk),
    .ce   (sram_ce[2]),
    .we   (sram_we),
    .addr (sram_addr[2]),
    .wdata(fill_data),
    .rdata(sram_rdata[2])
  );

  sge_sram u_sram_3 (
    .clk  (core_clk),
    .ce   (sram_ce[3]),
    .we   (sram_we),
    .addr (sram_addr[3]),
    .wdata(fill_data),
    .rdata(sram_rdata[3])
  );

  sge_sram u_sram_4 (
    .clk  (core_clk),
    .ce   (sram_ce[4]),
    .we   (sram_we),
    .addr (sram_addr[4]),
    .wdata(fill_data),
    .rdata(sram_rdata[4])
  );

  sge_sram u_sram_5 (
    .clk  (core_clk),
    .ce   (sram_ce[5]),
    .we   (sram_we),
    .addr (sram_addr[5]),
    .wdata(fill_data),
    .rdata(sram_rdata[5])
  );

  sge_sram u_sram_6 (
    .clk  (core_clk),
    .ce   (sram_ce[6]),
    .we   (sram_we),
    .addr (sram_addr[6]),
    .wdata(fill_data),
    .rdata(sram_rdata[6])
  );

  sge_sram u_sram_7 (
    .clk  (core_clk),
    .ce   (sram_ce[7]),
    .we   (sram_we),
    .addr (sram_addr[7]),
    .wdata(fill_data),
    .rdata(sram_rdata[7])
  );

  // activation input and row broadcast
  sge_input u_input (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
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

  // tiles

  sge_tile u_tile_0 (
    .core_clk  (core_clk),
    .rst_n     (~core_reset),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (tile_scan_out[0]),
    .act_valid (act_tile_valid[0]),
    .act_bank  (act_row_bank[0]),
    .act_data  (act_row_data[0]),
    .load_en   (load_en[0]),
    .load_bank (load_row_bank[0]),
    .load_group(load_row_group[0]),
    .load_data (load_row_data[0]),
    .psum_valid(tile_psum_valid[0]),
    .psum_data (tile_psum_data[0]),
    .fault_flag(tile_fault[0])
  );

  sge_tile u_tile_1 (
    .core_clk  (core_clk),
    .rst_n     (~core_reset),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (tile_scan_out[1]),
    .act_valid (act_tile_valid[1]),
    .act_bank  (act_row_bank[0]),
    .act_data  (act_row_data[0]),
    .load_en   (load_en[1]),
    .load_bank (load_row_bank[0]),
    .load_group(load_row_group[0]),
    .load_data (load_row_data[0]),
    .psum_valid(tile_psum_valid[1]),
    .psum_data (tile_psum_data[1]),
    .fault_flag(tile_fault[1])
  );

  sge_tile u_tile_2 (
    .core_clk  (core_clk),
    .rst_n     (~core_reset),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (tile_scan_out[2]),
    .act_valid (act_tile_valid[2]),
    .act_bank  (act_row_bank[0]),
    .act_data  (act_row_data[0]),
    .load_en   (load_en[2]),
    .load_bank (load_row_bank[0]),
    .load_group(load_row_group[0]),
    .load_data (load_row_data[0]),
    .psum_valid(tile_psum_valid[2]),
    .psum_data (tile_psum_data[2]),
    .fault_flag(tile_fault[2])
  );

  sge_tile u_tile_3 (
    .core_clk  (core_clk),
    .rst_n     (~core_reset),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (tile_scan_out[3]),
    .act_valid (act_tile_valid[3]),
    .act_bank  (act_row_bank[0]),
    .act_data  (act_row_data[0]),
    .load_en   (load_en[3]),
    .load_bank (load_row_bank[0]),
    .load_group(load_row_group[0]),
    .load_data (load_row_data[0]),
    .psum_valid(tile_psum_valid[3]),
    .psum_data (tile_psum_data[3]),
    .fault_flag(tile_fault[3])
  );

  sge_tile u_tile_4 (
    .core_clk  (core_clk),
    .rst_n     (~core_reset),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (tile_scan_out[4]),
    .act_valid (act_tile_valid[4]),
    .act_bank  (act_row_bank[1]),
    .act_data  (act_row_data[1]),
    .load_en   (load_en[4]),
    .load_bank (load_row_bank[1]),
    .load_group(load_row_group[1]),
    .load_data (load_row_data[1]),
    .psum_valid(tile_psum_valid[4]),
    .psum_data (tile_psum_data[4]),
    .fault_flag(tile_fault[4])
  );

  sge_tile u_tile_5 (
    .core_clk  (core_clk),
    .rst_n     (~core_reset),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (tile_scan_out[5]),
    .act_valid (act_tile_valid[5]),
    .act_bank  (act_row_bank[1]),
    .act_data  (act_row_data[1]),
    .load_en   (load_en[5]),
    .load_bank (load_row_bank[1]),
    .load_group(load_row_group[1]),
    .load_data (load_row_data[1]),
    .psum_valid(tile_psum_valid[5]),
    .psum_data (tile_psum_data[5]),
    .fault_flag(tile_fault[5])
  );

  sge_tile u_tile_6 (
    .core_clk  (core_clk),
    .rst_n     (~core_reset),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (tile_scan_out[6]),
    .act_valid (act_tile_valid[6]),
    .act_bank  (act_row_bank[1]),
    .act_data  (act_row_data[1]),
    .load_en   (load_en[6]),
    .load_bank (load_row_bank[1]),
    .load_group(load_row_group[1]),
    .load_data (load_row_data[1]),
    .psum_valid(tile_psum_valid[6]),
    .psum_data (tile_psum_data[6]),
    .fault_flag(tile_fault[6])
  );

  sge_tile u_tile_7 (
    .core_clk  (core_clk),
    .rst_n     (~core_reset),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (tile_scan_out[7]),
    .act_valid (act_tile_valid[7]),
    .act_bank  (act_row_bank[1]),
    .act_data  (act_row_data[1]),
    .load_en   (load_en[7]),
    .load_bank (load_row_bank[1]),
    .load_group(load_row_group[1]),
    .load_data (load_row_data[1]),
    .psum_valid(tile_psum_valid[7]),
    .psum_data (tile_psum_data[7]),
    .fault_flag(tile_fault[7])
  );

  sge_tile u_tile_8 (
    .core_clk  (core_clk),
    .rst_n     (~core_reset),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (tile_scan_out[8]),
    .act_valid (act_tile_valid[8]),
    .act_bank  (act_row_bank[2]),
    .act_data  (act_row_data[2]),
    .load_en   (load_en[8]),
    .load_bank (load_row_bank[2]),
    .load_group(load_row_group[2]),
    .load_data (load_row_data[2]),
    .psum_valid(tile_psum_valid[8]),
    .psum_data (tile_psum_data[8]),
    .fault_flag(tile_fault[8])
  );

  sge_tile u_tile_9 (
    .core_clk  (core_clk),
    .rst_n     (~core_reset),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (tile_scan_out[9]),
    .act_valid (act_tile_valid[9]),
    .act_bank  (act_row_bank[2]),
    .act_data  (act_row_data[2]),
    .load_en   (load_en[9]),
    .load_bank (load_row_bank[2]),
    .load_group(load_row_group[2]),
    .load_data (load_row_data[2]),
    .psum_valid(tile_psum_valid[9]),
    .psum_data (tile_psum_data[9]),
    .fault_flag(tile_fault[9])
  );

  sge_tile u_tile_10 (
    .core_clk  (core_clk),
    .rst_n     (~core_reset),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (tile_scan_out[10]),
    .act_valid (act_tile_valid[10]),
    .act_bank  (act_row_bank[2]),
    .act_data  (act_row_data[2]),
    .load_en   (load_en[10]),
    .load_bank (load_row_bank[2]),
    .load_group(load_row_group[2]),
    .load_data (load_row_data[2]),
    .psum_valid(tile_psum_valid[10]),
    .psum_data (tile_psum_data[10]),
    .fault_flag(tile_fault[10])
  );

  sge_tile u_tile_11 (
    .core_clk  (core_clk),
    .rst_n     (~core_reset),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (tile_scan_out[11]),
    .act_valid (act_tile_valid[11]),
    .act_bank  (act_row_bank[2]),
    .act_data  (act_row_data[2]),
    .load_en   (load_en[11]),
    .load_bank (load_row_bank[2]),
    .load_group(load_row_group[2]),
    .load_data (load_row_data[2]),
    .psum_valid(tile_psum_valid[11]),
    .psum_data (tile_psum_data[11]),
    .fault_flag(tile_fault[11])
  );

  // output registers
  sge_output u_output (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .start     (start),
    .a1_valid  (a1_valid),
    .tile_valid(tile_psum_valid),
    .tile_data (tile_psum_data),
    .tile_fault(tile_fault),
    .busy      (output_busy),
    .psum_valid(psum_valid),
    .psum_data (psum_data),
    .fault_flag(fault_flag)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
