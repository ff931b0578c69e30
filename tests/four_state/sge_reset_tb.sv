`timescale 1ns/1ps

module sge_reset_tb;

  import sge_pkg::*;

  localparam real CORE_HALF = 0.5;
  localparam real PCLK_HALF = 2.5;
  localparam real PCLK_OFFSET = 1.3;
  localparam real RUN_LENGTH = 300.0;

  // the resets are held a little over the 20 ns minimum and released away from the edges of
  // either clock
  localparam real RESET_LENGTH = 22.2;

  // checks start once a release has passed the synchronizer and the reset register, and the
  // lanes have been cleared, which takes five core edges or four pclk edges
  localparam int CORE_SETTLE = 8;
  localparam int PCLK_SETTLE = 5;

  localparam int ACT_READY = 0;
  localparam int WFILL_READY = 1;
  localparam int PSUM_VALID = 2;
  localparam int PSUM_DATA = 3;
  localparam int FAULT_FLAG = 4;
  localparam int IRQ = 5;
  localparam int SCAN_OUT = 6;
  localparam int PREADY = 7;
  localparam int PSLVERR = 8;
  localparam int PRDATA = 9;
  localparam int OUTPUTS = 10;

  logic                  core_clk = 1'b0;
  logic                  pclk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  presetn = 1'b0;

  // data inputs carry x while their valid or select is low, so that any path from them into a
  // checked output is seen
  logic                  act_valid = 1'b0;
  logic [SLICE_W-1:0]    act_data = 'x;
  logic                  wfill_valid = 1'b0;
  logic [SRAM_W-1:0]     wfill_data = 'x;
  logic                  psel = 1'b0;
  logic                  penable = 1'b0;
  logic                  pwrite = 1'b0;
  logic [11:0]           paddr = 'x;
  logic [31:0]           pwdata = 'x;
  logic                  scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = 'x;

  logic                  act_ready;
  logic                  wfill_ready;
  logic                  psum_valid;
  logic [LANE_BITS-1:0]  psum_data;
  logic [TILES-1:0]      fault_flag;
  logic                  irq;
  logic [31:0]           prdata;
  logic                  pready;
  logic                  pslverr;
  logic [TOP_CHAINS-1:0] scan_out;

  sge_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .act_valid  (act_valid),
    .act_data   (act_data),
    .act_ready  (act_ready),
    .wfill_valid(wfill_valid),
    .wfill_data (wfill_data),
    .wfill_ready(wfill_ready),
    .psum_valid (psum_valid),
    .psum_data  (psum_data),
    .fault_flag (fault_flag),
    .irq        (irq),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // findings
  logic [OUTPUTS-1:0] failed = '0;
  string              failed_name [OUTPUTS];
  string              report [OUTPUTS];
  int                 core_samples = 0;
  int                 pclk_samples = 0;
  realtime            last_unknown = 0.0;

  task automatic flag(input int index, input string name, input string problem);
    if (!failed[index]) begin
      failed[index] = 1'b1;
      failed_name[index] = name;
      report[index] = $sformatf("%s %s, first at %0.1f ns", name, problem, $realtime);
    end
  endtask

  function automatic int unknown_bits(input logic [LANE_BITS-1:0] value);
    int count = 0;
    for (int i = 0; i < LANE_BITS; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

  // reset release and check windows
  logic core_window = 1'b0;
  logic pclk_window = 1'b0;

  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    presetn = 1'b1;
  end

  initial begin
    wait (core_rst_n);
    repeat (CORE_SETTLE) @(posedge core_clk);
    core_window = 1'b1;
  end

  initial begin
    wait (presetn);
    repeat (PCLK_SETTLE) @(posedge pclk);
    pclk_window = 1'b1;
  end

  // last unknown output, for the log
  always @(core_clk or pclk) begin
    if ($isunknown({act_ready, wfill_ready, psum_valid, psum_data, fault_flag, irq, scan_out,
                    pready, pslverr, prdata})) begin
      last_unknown = $realtime;
    end
  end

  // core domain outputs
  always @(core_clk) begin
    if (core_window) begin
      core_samples++;
      if ($isunknown(act_ready)) flag(ACT_READY, "act_ready", "unknown");
      if ($isunknown(wfill_ready)) flag(WFILL_READY, "wfill_ready", "unknown");
      if ($isunknown(psum_valid)) flag(PSUM_VALID, "psum_valid", "unknown");
      if ($isunknown(psum_data)) begin
        flag(PSUM_DATA, "psum_data", $sformatf("unknown (%0d bits)", unknown_bits(psum_data)));
      end else if (psum_data != '0) begin
        flag(PSUM_DATA, "psum_data", "not zero");
      end
      if ($isunknown(fault_flag)) begin
        flag(FAULT_FLAG, "fault_flag", $sformatf("unknown (%b)", fault_flag));
      end else if (fault_flag != '0) begin
        flag(FAULT_FLAG, "fault_flag", $sformatf("not zero (%b)", fault_flag));
      end
      if ($isunknown(irq)) flag(IRQ, "irq", "unknown");
      if ($isunknown(scan_out)) flag(SCAN_OUT, "scan_out", $sformatf("unknown (%b)", scan_out));
    end
  end

  // pclk domain outputs
  always @(pclk) begin
    if (pclk_window) begin
      pclk_samples++;
      if ($isunknown(pready)) flag(PREADY, "pready", "unknown");
      if ($isunknown(pslverr)) flag(PSLVERR, "pslverr", "unknown");
      if ($isunknown(prdata)) flag(PRDATA, "prdata", $sformatf("unknown (%h)", prdata));
    end
  end

  // verdict
  initial begin
    string names;

    #(RESET_LENGTH + RUN_LENGTH);
    $display("resets released at %0.1f ns, outputs last unknown at %0.1f ns, %0d core and %0d pclk samples",
             RESET_LENGTH, last_unknown, core_samples, pclk_samples);

    if (core_samples == 0 || pclk_samples == 0) begin
      $display("FAIL: no samples taken");
      $fatal(1);
    end

    if (failed != '0) begin
      names = "";
      for (int i = 0; i < OUTPUTS; i++) begin
        if (failed[i]) begin
          $display("  %s", report[i]);
          if (names == "") begin
            names = failed_name[i];
          end else begin
            names = $sformatf("%s, %s", names, failed_name[i]);
          end
        end
      end
      $display("FAIL: unknown or not zero after reset: %s", names);
      $fatal(1);
    end

    $display("PASS: act_ready, wfill_ready, psum_valid, psum_data (zero), fault_flag (zero), irq, scan_out, pready, pslverr and prdata known after reset");
    $finish;
  end

endmodule
