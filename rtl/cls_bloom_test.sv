module cls_bloom_test (
  input  logic [63:0] word,
  input  logic [2:0][5:0] bit_number,
  output logic all_set
);

  logic [2:0] bit_set;

  for (genvar n = 0; n < 3; n++) begin : g_bit
    logic [7:0] high_select;
    logic [7:0] low_select;
    logic [63:0] select;

    // 3:8 predecode of each half, ready before the word arrives
    for (genvar i = 0; i < 8; i++) begin : g_predecode
      assign high_select[i] = bit_number[n][5:3] == 3'(i);
      assign low_select[i] = bit_number[n][2:0] == 3'(i);
    end

    for (genvar i = 0; i < 64; i++) begin : g_select
      assign select[i] = high_select[i/8] & low_select[i%8];
    end

    assign bit_set[n] = |(word & select);
  end

  assign all_set = &bit_set;

endmodule
