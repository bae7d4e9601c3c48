module cls_rule_pick
  import cls_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic valid_s10,
  input  logic [BANKS-1:0] best_valid,
  input  logic [BANKS-1:0][PRIORITY_BITS-1:0] best_priority,
  input  logic [BANKS-1:0][7:0] best_row,
  input  logic [BANKS-1:0] best_miss,
  input  logic overflow,
  output logic [SLICE_RESULT_BITS-1:0] result
);

  logic [BANKS-1:0][BANKS-1:0] not_below;
  logic [BANKS-1:0] wins;
  logic hit;
  logic [PRIORITY_BITS-1:0] priority_value;
  logic [1:0] bank;
  logic [7:0] row;
  logic clk_result;

  // One compare for each pair of banks: not_below[c][b] for c < b. The
  // highest priority wins, ties go to the lower bank.
  always_comb begin
    not_below = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < b; c++) begin
        not_below[c][b] = best_priority[c] >= best_priority[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wins[b] = best_valid[b];
      for (int c = 0; c < BANKS; c++) begin
        if (c < b) begin
          wins[b] = wins[b] & ~(best_valid[c] & not_below[c][b]);
        end else if (c > b) begin
          wins[b] = wins[b] & ~(best_valid[c] & ~not_below[b][c]);
        end
      end
    end
  end

  // without a hit every field is zero
  always_comb begin
    hit = |best_valid;
    priority_value = '0;
    bank = '0;
    row = '0;
    for (int b = 0; b < BANKS; b++) begin
      priority_value = priority_value | (best_priority[b] & {PRIORITY_BITS{wins[b]}});
      bank = bank | (2'(b) & {2{wins[b]}});
      row = row | (best_row[b] & {8{wins[b]}});
    end
  end

  cls_clock_gate u_gate (
    .clk(clk),
    .enable(valid_s10),
    .test_enable(scan_en),
    .gated_clk(clk_result)
  );

  always_ff @(posedge clk_result) begin
    result <= {hit, overflow | (|best_miss), priority_value, bank, row};
  end

endmodule
