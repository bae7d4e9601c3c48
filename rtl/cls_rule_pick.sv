module cls_rule_pick
  import cls_pkg::*;
(
  input  logic clk,
  input  logic valid_s7,
  input  logic valid_s8,
  input  logic valid_s9,
  input  logic valid_s10,
  input  logic [BANKS-1:0] match,
  input  logic [BANKS-1:0] match_spill,
  input  logic [BANKS-1:0][PRIORITY_BITS-1:0] rule_priority,
  input  logic [BANKS-1:0][7:0] row,
  input  logic overflow,
  output logic [SLICE_RESULT_BITS-1:0] result
);

  localparam int INDEX_BITS = 10;

  logic [BANKS-1:0][INDEX_BITS-1:0] bank_index;
  logic own_hit_next;
  logic [PRIORITY_BITS-1:0] own_priority_next;
  logic [INDEX_BITS-1:0] own_index_next;
  logic own_hit;
  logic [PRIORITY_BITS-1:0] own_priority;
  logic [INDEX_BITS-1:0] own_index;
  logic best_hit;
  logic [PRIORITY_BITS-1:0] best_priority;
  logic [INDEX_BITS-1:0] best_index;
  logic spill_hit_next;
  logic [PRIORITY_BITS-1:0] spill_priority_next;
  logic [INDEX_BITS-1:0] spill_index_next;
  logic spill_hit;
  logic [PRIORITY_BITS-1:0] spill_priority;
  logic [INDEX_BITS-1:0] spill_index;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_index[b] = {2'(b), row[b]};
    end
  end

  // own slots, merged in s7 and s8
  cls_rule_merge #(
    .INPUTS(BANKS + 1),
    .INDEX_BITS(INDEX_BITS)
  ) u_own_merge (
    .match({valid_s8 & own_hit, match & ~match_spill}),
    .rule_priority({own_priority, rule_priority}),
    .index({own_index, bank_index}),
    .hit(own_hit_next),
    .best_priority(own_priority_next),
    .best_index(own_index_next)
  );

  always_ff @(posedge clk) begin
    if (valid_s7 | valid_s8) begin
      own_hit <= own_hit_next;
      own_priority <= own_priority_next;
      own_index <= own_index_next;
    end
  end

  // spill reads, merged into the best of own slots in s9 and s10
  always_comb begin
    if (valid_s9) begin
      best_hit = own_hit;
      best_priority = own_priority;
      best_index = own_index;
    end else begin
      best_hit = spill_hit;
      best_priority = spill_priority;
      best_index = spill_index;
    end
  end

  cls_rule_merge #(
    .INPUTS(BANKS + 1),
    .INDEX_BITS(INDEX_BITS)
  ) u_spill_merge (
    .match({best_hit, match & match_spill}),
    .rule_priority({best_priority, rule_priority}),
    .index({best_index, bank_index}),
    .hit(spill_hit_next),
    .best_priority(spill_priority_next),
    .best_index(spill_index_next)
  );

  always_ff @(posedge clk) begin
    if (valid_s9) begin
      spill_hit <= spill_hit_next;
      spill_priority <= spill_priority_next;
      spill_index <= spill_index_next;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s10) begin
      result <= {spill_hit_next, overflow, spill_priority_next, spill_index_next};
    end
  end

endmodule
