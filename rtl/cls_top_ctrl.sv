module cls_top_ctrl
  import cls_pkg::*;
(
  input  logic ring_clk,
  input  logic core_clk,
  input  logic ring_rst_n,
  input  logic core_rst_n,
  input  logic core_rst_ring_n,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic action_write_valid,
  output logic [11:0] action_write_index,
  output logic [ACTION_BITS-1:0] action_write_data,
  input  logic action_write_done,
  input  logic [47:0] hit_count,
  input  logic [47:0] overflow_count
);

  localparam logic [15:0] STATUS_ADDRESS = 16'h0000;
  localparam logic [15:0] ACTION_STAGE_ADDRESS = 16'h0010;
  localparam logic [15:0] ACTION_WRITE_ADDRESS = 16'h0020;
  localparam logic [15:0] SNAPSHOT_ADDRESS = 16'h0030;
  localparam logic [15:0] HIT_SNAPSHOT_ADDRESS = 16'h0040;
  localparam logic [15:0] OVERFLOW_SNAPSHOT_ADDRESS = 16'h0044;
  localparam int COUNTER_WORDS = 3;
  localparam int STAGE_TOP_BITS = ACTION_BITS - 2 * RING_BITS;

  logic [15:0] address;
  logic [15:0] read_data;
  logic write_enable;
  logic [15:0] write_data;
  logic request;
  logic acknowledge;
  logic busy;

  logic [ACTION_BITS-1:0] action_stage;
  logic command_action;
  logic command_snapshot;
  logic [11:0] command_index;
  logic [47:0] hit_snapshot;
  logic [47:0] overflow_snapshot;

  logic action_post;
  logic snapshot_post;
  logic post;

  logic command_active;
  logic command_done;
  logic snapshot_execute;

  // ring node
  cls_ring_node u_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .refuse(busy | ~core_rst_ring_n),
    .address(address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_data(write_data)
  );

  // register reads
  always_comb begin
    read_data = '0;
    if (address == STATUS_ADDRESS) begin
      read_data[1:0] = {~core_rst_ring_n, busy};
    end
    if (address == ACTION_STAGE_ADDRESS) begin
      read_data = action_stage[15:0];
    end
    if (address == ACTION_STAGE_ADDRESS + 16'd1) begin
      read_data = action_stage[31:16];
    end
    if (address == ACTION_STAGE_ADDRESS + 16'd2) begin
      read_data[STAGE_TOP_BITS-1:0] = action_stage[ACTION_BITS-1:32];
    end
    // The snapshot is core data held since the last acknowledge. A snapshot
    // word read while busy returns zero, so the ring never samples it while
    // the core may load it.
    for (int word = 0; word < COUNTER_WORDS; word++) begin
      read_data = read_data | ({16{~busy && address == HIT_SNAPSHOT_ADDRESS + 16'(word)}} & hit_snapshot[16 * word +: 16]);
      read_data = read_data | ({16{~busy && address == OVERFLOW_SNAPSHOT_ADDRESS + 16'(word)}} & overflow_snapshot[16 * word +: 16]);
    end
  end

  // posted writes
  assign action_post = write_enable & (address == ACTION_WRITE_ADDRESS);
  assign snapshot_post = write_enable & (address == SNAPSHOT_ADDRESS);
  assign post = action_post | snapshot_post;

  // ring registers without reset
  always_ff @(posedge ring_clk) begin
    if (post) begin
      command_action <= action_post;
      command_snapshot <= snapshot_post;
      command_index <= write_data[11:0];
    end
    if (write_enable && address == ACTION_STAGE_ADDRESS) begin
      action_stage[15:0] <= write_data;
    end
    if (write_enable && address == ACTION_STAGE_ADDRESS + 16'd1) begin
      action_stage[31:16] <= write_data;
    end
    if (write_enable && address == ACTION_STAGE_ADDRESS + 16'd2) begin
      action_stage[ACTION_BITS-1:32] <= write_data[STAGE_TOP_BITS-1:0];
    end
  end

  // handshake
  cls_handshake_ring u_ring_handshake (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .start(post),
    .acknowledge(acknowledge),
    .request(request),
    .busy(busy)
  );

  // the action table grants from active, so requested stays open here
  // verilator lint_off PINCONNECTEMPTY
  cls_handshake_core u_core_handshake (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .request(request),
    .done(command_done),
    .active(command_active),
    .requested(),
    .acknowledge(acknowledge)
  );
  // verilator lint_on PINCONNECTEMPTY

  // core commands
  assign action_write_valid = command_active & command_action;
  assign snapshot_execute = command_active & command_snapshot;
  assign command_done = snapshot_execute | (action_write_valid & action_write_done);

  // counter snapshot, no reset
  always_ff @(posedge core_clk) begin
    if (snapshot_execute) begin
      hit_snapshot <= hit_count;
      overflow_snapshot <= overflow_count;
    end
  end

  // Held ring words reach the datapath only while the write is valid.
  assign action_write_index = action_write_valid ? command_index : '0;
  assign action_write_data = action_write_valid ? action_stage : '0;

endmodule
