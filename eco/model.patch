diff -ru a/model/cls_model_pkg.sv b/model/cls_model_pkg.sv
--- a/model/cls_model_pkg.sv
+++ b/model/cls_model_pkg.sv
@@ -358,6 +358,7 @@
     logic [KEY_BITS-1:0] hash_rows [TUPLES][HASH_BITS];
     logic [KEY_BITS-1:0] masks [SLICES][TUPLES];
     logic [TUPLES-1:0] enables [SLICES];
+    bit hash_modes [SLICES];
     logic [63:0] bloom_words [SLICES][TUPLES][BLOOM_ROWS];
     logic [127:0] rule_words [SLICES][BANKS][BANK_ROWS];
     logic [ACTION_BITS-1:0] actions [ACTION_ENTRIES];
@@ -378,6 +379,7 @@
           hash_rows[t][j] = h3_row(t, j);
       for (int s = 0; s < SLICES; s++) begin
         enables[s] = '0;
+        hash_modes[s] = 1'b0;
         for (int t = 0; t < TUPLES; t++) begin
           masks[s][t] = '0;
           for (int r = 0; r < BLOOM_ROWS; r++)
@@ -408,6 +410,10 @@
       enables[slice] = enable;
     endfunction
 
+    function void set_hash_mode(int slice, bit mode);
+      hash_modes[slice] = mode;
+    endfunction
+
     function void set_bloom(int slice, int tuple, int row, logic [63:0] word);
       bloom_words[slice][tuple][row] = word;
     endfunction
@@ -428,14 +434,23 @@
       return value;
     endfunction
 
+    function logic [HASH_BITS-1:0] offset(int slice, int tuple);
+      return {HASH_BITS{hash_modes[slice]}} & hash_offset(tuple);
+    endfunction
+
+    // the hash that the slice uses in its current mode
+    function logic [HASH_BITS-1:0] slice_hash(int slice, int tuple, logic [KEY_BITS-1:0] masked_key);
+      return hash(tuple, masked_key) ^ offset(slice, tuple);
+    endfunction
+
     function logic [KEY_BITS-1:0] masked_key(int slice, int tuple, logic [KEY_BITS-1:0] key);
       return key & masks[slice][tuple];
     endfunction
 
     // bank * 256 + row of a masked key
-    function int location(int tuple, logic [KEY_BITS-1:0] masked);
+    function int location(int slice, int tuple, logic [KEY_BITS-1:0] masked);
       logic [HASH_BITS-1:0] value;
-      value = hash(tuple, masked);
+      value = slice_hash(slice, tuple, masked);
       return int'(value[BANK_LSB +: 2]) * BANK_ROWS + int'(value[BANK_ROW_LSB +: 8]);
     endfunction
 
@@ -465,7 +480,7 @@
       foreach (rules[i]) begin
         int where;
         stored.push_back(1'b0);
-        where = location(rules[i].tuple, rules[i].masked);
+        where = location(slice, rules[i].tuple, rules[i].masked);
         if (!demand.exists(where)) begin
           demand[where] = 0;
           winner[where] = i;
@@ -521,7 +536,7 @@
           if (enables[s][t] !== 1'b1)
             continue;
           masked = key[KEY_BITS-1:0] & masks[s][t];
-          value = hash(t, masked);
+          value = slice_hash(s, t, masked);
           word = bloom_words[s][t][value[BIT_A_LSB-1:BLOOM_ROW_LSB]];
           if ((word[value[BIT_A_LSB +: 6]] & word[value[BIT_B_LSB +: 6]] & word[value[BIT_C_LSB +: 6]]) !== 1'b1)
             continue;
@@ -680,6 +695,7 @@
       pending.delete();
       for (int s = 0; s < SLICES; s++) begin
         enables[s] = '0;
+        hash_modes[s] = 1'b0;
         schedulers[s] = new(s);
       end
       hits = 0;
