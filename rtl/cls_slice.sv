module cls_slice
  import cls_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic key_valid,
  input  logic [KEY_BITS-1:0] key_data,
  output logic result_valid,
  output logic [SLICE_RESULT_BITS-1:0] result_data,
  input  logic ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TUPLE_BITS = $clog2(TUPLES);
  localparam int PAIRS = BLOOM_SRAMS;

  // The rule word holds three tuple bits beside the contested flag.
  if (TUPLES > 2 ** RULE_TUPLE_BITS) begin : g_tuples_over
    $error("cls_slice: TUPLES must be at most %0d", 2 ** RULE_TUPLE_BITS);
  end

  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset_ring_n;

  logic [TUPLES-1:0][KEY_BITS-1:0] mask_hash;
  logic [TUPLES-1:0][KEY_BITS-1:0] mask_rule;
  logic [TUPLES-1:0] tuple_enable;
  logic bloom_write_valid;
  logic [$clog2(BLOOM_SRAMS)-1:0] bloom_write_sram;
  logic [7:0] bloom_write_address;
  logic [63:0] bloom_write_data;
  logic bloom_write_done;
  logic rule_write_valid;
  logic [1:0] rule_write_bank;
  logic [7:0] rule_write_row;
  logic [127:0] rule_write_data;
  logic rule_write_done;

  logic [10:0] stage_valid;
  logic clk_s0;
  logic clk_s2;
  logic clk_s4;
  logic clk_s6;
  logic [KEY_BITS-1:0] key_s0;
  logic [KEY_BITS-1:0] key_s1;
  logic [KEY_BITS-1:0] key_s3;
  logic [KEY_BITS-1:0] key_s5;
  logic [KEY_BITS-1:0] key_s7;

  logic [TUPLES-1:0][HASH_BITS-1:0] hash;
  logic [2*PAIRS-1:0][HASH_BITS-1:0] pair_hash;
  logic [2*PAIRS-1:0] pair_enable;
  // with an odd tuple count the second half of the last SRAM has no tuple
  // verilator lint_off UNUSEDSIGNAL
  logic [2*PAIRS-1:0] pair_hit;
  // verilator lint_on UNUSEDSIGNAL
  logic [PAIRS-1:0] bloom_grant;
  logic [PAIRS-1:0] bloom_enable;
  logic [PAIRS-1:0] bloom_write;
  logic [PAIRS-1:0][7:0] bloom_address;
  logic [PAIRS-1:0][63:0] bloom_word;

  logic [TUPLES-1:0][1:0] tuple_bank;
  logic [TUPLES-1:0][7:0] tuple_bank_row;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][7:0] bank_address;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_read_spill;
  logic [BANKS-1:0][TUPLES-1:0] bank_read_select;
  logic [BANKS-1:0][TUPLE_BITS-1:0] bank_read_tuple;
  logic [BANKS-1:0][7:0] bank_read_row;
  logic [BANKS-1:0][127:0] bank_word;
  logic [BANKS-1:0] word_match;
  logic [BANKS-1:0] word_spill;
  logic [BANKS-1:0][PRIORITY_BITS-1:0] word_priority;
  logic [BANKS-1:0][7:0] word_row;
  logic [BANKS-1:0] match;
  logic [BANKS-1:0] miss;
  logic [BANKS-1:0] match_spill;
  logic [BANKS-1:0][PRIORITY_BITS-1:0] match_priority;
  logic [BANKS-1:0][7:0] match_row;
  logic [BANKS-1:0] best_valid;
  logic [BANKS-1:0][PRIORITY_BITS-1:0] best_priority;
  logic [BANKS-1:0][7:0] best_row;
  logic [BANKS-1:0] best_miss;
  logic overflow;

  // resets
  cls_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_raw(core_rst_n),
    .rst_n(core_reset_n)
  );

  cls_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_raw(ring_rst_n),
    .rst_n(ring_reset_n)
  );

  cls_reset_sync u_core_reset_ring (
    .clk(ring_clk),
    .rst_n_raw(core_rst_n),
    .rst_n(core_reset_ring_n)
  );

  // ring node and table registers
  cls_slice_ctrl u_ctrl (
    .ring_clk(ring_clk),
    .core_clk(core_clk),
    .ring_rst_n(ring_reset_n),
    .core_rst_n(core_reset_n),
    .core_rst_ring_n(core_reset_ring_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .mask_hash(mask_hash),
    .mask_rule(mask_rule),
    .tuple_enable(tuple_enable),
    .bloom_write_valid(bloom_write_valid),
    .bloom_write_sram(bloom_write_sram),
    .bloom_write_address(bloom_write_address),
    .bloom_write_data(bloom_write_data),
    .bloom_write_done(bloom_write_done),
    .rule_write_valid(rule_write_valid),
    .rule_write_bank(rule_write_bank),
    .rule_write_row(rule_write_row),
    .rule_write_data(rule_write_data),
    .rule_write_done(rule_write_done)
  );

  // key input and stage valids
  always_ff @(posedge core_clk) begin
    key_s0 <= key_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stage_valid <= '0;
      result_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[9:0], key_valid};
      result_valid <= stage_valid[10];
    end
  end

  // key carried to s8, each copy held for two stages
  cls_clock_gate u_gate_s0 (
    .clk(core_clk),
    .enable(stage_valid[0]),
    .test_enable(scan_en),
    .gated_clk(clk_s0)
  );

  cls_clock_gate u_gate_s2 (
    .clk(core_clk),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk(clk_s2)
  );

  cls_clock_gate u_gate_s4 (
    .clk(core_clk),
    .enable(stage_valid[4]),
    .test_enable(scan_en),
    .gated_clk(clk_s4)
  );

  cls_clock_gate u_gate_s6 (
    .clk(core_clk),
    .enable(stage_valid[6]),
    .test_enable(scan_en),
    .gated_clk(clk_s6)
  );

  always_ff @(posedge clk_s0) begin
    key_s1 <= key_s0;
  end

  always_ff @(posedge clk_s2) begin
    key_s3 <= key_s1;
  end

  always_ff @(posedge clk_s4) begin
    key_s5 <= key_s3;
  end

  always_ff @(posedge clk_s6) begin
    key_s7 <= key_s5;
  end

  // hash of every tuple into H
  for (genvar t = 0; t < TUPLES; t++) begin : g_tuple
    cls_slice_hash #(
      .TUPLE(t)
    ) u_hash (
      .clk(clk_s0),
      .key(key_s0),
      .mask(mask_hash[t]),
      .hash(hash[t])
    );

    assign tuple_bank[t] = hash[t][BANK_LSB+:2];
    assign tuple_bank_row[t] = hash[t][BANK_ROW_LSB+:8];
  end

  // Bloom filters, two tuples to an SRAM
  for (genvar t = 0; t < 2 * PAIRS; t++) begin : g_pair_tuple
    if (t < TUPLES) begin : g_used
      assign pair_hash[t] = hash[t];
      assign pair_enable[t] = tuple_enable[t];
    end else begin : g_unused
      assign pair_hash[t] = '0;
      assign pair_enable[t] = 1'b0;
    end
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_bloom
    cls_bloom_pair u_pair (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .valid_s0(stage_valid[0]),
      .valid_s1(stage_valid[1]),
      .valid_s2(stage_valid[2]),
      .enable(pair_enable[2*k+:2]),
      .bloom_row({pair_hash[2*k+1][BLOOM_ROW_LSB+:7], pair_hash[2*k][BLOOM_ROW_LSB+:7]}),
      .bit_number({pair_hash[2*k+1][BIT_C_LSB+:6], pair_hash[2*k+1][BIT_B_LSB+:6], pair_hash[2*k+1][BIT_A_LSB+:6],
                   pair_hash[2*k][BIT_C_LSB+:6], pair_hash[2*k][BIT_B_LSB+:6], pair_hash[2*k][BIT_A_LSB+:6]}),
      .write_request(bloom_write_valid && bloom_write_sram == $clog2(BLOOM_SRAMS)'(k)),
      .write_address(bloom_write_address),
      .write_grant(bloom_grant[k]),
      .sram_enable(bloom_enable[k]),
      .sram_write(bloom_write[k]),
      .sram_address(bloom_address[k]),
      .sram_read_data(bloom_word[k]),
      .hit(pair_hit[2*k+:2])
    );

    cls_sram_256x64 u_sram (
      .clk(core_clk),
      .enable(bloom_enable[k]),
      .write(bloom_write[k]),
      .address(bloom_address[k]),
      .write_data(bloom_write_data),
      .read_data(bloom_word[k])
    );
  end

  assign bloom_write_done = |bloom_grant;

  // verify scheduler and rule banks
  cls_verify_scheduler u_scheduler (
    .clk(core_clk),
    .clk_s2(clk_s2),
    .clk_s4(clk_s4),
    .rst_n(core_reset_n),
    .valid_s4(stage_valid[4]),
    .valid_s5(stage_valid[5]),
    .valid_s7(stage_valid[7]),
    .valid_s8(stage_valid[8]),
    .bank(tuple_bank),
    .bank_row(tuple_bank_row),
    .hit(pair_hit[TUPLES-1:0]),
    .rule_write_valid(rule_write_valid),
    .rule_write_bank(rule_write_bank),
    .rule_write_row(rule_write_row),
    .rule_write_done(rule_write_done),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_read(bank_read),
    .bank_read_spill(bank_read_spill),
    .bank_read_select(bank_read_select),
    .bank_read_tuple(bank_read_tuple),
    .bank_read_row(bank_read_row),
    .overflow(overflow)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cls_sram_256x128 u_sram (
      .clk(core_clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data(rule_write_data),
      .read_data(bank_word[b])
    );

    cls_rule_compare u_compare (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .read(bank_read[b]),
      .read_spill(bank_read_spill[b]),
      .read_select(bank_read_select[b]),
      .read_tuple(bank_read_tuple[b]),
      .read_row(bank_read_row[b]),
      .key_own(key_s5),
      .key_spill(key_s7),
      .mask(mask_rule),
      .word(bank_word[b]),
      .word_match(word_match[b]),
      .word_spill(word_spill[b]),
      .word_priority(word_priority[b]),
      .word_row(word_row[b]),
      .match(match[b]),
      .miss(miss[b]),
      .match_spill(match_spill[b]),
      .rule_priority(match_priority[b]),
      .row(match_row[b])
    );

    cls_rule_best u_best (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .valid_s6(stage_valid[6]),
      .valid_s8(stage_valid[8]),
      .word_match(word_match[b]),
      .word_spill(word_spill[b]),
      .word_priority(word_priority[b]),
      .word_row(word_row[b]),
      .match(match[b]),
      .miss(miss[b]),
      .match_spill(match_spill[b]),
      .rule_priority(match_priority[b]),
      .row(match_row[b]),
      .best_valid(best_valid[b]),
      .best_priority(best_priority[b]),
      .best_row(best_row[b]),
      .best_miss(best_miss[b])
    );
  end

  // cross-bank pick and result register
  cls_rule_pick u_pick (
    .clk(core_clk),
    .scan_en(scan_en),
    .valid_s10(stage_valid[10]),
    .best_valid(best_valid),
    .best_priority(best_priority),
    .best_row(best_row),
    .best_miss(best_miss),
    .overflow(overflow),
    .result(result_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = {SCAN_CHAINS{scan_en}} & {SCAN_CHAINS{1'b0}};

endmodule
