module cls_slice_ctrl
  import cls_pkg::*;
(
  input  logic ring_clk,
  input  logic core_clk,
  input  logic ring_rst_n,
  input  logic core_rst_n,
  input  logic core_rst_ring_n,
  input  logic scan_en,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic [TUPLES-1:0][KEY_BITS-1:0] mask_hash,
  output logic [TUPLES-1:0][KEY_BITS-1:0] mask_rule,
  output logic [TUPLES-1:0] tuple_enable,
  output logic bloom_write_valid,
  output logic [$clog2(BLOOM_SRAMS)-1:0] bloom_write_sram,
  output logic [7:0] bloom_write_address,
  output logic [63:0] bloom_write_data,
  input  logic bloom_write_done,
  output logic rule_write_valid,
  output logic [1:0] rule_write_bank,
  output logic [7:0] rule_write_row,
  output logic [127:0] rule_write_data,
  input  logic rule_write_done
);

  localparam logic [15:0] STATUS_ADDRESS = 16'h0000;
  localparam logic [15:0] ENABLE_ADDRESS = 16'h0001;
  localparam logic [15:0] STAGE_ADDRESS = 16'h0010;
  localparam logic [15:0] BLOOM_WRITE_ADDRESS = 16'h0020;
  localparam logic [15:0] RULE_WRITE_ADDRESS = 16'h0021;
  localparam logic [15:0] MASK_ADDRESS = 16'h0100;
  localparam int STAGE_WORDS = 8;
  localparam int MASK_WORDS = KEY_BITS / RING_BITS;
  localparam int MASK_STRIDE = 8;
  localparam int SRAM_BITS = $clog2(BLOOM_SRAMS);
  localparam int COMMAND_BITS = 9 + SRAM_BITS;

  logic [15:0] address;
  logic [15:0] read_data;
  logic write_enable;
  logic [15:0] write_data;
  logic request;
  logic acknowledge;
  logic busy;

  logic [STAGE_WORDS-1:0][15:0] stage;
  logic [TUPLES-1:0] enable_copy;
  logic command_enable;
  logic command_bloom;
  logic command_rule;
  logic [COMMAND_BITS-1:0] command_data;

  logic enable_post;
  logic bloom_post;
  logic rule_post;
  logic post;

  logic command_active;
  logic command_requested;
  logic command_done;
  logic enable_execute;
  logic [SRAM_BITS:0] bloom_tuple;

  // ring node
  cls_ring_node u_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .refuse(busy | ~core_rst_ring_n),
    .address(address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_data(write_data)
  );

  // register reads
  always_comb begin
    read_data = '0;
    if (address == STATUS_ADDRESS) begin
      read_data[1:0] = {~core_rst_ring_n, busy};
    end
    if (address == ENABLE_ADDRESS) begin
      read_data[TUPLES-1:0] = enable_copy;
    end
    for (int word = 0; word < STAGE_WORDS; word++) begin
      read_data = read_data | ({16{address == STAGE_ADDRESS + 16'(word)}} & stage[word]);
    end
    for (int tuple = 0; tuple < TUPLES; tuple++) begin
      for (int word = 0; word < MASK_WORDS; word++) begin
        read_data = read_data | ({16{address == MASK_ADDRESS + 16'(MASK_STRIDE * tuple + word)}} & mask_hash[tuple][16 * word +: 16]);
      end
    end
  end

  // posted writes
  assign enable_post = write_enable & (address == ENABLE_ADDRESS);
  assign bloom_post = write_enable & (address == BLOOM_WRITE_ADDRESS) & (write_data[11:8] < 4'(TUPLES));
  assign rule_post = write_enable & (address == RULE_WRITE_ADDRESS);
  assign post = enable_post | bloom_post | rule_post;

  // ring registers without reset
  always_ff @(posedge ring_clk) begin
    if (post) begin
      command_enable <= enable_post;
      command_bloom <= bloom_post;
      command_rule <= rule_post;
      command_data <= write_data[COMMAND_BITS-1:0];
    end
    if (enable_post) begin
      enable_copy <= write_data[TUPLES-1:0];
    end
  end

  // staging words, one clock gate each
  for (genvar word = 0; word < STAGE_WORDS; word++) begin : g_stage
    logic load;
    logic clk_load;
    logic [15:0] value;

    assign load = write_enable && address == STAGE_ADDRESS + 16'(word);

    cls_clock_gate u_gate (
      .clk(ring_clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(clk_load)
    );

    always_ff @(posedge clk_load) begin
      value <= write_data;
    end

    assign stage[word] = value;
  end

  // Masks, one clock gate per word and copy. The hash copy sits in the west
  // and the rule copy beside the rule banks, so each copy has its own gate.
  for (genvar tuple = 0; tuple < TUPLES; tuple++) begin : g_mask_tuple
    for (genvar word = 0; word < MASK_WORDS; word++) begin : g_mask_word
      logic load;
      logic clk_hash;
      logic clk_rule;
      logic [15:0] word_hash;
      logic [15:0] word_rule;

      assign load = write_enable && address == MASK_ADDRESS + 16'(MASK_STRIDE * tuple + word);

      cls_clock_gate u_gate_hash (
        .clk(ring_clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(clk_hash)
      );

      cls_clock_gate u_gate_rule (
        .clk(ring_clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(clk_rule)
      );

      always_ff @(posedge clk_hash) begin
        word_hash <= write_data;
      end

      always_ff @(posedge clk_rule) begin
        word_rule <= write_data;
      end

      assign mask_hash[tuple][16 * word +: 16] = word_hash;
      assign mask_rule[tuple][16 * word +: 16] = word_rule;
    end
  end

  // handshake
  cls_handshake_ring u_ring_handshake (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .start(post),
    .acknowledge(acknowledge),
    .request(request),
    .busy(busy)
  );

  cls_handshake_core u_core_handshake (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .request(request),
    .done(command_done),
    .active(command_active),
    .requested(command_requested),
    .acknowledge(acknowledge)
  );

  // core commands
  // SRAM writes are offered from the request edge on. The datapath registers
  // its grant from the offer, so a write still runs in the first free cycle
  // in which active is high.
  assign enable_execute = command_active & command_enable;
  assign bloom_write_valid = command_requested & command_bloom;
  assign rule_write_valid = command_requested & command_rule;
  assign command_done = enable_execute | (bloom_write_valid & bloom_write_done) | (rule_write_valid & rule_write_done);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tuple_enable <= '0;
    end else if (enable_execute) begin
      tuple_enable <= enable_copy;
    end
  end

  // Held ring words go to the SRAM pins as they are. They are stable while
  // a write is offered, and an SRAM takes them only in a granted cycle.
  assign bloom_tuple = command_data[COMMAND_BITS-1:8];
  assign bloom_write_sram = bloom_tuple[SRAM_BITS:1];
  assign bloom_write_address = {bloom_tuple[0], command_data[6:0]};
  assign bloom_write_data = stage[3:0];
  assign rule_write_bank = command_data[9:8];
  assign rule_write_row = command_data[7:0];
  assign rule_write_data = stage;

endmodule
