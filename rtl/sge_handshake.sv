module sge_handshake (
  input  logic pclk,
  input  logic pclk_reset,
  input  logic launch,
  output logic acknowledged,
  input  logic core_clk,
  input  logic core_clear,
  input  logic hold,
  output logic request
);

  logic req;
  logic req_core;
  logic ack;
  logic ack_pclk;

  // pclk half
  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= ~req;
    end
  end

  sge_sync u_req_sync (
    .clk(core_clk),
    .d  (req),
    .q  (req_core)
  );

  // the acknowledge follows the request while the core half is cleared, so a reset of either
  // domain alone leaves no toggle behind that the core could take for a new request.
  always_ff @(posedge core_clk) begin
    if (core_clear || !hold) begin
      ack <= req_core;
    end
  end

  sge_sync u_ack_sync (
    .clk(pclk),
    .d  (ack),
    .q  (ack_pclk)
  );

  assign acknowledged = ack_pclk == req;
  assign request = (req_core != ack) && !core_clear;

endmodule
