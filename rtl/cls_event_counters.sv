module cls_event_counters #(
  parameter int WIDTH = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic result_valid,
  input  logic result_hit,
  input  logic result_overflow,
  output logic [WIDTH-1:0] hit_count,
  output logic [WIDTH-1:0] overflow_count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count <= '0;
      overflow_count <= '0;
    end else begin
      hit_count <= hit_count + WIDTH'(result_valid & result_hit);
      overflow_count <= overflow_count + WIDTH'(result_valid & result_overflow);
    end
  end

endmodule
