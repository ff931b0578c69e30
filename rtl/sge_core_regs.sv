module sge_core_regs
  import sge_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  request,
  input  logic [3:0]            request_index,
  input  logic                  request_write,
  input  logic [TILES-1:0]      request_data,
  output logic [31:0]           response,
  output logic                  start_request,
  output logic                  stop_request,
  input  logic                  fill_accept,
  output logic [FILL_PTR_W-1:0] fill_ptr,
  input  logic                  running,
  input  logic                  loading,
  input  logic                  fill_full,
  input  logic [SET_W-1:0]      set,
  input  logic                  bank,
  input  logic [TILES-1:0]      fault_flag,
  output logic                  irq
);

  localparam logic [3:0] INDEX_CTRL = 4'd0;
  localparam logic [3:0] INDEX_STATUS = 4'd1;
  localparam logic [3:0] INDEX_FILL_PTR = 4'd6;
  localparam logic [3:0] INDEX_FAULT_STATUS = 4'd7;
  localparam logic [3:0] INDEX_FAULT_MASK = 4'd8;

  logic [TILES-1:0] fault_status;
  logic [TILES-1:0] fault_mask;
  logic [TILES-1:0] fault_clear;
  logic             write;
  logic [31:0]      read_value;

  assign start_request = request & (request_index == INDEX_CTRL) & request_data[0];
  assign stop_request = request & (request_index == INDEX_CTRL) & ~request_data[0];
  assign write = request & request_write;

  // read data, held for the pclk side
  always_comb begin
    case (request_index)
      INDEX_STATUS: read_value = {15'b0, bank, 3'b0, set, 5'b0, fill_full, loading, running};
      INDEX_FILL_PTR: read_value = 32'(fill_ptr);
      INDEX_FAULT_STATUS: read_value = 32'(fault_status);
      INDEX_FAULT_MASK: read_value = 32'(fault_mask);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (request) begin
      response <= read_value;
    end
  end

  // fill pointer, a register write wins over the increment
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ptr <= '0;
    end else if (write && request_index == INDEX_FILL_PTR) begin
      fill_ptr <= request_data[FILL_PTR_W-1:0];
    end else if (fill_accept) begin
      fill_ptr <= fill_ptr + 1'b1;
    end
  end

  // fault status and mask
  assign fault_clear = (write && request_index == INDEX_FAULT_STATUS) ? request_data : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_status <= '0;
    end else begin
      fault_status <= fault_status & ~fault_clear | fault_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_mask <= '1;
    end else if (write && request_index == INDEX_FAULT_MASK) begin
      fault_mask <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      irq <= 1'b0;
    end else begin
      irq <= |(fault_status & fault_mask);
    end
  end

endmodule
