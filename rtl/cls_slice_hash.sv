module cls_slice_hash
  import cls_pkg::*;
#(
  parameter int TUPLE = 0
) (
  input  logic clk,
  input  logic [KEY_BITS-1:0] key,
  input  logic [KEY_BITS-1:0] mask,
  output logic [HASH_BITS-1:0] hash
);

  logic [KEY_BITS-1:0] masked_key;
  logic [HASH_BITS-1:0] hash_next;

  assign masked_key = key & mask;

  for (genvar j = 0; j < HASH_BITS; j++) begin : g_bit
    localparam logic [KEY_BITS-1:0] ROW = h3_row(TUPLE, j);
    assign hash_next[j] = ^(masked_key & ROW);
  end

  always_ff @(posedge clk) begin
    hash <= hash_next;
  end

endmodule
