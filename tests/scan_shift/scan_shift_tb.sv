`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD = 5.0;

  logic                core_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [79:0]         psum_data;
  logic                psum_valid;
  logic                fault_flag;

  int                  length [CHAINS];
  int                  cycles;
  logic [CHAINS-1:0]   sent [MAX_CYCLES];
  logic                expected;
  int                  errors [CHAINS];
  int                  failed;
  int                  value;

  sge_tile dut (
    .core_clk  (core_clk),
    .rst_n     (1'b0),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .act_valid (1'b0),
    .act_bank  (1'b0),
    .act_data  (128'b0),
    .load_en   (1'b0),
    .load_bank (1'b0),
    .load_group(2'b0),
    .load_data (192'b0),
    .psum_valid(psum_valid),
    .psum_data (psum_data),
    .fault_flag(fault_flag)
  );

  always #(HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("FAIL: no +length%0d given", c);
        $finish;
      end
      length[c] = value;
      cycles = 2 * length[c] + 64 > cycles ? 2 * length[c] + 64 : cycles;
    end

    // Each chain gets a pseudo-random stream, long enough to fill it twice. A bit driven after the
    // falling edge of cycle k is at scan_out in cycle k + length. Every SDFH flop inverts, so a
    // chain of odd length returns the stream inverted.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          expected = sent[cycle - length[c]][c] ^ length[c][0];
          if (scan_out[c] !== expected) begin
            if (errors[c] < 5) begin
              $display("chain %0d, cycle %0d: scan_out is %b, %b expected", c, cycle, scan_out[c], expected);
            end
            errors[c]++;
          end
        end
      end
      scan_in = CHAINS'($urandom);
      sent[cycle] = scan_in;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] > 0) begin
        $display("FAIL: chain %0d (%0d flops) is broken, %0d of %0d bits wrong at scan_out[%0d]",
                 c, length[c], errors[c], cycles - length[c], c);
        failed++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits shifted through", c, length[c], cycles - length[c]);
      end
    end
    if (failed == 0) begin
      $display("PASS: %0d chains shift at %0.0f MHz", CHAINS, 1000.0 / (2 * HALF_PERIOD));
    end
    $finish;
  end

endmodule
