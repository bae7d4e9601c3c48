diff -ru a/rtl/cls_pkg.sv b/rtl/cls_pkg.sv
--- a/rtl/cls_pkg.sv
+++ b/rtl/cls_pkg.sv
@@ -50,4 +50,17 @@
     return {high[47:0], low};
   endfunction
 
+  // Offset of tuple t in hash mode 1. A zero masked key then tests three
+  // different Bloom bits, and the zero keys of the eight tuples fall on eight
+  // words, two in each bank.
+  function automatic logic [HASH_BITS-1:0] hash_offset(input int tuple);
+    logic [HASH_BITS-1:0] offset;
+    offset = '0;
+    offset[BIT_B_LSB+:6] = 6'd21;
+    offset[BIT_C_LSB+:6] = 6'd42;
+    offset[BANK_LSB+:2] = 2'(tuple % 4);
+    offset[BANK_ROW_LSB] = 1'((tuple / 4) % 2);
+    return offset;
+  endfunction
+
 endpackage
diff -ru a/rtl/cls_slice.sv b/rtl/cls_slice.sv
--- a/rtl/cls_slice.sv
+++ b/rtl/cls_slice.sv
@@ -35,6 +35,7 @@
   logic [TUPLES-1:0][KEY_BITS-1:0] mask_hash;
   logic [TUPLES-1:0][KEY_BITS-1:0] mask_rule;
   logic [TUPLES-1:0] tuple_enable;
+  logic hash_mode;
   logic bloom_write_valid;
   logic [$clog2(BLOOM_SRAMS)-1:0] bloom_write_sram;
   logic [7:0] bloom_write_address;
@@ -130,6 +131,7 @@
     .mask_hash(mask_hash),
     .mask_rule(mask_rule),
     .tuple_enable(tuple_enable),
+    .hash_mode(hash_mode),
     .bloom_write_valid(bloom_write_valid),
     .bloom_write_sram(bloom_write_sram),
     .bloom_write_address(bloom_write_address),
@@ -210,7 +212,8 @@
       .clk(clk_s0),
       .key(key_s0),
       .mask(mask_hash[t]),
-      .hash(hash[t])
+      .mode(hash_mode),
+      .hash_out(hash[t])
     );
 
     assign tuple_bank[t] = hash[t][BANK_LSB+:2];
diff -ru a/rtl/cls_slice_ctrl.sv b/rtl/cls_slice_ctrl.sv
--- a/rtl/cls_slice_ctrl.sv
+++ b/rtl/cls_slice_ctrl.sv
@@ -14,6 +14,7 @@
   output logic [TUPLES-1:0][KEY_BITS-1:0] mask_hash,
   output logic [TUPLES-1:0][KEY_BITS-1:0] mask_rule,
   output logic [TUPLES-1:0] tuple_enable,
+  output logic hash_mode,
   output logic bloom_write_valid,
   output logic [$clog2(BLOOM_SRAMS)-1:0] bloom_write_sram,
   output logic [7:0] bloom_write_address,
@@ -28,6 +29,7 @@
 
   localparam logic [15:0] STATUS_ADDRESS = 16'h0000;
   localparam logic [15:0] ENABLE_ADDRESS = 16'h0001;
+  localparam logic [15:0] CONFIG_ADDRESS = 16'h0002;
   localparam logic [15:0] STAGE_ADDRESS = 16'h0010;
   localparam logic [15:0] BLOOM_WRITE_ADDRESS = 16'h0020;
   localparam logic [15:0] RULE_WRITE_ADDRESS = 16'h0021;
@@ -84,10 +86,14 @@
     read_data = '0;
     if (address == STATUS_ADDRESS) begin
       read_data[1:0] = {~core_rst_ring_n, busy};
+      read_data[15:12] = 4'd1;
     end
     if (address == ENABLE_ADDRESS) begin
       read_data[TUPLES-1:0] = enable_copy;
     end
+    if (address == CONFIG_ADDRESS) begin
+      read_data[0] = hash_mode;
+    end
     for (int word = 0; word < STAGE_WORDS; word++) begin
       read_data = read_data | ({16{address == STAGE_ADDRESS + 16'(word)}} & stage[word]);
     end
@@ -117,6 +123,18 @@
     end
   end
 
+  // Hash mode, static in the core like the masks. Software changes it only
+  // while every tuple of the slice is disabled and drained. The core reset
+  // clears it with the enables, and a ring reset alone keeps it, so that
+  // lookups go on in their mode through a ring reset.
+  always_ff @(posedge ring_clk) begin
+    if (!core_rst_ring_n) begin
+      hash_mode <= 1'b0;
+    end else if (write_enable && address == CONFIG_ADDRESS) begin
+      hash_mode <= write_data[0];
+    end
+  end
+
   // staging words, one clock gate each
   for (genvar word = 0; word < STAGE_WORDS; word++) begin : g_stage
     logic load;
diff -ru a/rtl/cls_slice_hash.sv b/rtl/cls_slice_hash.sv
--- a/rtl/cls_slice_hash.sv
+++ b/rtl/cls_slice_hash.sv
@@ -6,11 +6,13 @@
   input  logic clk,
   input  logic [KEY_BITS-1:0] key,
   input  logic [KEY_BITS-1:0] mask,
-  output logic [HASH_BITS-1:0] hash
+  input  logic mode,
+  output logic [HASH_BITS-1:0] hash_out
 );
 
   logic [KEY_BITS-1:0] masked_key;
   logic [HASH_BITS-1:0] hash_next;
+  logic [HASH_BITS-1:0] hash;
 
   assign masked_key = key & mask;
 
@@ -23,4 +25,7 @@
     hash <= hash_next;
   end
 
+  // offset after the register
+  assign hash_out = hash ^ ({HASH_BITS{mode}} & hash_offset(TUPLE));
+
 endmodule
