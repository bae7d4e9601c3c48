module cls_rule_merge
  import cls_pkg::*;
#(
  parameter int INPUTS = BANKS + 1,
  parameter int INDEX_BITS = 10
) (
  input  logic [INPUTS-1:0] match,
  input  logic [INPUTS-1:0][PRIORITY_BITS-1:0] rule_priority,
  input  logic [INPUTS-1:0][INDEX_BITS-1:0] index,
  output logic hit,
  output logic [PRIORITY_BITS-1:0] best_priority,
  output logic [INDEX_BITS-1:0] best_index
);

  localparam int ORDER_BITS = 1 + PRIORITY_BITS + INDEX_BITS;

  logic [INPUTS-1:0][PRIORITY_BITS-1:0] priority_kept;
  logic [INPUTS-1:0][INDEX_BITS-1:0] index_kept;
  logic [INPUTS-1:0][ORDER_BITS-1:0] order;
  logic [INPUTS-1:0] wins;

  // a missing match orders lowest and carries zeros
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      priority_kept[i] = rule_priority[i] & {PRIORITY_BITS{match[i]}};
      index_kept[i] = index[i] & {INDEX_BITS{match[i]}};
      order[i] = {match[i], priority_kept[i], ~index_kept[i] & {INDEX_BITS{match[i]}}};
    end
  end

  // pairwise compare, ties to the lower input
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < INPUTS; j++) begin
        if (j < i) begin
          wins[i] = wins[i] & (order[i] > order[j]);
        end else if (j > i) begin
          wins[i] = wins[i] & ~(order[j] > order[i]);
        end
      end
    end
  end

  always_comb begin
    hit = 1'b0;
    best_priority = '0;
    best_index = '0;
    for (int i = 0; i < INPUTS; i++) begin
      hit = hit | (match[i] & wins[i]);
      best_priority = best_priority | (priority_kept[i] & {PRIORITY_BITS{wins[i]}});
      best_index = best_index | (index_kept[i] & {INDEX_BITS{wins[i]}});
    end
  end

endmodule
