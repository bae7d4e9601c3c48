module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  localparam int WORDS = 256;

  logic [127:0] memory [WORDS];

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

  // write spacing
  // Posted writes to one slice node execute at least one write handshake
  // apart, about 30 core_clk cycles, so two write cycles of one SRAM closer
  // than this are one posted write done twice. Scan shift writes at random,
  // so the scan benches leave the check out.
`ifndef SCAN_SHIFT
  localparam int WRITE_GAP = 24;
  int cycles_since_write = WRITE_GAP;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (cycles_since_write < WRITE_GAP) begin
        $error("SRAM WRITES: %m written again %0d cycles after its last write", cycles_since_write + 1);
      end
      cycles_since_write = 0;
    end else if (cycles_since_write < WRITE_GAP) begin
      cycles_since_write = cycles_since_write + 1;
    end
  end
`endif

endmodule
