package cls_pkg;

  // sizing
  parameter int TUPLES = 8;
  parameter int BLOOM_SRAMS = (TUPLES + 1) / 2;
  parameter int BANKS = 4;

  // widths
  parameter int KEY_BITS = 112;
  parameter int TAG_BITS = 16;
  parameter int PRIORITY_BITS = 11;
  parameter int ACTION_BITS = 39;
  parameter int HASH_BITS = 35;
  parameter int SLICE_RESULT_BITS = 23;
  parameter int RESULT_BITS = 69;
  parameter int RING_BITS = 16;
  parameter int SCAN_CHAINS = 4;

  // hash output fields
  parameter int BLOOM_ROW_LSB = 0;
  parameter int BIT_A_LSB = 7;
  parameter int BIT_B_LSB = 13;
  parameter int BIT_C_LSB = 19;
  parameter int BANK_LSB = 25;
  parameter int BANK_ROW_LSB = 27;

  // rule word fields
  parameter int RULE_VALID_BIT = 112;
  parameter int RULE_TUPLE_LSB = 113;
  parameter int RULE_TUPLE_BITS = 3;
  parameter int RULE_CONTESTED_BIT = 116;
  parameter int RULE_PRIORITY_LSB = 117;

  // H3 matrix, fixed at elaboration
  parameter logic [63:0] HASH_SEED = 64'h1F2E_3D4C_5B6A_7988;

  function automatic logic [63:0] hash_mix(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [KEY_BITS-1:0] h3_row(input int tuple, input int out_bit);
    logic [63:0] low;
    logic [63:0] high;
    low = hash_mix(HASH_SEED + 64'(tuple) * 64'd128 + 64'(out_bit) * 64'd2);
    high = hash_mix(HASH_SEED + 64'(tuple) * 64'd128 + 64'(out_bit) * 64'd2 + 64'd1);
    return {high[47:0], low};
  endfunction

endpackage
