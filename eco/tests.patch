--- a/tests/cases/model_selftest.sv
+++ b/tests/cases/model_selftest.sv
@@ -568,7 +568,7 @@
 
   function automatic void set_word(int slice, rule_t rule, bit contested);
     int place;
-    place = int'(model.location(rule.tuple, rule.masked));
+    place = int'(model.location(slice, rule.tuple, rule.masked));
     model.set_rule(slice, place / 256, place % 256, make_rule_word(rule.tuple, rule.rule_priority, rule.masked, contested));
   endfunction
 
@@ -714,6 +714,90 @@
     expect_result("port rule behind the catch-all", 102, hit_result(port_only, 3, 0, 39'h60, 1));
   endtask
 
+  // Offsets of hash mode 1 written out bit by bit: b = 21, c = 42, bank t mod 4,
+  // bank row bit 0 = t / 4.
+  function automatic logic [HASH_BITS-1:0] reference_offset(int tuple);
+    logic [HASH_BITS-1:0] value;
+    value = '0;
+    value[13] = 1'b1;
+    value[15] = 1'b1;
+    value[17] = 1'b1;
+    value[20] = 1'b1;
+    value[22] = 1'b1;
+    value[24] = 1'b1;
+    value[25] = tuple % 2 == 1;
+    value[26] = tuple % 4 >= 2;
+    value[27] = tuple >= 4;
+    return value;
+  endfunction
+
+  // Zero-key rules in all eight tuples of slice 2. In mode 0 they share word
+  // {0, 0} and the all-zero key overflows, in mode 1 each has its own word,
+  // two in each bank, and the key reads them all in its two slots.
+  task automatic zero_keys();
+    rule_t rules [$];
+    bit stored [$];
+    int winner [int];
+    int demand [int];
+    logic [127:0] zero;
+    logic [HASH_BITS-1:0] value;
+    int top_place;
+    fresh();
+    for (int t = 0; t < TUPLES; t++)
+      use_mask(2, t, t == 0 ? NO_MASK : PORT_MASK << t);
+    model.set_enable(2, 8'hFF);
+    zero = '0;
+    for (int t = 0; t < TUPLES; t++)
+      rules.push_back('{tuple: t, rule_priority: 100 + 10 * t, masked: '0});
+
+    expect_equal("mode 0 offset", longint'(model.offset(2, 5)), 0);
+    model.place_rules(2, rules, stored, winner, demand);
+    expect_equal("mode 0 zero keys on one word", winner.num(), 1);
+    expect_equal("mode 0 claimants of word {0, 0}", demand[0], 8);
+    expect_equal("mode 0 catch-all stored", stored[0], 1);
+    model.load_placement(2, rules, stored);
+    for (int t = 0; t < TUPLES; t++)
+      make_hit(2, t, zero);
+    model.key_in(100, zero);
+    expect_result("mode 0 all-zero key", 100, hit_result(zero, 2, 0, 39'h0, 1));
+
+    model.set_hash_mode(2, 1'b1);
+    model.set_hash_mode(1, 1'b0);
+    for (int t = 0; t < TUPLES; t++) begin
+      value = model.slice_hash(2, t, '0);
+      expect_equal($sformatf("mode 1 zero hash of tuple %0d", t), longint'(value), longint'(reference_offset(t)));
+      expect_equal($sformatf("mode 1 port hash of tuple %0d", t), longint'(model.slice_hash(2, t, port_key(t))),
+                   longint'(reference_hash(t, port_key(t)) ^ reference_offset(t)));
+      expect_equal($sformatf("mode 0 beside mode 1, tuple %0d", t), longint'(model.slice_hash(1, t, port_key(t))), longint'(reference_hash(t, port_key(t))));
+      expect_equal($sformatf("mode 1 zero location of tuple %0d", t), model.location(2, t, '0), (t % 4) * 256 + t / 4);
+    end
+    model.place_rules(2, rules, stored, winner, demand);
+    expect_equal("mode 1 words of the zero keys", winner.num(), 8);
+    foreach (stored[i])
+      expect_equal($sformatf("mode 1 zero key of tuple %0d stored", i), stored[i], 1);
+
+    // the old words stay, as software rewrites every word at the change-over
+    for (int b = 0; b < BANKS; b++)
+      for (int r = 0; r < 256; r++)
+        model.set_rule(2, b, r, '0);
+    for (int t = 0; t < 128; t++)
+      for (int u = 0; u < TUPLES; u++)
+        model.set_bloom(2, u, t, '0);
+    model.load_placement(2, rules, stored);
+    for (int t = 0; t < TUPLES; t++) begin
+      value = reference_hash(t, '0) ^ reference_offset(t);
+      model.set_bloom(2, t, int'(value[6:0]), (64'b1 << value[BIT_A_LSB +: 6]) | (64'b1 << value[BIT_B_LSB +: 6]) | (64'b1 << value[BIT_C_LSB +: 6]));
+    end
+    top_place = 3 * 256 + 1;
+    model.set_action(2048 + top_place, 39'h77);
+    model.key_in(200, zero);
+    expect_result("mode 1 all-zero key, highest of eight", 200, hit_result(zero, 2, top_place, 39'h77, 0));
+
+    model.core_reset();
+    for (int t = 0; t < TUPLES; t++)
+      expect_equal($sformatf("offset of tuple %0d after a core reset", t), longint'(model.offset(2, t)), 0);
+  endtask
+
   initial begin
     for (int t = 0; t < TUPLES; t++)
       for (int j = 0; j < HASH_BITS; j++)
@@ -734,6 +818,7 @@
     contested_word();
     placement_order();
     catch_all();
+    zero_keys();
 
     if (failures != 0)
       $fatal(1, "model selftest: %0d of %0d checks failed", failures, checks);
