module cls_handshake_ring (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic acknowledge,
  output logic request,
  output logic busy
);

  logic acknowledge_sync;

  cls_sync u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // busy until the acknowledge has fallen again, so a new request never
  // meets an old acknowledge
  assign busy = request | acknowledge_sync;

endmodule
