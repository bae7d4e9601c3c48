module cls_key_intake
  import cls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic key_valid,
  input  logic [TAG_BITS+KEY_BITS-1:0] key_data,
  output logic valid,
  output logic [TAG_BITS+KEY_BITS-1:0] data
);

  // key guard
  // keys are taken from the fifth edge after the synchronized reset releases,
  // which covers the release spread of the slice synchronizers
  logic [3:0] guard;
  logic accept;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard <= '0;
    end else begin
      guard <= {guard[2:0], 1'b1};
    end
  end

  assign accept = key_valid & guard[3];

  // K0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= accept;
    end
  end

  cls_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data <= key_data;
  end

endmodule
