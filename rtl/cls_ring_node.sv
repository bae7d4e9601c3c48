module cls_ring_node (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [15:0] in_data,
  output logic out_valid,
  output logic [15:0] out_data,
  input  logic refuse,
  output logic [15:0] address,
  input  logic [15:0] read_data,
  output logic write_enable,
  output logic [15:0] write_data
);

  localparam int WRITE_BIT = 15;
  localparam int DONE_BIT = 14;
  localparam int REFUSED_BIT = 13;

  // valid words seen in the current run, 4 for more than three
  localparam logic [2:0] AFTER_IDLE = 3'd0;
  localparam logic [2:0] AFTER_HEADER = 3'd1;
  localparam logic [2:0] AFTER_ADDRESS = 3'd2;
  localparam logic [2:0] AFTER_DATA = 3'd3;
  localparam logic [2:0] AFTER_LONGER = 3'd4;

  logic armed;
  logic [2:0] position;
  logic owned;
  logic owned_write;

  logic take;
  logic header;
  logic address_word;
  logic data_word;
  logic status_clear;
  logic hop_zero;
  logic refused;
  logic accept;
  logic [15:0] header_out;
  logic [15:0] word_out;

  // word classes
  assign take = armed & in_valid;
  assign header = take & (position == AFTER_IDLE);
  assign address_word = take & (position == AFTER_HEADER);
  assign data_word = take & (position == AFTER_ADDRESS);

  // header rules, only writes are refused
  assign status_clear = ~in_data[DONE_BIT] & ~in_data[REFUSED_BIT];
  assign hop_zero = (in_data[7:0] == 8'd0);
  assign refused = refuse & in_data[WRITE_BIT];
  assign accept = header & status_clear & hop_zero & ~refused;

  always_comb begin
    header_out = in_data;
    if (status_clear & hop_zero) begin
      header_out[DONE_BIT] = 1'b1;
      header_out[REFUSED_BIT] = refused;
    end else if (status_clear) begin
      header_out[7:0] = in_data[7:0] - 8'd1;
    end
  end

  always_comb begin
    word_out = in_data;
    if (header) begin
      word_out = header_out;
    end else if (data_word & owned & ~owned_write) begin
      word_out = read_data;
    end
  end

  // parse state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      position <= AFTER_IDLE;
      owned <= 1'b0;
      owned_write <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      armed <= armed | ~in_valid;
      if (!in_valid) begin
        position <= AFTER_IDLE;
      end else if (position != AFTER_LONGER) begin
        position <= position + 3'd1;
      end
      if (header) begin
        owned <= accept;
        owned_write <= in_data[WRITE_BIT];
      end
      out_valid <= take;
    end
  end

  // Idle words leave the output register at zero, which also clears it
  // during a reset without a reset on the data flops.
  always_ff @(posedge clk) begin
    out_data <= take ? word_out : '0;
    if (address_word & owned) begin
      address <= in_data;
    end
  end

  // A write runs in the cycle after its third word, and only if the run ends
  // there. The data word is still in the output register, because a write
  // passes it unchanged.
  assign write_enable = rst_n & owned & owned_write & (position == AFTER_DATA) & ~in_valid;
  assign write_data = out_data;

endmodule
