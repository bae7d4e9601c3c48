module cls_rule_compare
  import cls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic read,
  input  logic read_spill,
  input  logic [TUPLES-1:0] read_select,
  input  logic [$clog2(TUPLES)-1:0] read_tuple,
  input  logic [7:0] read_row,
  input  logic [KEY_BITS-1:0] key_own,
  input  logic [KEY_BITS-1:0] key_spill,
  input  logic [TUPLES-1:0][KEY_BITS-1:0] mask,
  input  logic [127:0] word,
  output logic word_match,
  output logic word_spill,
  output logic [PRIORITY_BITS-1:0] word_priority,
  output logic [7:0] word_row,
  output logic match,
  output logic miss,
  output logic match_spill,
  output logic [PRIORITY_BITS-1:0] rule_priority,
  output logic [7:0] row
);

  localparam int TUPLE_BITS = $clog2(TUPLES);

  logic clk_read;
  logic [KEY_BITS-1:0] mask_select;
  logic [KEY_BITS-1:0] masked_key;
  logic read_done;
  logic [TUPLE_BITS-1:0] tag_tuple;
  logic word_hit;
  logic word_miss;

  // masked key of the read, taken with the address
  always_comb begin
    mask_select = '0;
    for (int t = 0; t < TUPLES; t++) begin
      mask_select = mask_select | (mask[t] & {KEY_BITS{read_select[t]}});
    end
  end

  cls_clock_gate u_gate (
    .clk(clk),
    .enable(read),
    .test_enable(scan_en),
    .gated_clk(clk_read)
  );

  always_ff @(posedge clk_read) begin
    masked_key <= (read_spill ? key_spill : key_own) & mask_select;
    word_spill <= read_spill;
    tag_tuple <= read_tuple;
    word_row <= read_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  // compare against the word read
  assign word_hit = word[RULE_VALID_BIT]
                  && word[RULE_TUPLE_LSB+:RULE_TUPLE_BITS] == RULE_TUPLE_BITS'(tag_tuple)
                  && word[KEY_BITS-1:0] == masked_key;

  assign word_match = read_done && word_hit;

  // A read that finds another rule at a contested word may be looking for a
  // rule that software could not store, so the lookup must overflow.
  assign word_miss = read_done && word[RULE_CONTESTED_BIT] && !word_hit;

  assign word_priority = word[RULE_PRIORITY_LSB+:PRIORITY_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= 1'b0;
      miss <= 1'b0;
    end else begin
      match <= word_match;
      miss <= word_miss;
    end
  end

  always_ff @(posedge clk) begin
    match_spill <= word_spill;
    rule_priority <= word_priority;
    row <= word_row;
  end

endmodule
