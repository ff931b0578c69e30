module sge_apb
  import sge_pkg::*;
(
  input  logic                 pclk,
  input  logic                 reset,
  input  logic                 ready_reset,
  input  logic                 core_reset,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]          paddr,
  input  logic [31:0]          pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,
  output logic [TILES-1:0]     tile_en,
  output logic [SET_W-1:0]     set_first,
  output logic [SET_W-1:0]     set_last,
  output logic [15:0]          rows_per_set,
  output logic                 launch,
  input  logic                 acknowledged,
  output logic [3:0]           request_index,
  output logic                 request_write,
  output logic [TILES-1:0]     request_data,
  input  logic [31:0]          response
);

  localparam logic [9:0] ADDR_CTRL = 10'd0;
  localparam logic [9:0] ADDR_STATUS = 10'd1;
  localparam logic [9:0] ADDR_TILE_EN = 10'd2;
  localparam logic [9:0] ADDR_SET_FIRST = 10'd3;
  localparam logic [9:0] ADDR_SET_LAST = 10'd4;
  localparam logic [9:0] ADDR_ROWS_PER_SET = 10'd5;
  localparam logic [9:0] ADDR_FILL_PTR = 10'd6;
  localparam logic [9:0] ADDR_FAULT_STATUS = 10'd7;
  localparam logic [9:0] ADDR_FAULT_MASK = 10'd8;
  localparam logic [9:0] ADDR_ID = 10'd9;
  localparam logic [31:0] ID_VALUE = 32'h5347_0104;

  logic [9:0]  index;
  logic        access;
  logic        local_write;
  logic        run;
  logic        busy;
  logic        bad_config;
  logic        crossing;
  logic        local_error;
  logic        respond;
  logic        error;
  logic [31:0] read_value;

  assign index = paddr[11:2];
  // a transfer's register write happens on the edge that raises pready, so none is taken while
  // the registers are still held in reset, although pready itself is already free to rise
  assign access = psel & penable & ~pready & ~reset;
  assign local_write = access & pwrite;
  assign bad_config = (set_first > set_last) | (set_last > SET_W'(SETS - 1)) | (rows_per_set == '0);

  // decode
  always_comb begin
    read_value = '0;
    crossing = 1'b0;
    local_error = 1'b0;
    case (index)
      ADDR_CTRL: begin
        read_value = {31'b0, run};
        crossing = pwrite & (pwdata[0] != run) & ~(pwdata[0] & bad_config);
        local_error = pwrite & pwdata[0] & (run | bad_config);
      end
      ADDR_STATUS: crossing = ~pwrite;
      ADDR_TILE_EN: read_value = 32'(tile_en);
      ADDR_SET_FIRST: read_value = 32'(set_first);
      ADDR_SET_LAST: read_value = 32'(set_last);
      ADDR_ROWS_PER_SET: read_value = 32'(rows_per_set);
      ADDR_FILL_PTR, ADDR_FAULT_STATUS, ADDR_FAULT_MASK: crossing = 1'b1;
      ADDR_ID: read_value = ID_VALUE;
      default: local_error = 1'b1;
    endcase
  end

  // core-domain accesses wait for the handshake. while the pclk copy of the core reset is
  // asserted they complete at once with an error, and an outstanding one is given up.
  assign launch = access & ~busy & crossing & ~core_reset;
  assign respond = access & ~busy & ~launch | busy & (core_reset | acknowledged);
  assign error = access & (local_error | crossing & core_reset) | busy & core_reset;

  always_ff @(posedge pclk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
    end else if (respond) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      request_index <= index[3:0];
      request_write <= pwrite;
      request_data <= pwdata[TILES-1:0];
    end
  end

  // response
  always_ff @(posedge pclk) begin
    if (ready_reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= respond;
      pslverr <= respond & error;
      if (respond) begin
        prdata <= busy ? response & {32{~core_reset}} : read_value;
      end
    end
  end

  // run flag
  always_ff @(posedge pclk) begin
    if (reset || core_reset) begin
      run <= 1'b0;
    end else if (busy && acknowledged && request_index == ADDR_CTRL[3:0]) begin
      run <= request_data[0];
    end
  end

  // configuration
  always_ff @(posedge pclk) begin
    if (reset) begin
      tile_en <= '1;
      set_first <= '0;
      set_last <= '0;
      rows_per_set <= 16'd16;
    end else if (local_write) begin
      case (index)
        ADDR_TILE_EN: tile_en <= pwdata[TILES-1:0];
        ADDR_SET_FIRST: set_first <= pwdata[SET_W-1:0];
        ADDR_SET_LAST: set_last <= pwdata[SET_W-1:0];
        ADDR_ROWS_PER_SET: rows_per_set <= pwdata[15:0];
        default: ;
      endcase
    end
  end

endmodule
