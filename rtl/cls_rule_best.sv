module cls_rule_best
  import cls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic valid_s6,
  input  logic valid_s8,
  input  logic word_match,
  input  logic word_spill,
  input  logic [PRIORITY_BITS-1:0] word_priority,
  input  logic [7:0] word_row,
  input  logic match,
  input  logic miss,
  input  logic match_spill,
  input  logic [PRIORITY_BITS-1:0] rule_priority,
  input  logic [7:0] row,
  output logic best_valid,
  output logic [PRIORITY_BITS-1:0] best_priority,
  output logic [7:0] best_row,
  output logic best_miss
);

  localparam int LOW_BITS = PRIORITY_BITS / 2;

  logic own_start;
  logic spill_start;
  logic clk_spill;

  logic own_match;
  logic match_beats_own;
  logic own_take;
  logic own_valid;
  logic [PRIORITY_BITS-1:0] own_priority;
  logic [7:0] own_row;

  logic spill_match;
  logic spill_take;
  logic spill_valid_next;
  logic spill_valid;
  logic [PRIORITY_BITS-1:0] spill_priority;
  logic [7:0] spill_row;

  logic own_miss;
  logic spill_miss;

  logic word_beats_own;
  logic word_beats_match;
  logic last_take_next;
  logic [2:0] last_take;

  // higher priority wins, then the lower row
  function automatic logic beats(input logic [PRIORITY_BITS-1:0] priority_a, input logic [7:0] row_a,
                                 input logic [PRIORITY_BITS-1:0] priority_b, input logic [7:0] row_b);
    return priority_a > priority_b || (priority_a == priority_b && row_a < row_b);
  endfunction

  // s7 and s9 marks of this bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_start <= 1'b0;
      spill_start <= 1'b0;
    end else begin
      own_start <= valid_s6;
      spill_start <= valid_s8;
    end
  end

  // own slots: slot 0 compare in s7, slot 1 in s8
  assign own_match = match & ~match_spill;
  assign match_beats_own = beats(rule_priority, row, own_priority, own_row);
  assign own_take = own_match & (own_start | ~own_valid | match_beats_own);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= own_match | (own_valid & ~own_start);
    end
  end

  always_ff @(posedge clk) begin
    if (own_take) begin
      own_priority <= rule_priority;
      own_row <= row;
    end
  end

  // The spill accumulator takes the best of own slots and the compare of the
  // first window cycle in s9. At a key spacing of two the own accumulator
  // starts the next lookup in the same cycle.
  assign spill_match = match & match_spill;
  assign spill_take = spill_match & (~own_valid | match_beats_own);
  assign spill_valid_next = own_valid | spill_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
    end else if (spill_start) begin
      spill_valid <= spill_valid_next;
    end
  end

  // contested misses, gathered like the matches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_miss <= 1'b0;
    end else begin
      own_miss <= (miss & ~match_spill) | (own_miss & ~own_start);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_miss <= 1'b0;
    end else if (spill_start) begin
      spill_miss <= own_miss | (miss & match_spill);
    end
  end

  cls_clock_gate u_gate (
    .clk(clk),
    .enable(spill_start),
    .test_enable(scan_en),
    .gated_clk(clk_spill)
  );

  always_ff @(posedge clk_spill) begin
    spill_priority <= spill_take ? rule_priority : own_priority;
    spill_row <= spill_take ? row : own_row;
  end

  // The read of the second window cycle is compared in s9 while the spill
  // accumulator loads. Beating that load means beating each of its two
  // inputs, so both compares start when the word arrives and s10 only
  // selects by a register.
  assign word_beats_own = beats(word_priority, word_row, own_priority, own_row);
  assign word_beats_match = beats(word_priority, word_row, rule_priority, row);
  assign last_take_next = word_match & word_spill & (~own_valid | word_beats_own) & (~spill_match | word_beats_match);

  // Three copies of the select, for the upper priority bits and valid, the
  // lower priority bits and the row. Each drives a few loads, because the
  // priorities go straight into the cross-bank compares in s10.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_take <= '0;
    end else begin
      last_take <= {3{last_take_next}};
    end
  end

  // best of the bank in s10
  assign best_valid = last_take[0] | spill_valid;
  assign best_priority[PRIORITY_BITS-1:LOW_BITS] = last_take[0] ? rule_priority[PRIORITY_BITS-1:LOW_BITS] : spill_priority[PRIORITY_BITS-1:LOW_BITS];
  assign best_priority[LOW_BITS-1:0] = last_take[1] ? rule_priority[LOW_BITS-1:0] : spill_priority[LOW_BITS-1:0];
  assign best_row = last_take[2] ? row : spill_row;
  assign best_miss = spill_miss | (miss & match_spill);

endmodule
