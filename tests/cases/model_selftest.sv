module model_selftest;

  import cls_pkg::*;
  import cls_model_pkg::*;

  // the destination port, key bits 23:8
  localparam logic [KEY_BITS-1:0] PORT_MASK = 112'hFF_FF00;
  localparam logic [KEY_BITS-1:0] NO_MASK = '0;

  logic [KEY_BITS-1:0] rows [TUPLES][HASH_BITS];
  logic [KEY_BITS-1:0] mask_of [4][TUPLES];
  logic [63:0] bloom_of [4][TUPLES][128];
  logic [127:0] rule_placed [int];
  int failures;
  int checks;
  cls_model model;

  // hash, field helpers and table set-up

  function automatic logic [HASH_BITS-1:0] reference_hash(int tuple, logic [KEY_BITS-1:0] masked);
    logic [HASH_BITS-1:0] value;
    for (int j = 0; j < HASH_BITS; j++)
      value[j] = ^(masked & rows[tuple][j]);
    return value;
  endfunction

  function automatic logic [KEY_BITS-1:0] port_key(int port);
    return {8'h2A, 32'hC0A8_0001, 32'h0A00_0002, 16'h1F90, 16'(port), 8'h06};
  endfunction

  function automatic logic [127:0] make_key(logic [15:0] tag, int port);
    return {tag, port_key(port)};
  endfunction

  function automatic int location(int slice, int tuple, logic [127:0] key);
    logic [HASH_BITS-1:0] value;
    value = reference_hash(tuple, key[KEY_BITS-1:0] & mask_of[slice][tuple]);
    return int'(value[BANK_LSB +: 2]) * 256 + int'(value[BANK_ROW_LSB +: 8]);
  endfunction

  function automatic int port_bank(int tuple, int port);
    logic [HASH_BITS-1:0] value;
    value = reference_hash(tuple, port_key(port) & PORT_MASK);
    return int'(value[BANK_LSB +: 2]);
  endfunction

  function automatic void fresh();
    model = new();
    rule_placed.delete();
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < TUPLES; t++) begin
        mask_of[s][t] = '0;
        for (int r = 0; r < 128; r++)
          bloom_of[s][t][r] = '0;
      end
  endfunction

  function automatic void use_mask(int slice, int tuple, logic [KEY_BITS-1:0] mask);
    mask_of[slice][tuple] = mask;
    model.set_mask(slice, tuple, mask);
  endfunction

  function automatic void make_hit(int slice, int tuple, logic [127:0] key);
    logic [HASH_BITS-1:0] value;
    int row;
    value = reference_hash(tuple, key[KEY_BITS-1:0] & mask_of[slice][tuple]);
    row = int'(value[BIT_A_LSB-1:BLOOM_ROW_LSB]);
    bloom_of[slice][tuple][row][value[BIT_A_LSB +: 6]] = 1'b1;
    bloom_of[slice][tuple][row][value[BIT_B_LSB +: 6]] = 1'b1;
    bloom_of[slice][tuple][row][value[BIT_C_LSB +: 6]] = 1'b1;
    model.set_bloom(slice, tuple, row, bloom_of[slice][tuple][row]);
  endfunction

  // only a change of priority may overwrite a rule, unless replace is set,
  // to avoid two searched keys sharing a rule row by chance.
  function automatic void add_rule(int slice, int tuple, logic [127:0] key, int rule_priority, bit replace = 0);
    logic [127:0] word;
    int place;
    word = {11'(rule_priority), 4'(tuple), 1'b1, key[KEY_BITS-1:0] & mask_of[slice][tuple]};
    place = location(slice, tuple, key);
    if (!replace && rule_placed.exists(slice * 1024 + place)) begin
      logic [127:0] earlier;
      earlier = rule_placed[slice * 1024 + place];
      if (earlier[116:0] != word[116:0])
        $fatal(1, "selftest: two rules of the case share slice %0d location %0d", slice, place);
    end
    rule_placed[slice * 1024 + place] = word;
    model.set_rule(slice, place / 256, place % 256, word);
  endfunction

  // expected results

  function automatic logic [RESULT_BITS-1:0] hit_result(logic [127:0] key, int slice, int place, logic [ACTION_BITS-1:0] action, bit overflow);
    return {key[127:112], action, 2'(slice), 10'(place), 1'b1, overflow};
  endfunction

  function automatic logic [RESULT_BITS-1:0] miss_result(logic [127:0] key, bit overflow);
    return {key[127:112], 39'h0, 12'h0, 1'b0, overflow};
  endfunction

  function automatic void fail(string what, string detail);
    failures++;
    $display("FAIL %s: %s", what, detail);
  endfunction

  function automatic void expect_equal(string what, longint got, longint want);
    checks++;
    if (got != want)
      fail(what, $sformatf("got %0d, expected %0d", got, want));
  endfunction

  function automatic void expect_value(string what, logic [RESULT_BITS-1:0] got, logic [RESULT_BITS-1:0] want);
    checks++;
    if (got !== want)
      fail(what, $sformatf("got %h, expected %h", got, want));
  endfunction

  // pops the next result, which must come out exactly 17 cycles after its key
  function automatic void expect_result(string what, longint key_cycle, logic [RESULT_BITS-1:0] want, int alternatives = 0);
    logic [RESULT_BITS-1:0] got;
    longint popped;
    checks++;
    if (model.result_available(key_cycle + 16))
      fail(what, "result released before key cycle + 17");
    if (!model.result_available(key_cycle + 17)) begin
      fail(what, "no result at key cycle + 17");
      return;
    end
    got = model.pop_result(popped);
    if (popped != key_cycle)
      fail(what, $sformatf("result of the key in cycle %0d, expected %0d", popped, key_cycle));
    if (got !== want)
      fail(what, $sformatf("got tag %h action %h index %h hit %b overflow %b, expected tag %h action %h index %h hit %b overflow %b",
                           got[68:53], got[52:14], got[13:2], got[1], got[0], want[68:53], want[52:14], want[13:2], want[1], want[0]));
    if (model.alternative_count() != alternatives)
      fail(what, $sformatf("%0d alternative results, expected %0d", model.alternative_count(), alternatives));
  endfunction

  // cases

  task automatic one_hit();
    logic [127:0] key;
    logic [127:0] other;
    logic [HASH_BITS-1:0] value;
    logic [63:0] partial;
    int place;
    int port;
    fresh();
    use_mask(2, 3, PORT_MASK);
    model.set_enable(2, 8'b0000_1000);

    // a port whose three Bloom bits for tuple 3 differ
    port = 80;
    value = reference_hash(3, port_key(port) & PORT_MASK);
    while (value[BIT_A_LSB +: 6] == value[BIT_B_LSB +: 6] || value[BIT_A_LSB +: 6] == value[BIT_C_LSB +: 6] || value[BIT_B_LSB +: 6] == value[BIT_C_LSB +: 6]) begin
      port++;
      value = reference_hash(3, port_key(port) & PORT_MASK);
    end
    key = make_key(16'hBEEF, port);
    add_rule(2, 3, key, 300);
    place = location(2, 3, key);
    model.set_action(2048 + place, 39'h12_3456_789A);

    // two of the three bits set
    partial = '0;
    partial[value[BIT_A_LSB +: 6]] = 1'b1;
    partial[value[BIT_B_LSB +: 6]] = 1'b1;
    model.set_bloom(2, 3, int'(value[BIT_A_LSB-1:0]), partial);
    model.key_in(60, key);
    expect_result("two Bloom bits of three", 60, miss_result(key, 0));

    make_hit(2, 3, key);

    // a port whose Bloom row for tuple 3 was never written
    port++;
    while (reference_hash(3, port_key(port) & PORT_MASK) % 128 == value % 128)
      port++;
    other = make_key(16'hCAFE, port);

    expect_equal("hash helper", longint'(model.hash(3, key[KEY_BITS-1:0] & PORT_MASK)), longint'(reference_hash(3, key[KEY_BITS-1:0] & PORT_MASK)));
    expect_equal("masked key helper", longint'(model.masked_key(2, 3, key[KEY_BITS-1:0]) == (key[KEY_BITS-1:0] & PORT_MASK)), 1);
    model.key_in(100, key);
    model.key_in(102, other);
    expect_result("one hit", 100, hit_result(key, 2, place, 39'h12_3456_789A, 0));
    expect_result("one miss", 102, miss_result(other, 0));
    expect_equal("hit counter", model.hit_count(), 1);
    expect_equal("overflow counter", model.overflow_count(), 0);
  endtask

  task automatic tie_in_slice();
    logic [127:0] key;
    int port;
    fresh();
    use_mask(0, 0, PORT_MASK);
    use_mask(0, 1, PORT_MASK);
    model.set_enable(0, 8'b0000_0011);
    port = 1;
    while (location(0, 1, make_key(16'h0, port)) >= location(0, 0, make_key(16'h0, port)))
      port++;
    key = make_key(16'h0001, port);
    make_hit(0, 0, key);
    make_hit(0, 1, key);
    add_rule(0, 0, key, 7);
    add_rule(0, 1, key, 7);
    model.set_action(location(0, 0, key), 39'h100);
    model.set_action(location(0, 1, key), 39'h101);

    // equal priority goes to the lower bank and row, here tuple 1
    model.key_in(100, key);
    expect_result("tie in a slice", 100, hit_result(key, 0, location(0, 1, key), 39'h101, 0));

    add_rule(0, 0, key, 8);
    model.key_in(200, key);
    expect_result("priority in a slice", 200, hit_result(key, 0, location(0, 0, key), 39'h100, 0));
  endtask

  task automatic tie_across_slices();
    logic [127:0] key;
    int port;
    fresh();
    use_mask(1, 5, PORT_MASK);
    use_mask(3, 2, PORT_MASK);
    model.set_enable(1, 8'b0010_0000);
    model.set_enable(3, 8'b0000_0100);
    port = 1;
    while (location(3, 2, make_key(16'h0, port)) >= location(1, 5, make_key(16'h0, port)))
      port++;
    key = make_key(16'h0002, port);
    make_hit(1, 5, key);
    make_hit(3, 2, key);
    add_rule(1, 5, key, 9);
    add_rule(3, 2, key, 9);
    model.set_action(1024 + location(1, 5, key), 39'h201);
    model.set_action(3072 + location(3, 2, key), 39'h203);

    // slice 3 has the lower bank and row, but the tie goes to slice 1
    model.key_in(100, key);
    expect_result("tie across slices", 100, hit_result(key, 1, location(1, 5, key), 39'h201, 0));

    add_rule(3, 2, key, 10);
    model.key_in(200, key);
    expect_result("priority across slices", 200, hit_result(key, 3, location(3, 2, key), 39'h203, 0));

    // five candidates in bank 0 of slice 0 overflow, slice 3 still hits
    model.set_enable(0, 8'b0001_1111);
    for (int t = 0; t < 5; t++)
      make_hit(0, t, key);
    model.key_in(300, key);
    expect_result("overflow of another slice", 300, hit_result(key, 3, location(3, 2, key), 39'h203, 1));
  endtask

  // tuples without a mask all land in bank 0 row 0, in tuple order
  task automatic candidate_counts();
    logic [127:0] key;
    fresh();
    key = make_key(16'h0003, 1234);
    for (int t = 0; t < TUPLES; t++)
      make_hit(2, t, key);
    model.set_action(2048, 39'h2_0000);

    model.set_enable(2, 8'b0000_0111);
    add_rule(2, 2, key, 4, 1);
    model.key_in(100, key);
    expect_result("three candidates", 100, hit_result(key, 2, 0, 39'h2_0000, 0));

    model.set_enable(2, 8'b0000_1111);
    add_rule(2, 3, key, 4, 1);
    model.key_in(200, key);
    expect_result("four candidates", 200, hit_result(key, 2, 0, 39'h2_0000, 0));

    model.set_enable(2, 8'b0001_1111);
    add_rule(2, 4, key, 4, 1);
    model.key_in(300, key);
    expect_result("five candidates, fifth matches", 300, miss_result(key, 1));
    add_rule(2, 3, key, 4, 1);
    model.key_in(400, key);
    expect_result("five candidates, fourth matches", 400, hit_result(key, 2, 0, 39'h2_0000, 1));

    model.set_enable(2, 8'b0011_1111);
    add_rule(2, 5, key, 4, 1);
    model.key_in(500, key);
    expect_result("six candidates, sixth matches", 500, miss_result(key, 1));
    add_rule(2, 2, key, 4, 1);
    model.key_in(600, key);
    expect_result("six candidates, third matches", 600, hit_result(key, 2, 0, 39'h2_0000, 1));
  endtask

  task automatic disabled_tuple();
    logic [127:0] key;
    fresh();
    key = make_key(16'h0004, 4321);
    for (int t = 0; t < TUPLES; t++)
      make_hit(2, t, key);
    add_rule(2, 4, key, 4, 1);
    model.set_action(2048, 39'h4_0000);

    model.set_enable(2, 8'b0001_1111);
    model.key_in(100, key);
    expect_result("tuple 4 fifth in its bank", 100, miss_result(key, 1));

    model.set_enable(2, 8'b0001_1101);
    model.key_in(200, key);
    expect_result("tuple 1 disabled, tuple 4 fourth", 200, hit_result(key, 2, 0, 39'h4_0000, 0));

    model.set_enable(2, 8'b0000_1111);
    model.key_in(300, key);
    expect_result("tuple 4 disabled", 300, miss_result(key, 0));
  endtask

  // six candidates leave two spill entries, so the next lookup's two fit
  task automatic queue_admission();
    logic [127:0] first;
    logic [127:0] second;
    int port;
    fresh();
    use_mask(0, 4, PORT_MASK);
    use_mask(0, 5, PORT_MASK);
    model.set_enable(0, 8'b0011_1111);
    port = 1;
    while (!(port_bank(4, port) == 0 && port_bank(5, port) == 0))
      port++;
    first = make_key(16'h0005, port);
    port++;
    while (!(port_bank(4, port) != 0 && port_bank(5, port) != 0))
      port++;
    second = make_key(16'h0006, port);
    for (int t = 0; t < 6; t++) begin
      make_hit(0, t, first);
      make_hit(0, t, second);
    end
    add_rule(0, 3, first, 12);
    model.set_action(0, 39'h5_0000);

    model.key_in(100, first);
    model.key_in(102, second);
    expect_result("six candidates, spills displaced", 100, miss_result(first, 1));
    expect_result("next lookup spills into the queue", 102, hit_result(second, 0, 0, 39'h5_0000, 0));
  endtask

  // the older lookup spills into bank 0 while the newer one reads its own slots there
  task automatic close_spacing();
    logic [127:0] one_spill;
    logic [127:0] two_spills;
    logic [127:0] bank_free;
    logic [127:0] bank_taken;
    int port;
    fresh();
    for (int t = 1; t < 4; t++)
      use_mask(0, t, PORT_MASK);
    model.set_enable(0, 8'b0000_1111);

    port = 1;
    while (!(port_bank(1, port) == 0 && port_bank(2, port) == 0 && port_bank(3, port) != 0))
      port++;
    one_spill = make_key(16'h0011, port);
    port = 1;
    while (!(port_bank(1, port) == 0 && port_bank(2, port) == 0 && port_bank(3, port) == 0
             && location(0, 2, make_key(16'h0, port)) != location(0, 2, one_spill)))
      port++;
    two_spills = make_key(16'h0012, port);
    port = 1;
    while (!(port_bank(1, port) != 0 && port_bank(2, port) != 0 && port_bank(3, port) != 0))
      port++;
    bank_free = make_key(16'h0013, port);
    port = 1;
    while (!(port_bank(1, port) == 0 && port_bank(2, port) != 0 && port_bank(3, port) != 0
             && location(0, 1, make_key(16'h0, port)) != location(0, 2, one_spill)
             && location(0, 1, make_key(16'h0, port)) != location(0, 2, two_spills)))
      port++;
    bank_taken = make_key(16'h0014, port);

    for (int t = 0; t < 4; t++) begin
      make_hit(0, t, one_spill);
      make_hit(0, t, two_spills);
      make_hit(0, t, bank_free);
      make_hit(0, t, bank_taken);
    end
    add_rule(0, 2, one_spill, 5);
    add_rule(0, 2, two_spills, 5);
    add_rule(0, 3, two_spills, 9);
    add_rule(0, 1, bank_free, 6);
    add_rule(0, 1, bank_taken, 7);

    // spacing 2, the newer lookup has one candidate in bank 0
    model.key_in(100, one_spill);
    model.key_in(102, bank_free);
    expect_result("spacing 2, spill read in s8", 100, hit_result(one_spill, 0, location(0, 2, one_spill), 39'h0, 0));
    expect_result("spacing 2, newer lookup", 102, hit_result(bank_free, 0, location(0, 1, bank_free), 39'h0, 0));

    // spacing 2, the newer lookup has two candidates in bank 0
    model.key_in(200, one_spill);
    model.key_in(202, bank_taken);
    expect_result("spacing 2, spill never read", 200, miss_result(one_spill, 1));
    expect_result("spacing 2, newer lookup owns bank 0", 202, hit_result(bank_taken, 0, location(0, 1, bank_taken), 39'h0, 0));

    // spacing 3, s7 is free and s8 is the newer lookup's slot 0
    model.key_in(300, two_spills);
    model.key_in(303, bank_free);
    expect_result("spacing 3, second spill lost", 300, hit_result(two_spills, 0, location(0, 2, two_spills), 39'h0, 1));
    expect_result("spacing 3, newer lookup", 303, hit_result(bank_free, 0, location(0, 1, bank_free), 39'h0, 0));

    model.key_in(400, two_spills);
    expect_result("both spills read when alone", 400, hit_result(two_spills, 0, location(0, 3, two_spills), 39'h0, 0));
  endtask

  function automatic void spread_ports(int slice, output logic [127:0] same_bank, output logic [127:0] spread, output int bank);
    int port;
    port = 1;
    while (!(port_bank(4, port) != 0 && port_bank(5, port) == port_bank(4, port)
             && port_bank(6, port) == port_bank(4, port) && port_bank(7, port) == port_bank(4, port)))
      port++;
    same_bank = make_key(16'h0021, port);
    bank = port_bank(4, port);
    port = 1;
    while (1) begin
      int count [4];
      bit good;
      count = '{0, 0, 0, 0};
      for (int t = 4; t < 8; t++)
        count[port_bank(t, port)]++;
      good = count[0] == 0 && count[bank] == 0;
      for (int b = 0; b < 4; b++)
        if (count[b] > 2)
          good = 0;
      if (good && location(slice, 4, make_key(16'h0, port)) != location(slice, 7, same_bank))
        break;
      port++;
    end
    spread = make_key(16'h0022, port);
  endfunction

  // tuples 0 to 3 spill into bank 0, tuples 4 to 7 of one key into one other bank
  task automatic full_queue();
    logic [127:0] same_bank;
    logic [127:0] spread;
    logic [127:0] again;
    int bank;
    fresh();
    for (int t = 4; t < 8; t++)
      use_mask(0, t, PORT_MASK);
    model.set_enable(0, 8'hFF);
    spread_ports(0, same_bank, spread, bank);
    again = {16'h0023, same_bank[KEY_BITS-1:0]};
    for (int t = 0; t < 8; t++) begin
      make_hit(0, t, same_bank);
      make_hit(0, t, spread);
    end
    add_rule(0, 3, same_bank, 30);
    add_rule(0, 7, same_bank, 20);
    add_rule(0, 4, spread, 1);
    model.set_action(0, 39'h6_0000);

    // spacing 2, nothing read yet when the second lookup reaches s4
    model.key_in(100, same_bank);
    model.key_in(102, spread);
    model.key_in(104, again);
    expect_result("four spill entries, bank 0 taken", 100, hit_result(same_bank, 0, location(0, 7, same_bank), 39'h0, 1));
    expect_result("queue full", 102, hit_result(spread, 0, location(0, 4, spread), 39'h0, 1));
    expect_result("queue free again", 104, hit_result(again, 0, 0, 39'h6_0000, 0));

    // spacing 3, entries read in s7 leave before the next lookup enters
    model.key_in(200, same_bank);
    model.key_in(203, spread);
    expect_result("spacing 3, one entry of bank 0 lost", 200, hit_result(same_bank, 0, location(0, 7, same_bank), 39'h0, 1));
    expect_result("spacing 3, room after the reads", 203, hit_result(spread, 0, 0, 39'h6_0000, 0));
  endtask

  // slice 1 is an east slice, so a key in cycle k has s7 in cycle k + 10
  task automatic rule_write_window();
    logic [127:0] key;
    logic [127:0] same_bank;
    logic [127:0] spread;
    int bank;
    fresh();
    key = make_key(16'h0031, 777);
    for (int t = 4; t < 8; t++)
      use_mask(1, t, PORT_MASK);
    model.set_enable(1, 8'b0000_1111);
    for (int t = 0; t < 4; t++)
      make_hit(1, t, key);
    add_rule(1, 3, key, 2);
    model.set_action(1024, 39'h7);

    model.key_in(100, key);
    expect_result("no write", 100, hit_result(key, 1, 0, 39'h7, 0));

    model.declare_rule_write(1, 1, 150, 180);
    model.key_in(150, key);
    expect_result("write to a bank without spills", 150, hit_result(key, 1, 0, 39'h7, 0));

    model.declare_rule_write(1, 0, 210, 210);
    model.key_in(200, key);
    expect_result("write in s7", 200, hit_result(key, 1, 0, 39'h7, 0), 1);
    expect_value("write in s7, alternative", model.alternative(0), miss_result(key, 1));
    expect_equal("write in s7, wrong result refused", longint'(model.accept(hit_result(key, 1, 0, 39'h7, 1))), 0);
    expect_equal("write in s7, result accepted", longint'(model.accept(hit_result(key, 1, 0, 39'h7, 0))), 1);

    model.declare_rule_write(1, 0, 300, 400);
    model.close_rule_write(1, 0, 311);
    model.key_in(300, key);
    expect_result("write in s8", 300, hit_result(key, 1, 0, 39'h7, 0), 1);
    expect_equal("write in s8, alternative accepted", longint'(model.accept(miss_result(key, 1))), 1);

    // the write holds an entry of the older lookup one cycle longer, so the
    // queue is full for the newer one, which has no spill read in the window.
    model.set_enable(1, 8'hFF);
    spread_ports(1, same_bank, spread, bank);
    for (int t = 0; t < 8; t++) begin
      make_hit(1, t, same_bank);
      make_hit(1, t, spread);
    end
    add_rule(1, 7, same_bank, 20);
    model.declare_rule_write(1, 0, 410, 410);
    model.key_in(400, same_bank);
    model.key_in(403, spread);
    expect_result("write before a spacing of 3, older lookup", 400, hit_result(same_bank, 1, location(1, 7, same_bank), 39'h0, 1));
    expect_result("write before a spacing of 3, newer lookup", 403, hit_result(spread, 1, 0, 39'h7, 0), 1);
    expect_value("newer lookup, alternative", model.alternative(0), miss_result(spread, 1));
    expect_equal("newer lookup, alternative accepted", longint'(model.accept(miss_result(spread, 1))), 1);

    expect_equal("hit counter after writes", model.hit_count(), 4);
    expect_equal("overflow counter after writes", model.overflow_count(), 3);
  endtask

  task automatic reset_in_flight();
    logic [127:0] key;
    fresh();
    key = make_key(16'h0041, 99);
    for (int t = 0; t < 3; t++)
      make_hit(2, t, key);
    add_rule(2, 2, key, 3);
    model.set_enable(2, 8'b0000_0111);
    model.key_in(50, key);
    expect_result("before reset", 50, hit_result(key, 2, 0, 39'h0, 0));
    model.key_in(100, key);
    model.core_reset();
    expect_equal("lookup dropped by reset", longint'(model.result_available(117)), 0);
    expect_equal("hit counter cleared", model.hit_count(), 0);
    model.key_in(200, key);
    expect_result("enables cleared", 200, miss_result(key, 0));
    model.set_enable(2, 8'b0000_0111);
    model.key_in(300, key);
    expect_result("enabled again", 300, hit_result(key, 2, 0, 39'h0, 0));
    expect_equal("hit counter after reset", model.hit_count(), 1);
  endtask


  // rules that need one word

  function automatic rule_t port_rule(int slice, int tuple, int port, int rule_priority);
    rule_t rule;
    rule.tuple = tuple;
    rule.rule_priority = rule_priority;
    rule.masked = port_key(port) & mask_of[slice][tuple];
    return rule;
  endfunction

  // a port of the second tuple whose masked key lands on the word of the first port in the first tuple
  function automatic int colliding_port(int slice, int tuple, int port, int other_tuple, int from = 1);
    int want;
    want = location(slice, tuple, make_key(16'h0, port));
    for (int candidate = from; candidate < 65536; candidate++)
      if (candidate != port && location(slice, other_tuple, make_key(16'h0, candidate)) == want)
        return candidate;
    $fatal(1, "selftest: no port collides with port %0d", port);
    return 0;
  endfunction

  function automatic void set_word(int slice, rule_t rule, bit contested);
    int place;
    place = int'(model.location(rule.tuple, rule.masked));
    model.set_rule(slice, place / 256, place % 256, make_rule_word(rule.tuple, rule.rule_priority, rule.masked, contested));
  endfunction

  // The port rule of tuple 2 has the wider mask and keeps the word that the
  // port and protocol rule of tuple 5 needs too. A protocol rule in tuple 6
  // is the lower-priority match of every key.
  task automatic contested_word();
    localparam logic [KEY_BITS-1:0] PORT_PROTOCOL_MASK = 112'hFF_FFFF;
    localparam logic [KEY_BITS-1:0] PROTOCOL_MASK = 112'hFF;
    rule_t rules [$];
    bit stored [$];
    int winner [int];
    int demand [int];
    logic [127:0] stored_key;
    logic [127:0] unstored_key;
    logic [127:0] plain_key;
    int port;
    int other;
    int place;
    fresh();
    use_mask(1, 2, PORT_MASK);
    use_mask(1, 5, PORT_PROTOCOL_MASK);
    use_mask(1, 6, PROTOCOL_MASK);
    model.set_enable(1, 8'b0110_0100);

    port = 443;
    other = colliding_port(1, 2, port, 5);
    while (location(1, 6, make_key(16'h0, port)) == location(1, 2, make_key(16'h0, port)))
      other = colliding_port(1, 2, port, 5, other + 1);
    stored_key = make_key(16'h0051, port);
    unstored_key = make_key(16'h0052, other);
    plain_key = make_key(16'h0053, other ^ 16'h8000);
    rules.push_back(port_rule(1, 2, port, 100));
    rules.push_back(port_rule(1, 5, other, 900));
    rules.push_back(port_rule(1, 6, other, 50));
    model.place_rules(1, rules, stored, winner, demand);
    place = location(1, 2, stored_key);
    expect_equal("wider mask stored", stored[0], 1);
    expect_equal("narrower mask left out", stored[1], 0);
    expect_equal("protocol rule stored", stored[2], 1);
    expect_equal("rules on the shared word", demand[place], 2);
    expect_equal("words filled", winner.num(), 2);

    model.load_placement(1, rules, stored);
    for (int t = 2; t <= 6; t += 4)
      make_hit(1, t, stored_key);
    make_hit(1, 5, unstored_key);
    make_hit(1, 6, unstored_key);
    model.set_action(1024 + place, 39'h51);
    model.set_action(1024 + location(1, 6, stored_key), 39'h56);

    model.key_in(100, stored_key);
    model.key_in(102, unstored_key);
    model.key_in(104, plain_key);
    expect_result("stored rule of a contested word", 100, hit_result(stored_key, 1, place, 39'h51, 0));
    expect_result("left-out rule, lower-priority hit", 102, hit_result(unstored_key, 1, location(1, 6, unstored_key), 39'h56, 1));
    expect_result("only the lower-priority rule", 104, hit_result(plain_key, 1, location(1, 6, plain_key), 39'h56, 0));

    // the same miss on a word that is not contested
    set_word(1, rules[0], 0);
    model.key_in(200, unstored_key);
    expect_result("miss on a plain word", 200, hit_result(unstored_key, 1, location(1, 6, unstored_key), 39'h56, 0));

    // an invalid contested word, as in the first step of a replacement
    model.set_rule(1, place / 256, place % 256, {11'd0, 1'b1, 3'd0, 1'b0, 112'h0});
    model.key_in(300, stored_key);
    expect_result("invalid contested word", 300, hit_result(stored_key, 1, location(1, 6, stored_key), 39'h56, 1));
    expect_equal("overflow counter of contested words", model.overflow_count(), 2);
  endtask

  // ties on mask width go to priority, then tuple, then key
  task automatic placement_order();
    rule_t rules [$];
    bit stored [$];
    int winner [int];
    int demand [int];
    int port;
    int other;
    int third;
    fresh();
    use_mask(0, 1, PORT_MASK);
    use_mask(0, 3, PORT_MASK);
    use_mask(0, 4, 112'hFFF_FF00);
    port = 8080;
    other = colliding_port(0, 1, port, 3);
    third = colliding_port(0, 1, port, 1);

    rules.push_back(port_rule(0, 3, other, 20));
    rules.push_back(port_rule(0, 1, port, 10));
    model.place_rules(0, rules, stored, winner, demand);
    expect_equal("equal widths, higher priority", stored[0], 1);
    expect_equal("equal widths, lower priority", stored[1], 0);

    rules[0].rule_priority = 10;
    model.place_rules(0, rules, stored, winner, demand);
    expect_equal("equal priorities, lower tuple", stored[1], 1);
    expect_equal("equal priorities, higher tuple", stored[0], 0);

    rules.push_back(port_rule(0, 1, third, 10));
    model.place_rules(0, rules, stored, winner, demand);
    expect_equal("one tuple, lower key", stored[port < third ? 1 : 2], 1);
    expect_equal("one tuple, higher key", stored[port < third ? 2 : 1], 0);
    expect_equal("three rules on one word", demand[location(0, 1, make_key(16'h0, port))], 3);

    rules.push_back(port_rule(0, 4, colliding_port(0, 1, port, 4), 2000));
    model.place_rules(0, rules, stored, winner, demand);
    expect_equal("narrow mask never stored over a wider one", stored[3], 0);
    expect_equal("stored rules of four", stored[0] + stored[1] + stored[2] + stored[3], 1);
  endtask

  // A catch-all hashes to bank 0 row 0 in every tuple, and keeps that word
  // against the port rule that lands there.
  task automatic catch_all();
    rule_t rules [$];
    bit stored [$];
    int winner [int];
    int demand [int];
    logic [127:0] port_only;
    logic [127:0] other;
    int port;
    fresh();
    use_mask(3, 0, NO_MASK);
    use_mask(3, 7, PORT_MASK);
    model.set_enable(3, 8'b1000_0001);
    port = 1;
    while (location(3, 7, make_key(16'h0, port)) != 0)
      port++;
    port_only = make_key(16'h0061, port);
    other = make_key(16'h0062, port ^ 16'h0101);
    rules.push_back(port_rule(3, 7, port, 1500));
    rules.push_back(port_rule(3, 0, 0, 0));
    model.place_rules(3, rules, stored, winner, demand);
    expect_equal("catch-all stored", stored[1], 1);
    expect_equal("port rule left out", stored[0], 0);
    model.load_placement(3, rules, stored);
    make_hit(3, 0, other);
    make_hit(3, 7, port_only);
    model.set_action(3072, 39'h60);

    model.key_in(100, other);
    model.key_in(102, port_only);
    expect_result("catch-all alone", 100, hit_result(other, 3, 0, 39'h60, 0));
    expect_result("port rule behind the catch-all", 102, hit_result(port_only, 3, 0, 39'h60, 1));
  endtask

  initial begin
    for (int t = 0; t < TUPLES; t++)
      for (int j = 0; j < HASH_BITS; j++)
        rows[t][j] = h3_row(t, j);
    failures = 0;
    checks = 0;

    one_hit();
    tie_in_slice();
    tie_across_slices();
    candidate_counts();
    disabled_tuple();
    queue_admission();
    close_spacing();
    full_queue();
    rule_write_window();
    reset_in_flight();
    contested_word();
    placement_order();
    catch_all();

    if (failures != 0)
      $fatal(1, "model selftest: %0d of %0d checks failed", failures, checks);
    $display("model selftest: %0d checks passed", checks);
    $finish;
  end

endmodule
