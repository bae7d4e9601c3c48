module cls_result_resolve
  import cls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] slice_valid,
  input  logic [3:0][SLICE_RESULT_BITS-1:0] slice_result,
  output logic read_valid,
  output logic [11:0] read_index,
  output logic resolved_valid,
  output logic resolved_hit,
  output logic resolved_overflow,
  output logic [11:0] resolved_index
);

  // slice result fields
  localparam int HIT_BIT = 22;
  localparam int OVERFLOW_BIT = 21;
  localparam int PRIORITY_LSB = 10;

  logic [3:0] valid;
  logic [3:0][SLICE_RESULT_BITS-1:0] result;
  logic gated_clk;
  logic [3:0] hit;
  logic [3:0] overflow;
  logic [3:0][PRIORITY_BITS-1:0] priority_value;
  logic [3:0][3:0] beats;
  logic [3:0] winner;
  logic [11:0] index;

  // RS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= slice_valid;
    end
  end

  cls_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (|slice_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    result <= slice_result;
  end

  // four-way resolve, ties to the lower slice number
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hit[i] = valid[i] & result[i][HIT_BIT];
      overflow[i] = valid[i] & result[i][OVERFLOW_BIT];
      priority_value[i] = result[i][PRIORITY_LSB +: PRIORITY_BITS];
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          beats[i][j] = 1'b1;
        end else if (i < j) begin
          beats[i][j] = !hit[j] || priority_value[i] >= priority_value[j];
        end else begin
          beats[i][j] = !hit[j] || priority_value[i] > priority_value[j];
        end
      end
      winner[i] = hit[i] & (&beats[i]);
    end
  end

  // winning rule index
  always_comb begin
    index = '0;
    for (int i = 0; i < 4; i++) begin
      if (winner[i]) begin
        index = index | {2'(i), result[i][PRIORITY_LSB-1:0]};
      end
    end
  end

  assign read_valid = |hit;
  assign read_index = index;

  // resolve register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved_valid <= 1'b0;
    end else begin
      resolved_valid <= |valid;
    end
  end

  always_ff @(posedge clk) begin
    resolved_hit <= read_valid;
    resolved_overflow <= |overflow;
    resolved_index <= index;
  end

endmodule
