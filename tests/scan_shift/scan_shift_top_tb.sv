`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 9;
  localparam int PCLK_CHAIN = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int COMPARED = 512;
  localparam real HALF_PERIOD = 5.0;

  logic                core_clk = 1'b0;
  logic                pclk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic                act_ready;
  logic                wfill_ready;
  logic                psum_valid;
  logic [959:0]        psum_data;
  logic [11:0]         fault_flag;
  logic                irq;
  logic [31:0]         prdata;
  logic                pready;
  logic                pslverr;

  int                  length [CHAINS];
  int                  cycles;
  logic [CHAINS-1:0]   sent [MAX_CYCLES];
  logic                expected;
  int                  errors [CHAINS];
  int                  failed;
  int                  value;
  int                  only;
  logic [CHAINS-1:0]   active;

  sge_top dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b0),
    .act_valid  (1'b0),
    .act_data   (128'b0),
    .act_ready  (act_ready),
    .wfill_valid(1'b0),
    .wfill_data (64'b0),
    .wfill_ready(wfill_ready),
    .psum_valid (psum_valid),
    .psum_data  (psum_data),
    .fault_flag (fault_flag),
    .irq        (irq),
    .pclk       (pclk),
    .presetn    (1'b0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'b0),
    .pwdata     (32'b0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The tester runs both clocks at 100 MHz and in phase, as the shift SDC has them.
  always #(HALF_PERIOD) core_clk = ~core_clk;
  always #(HALF_PERIOD) pclk = ~pclk;

  // +chain=N shifts and checks chain N alone, so that the chains can run in simulations side by side;
  // the other scan inputs then stay at 0. Without it, every chain shifts in one run.
  initial begin
    cycles = 0;
    active = '1;
    if ($value$plusargs("chain=%d", only)) begin
      if (only < 0 || only >= CHAINS) begin
        $display("FAIL: +chain=%0d names no chain", only);
        $finish;
      end
      active = '0;
      active[only] = 1'b1;
    end
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("FAIL: no +length%0d given", c);
        $finish;
      end
      length[c] = value;
      if (active[c]) begin
        cycles = length[c] + COMPARED > cycles ? length[c] + COMPARED : cycles;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Each chain gets a pseudo-random stream that fills it and then brings at least 512 bits out,
    // which is far shorter than filling the long chains twice. Every SDFH flop inverts, so a chain
    // of odd length returns the stream inverted. Chain 8 shifts on pclk, whose edges fall with
    // those of core_clk.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (active[c] && cycle >= length[c]) begin
          expected = sent[cycle - length[c]][c] ^ length[c][0];
          if (scan_out[c] !== expected) begin
            if (errors[c] < 5) begin
              $display("chain %0d, cycle %0d: scan_out is %b, %b expected", c, cycle, scan_out[c], expected);
            end
            errors[c]++;
          end
        end
      end
      scan_in = CHAINS'($urandom) & active;
      sent[cycle] = scan_in;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!active[c]) begin
        continue;
      end
      if (errors[c] > 0) begin
        $display("FAIL: chain %0d (%0d flops, %s) is broken, %0d of %0d bits wrong at scan_out[%0d]",
                 c, length[c], c == PCLK_CHAIN ? "pclk" : "core_clk", errors[c], cycles - length[c], c);
        failed++;
      end else begin
        $display("chain %0d: %0d flops on %s, %0d bits shifted through", c, length[c],
                 c == PCLK_CHAIN ? "pclk" : "core_clk", cycles - length[c]);
      end
    end
    if (failed == 0) begin
      $display("PASS: %0d of %0d chains shift at %0.0f MHz (%0b)", $countones(active), CHAINS,
               1000.0 / (2 * HALF_PERIOD), active);
    end
    $finish;
  end

endmodule
