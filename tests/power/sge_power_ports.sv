// Bound into every sge_tile of the top's simulation. Each instance writes every change of its
// tile's ports to <+ports folder>/<instance>.txt from time zero, in ps, which scripts/power_stimulus.py
// turns into the stimulus of the tile replay.

`timescale 1ps/1ps

module sge_power_ports
  import sge_pkg::*;
(
  input logic                      core_clk,
  input logic                      rst_n,
  input logic                      scan_en,
  input logic [TILE_CHAINS-1:0]    scan_in,
  input logic [TILE_CHAINS-1:0]    scan_out,
  input logic                      act_valid,
  input logic                      act_bank,
  input logic [SLICE_W-1:0]        act_data,
  input logic                      load_en,
  input logic                      load_bank,
  input logic [1:0]                load_group,
  input logic [LOAD_W-1:0]         load_data,
  input logic                      psum_valid,
  input logic [TILE_LANE_BITS-1:0] psum_data,
  input logic                      fault_flag
);

  int file = 0;

  task automatic write_inputs();
    $fwrite(file, "d %0d %h\n", $time,
            {rst_n, scan_en, scan_in, act_valid, act_bank, act_data, load_en, load_bank, load_group, load_data});
  endtask

  // scan_out is left out, because the RTL ties it low and the netlist's chains do not
  task automatic write_outputs();
    $fwrite(file, "o %0d %h\n", $time, {psum_valid, fault_flag, psum_data});
  endtask

  initial begin
    string folder;
    string path;
    string tile;
    if ($value$plusargs("ports=%s", folder)) begin
      path = $sformatf("%m");
      tile = "";
      begin
        string parts[$];
        int from = 0;
        for (int i = 0; i <= path.len(); i++) begin
          if (i == path.len() || path[i] == ".") begin
            parts.push_back(path.substr(from, i - 1));
            from = i + 1;
          end
        end
        foreach (parts[i]) if (parts[i] == "u_power_ports" && i > 0) tile = parts[i - 1];
      end
      if (tile == "") $fatal(1, "no tile instance in %s", path);
      file = $fopen({folder, "/", tile, ".txt"}, "w");
      if (file == 0) $fatal(1, "cannot write the ports of %s", tile);

      // settled values of time zero
      #1;
      $fwrite(file, "c %0d %b\n", $time, core_clk);
      write_inputs();
      write_outputs();
    end
  end

  always @(core_clk)
    if (file != 0) $fwrite(file, "c %0d %b\n", $time, core_clk);

  always @(rst_n or scan_en or scan_in or act_valid or act_bank or act_data or load_en or load_bank
           or load_group or load_data)
    if (file != 0) write_inputs();

  always @(psum_valid or psum_data or fault_flag)
    if (file != 0) write_outputs();

  final
    if (file != 0) $fclose(file);

endmodule

bind sge_tile sge_power_ports u_power_ports (.*);
