`timescale 1ns/1ps

module four_state_tb;

  localparam int LOOKUPS = 200;
  localparam int FRAMES = 5;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [127:0] key_data = '0;
  logic result_valid;
  logic [68:0] result_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  always #0.4165 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  cls_top dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .key_valid     (key_valid),
    .key_data      (key_data),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // control outputs
  // Checked from 30 ns, when both synchronized resets have reached the
  // output registers, through the release and the traffic after it.
  bit checking = 1'b0;
  int unknown = 0;
  int results = 0;
  int ring_words = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown({result_valid, scan_out})) begin
        unknown++;
        if (unknown <= 10) begin
          $error("at %t: result_valid = %b, scan_out = %b", $realtime, result_valid, scan_out);
        end
      end
      if (result_valid === 1'b1) begin
        results++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) begin
        unknown++;
        if (unknown <= 10) begin
          $error("at %t: ring_out_valid = %b", $realtime, ring_out_valid);
        end
      end
      if (ring_out_valid === 1'b1) begin
        ring_words++;
      end
    end
  end

  // reset
  initial begin
    #30 checking = 1'b1;
    #10;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // lookups, one every two cycles once the key guard has passed
  initial begin
    #100;
    for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
      @(negedge core_clk);
      key_valid = 1'b1;
      key_data = {$urandom, $urandom, $urandom, $urandom};
      @(negedge core_clk);
      key_valid = 1'b0;
    end
  end

  // ring reads of the STATUS register of every node: top, then the four slices
  initial begin
    #100;
    for (int frame = 0; frame < FRAMES; frame++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = 16'(frame);
      @(negedge ring_clk);
      ring_in_data = 16'h0000;
      @(negedge ring_clk);
      ring_in_data = 16'h0000;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (2) @(negedge ring_clk);
    end
  end

  initial begin
    #1000;
    $display("%0d unknown control outputs, %0d results for %0d lookups, %0d ring words for %0d frames",
      unknown, results, LOOKUPS, ring_words, FRAMES);
    if (unknown > 0) begin
      $fatal(1, "FOUR STATE FAIL: control outputs unknown after reset");
    end
    if (results != LOOKUPS || ring_words != 3 * FRAMES) begin
      $fatal(1, "FOUR STATE FAIL: the traffic did not come through");
    end
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
