module cls_tag_delay
  import cls_pkg::*;
#(
  parameter int STAGES = 15
) (
  input  logic clk,
  input  logic [TAG_BITS-1:0] tag_in,
  output logic [TAG_BITS-1:0] tag_out
);

  // no valid bit, as the result register takes the last stage only in the
  // cycle its lookup arrives
  logic [STAGES-1:0][TAG_BITS-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= tag_in;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign tag_out = stage[STAGES-1];

endmodule
