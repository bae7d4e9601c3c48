diff -ru a/tb/cls_tb.sv b/tb/cls_tb.sv
--- a/tb/cls_tb.sv
+++ b/tb/cls_tb.sv
@@ -60,6 +60,7 @@
 
   // slice node registers
   localparam logic [15:0] ENABLE = 16'h0001;
+  localparam logic [15:0] CONFIG = 16'h0002;
   localparam logic [15:0] STAGE = 16'h0010;
   localparam logic [15:0] BLOOM_WRITE = 16'h0020;
   localparam logic [15:0] RULE_WRITE = 16'h0021;
@@ -78,6 +79,8 @@
     longint core_origin_ps = 1000;
     longint ring_origin_ps = 1000;
     bit verbose = 1'b0;
+    int revision = 1;
+    bit start_hash_mode = 1'b0;
     longint limit_ns = 400000;
     int errors = 0;
     bit finished = 1'b0;
@@ -206,6 +209,7 @@
     bit mask_written [SLICES][TUPLES];
     logic [TUPLES-1:0] planned [SLICES];
     logic [TUPLES-1:0] enable_now [SLICES];
+    bit hash_mode_now [SLICES];
     longint drained_from [SLICES][TUPLES];
     logic [63:0] bloom_table [SLICES][TUPLES][BLOOM_ROWS];
     bit bloom_known [SLICES][TUPLES][BLOOM_ROWS];
@@ -325,6 +329,7 @@
     int windows_changed = 0;
     table_op_t window_ops [$];
 
+    logic [63:0] result_digest = '0;
     int latency_min = 1000;
     int latency_max = -1;
     int results_seen = 0;
@@ -353,6 +358,7 @@
         latency_min = latency;
       if (latency > latency_max)
         latency_max = latency;
