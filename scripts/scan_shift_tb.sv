`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int EXTRA_BITS = 256;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // both clocks shift at 10 ns from one source
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  `DUT dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (1'b1),
    .ring_rst_n    (1'b1),
    .key_valid     (1'b0),
    .key_data      ('0),
    .result_valid  (),
    .result_data   (),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int compared [CHAINS];
  int errors = 0;
  int cycles = 0;
  logic [CHAINS-1:0] pattern [];

  // Every scan flop has only QN, so each stage inverts: a chain of odd length
  // gives out the complement of what went in.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      cycles = (length[chain] + EXTRA_BITS > cycles) ? length[chain] + EXTRA_BITS : cycles;
    end
    pattern = new[cycles];

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + EXTRA_BITS) begin
          if (scan_out[chain] !== (pattern[cycle - length[chain]][chain] ^ length[chain][0])) begin
            errors++;
            if (errors <= 10) begin
              $error("chain %0d: bit %0d came out as %b, sent %b through %0d flops",
                chain, cycle - length[chain], scan_out[chain], pattern[cycle - length[chain]][chain], length[chain]);
            end
          end
          compared[chain]++;
        end
      end
      pattern[cycle] = CHAINS'($urandom);
      scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
    end
    if (errors > 0) begin
      $fatal(1, "SCAN FAIL: %0d bits wrong", errors);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
