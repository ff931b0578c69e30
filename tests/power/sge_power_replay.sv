// Replays one tile's recorded ports on the tile netlist (scripts/power_stimulus.py writes the
// stimulus) and checks its outputs against the record before every rising clock edge.

`timescale 1ps/1ps

module sge_power_replay;

  localparam int IN_W = 332;
  localparam int OUT_W = 82;

  reg          core_clk = 1'b0;
  reg [IN_W-1:0] inputs = '0;

  wire         rst_n;
  wire         scan_en;
  wire [3:0]   scan_in;
  wire         act_valid;
  wire         act_bank;
  wire [127:0] act_data;
  wire         load_en;
  wire         load_bank;
  wire [1:0]   load_group;
  wire [191:0] load_data;
  wire [3:0]   scan_out;
  wire         psum_valid;
  wire [79:0]  psum_data;
  wire         fault_flag;

  assign {rst_n, scan_en, scan_in, act_valid, act_bank, act_data, load_en, load_bank, load_group, load_data} = inputs;

  sge_tile u_tile (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .act_valid (act_valid),
    .act_bank  (act_bank),
    .act_data  (act_data),
    .load_en   (load_en),
    .load_bank (load_bank),
    .load_group(load_group),
    .load_data (load_data),
    .psum_valid(psum_valid),
    .psum_data (psum_data),
    .fault_flag(fault_flag)
  );

  wire [OUT_W-1:0] outputs = {psum_valid, fault_flag, psum_data};

  // window dump
  reg [63:0] window_ps;
  reg [1023:0] vcd;
  initial begin
    if ($value$plusargs("vcd=%s", vcd) && $value$plusargs("window_ps=%d", window_ps)) begin
      #(window_ps);
      $dumpfile(vcd);
      $dumpvars(2, sge_power_replay.u_tile);
      $display("FIGURE dump_start_ps %0d", $time);
    end
  end

  // stimulus
  reg [1023:0] stimulus;
  integer file;
  integer kind;
  integer status;
  integer checks = 0;
  integer mismatches = 0;
  integer line = 0;
  reg [63:0] at_ps;
  reg [63:0] now_ps = 0;
  reg [IN_W-1:0] value;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      $display("REPLAY FAIL: no +stimulus");
      $finish;
    end
    file = $fopen(stimulus, "r");
    if (file == 0) begin
      $display("REPLAY FAIL: cannot read %0s", stimulus);
      $finish;
    end
    while (!$feof(file)) begin
      status = $fscanf(file, "%d %d %h\n", kind, at_ps, value);
      line = line + 1;
      if (status != 3) begin
        $display("REPLAY FAIL: stimulus line %0d cannot be read", line);
        $finish;
      end
      if (at_ps < now_ps) begin
        $display("REPLAY FAIL: stimulus line %0d goes back in time", line);
        $finish;
      end
      #(at_ps - now_ps);
      now_ps = at_ps;
      case (kind)
        0: core_clk = value[0];
        1: inputs = value;
        2: begin
          checks = checks + 1;
          if (outputs !== value[OUT_W-1:0]) begin
            mismatches = mismatches + 1;
            if (mismatches <= 10)
              $display("MISMATCH at %0d ps: outputs %h, recorded %h", at_ps, outputs, value[OUT_W-1:0]);
          end
        end
        default: begin
          $display("REPLAY FAIL: stimulus line %0d has kind %0d", line, kind);
          $finish;
        end
      endcase
    end
    $display("FIGURE replay_checks %0d", checks);
    $display("FIGURE replay_mismatches %0d", mismatches);
    if (mismatches == 0 && checks > 0) $display("REPLAY PASS");
    else $display("REPLAY FAIL");
    $finish;
  end

endmodule
