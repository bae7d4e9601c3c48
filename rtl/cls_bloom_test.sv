module cls_bloom_test (
  input  logic [63:0] word,
  input  logic [2:0][7:0] high_select,
  input  logic [2:0][7:0] low_select,
  output logic all_set
);

  logic [2:0][63:0] select;
  logic [2:0][63:0] selected;
  logic [2:0] bit_set;

  // one-hot selects from the registered predecode, ready before the word
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      for (int i = 0; i < 64; i++) begin
        select[n][i] = high_select[n][i / 8] & low_select[n][i % 8];
      end
    end
  end

  // the word passes only an AND, the OR tree and the final AND3
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      selected[n] = word & select[n];
      bit_set[n] = |selected[n];
    end
  end

  assign all_set = &bit_set;

endmodule
