module sge_fill
  import sge_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  ready_reset,
  input  logic                  scan_en,
  input  logic                  wfill_valid,
  input  logic [SRAM_W-1:0]     wfill_data,
  output logic                  wfill_ready,
  output logic                  fill_accept,
  input  logic [FILL_PTR_W-1:0] fill_ptr,
  input  logic                  launch,
  output logic                  buffer_full,
  output logic                  buffer_next,
  output logic                  write,
  output logic [FILL_PTR_W-1:0] write_ptr,
  output logic [SRAM_W-1:0]     write_data
);

  logic                  data_clk;
  logic [FILL_PTR_W-1:0] buffer_ptr;

  assign fill_accept = wfill_valid & wfill_ready;

  // a beat that meets a load address waits in the buffer. its data is kept in the SRAM write
  // data register, which no load uses, so only its address needs a buffer of its own.
  assign buffer_next = launch & (buffer_full | fill_accept);
  assign write = ~launch & (buffer_full | fill_accept);
  assign write_ptr = buffer_full ? buffer_ptr : fill_ptr;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_full <= 1'b0;
    end else begin
      buffer_full <= buffer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_reset) begin
      wfill_ready <= 1'b0;
    end else begin
      wfill_ready <= ~buffer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      buffer_ptr <= fill_ptr;
    end
  end

  // write data
  sge_clock_gate u_gate_data (
    .clk        (clk),
    .enable     (fill_accept),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= wfill_data;
  end

endmodule
