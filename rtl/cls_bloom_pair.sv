module cls_bloom_pair (
  input  logic clk,
  input  logic valid_s1,
  input  logic valid_s2,
  input  logic valid_s3,
  input  logic [1:0] active,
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

  logic read_even;
  logic read_odd;
  logic test_active;
  logic [2:0][5:0] test_bit_number;
  logic test_hit;

  // even tuple in s1, odd tuple in s2, writes in free cycles
  assign read_even = valid_s1 & active[0];
  assign read_odd = valid_s2 & active[1];
  assign write_grant = write_request & ~read_even & ~read_odd;

  assign sram_enable = read_even | read_odd | write_grant;
  assign sram_write = write_grant;
  assign sram_address = ({8{read_even}} & {1'b0, bloom_row[0]})
                      | ({8{read_odd}} & {1'b1, bloom_row[1]})
                      | ({8{write_grant}} & write_address);

  // bit numbers travel with the read so the test sees a flop, not a mux
  always_ff @(posedge clk) begin
    test_active <= read_even | read_odd;
    if (read_even | read_odd) begin
      test_bit_number <= read_odd ? bit_number[1] : bit_number[0];
    end
  end

  cls_bloom_test u_test (
    .word(sram_read_data),
    .bit_number(test_bit_number),
    .all_set(test_hit)
  );

  always_ff @(posedge clk) begin
    if (valid_s2) begin
      hit[0] <= test_active & test_hit;
    end
    if (valid_s3) begin
      hit[1] <= test_active & test_hit;
    end
  end

endmodule
