module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic we_in,
  input  logic [38:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  localparam int WORDS = 2048;

  logic [38:0] memory [WORDS];

  // An access with an unknown control or address reads unknown data, and a
  // write that may hit an unknown word makes that word, or every word, unknown.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && !$isunknown(we_in) && !$isunknown(addr_in)) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= 'x;
      end

      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int word = 0; word < WORDS; word++) begin
            memory[word] <= 'x;
          end
        end else if (ce_in === 1'b1 && we_in === 1'b1) begin
          memory[addr_in] <= wd_in;
        end else begin
          memory[addr_in] <= 'x;
        end
      end
    end
  end

endmodule