+      result_digest = hash_mix(result_digest ^ 64'(key_cycle) ^ 64'(seen[63:0]) ^ (64'(seen[68:64]) << 40));
       results_seen++;
       total_results++;
       total_hits += seen[1];
@@ -889,6 +895,8 @@
             logic [15:0] status;
             status = read_results[ids[n]];
             read_results.delete(ids[n]);
+            if (n > 0 && status[15:12] === 4'(revision))
+              status[15:12] = 4'h0;
             if (status === 16'h0) begin
               busy[n] = 1'b0;
             end else if (status !== 16'h1) begin
@@ -920,7 +928,7 @@
       place_t where;
       logic [HASH_BITS-1:0] h;
       where.masked = key[KEY_BITS-1:0] & mask_table[slice][tuple];
-      h = m.hash(tuple, where.masked);
+      h = m.slice_hash(slice, tuple, where.masked);
       where.bloom_row = int'(h[BIT_A_LSB-1:BLOOM_ROW_LSB]);
       where.bit_a = int'(h[BIT_A_LSB +: 6]);
       where.bit_b = int'(h[BIT_B_LSB +: 6]);
@@ -1118,6 +1126,66 @@
       alt.set_mask(slice, tuple, mask);
     endfunction
 
+    // The hash mode may change its value only while every tuple of the slice
+    // is disabled and drained, or while the core reset holds the enables clear.
+    // A write of the value it has is always allowed. A test that breaks the
+    // rule on purpose arms mode_rule_armed, and the changes it flags are
+    // listed instead of failing the run.
+    bit mode_rule_armed = 1'b0;
+    int mode_rule_flagged [$];
+
+    function bit hash_mode_may_change(int slice);
+      if (core_in_reset)
+        return 1'b1;
+      if (enable_now[slice] !== '0)
+        return 1'b0;
+      for (int t = 0; t < TUPLES; t++)
+        if (vif.cyc < drained_from[slice][t] + 20)
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
+    function void set_hash_mode_now(int slice, bit mode, string cause);
+      assert (mode == hash_mode_now[slice] || hash_mode_may_change(slice))
+        else hash_mode_broken(slice, $sformatf("bench: %s changed the hash mode of slice %0d while a tuple is enabled or not drained (cycle %0d, enables %b)",
+                                               cause, slice, vif.cyc, enable_now[slice]));
+      hash_mode_now[slice] = mode;
+      m.set_hash_mode(slice, mode);
+      alt.set_hash_mode(slice, mode);
+    endfunction
+
+    function void queue_hash_mode(int slice, bit mode, logic [14:0] spare = '0);
+      set_hash_mode_now(slice, mode, "a CONFIG write");
+      void'(queue_write(slice + 1, CONFIG, {spare, mode}));
+    endfunction
+
+    task wait_drained(input int slice);
+      while (!hash_mode_may_change(slice))
+        @(posedge vif.core_clk);
+    endtask
+
+    // CONFIG read back before the tuples are enabled again
+    task confirm_hash_mode(input int slice);
+      logic [15:0] value;
+      ring_read(slice + 1, CONFIG, value);
+      if (value !== {15'b0, hash_mode_now[slice]})
+        fail($sformatf("slice %0d CONFIG reads %h before ENABLE, mode %0d written", slice, value, hash_mode_now[slice]));
+    endtask
+
+    function void hash_mode_broken(int slice, string message);
+      if (mode_rule_armed)
+        mode_rule_flagged.push_back(slice);
+      else
+        fail(message);
+    endfunction
+
+    // change-over of every slice, with no tuple enabled
+    task set_hash_modes(input bit mode);
+      for (int s = 0; s < SLICES; s++)
+        queue_hash_mode(s, mode);
+      ring_flush();
+    endtask
+
     // quiet enable write: no lookup is in flight
     task set_enables(input int slice, input logic [TUPLES-1:0] enables);
       table_op_t op;
@@ -1421,6 +1489,10 @@
       for (int s = 0; s < SLICES; s++)
         enable_now[s] = '0;
       core_in_reset = 1'b1;
+
+      // the ring view of the core reset clears CONFIG after the enables
+      for (int s = 0; s < SLICES; s++)
+        set_hash_mode_now(s, 1'b0, "the core reset");
       core_refusal_first = ring_edge_before(t) + 2;
       core_refusal_last = NEVER;
       counters_follow_model = 1'b1;
@@ -1545,8 +1617,11 @@
 
     function bit expected_register(int node, logic [15:0] address, output logic [15:0] value);
       value = 16'h0;
-      if (address == STATUS)
+      if (address == STATUS) begin
+        if (node > 0)
+          value[15:12] = 4'(revision);
         return 1'b1;
+      end
       if (node == 0) begin
         if (address >= ACTION_STAGE && address < ACTION_STAGE + 3) begin
           value = stage_value[0][address - ACTION_STAGE];
@@ -1566,6 +1641,10 @@
         value = enable_value[node];
         return enable_known[node];
       end
+      if (address == CONFIG) begin
+        value = {15'b0, hash_mode_now[node - 1]};
+        return 1'b1;
+      end
       if (address >= STAGE && address < STAGE + 8) begin
         value = stage_value[node][address - STAGE];
         return stage_known[node][address - STAGE];
@@ -1598,6 +1677,7 @@
           end
         end else begin
           list.push_back(ENABLE);
+          list.push_back(CONFIG);
           for (int i = 0; i < 8; i++)
             list.push_back(STAGE + 16'(i));
           for (int t = 0; t < TUPLES; t++)
@@ -1745,6 +1825,7 @@
         $display("FIGURE latency_cycles %0d", latency_max);
         $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
       end
+      $display("results digest %h", result_digest);
     endtask
 
     // tests
@@ -2477,6 +2558,8 @@
         for (int t = 0; t < TUPLES; t++)
           queue_mask(s, t, {$urandom, $urandom, $urandom, 16'($urandom)});
       for (int s = 0; s < SLICES; s++)
+        queue_hash_mode(s, 1'($urandom), 15'($urandom));
+      for (int s = 0; s < SLICES; s++)
         queue_table_write(enable_op(s, 8'b0));
       ring_flush();
       wait_all_idle();
@@ -2490,7 +2573,7 @@
       unknown_top.push_back(16'h0100);
       unknown_top.push_back(16'h1234);
       unknown_top.push_back(16'hFFFF);
-      unknown_slice.push_back(16'h0002);
+      unknown_slice.push_back(16'h0003);
       unknown_slice.push_back(16'h0018);
       unknown_slice.push_back(16'h0022);
       unknown_slice.push_back(16'h0030);
@@ -2775,6 +2858,20 @@
 
     // resets in mid-traffic and the first access after each
 
+    // After a core reset in mode 1, software writes CONFIG again and reads it
+    // back before ENABLE. The tables are kept.
+    task restore_hash_modes();
+      if (!start_hash_mode)
+        return;
+      for (int s = 0; s < SLICES; s++) begin
+        wait_drained(s);
+        queue_hash_mode(s, 1'b1);
+      end
+      ring_flush();
+      for (int s = 0; s < SLICES; s++)
+        confirm_hash_mode(s);
+    endtask
+
     task small_setup(int rules);
       for (int s = 0; s < SLICES; s++) begin
         plan_tuple(s, 0, mask_pattern(0));
@@ -2885,6 +2982,7 @@
         after_reset();
         drain();
         check_registers();
+        restore_hash_modes();
         enable_planned();
       end
 
@@ -2905,6 +3003,7 @@
           fail($sformatf("%0d replies to %0d STATUS reads during a core reset", ring_runs.size(), NODES));
         for (int n = 0; n < NODES && ring_runs.size() > 0; n++) begin
           run = ring_runs.pop_front();
+          in_reset[15:12] = n > 0 ? 4'(revision) : 4'h0;
           if (run.length != 3 || run.words[0] !== 16'h4000 || run.words[1] !== STATUS || run.words[2] !== in_reset)
             fail($sformatf("STATUS of node %0d read during a core reset came back %h %h %h, expected 4000 0000 %h",
                            n, run.words[0], run.words[1], run.words[2], in_reset));
@@ -2912,6 +3011,7 @@
         ring_runs.delete();
         after_reset();
         check_registers();
+        restore_hash_modes();
         enable_planned();
       end
 
@@ -2930,10 +3030,12 @@
         purge_runs(ring_release_edge);
         wait_ring_edge(at + NODES + 4);
         take_run(10, run, got);
-        if (!got || run.words[0] !== 16'h4000 || run.words[2] !== 16'h0)
+        if (!got || run.words[0] !== 16'h4000 || run.words[2] !== {4'(revision), 12'h0})
           fail($sformatf("STATUS read at ring edge 6 after both resets came back %h %h", run.words[0], run.words[2]));
         after_reset();
         drain();
+        check_registers();
+        restore_hash_modes();
         enable_planned();
       end
       start_traffic();
@@ -3622,9 +3724,11 @@
 
     // one hash field of one tuple must take a value
     function void want_field(int slice, int tuple, int lsb, int width, int value);
+      logic [HASH_BITS-1:0] offset;
+      offset = m.offset(slice, tuple);
       for (int j = 0; j < width; j++) begin
         condition_rows.push_back(mask_table[slice][tuple] & m.hash_rows[tuple][lsb + j]);
-        condition_values.push_back(value[j]);
+        condition_values.push_back(value[j] ^ offset[lsb + j]);
       end
     endfunction
 
@@ -4259,7 +4363,7 @@
         plan.bank[ahead[i]] = bank;
         plan.kind[ahead[i]] = HOT;
       end
-      return plan_key(slice, plan, key) && m.location(tuple, key[KEY_BITS-1:0] & mask_table[slice][tuple]) == bank * BANK_ROWS + row;
+      return plan_key(slice, plan, key) && m.location(slice, tuple, key[KEY_BITS-1:0] & mask_table[slice][tuple]) == bank * BANK_ROWS + row;
     endfunction
 
     // One word of a bank placed by the placement rule from a stored claimant and
@@ -4582,7 +4686,7 @@
     endfunction
 
     function int soft_location(int number);
-      return m.location(soft_rules[number].rule.tuple, soft_rules[number].rule.masked);
+      return m.location(soft_rules[number].slice, soft_rules[number].rule.tuple, soft_rules[number].rule.masked);
     endfunction
 
     function logic [11:0] soft_index(int number);
@@ -4745,7 +4849,7 @@
       for (int attempt = 0; attempt < 8; attempt++) begin
         want_field(slice, tuple, BANK_LSB, 2, where / BANK_ROWS);
         want_field(slice, tuple, BANK_ROW_LSB, 8, where % BANK_ROWS);
-        if (solve_key(key, random_key()) && m.location(tuple, key[KEY_BITS-1:0] & mask_table[slice][tuple]) == where)
+        if (solve_key(key, random_key()) && m.location(slice, tuple, key[KEY_BITS-1:0] & mask_table[slice][tuple]) == where)
           return 1'b1;
       end
       fail($sformatf("bench: no key of slice %0d tuple %0d lands on location %0d", slice, tuple, where));
@@ -4861,7 +4965,7 @@
         x[s] = soft_add(s, 1, random_key(), 300 + s);
         do
           void'(key_at(s, 2, soft_location(x[s]), other));
-        while (m.location(4, other[KEY_BITS-1:0] & mask_table[s][4]) == soft_location(x[s]));
+        while (m.location(s, 4, other[KEY_BITS-1:0] & mask_table[s][4]) == soft_location(x[s]));
         y[s] = soft_add(s, 2, other, 1800 + s);
         l[s] = soft_add(s, 4, other, 10 + s);
       end
@@ -5084,7 +5188,7 @@
         want_field(slice, tuple, BANK_LSB, 2, where / BANK_ROWS);
         want_field(slice, tuple, BANK_ROW_LSB, 8, where % BANK_ROWS);
         if (solve_key(found, sharing(key, mask), mask) && (found[KEY_BITS-1:0] & mask) == (key[KEY_BITS-1:0] & mask)
-            && m.location(tuple, found[KEY_BITS-1:0] & mask_table[slice][tuple]) == where)
+            && m.location(slice, tuple, found[KEY_BITS-1:0] & mask_table[slice][tuple]) == where)
           return 1'b1;
       end
       fail($sformatf("bench: no key of slice %0d tuple %0d lands on location %0d", slice, tuple, where));
@@ -5227,8 +5331,8 @@
         void'(sharing_key_at(2, 1, where, soft_rules[s_rule].key, LOWER_MASK, key));
         first = place(2, 1, key);
         second = place(2, 1, soft_rules[s_rule].key);
-        if (first.bloom_row != second.bloom_row && m.location(5, key[KEY_BITS-1:0] & mask_table[2][5]) != where
-            && m.location(5, key[KEY_BITS-1:0] & mask_table[2][5]) != soft_location(l))
+        if (first.bloom_row != second.bloom_row && m.location(2, 5, key[KEY_BITS-1:0] & mask_table[2][5]) != where
+            && m.location(2, 5, key[KEY_BITS-1:0] & mask_table[2][5]) != soft_location(l))
           break;
       end
       r = soft_add(2, 1, key, 300);
@@ -5286,6 +5390,570 @@
       check_counters();
     endtask
 
+    // release 1.1 hash mode
+
+    // each directed run takes slices not used before in the run
+    int eco_slice_next = -1;
+
+    function int eco_slice();
+      if (eco_slice_next < 0)
+        eco_slice_next = int'($urandom % SLICES);
+      eco_slice_next++;
+      return (eco_slice_next - 1) % SLICES;
+    endfunction
+
+    task retire_slices();
+      for (int s = 0; s < SLICES; s++) begin
+        planned[s] = '0;
+        if (enable_now[s] != '0)
+          set_enables(s, '0);
+      end
+      core_cycles(24);
+    endtask
+
+    // Zero-key rules in all eight tuples of one slice: a catch-all in tuple 0,
+    // a VRF-only rule for VRF 0 in tuple 1 and rules of wider masks beside
+    // them, at distinct priorities above the catch-all.
+    function void zero_key_table(int slice, output int numbers [TUPLES]);
+      list_t order;
+      order = shuffled(TUPLES);
+      plan_tuple(slice, 0, '0);
+      plan_tuple(slice, 1, vrf_mask());
+      for (int t = 2; t < TUPLES; t++)
+        plan_tuple(slice, t, mask_pattern(t - 1));
+      for (int t = 0; t < TUPLES; t++)
+        numbers[t] = soft_add(slice, t, 128'b0, t == 0 ? 3 : 200 + 100 * order[t]);
+      soft_place(slice);
+    endfunction
+
+    function logic [KEY_BITS-1:0] vrf_mask();
+      logic [KEY_BITS-1:0] mask;
+      mask = '0;
+      mask[111:104] = '1;
+      return mask;
+    endfunction
+
+    // the all-zero key, keys of VRF 0 and of other VRFs, and a key that is
+    // zero only under the mask of each tuple
+    function void zero_key_probes(int slice, ref logic [127:0] keys [$]);
+      logic [127:0] key;
+      keys.push_back(128'b0);
+      for (int i = 0; i < 3; i++) begin
+        key = random_key();
+        key[111:104] = 8'h0;
+        keys.push_back(key);
+        key[111:104] = 8'(1 + $urandom % 255);
+        keys.push_back(key);
+      end
+      for (int t = 1; t < TUPLES; t++)
+        keys.push_back(random_key() & ~{16'b0, mask_table[slice][t]});
+    endfunction
+
+    // the rules of the slice that a key matches
+    function int matching_rules(int slice, logic [127:0] key);
+      int count;
+      count = 0;
+      for (int t = 0; t < TUPLES; t++)
+        if (planned[slice][t] && soft_lookup.exists(soft_name(slice, t, key[KEY_BITS-1:0] & mask_table[slice][t])))
+          count++;
+      return count;
+    endfunction
+
+    task load_probe_keys(input logic [127:0] keys [$]);
+      foreach (keys[k])
+        for (int s = 0; s < SLICES; s++) begin
+          mark_bloom_rows(s, keys[k]);
+          mark_rule_rows(s, keys[k]);
+        end
+      load_tables();
+      enable_planned();
+    endtask
+
+    // probes alone with their flags and the ideal winner, then traffic, every
+    // result against the model and the ideal classifier
+    task zero_key_traffic(input logic [127:0] keys [$], input int flags [$], input int count);
+      int sent;
+      ideal_results = 0;
+      ideal_overflows = 0;
+      ideal_matched = 0;
+      start_ideal();
+      foreach (keys[k]) begin
+        logic [12:0] ideal;
+        ideal = ideal_result(keys[k]);
+        probe(keys[k], flags[k], flags[k] == 1 && ideal[12] ? int'(ideal[11:0]) : -1);
+      end
+      drain();
+      traffic_keys = keys;
+      traffic_min_gap = 2;
+      traffic_max_gap = 3;
+      sent = traffic_sent;
+      start_traffic();
+      while (traffic_sent < sent + count)
+        @(posedge vif.core_clk);
+      stop_traffic();
+      drain();
+      stop_ideal();
+      if (ideal_results != keys.size() + traffic_sent - sent)
+        fail($sformatf("ideal check: %0d results for %0d keys", ideal_results, keys.size() + traffic_sent - sent));
+    endtask
+
+    // In mode 1 every zero-key rule is stored, the all-zero key has two
+    // candidates in each bank and no spill, and every result is the ideal one.
+    task test_eco_zero_keys();
+      int slice;
+      int numbers [TUPLES];
+      int counts [BANKS];
+      logic [127:0] keys [$];
+      int flags [$];
+      slice = eco_slice();
+      set_hash_modes(1'b1);
+      zero_key_table(slice, numbers);
+      for (int t = 0; t < TUPLES; t++)
+        expect_stored(numbers[t], 1'b1, $sformatf("zero-key rule of tuple %0d", t));
+      if (placed_contested[slice] != 0)
+        fail($sformatf("bench: %0d contested words in mode 1", placed_contested[slice]));
+      zero_key_probes(slice, keys);
+      foreach (keys[k])
+        flags.push_back(1);
+      load_probe_keys(keys);
+
+      bank_counts(slice, 128'b0, counts);
+      foreach (counts[b])
+        if (counts[b] != 2)
+          fail($sformatf("the all-zero key has %0d candidates in bank %0d, 2 expected", counts[b], b));
+      foreach (keys[k]) begin
+        bank_counts(slice, keys[k], counts);
+        foreach (counts[b])
+          if (counts[b] > 2)
+            fail($sformatf("key %h spills in bank %0d", keys[k], b));
+      end
+
+      zero_key_traffic(keys, flags, 1500);
+      if (ideal_overflows != 0)
+        fail($sformatf("%0d results with overflow, none expected in mode 1", ideal_overflows));
+      $display("zero keys in slice %0d: %0d results, %0d equal to the ideal classifier's, %0d with overflow",
+               slice, ideal_results, ideal_matched, ideal_overflows);
+      check_counters();
+    endtask
+
+    // The catch-all and a VRF-only rule for VRF 0 in one slice among random
+    // rules of the other tuples, under random traffic in mode 1.
+    task test_eco_vrf_zero();
+      int slice;
+      int catch_all;
+      int vrf_zero;
+      logic [127:0] keys [$];
+      int flags [$];
+      int sent;
+      slice = eco_slice();
+      set_hash_modes(1'b1);
+      new_fields();
+      plan_tuple(slice, 0, '0);
+      plan_tuple(slice, 3, vrf_mask());
+      for (int t = 1; t < TUPLES; t++)
+        if (t != 3)
+          plan_tuple(slice, t, mask_pattern(t));
+      catch_all = soft_add(slice, 0, random_key(), 0);
+      vrf_zero = soft_add(slice, 3, 128'b0, 500);
+      for (int i = 0; i < 40; i++)
+        void'(soft_add(slice, 3, {16'b0, 8'(1 + $urandom % 255), 104'b0}, int'($urandom % 2048)));
+      for (int i = 0; i < 300; i++) begin
+        int t;
+        t = 1 + int'($urandom % (TUPLES - 1));
+        if (t != 3)
+          void'(soft_add(slice, t, field_key(), int'($urandom % 2048)));
+      end
+      soft_place(slice);
+      expect_stored(catch_all, 1'b1, "catch-all");
+      expect_stored(vrf_zero, 1'b1, "VRF 0 rule");
+      if (soft_location(catch_all) == soft_location(vrf_zero))
+        fail("bench: the catch-all and the VRF 0 rule share a word in mode 1");
+
+      for (int i = 0; i < 8; i++) begin
+        logic [127:0] key;
+        key = field_key();
+        key[111:104] = 8'h0;
+        keys.push_back(key);
+        flags.push_back(0);
+        keys.push_back(random_key());
+        flags.push_back(0);
+      end
+      foreach (soft_rules[i])
+        if (i % 4 == 0) begin
+          keys.push_back(soft_rules[i].key);
+          flags.push_back(0);
+        end
+      load_probe_keys(keys);
+
+      start_ideal();
+      traffic_keys = keys;
+      traffic_min_gap = 2;
+      traffic_max_gap = 4;
+      sent = traffic_sent;
+      start_traffic();
+      while (traffic_sent < sent + 3000)
+        @(posedge vif.core_clk);
+      stop_traffic();
+      drain();
+      stop_ideal();
+      $display("catch-all beside VRF 0 in slice %0d: %0d results, %0d equal to the ideal classifier's, %0d with overflow",
+               slice, ideal_results, ideal_matched, ideal_overflows);
+      if (ideal_matched == 0)
+        fail("ideal check: no result equal to the ideal classifier's");
+      check_counters();
+    endtask
+
+    // Mode 0: the zero-key table of 1.0 placement gives 1.0 results, the
+    // zero keys share word {0, 0} and only the catch-all is stored.
+    task test_eco_mode_clear();
+      int slice;
+      int numbers [TUPLES];
+      logic [127:0] keys [$];
+      int flags [$];
+      slice = eco_slice();
+      set_hash_modes(1'b0);
+      zero_key_table(slice, numbers);
+      for (int t = 0; t < TUPLES; t++)
+        expect_stored(numbers[t], t == 0, $sformatf("zero-key rule of tuple %0d", t));
+      if (soft_location(numbers[0]) != 0)
+        fail("bench: the catch-all is not on word {0, 0} in mode 0");
+      zero_key_probes(slice, keys);
+      foreach (keys[k])
+        flags.push_back(matching_rules(slice, keys[k]) == 1 ? 1 : 2);
+      load_probe_keys(keys);
+      check_registers();
+      zero_key_traffic(keys, flags, 1500);
+      if (ideal_overflows == 0)
+        fail("no result with overflow in mode 0");
+      $display("mode 0 zero keys in slice %0d: %0d results, %0d equal to the ideal classifier's, %0d with overflow",
+               slice, ideal_results, ideal_matched, ideal_overflows);
+      check_counters();
+    endtask
+
+    // The change-over from mode 0 to mode 1 with the zero-key table, then
+    // changes of the mode that break the rule on purpose: one with tuples
+    // enabled and one before they are drained. Only those two are flagged.
+    task test_eco_mode_rule();
+      int slice;
+      int numbers [TUPLES];
+      logic [127:0] keys [$];
+      int flags [$];
+      longint done;
+      slice = eco_slice();
+      set_hash_modes(1'b0);
+      zero_key_table(slice, numbers);
+      zero_key_probes(slice, keys);
+      foreach (keys[k])
+        flags.push_back(matching_rules(slice, keys[k]) == 1 ? 1 : 2);
+      load_probe_keys(keys);
+      zero_key_traffic(keys, flags, 400);
+
+      // change-over: disable, drain, set the mode, rewrite the slice, enable
+      set_enables(slice, '0);
+      core_cycles(24);
+      queue_hash_mode(slice, 1'b1);
+      ring_flush();
+      for (int t = 0; t < TUPLES; t++)
+        for (int r = 0; r < BLOOM_ROWS; r++)
+          if (bloom_known[slice][t][r] || soft_bloom_row(slice, t, r) != '0) begin
+            logic [63:0] word;
+            word = soft_bloom_row(slice, t, r);
+            if (!bloom_known[slice][t][r] || bloom_table[slice][t][r] !== word) begin
+              bloom_table[slice][t][r] = word;
+              bloom_known[slice][t][r] = 1'b1;
+              bloom_dirty[slice][t][r] = 1'b1;
+            end
+          end
+      soft_place(slice);
+      for (int t = 0; t < TUPLES; t++)
+        expect_stored(numbers[t], 1'b1, $sformatf("zero-key rule of tuple %0d after the change-over", t));
+      confirm_hash_mode(slice);
+      foreach (flags[k])
+        flags[k] = 1;
+      load_probe_keys(keys);
+      zero_key_traffic(keys, flags, 400);
+
+      // a write of the same mode with the tuples enabled, under traffic
+      mode_rule_armed = 1'b1;
+      traffic_keys = keys;
+      start_traffic();
+      core_cycles(30);
+      queue_hash_mode(slice, 1'b1, 15'($urandom));
+      ring_flush();
+      core_cycles(30);
+      stop_traffic();
+      drain();
+      if (mode_rule_flagged.size() != 0)
+        fail($sformatf("a CONFIG write of the same mode with tuples enabled was flagged %0d times", mode_rule_flagged.size()));
+
+      // the rule broken twice on purpose, then kept
+      queue_hash_mode(slice, 1'b0);
+      ring_flush();
+      if (mode_rule_flagged.size() != 1)
+        fail($sformatf("a change of the hash mode with tuples enabled was flagged %0d times", mode_rule_flagged.size()));
+      set_enables(slice, '0);
+      queue_hash_mode(slice, 1'b1);
+      ring_flush();
+      if (mode_rule_flagged.size() != 2)
+        fail($sformatf("a change of the hash mode before the tuples were drained was flagged %0d times in all", mode_rule_flagged.size() - 1));
+      core_cycles(24);
+      queue_hash_mode((slice + 1) % SLICES, 1'b1);
+      queue_hash_mode(slice, 1'b1);
+      queue_hash_mode(slice, 1'b0);
+      ring_flush();
+      mode_rule_armed = 1'b0;
+      if (mode_rule_flagged.size() != 2)
+        fail($sformatf("%0d changes flagged, only the two broken ones expected", mode_rule_flagged.size()));
+      foreach (mode_rule_flagged[i])
+        if (mode_rule_flagged[i] != slice)
+          fail($sformatf("the rule was flagged for slice %0d, broken in slice %0d", mode_rule_flagged[i], slice));
+      $display("hash mode rule: %0d changes flagged in slice %0d", mode_rule_flagged.size(), slice);
+
+      // back in mode 0 with the mode 1 words loaded: the zero keys read their
+      // mode 0 words, which the model follows
+      wait_idle(slice + 1, done);
+      check_registers();
+      confirm_hash_mode(slice);
+      enable_planned();
+      foreach (keys[k])
+        probe(keys[k], 0);
+      drain();
+      check_counters();
+    endtask
+
+    // Mode 1 zero keys test three distinct Bloom bits. With two of the three
+    // set the all-zero key misses. A VRF-only tuple without a VRF 0 rule,
+    // where another VRF sets one of the zero key's bits, makes no candidate
+    // for VRF 0 packets, whose read would miss at a contested word.
+    task test_eco_bloom_bits();
+      int slice;
+      int other;
+      int numbers [TUPLES];
+      logic [127:0] keys [$];
+      int flags [$];
+      int vrf_tuple;
+      int vrf;
+      int where;
+      int first;
+      int second;
+      place_t zero_word;
+      int hits;
+      logic [127:0] key;
+      set_hash_modes(1'b1);
+      for (int s = 0; s < SLICES; s++)
+        for (int t = 0; t < TUPLES; t++) begin
+          place_t zero;
+          zero = place(s, t, 128'b0);
+          if (zero.bit_a == zero.bit_b || zero.bit_a == zero.bit_c || zero.bit_b == zero.bit_c || zero.bloom_row != 0)
+            fail($sformatf("slice %0d tuple %0d: zero key on Bloom row %0d bits %0d, %0d and %0d", s, t, zero.bloom_row, zero.bit_a, zero.bit_b, zero.bit_c));
+        end
+
+      // two of three bits, each pair in turn, then all three
+      slice = eco_slice();
+      zero_key_table(slice, numbers);
+      keys.push_back(128'b0);
+      load_probe_keys(keys);
+      for (int round = 0; round < 4; round++) begin
+        for (int t = 0; t < TUPLES; t++) begin
+          place_t zero;
+          zero = place(slice, t, 128'b0);
+          bloom_table[slice][t][0] = '0;
+          if (round != 0)
+            bloom_table[slice][t][0][zero.bit_a] = 1'b1;
+          if (round != 1)
+            bloom_table[slice][t][0][zero.bit_b] = 1'b1;
+          if (round != 2)
+            bloom_table[slice][t][0][zero.bit_c] = 1'b1;
+          bloom_dirty[slice][t][0] = 1'b1;
+        end
+        sync_tables();
+        hits = total_hits;
+        for (int i = 0; i < 3; i++)
+          send_alone(128'b0, round == 3 ? 1 : 0);
+        drain();
+        if (total_hits - hits != (round == 3 ? 3 : 0))
+          fail($sformatf("round %0d: %0d hits for the all-zero key", round, total_hits - hits));
+      end
+      planned[slice] = '0;
+      enable_planned();
+
+      // the VRF-only tuple
+      other = eco_slice();
+      vrf_tuple = -1;
+      for (int t = 1; t < TUPLES && vrf_tuple < 0; t++) begin
+        queue_mask(other, t, vrf_mask());
+        for (int v = 1; v < 256 && vrf_tuple < 0; v++) begin
+          place_t zero;
+          place_t rule;
+          zero = place(other, t, 128'b0);
+          rule = place(other, t, {16'b0, 8'(v), 104'b0});
+          if (rule.bloom_row == 0 && (rule.bit_a inside {zero.bit_a, zero.bit_b, zero.bit_c} || rule.bit_b inside {zero.bit_a, zero.bit_b, zero.bit_c}
+                                      || rule.bit_c inside {zero.bit_a, zero.bit_b, zero.bit_c})) begin
+            vrf_tuple = t;
+            vrf = v;
+          end
+        end
+      end
+      if (vrf_tuple < 0) begin
+        fail("bench: no VRF sets a zero-key Bloom bit in any tuple");
+        return;
+      end
+      plan_tuple(other, 0, '0);
+      plan_tuple(other, vrf_tuple, vrf_mask());
+      plan_tuple(other, vrf_tuple == 7 ? 6 : 7, mask_pattern(1));
+      void'(soft_add(other, 0, 128'b0, 1));
+      void'(soft_add(other, vrf_tuple, {16'b0, 8'(vrf), 104'b0}, 900));
+      zero_word = place(other, vrf_tuple, 128'b0);
+      where = zero_word.bank * BANK_ROWS + zero_word.row;
+      void'(key_at(other, vrf_tuple == 7 ? 6 : 7, where, key));
+      first = soft_add(other, vrf_tuple == 7 ? 6 : 7, key, 700);
+      do
+        void'(key_at(other, vrf_tuple == 7 ? 6 : 7, where, key));
+      while (soft_add(other, vrf_tuple == 7 ? 6 : 7, key, 600) < 0);
+      second = soft_rules.size() - 1;
+      soft_place(other);
+      if (placed_contested[other] != 1 || rule_table[other][where / BANK_ROWS][where % BANK_ROWS][RULE_CONTESTED_BIT] !== 1'b1)
+        fail("bench: the zero-key word of the VRF tuple is not contested");
+      if (bloom_table[other][vrf_tuple][0] == '0 || bloom_hit(other, vrf_tuple, 128'b0))
+        fail("bench: the VRF tuple's zero-key Bloom word does not have some but not all of its bits set");
+      $display("slice %0d tuple %0d: VRF %0d sets a zero-key Bloom bit, zero-key word %0d contested", other, vrf_tuple, vrf, where);
+
+      keys.delete();
+      for (int i = 0; i < 6; i++) begin
+        key = random_key();
+        key[111:104] = 8'h0;
+        keys.push_back(key);
+        flags.push_back(1);
+      end
+      key[111:104] = 8'(vrf);
+      keys.push_back(key);
+      flags.push_back(1);
+      keys.push_back(soft_rules[first].key);
+      flags.push_back(1);
+      keys.push_back(soft_rules[second].key);
+      flags.push_back(2);
+      load_probe_keys(keys);
+      zero_key_traffic(keys, flags, 600);
+      check_counters();
+    endtask
+
+    // The directed runs of release 1.1 in one, each on slices of its own. The
+    // resets of eco_registers act on every slice, so that run goes first,
+    // before any tuple is enabled.
+    task test_eco_directed();
+      for (int s = 0; s < SLICES; s++)
+        if (enable_now[s] !== '0)
+          fail("bench: tuples enabled before the resets of eco_registers");
+      test_eco_registers();
+      test_eco_zero_keys();
+      retire_slices();
+      test_eco_mode_rule();
+      retire_slices();
+      test_eco_bloom_bits();
+    endtask
+
+    // STATUS carries the revision, CONFIG bit 0 the hash mode, which the core
+    // reset clears and a ring reset alone keeps
+    task test_eco_registers();
+      logic [15:0] value;
+      check_registers();
+      for (int s = 0; s < SLICES; s++) begin
+        ring_read(s + 1, STATUS, value);
+        if (value !== {4'(revision), 12'h0})
+          fail($sformatf("slice %0d STATUS reads %h", s, value));
+        ring_read(s + 1, CONFIG, value);
+        if (value !== 16'h0)
+          fail($sformatf("slice %0d CONFIG reads %h after reset", s, value));
+      end
+      ring_read(0, STATUS, value);
+      if (value !== 16'h0)
+        fail($sformatf("top STATUS reads %h", value));
+
+      for (int round = 0; round < 4; round++) begin
+        for (int s = 0; s < SLICES; s++)
+          queue_hash_mode(s, 1'((s + round) % 2), 15'($urandom));
+        ring_flush();
+        check_registers();
+        for (int s = 0; s < SLICES; s++) begin
+          ring_read(s + 1, CONFIG, value);
+          if (value !== {15'b0, 1'((s + round) % 2)})
+            fail($sformatf("slice %0d CONFIG reads %h in round %0d", s, value, round));
+        end
+      end
+
+      // CONFIG one idle word after a STAGE write
+      for (int s = 0; s < SLICES; s++) begin
+        ring_request_t request [2];
+        ring_run_t run;
+        bit got;
+        bit refused;
+        bit mode;
+        mode = ~hash_mode_now[s];
+        request[0].address = STAGE + 16'(s);
+        request[0].data = stage_data(s + 1, s);
+        request[1].address = CONFIG;
+        request[1].data = {15'($urandom), mode};
+        for (int i = 0; i < 2; i++) begin
+          request[i].write = 1'b1;
+          request[i].node = s + 1;
+          request[i].id = 0;
+          request[i].at = send_frame(header_of(1'b1, s + 1), request[i].address, request[i].data);
+        end
+        if (request[1].at != request[0].at + 4)
+          fail("bench: the CONFIG frame is not one idle word after the STAGE frame");
+        wait_ring_edge(request[1].at);
+        for (int i = 0; i < 2; i++) begin
+          take_run(ring_latency + 12, run, got);
+          if (!got) begin
+            fail($sformatf("no reply to the write of slice %0d address %h", s, request[i].address));
+            continue;
+          end
+          check_reply(request[i], run, refused);
+          if (refused)
+            fail($sformatf("the write of slice %0d address %h one idle word after the last was refused", s, request[i].address));
+        end
+        stage_value[s + 1][s] = request[0].data;
+        stage_known[s + 1][s] = 1'b1;
+        set_hash_mode_now(s, mode, "a CONFIG write");
+      end
+      check_registers();
+
+      // a ring reset alone keeps the mode, the core reset clears it
+      for (int s = 0; s < SLICES; s++)
+        queue_hash_mode(s, 1'b1);
+      ring_flush();
+      clear_of_edges(100);
+      reset_pulse(1'b0, 1'b1);
+      after_reset();
+      check_registers();
+      for (int s = 0; s < SLICES; s++) begin
+        ring_read(s + 1, CONFIG, value);
+        if (value !== 16'h1)
+          fail($sformatf("slice %0d CONFIG reads %h after a ring reset in mode 1", s, value));
+      end
+      clear_of_edges(100);
+      reset_pulse(1'b1, 1'b0);
+      after_reset();
+      check_registers();
+      for (int s = 0; s < SLICES; s++) begin
+        ring_read(s + 1, CONFIG, value);
+        if (value !== 16'h0)
+          fail($sformatf("slice %0d CONFIG reads %h after the core reset", s, value));
+      end
+      for (int s = 0; s < SLICES; s++)
+        queue_hash_mode(s, 1'b1);
+      ring_flush();
+      clear_of_edges(100);
+      reset_pulse(1'b1, 1'b1);
+      after_reset();
+      check_registers();
+      for (int s = 0; s < SLICES; s++) begin
+        ring_read(s + 1, CONFIG, value);
+        if (value !== 16'h0)
+          fail($sformatf("slice %0d CONFIG reads %h after both resets", s, value));
+      end
+    endtask
+
     task run_test();
       case (test_name)
         "workload": test_workload();
@@ -5304,6 +5972,13 @@
         "collision_full": test_collision_full();
         "collision_replace": test_collision_replace();
         "collision_move": test_collision_move();
+        "eco_zero_keys": test_eco_zero_keys();
+        "eco_vrf_zero": test_eco_vrf_zero();
+        "eco_mode_clear": test_eco_mode_clear();
+        "eco_mode_rule": test_eco_mode_rule();
+        "eco_bloom_bits": test_eco_bloom_bits();
+        "eco_registers": test_eco_registers();
+        "eco_directed": test_eco_directed();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
@@ -5319,6 +5994,10 @@
         ;
       if ($test$plusargs("verbose"))
         verbose = 1'b1;
+      if ($value$plusargs("revision=%d", revision))
+        ;
+      if ($test$plusargs("hash_mode=1"))
+        start_hash_mode = 1'b1;
       void'($urandom(seed));
       core_ps = longint'($rtoi(core_period * 1000.0 + 0.5));
       ring_ps = longint'($rtoi(ring_period * 1000.0 + 0.5));
@@ -5332,6 +6011,7 @@
       for (int s = 0; s < SLICES; s++) begin
         planned[s] = '0;
         enable_now[s] = '0;
+        hash_mode_now[s] = 1'b0;
         for (int t = 0; t < TUPLES; t++) begin
           mask_table[s][t] = '0;
           mask_written[s][t] = 1'b0;
@@ -5381,8 +6061,11 @@
       reset_pulse(1'b1, 1'b1);
       ring_quiet_from = 5;
       after_reset();
+      if (start_hash_mode)
+        set_hash_modes(1'b1);
 
-      $display("test %s, seed %0d, core period %0d ps, ring period %0d ps", test_name, seed, core_ps, ring_ps);
+      $display("test %s, seed %0d, core period %0d ps, ring period %0d ps%s", test_name, seed, core_ps, ring_ps,
+               start_hash_mode ? ", hash mode 1" : "");
       run_test();
       if (window_mode != WINDOW_NONE)
         fail("bench: a window was left open");
