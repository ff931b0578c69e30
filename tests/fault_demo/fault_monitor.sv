// Bound into sge_tb. The model's flags of a compared slice are the bench's a2_flags and a2_known,
// which check_outputs sets at the falling edge, so they are read 10 ps after it. With +record_log the
// monitor also lists the port events from which fault_check.py rebuilds FIRST_FAULT.

`timescale 1ns/1ps

module fault_monitor
  import sge_pkg::*;
(
  input logic                 core_clk,
  input logic                 pclk,
  input bit                   checking,
  input longint               edge_count,
  input longint               compared,
  input logic [TILES-1:0]     predicted,
  input logic [TILES-1:0]     known,
  input logic [TILES-1:0]     raised,
  input logic [LANE_BITS-1:0] lanes,
  input logic                 irq,
  input logic                 core_rst_n,
  input logic                 presetn,
  input logic                 act_valid,
  input logic                 act_ready,
  input logic                 psel,
  input logic                 penable,
  input logic                 pwrite,
  input logic [11:0]          paddr,
  input logic [31:0]          pwdata,
  input logic [31:0]          prdata,
  input logic                 pready,
  input logic                 pslverr
);

  localparam int RUNS = 16;

  int run = 0;
  int run_slices [RUNS];
  int predicted_count [RUNS][TILES];
  int raised_count [RUNS][TILES];
  string run_name [RUNS];
  int mismatches = 0;
  int irq_rises = 0;
  longint seen = 0;
  logic [63:0] signature = '0;
  logic irq_before = 1'b0;

  logic [4:0] set_first = '0;
  logic [4:0] set_last = '0;
  logic [15:0] rows = 16'd16;
  logic [TILES-1:0] tile_en = '1;

  // record log
  bit record_log = 1'b0;
  bit access_open = 1'b0;
  longint access_from = 0;
  longint first_edge = -1;
  longint period = -1;
  logic [TILES-1:0] flags_before = '0;

  // $realtime loses its fraction inside an expression in this simulator, so it is copied first
  function automatic longint picoseconds();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin
    record_log = $test$plusargs("record_log");
    if (record_log) $display("FAULTMON record log");
    for (int r = 0; r < RUNS; r++) begin
      run_slices[r] = 0;
      run_name[r] = "before the first run";
      for (int t = 0; t < TILES; t++) begin
        predicted_count[r][t] = 0;
        raised_count[r][t] = 0;
      end
    end
  end

  // compared slices
  always @(negedge core_clk) begin
    #(0.01);
    if (compared != seen) begin
      seen = compared;
      run_slices[run]++;
      signature = {signature[62:0], signature[63]};
      for (int b = 0; b < LANE_BITS; b++) signature[b % 64] ^= lanes[b];
      $display("FAULTMON slice %0d edge %0d run %0d predicted %03h raised %03h known %03h",
               compared - 1, edge_count, run, predicted & known, raised & known, known);
      for (int t = 0; t < TILES; t++) begin
        if (!known[t]) continue;
        predicted_count[run][t] += int'(predicted[t]);
        raised_count[run][t] += int'(raised[t]);
        if (predicted[t] !== raised[t]) begin
          mismatches++;
          $display("FAULTMON differ slice %0d tile %0d predicted %b raised %b", compared - 1, t, predicted[t], raised[t]);
        end
      end
    end
    if (checking && irq !== irq_before) begin
      if (irq === 1'b1) irq_rises++;
      $display("FAULTMON irq %b edge %0d", irq, edge_count);
      irq_before = irq;
    end
    if (record_log) begin
      if (act_valid === 1'b1 && act_ready === 1'b1) $display("FAULTMON accept edge %0d", edge_count + 1);
      if (raised !== flags_before) $display("FAULTMON flags edge %0d %03h", edge_count, raised);
      flags_before = raised;
    end
  end

  // edge numbers of the record log are edge_count's, and access and reset times convert to them
  always @(posedge core_clk) begin
    if (edge_count == 0) first_edge = picoseconds();
    if (edge_count == 1) period = picoseconds() - first_edge;
  end

  always @(core_rst_n) if (record_log) $display("FAULTMON reset core_rst_n %b at %0d ps", core_rst_n, picoseconds());
  always @(presetn) if (record_log) $display("FAULTMON reset presetn %b at %0d ps", presetn, picoseconds());

  // every access, from the edge that first sees its access phase to the edge that completes it
  always @(posedge pclk) begin
    if (record_log && psel === 1'b1 && penable === 1'b1) begin
      if (!access_open) access_from = picoseconds();
      access_open = 1'b1;
      if (pready === 1'b1) begin
        $display("FAULTMON access %s %03h %08h %0d from %0d to %0d ps", pwrite ? "write" : "read ",
                 {paddr[11:2], 2'b00}, pwrite ? pwdata : prdata, pslverr, access_from, picoseconds());
        access_open = 1'b0;
      end
    end
  end

  // completed APB accesses
  always @(posedge pclk) begin
    if (psel && penable && pready) begin
      case ({paddr[11:2], 2'b00})
        12'h000: begin
          if (pwrite && pwdata[0] && !pslverr && run < RUNS - 1) begin
            run++;
            run_name[run] = $sformatf("sets %0d..%0d rows %0d tile_en %03h", set_first, set_last, rows, tile_en);
            $display("FAULTMON run %0d start edge %0d %s", run, edge_count, run_name[run]);
          end
        end
        12'h008: if (pwrite && !pslverr) tile_en = pwdata[TILES-1:0];
        12'h00C: if (pwrite && !pslverr) set_first = pwdata[4:0];
        12'h010: if (pwrite && !pslverr) set_last = pwdata[4:0];
        12'h014: if (pwrite && !pslverr) rows = pwdata[15:0];
        12'h01C, 12'h020: begin
          $display("FAULTMON apb %s %s %08h%s edge %0d irq %b", pwrite ? "write" : "read ",
                   paddr[5] ? "FAULT_MASK  " : "FAULT_STATUS", pwrite ? pwdata : prdata, pslverr ? " pslverr" : "",
                   edge_count, irq);
        end
        default: ;
      endcase
    end
  end

  final begin
    int total_predicted;
    int total_raised;
    for (int r = 0; r <= run; r++) begin
      if (run_slices[r] == 0) continue;
      $display("FAULTMON run %0d slices %0d %s", r, run_slices[r], run_name[r]);
      for (int t = 0; t < TILES; t++)
        if (predicted_count[r][t] != 0 || raised_count[r][t] != 0)
          $display("FAULTMON run %0d tile %0d predicted %0d raised %0d", r, t, predicted_count[r][t], raised_count[r][t]);
    end
    for (int t = 0; t < TILES; t++) begin
      total_predicted = 0;
      total_raised = 0;
      for (int r = 0; r <= run; r++) begin
        total_predicted += predicted_count[r][t];
        total_raised += raised_count[r][t];
      end
      $display("FAULTMON total tile %0d predicted %0d raised %0d", t, total_predicted, total_raised);
    end
    $display("FAULTMON compared %0d mismatches %0d irq_rises %0d", seen, mismatches, irq_rises);
    $display("FAULTMON lane signature %016h", signature);
    if (record_log) $display("FAULTMON core edge 1 at %0d ps period %0d ps", first_edge, period);
  end

endmodule

bind sge_tb fault_monitor u_fault_monitor (
  .core_clk  (core_clk),
  .pclk      (pclk),
  .checking  (checking),
  .edge_count(edge_count),
  .compared  (compared_slices),
  .predicted (a2_flags),
  .known     (a2_known),
  .raised    (fault_flag),
  .lanes     (psum_data),
  .irq       (irq),
  .core_rst_n(core_rst_n),
  .presetn   (presetn),
  .act_valid (act_valid),
  .act_ready (act_ready),
  .psel      (psel),
  .penable   (penable),
  .pwrite    (pwrite),
  .paddr     (paddr),
  .pwdata    (pwdata),
  .prdata    (prdata),
  .pready    (pready),
  .pslverr   (pslverr)
);
