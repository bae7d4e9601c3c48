module cls_bloom_pair (
  input  logic clk,
  input  logic rst_n,
  input  logic valid_s0,
  input  logic valid_s1,
  input  logic valid_s2,
  input  logic [1:0] enable,
  input  logic [1:0][6:0] bloom_row,
  input  logic [1:0][2:0][5:0] bit_number,
  input  logic write_request,
  input  logic [7:0] write_address,
  output logic write_grant,
  output logic sram_enable,
  output logic sram_write,
  output logic [7:0] sram_address,
  input  logic [63:0] sram_read_data,
  output logic [1:0] hit
);

  logic active_odd;
  logic read_even_next;
  logic read_odd_next;
  logic grant_next;
  logic read_even;
  logic read_odd;
  logic test_even;
  logic test_odd;
  logic test_active;
  logic [2:0][5:0] read_bit_number;
  logic [2:0][7:0] high_select_next;
  logic [2:0][7:0] low_select_next;
  logic [2:0][7:0] high_select;
  logic [2:0][7:0] low_select;
  logic test_hit;

  // Even tuple in s1, odd tuple in s2, a write in a free cycle, each decided
  // a cycle ahead. The enables are sampled in s0, the odd one kept for s1.
  assign read_even_next = valid_s0 & enable[0];
  assign read_odd_next = valid_s1 & active_odd;
  assign grant_next = write_request & ~write_grant & ~read_even_next & ~read_odd_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_even <= 1'b0;
      read_odd <= 1'b0;
      write_grant <= 1'b0;
      sram_enable <= 1'b0;
      test_even <= 1'b0;
      test_odd <= 1'b0;
      test_active <= 1'b0;
    end else begin
      read_even <= read_even_next;
      read_odd <= read_odd_next;
      write_grant <= grant_next;
      sram_enable <= read_even_next | read_odd_next | grant_next;
      test_even <= valid_s1;
      test_odd <= valid_s2;
      test_active <= read_even | read_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s0) begin
      active_odd <= enable[1];
    end
  end

  assign sram_write = write_grant;
  assign sram_address = ({8{read_even}} & {1'b0, bloom_row[0]})
                      | ({8{read_odd}} & {1'b1, bloom_row[1]})
                      | ({8{write_grant}} & write_address);

  // The bit numbers travel with the read, 3:8 predecoded, so the selects
  // are a single AND2 of flops and settle before the word arrives.
  assign read_bit_number = read_odd ? bit_number[1] : bit_number[0];

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      for (int i = 0; i < 8; i++) begin
        high_select_next[n][i] = read_bit_number[n][5:3] == 3'(i);
        low_select_next[n][i] = read_bit_number[n][2:0] == 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_even | read_odd) begin
      high_select <= high_select_next;
      low_select <= low_select_next;
    end
  end

  cls_bloom_test u_test (
    .word(sram_read_data),
    .high_select(high_select),
    .low_select(low_select),
    .all_set(test_hit)
  );

  // even hit in s2, odd hit in s3
  always_ff @(posedge clk) begin
    if (test_even) begin
      hit[0] <= test_active & test_hit;
    end
    if (test_odd) begin
      hit[1] <= test_active & test_hit;
    end
  end

endmodule
