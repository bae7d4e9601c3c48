module cls_handshake_core (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic done,
  output logic active,
  output logic requested,
  output logic acknowledge
);

  logic request_sync;
  logic request_seen;
  logic request_edge;
  logic pending;
  logic pending_next;

  cls_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  assign request_edge = request_sync & ~request_seen;
  assign pending_next = (pending | request_edge) & request_sync & ~done;

  // The command data is held in the ring domain and is used only while
  // the synchronized request is high.
  assign active = pending & request_sync;

  // Seen and not yet done, from the cycle of the edge on. A unit that
  // registers its grant from this runs the command in the cycle in which
  // active would first allow it.
  assign requested = (pending | request_edge) & request_sync;

  // request_seen leaves reset at one, so a request that is already high
  // when the core leaves reset is acknowledged without being executed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      pending <= pending_next;
      acknowledge <= request_sync & ~pending_next & ~request_edge;
    end
  end

endmodule
