module cls_top
  import cls_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic key_valid,
  input  logic [TAG_BITS+KEY_BITS-1:0] key_data,
  output logic result_valid,
  output logic [RESULT_BITS-1:0] result_data,
  input  logic ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COUNTER_BITS = 48;

  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset_ring_n;

  logic k0_valid;
  logic [TAG_BITS+KEY_BITS-1:0] k0_data;
  logic k1_valid;
  logic [KEY_BITS-1:0] k1_key;

  logic [3:0] slice_valid;
  logic [3:0][SLICE_RESULT_BITS-1:0] slice_result;
  logic [3:0] arrival_valid;
  logic [3:0][SLICE_RESULT_BITS-1:0] arrival_result;

  logic read_valid;
  logic [11:0] read_index;
  logic resolved_valid;
  logic resolved_hit;
  logic resolved_overflow;
  logic [11:0] resolved_index;
  logic [ACTION_BITS-1:0] action;
  logic [TAG_BITS-1:0] tag;

  logic action_write_valid;
  logic [11:0] action_write_index;
  logic [ACTION_BITS-1:0] action_write_data;
  logic action_write_done;
  logic [COUNTER_BITS-1:0] hit_count;
  logic [COUNTER_BITS-1:0] overflow_count;

  logic ring_valid_top;
  logic [RING_BITS-1:0] ring_data_top;
  logic ring_valid_nw;
  logic [RING_BITS-1:0] ring_data_nw;
  logic ring_valid_ne;
  logic [RING_BITS-1:0] ring_data_ne;
  logic ring_valid_sw;
  logic [RING_BITS-1:0] ring_data_sw;

  logic [SCAN_CHAINS-1:0] scan_nw;
  logic [SCAN_CHAINS-1:0] scan_ne;
  logic [SCAN_CHAINS-1:0] scan_sw;
  logic [SCAN_CHAINS-1:0] scan_se;

  // reset synchronizers
  cls_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .rst_n     (core_reset_n)
  );

  cls_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_raw (ring_rst_n),
    .rst_n     (ring_reset_n)
  );

  cls_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_n_raw (core_rst_n),
    .rst_n     (core_reset_ring_n)
  );

  // K0 at the west end
  cls_key_intake u_key_intake (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .key_valid (key_valid),
    .key_data  (key_data),
    .valid     (k0_valid),
    .data      (k0_data)
  );

  // K1 at the middle of the spine
  cls_station #(
    .WIDTH (KEY_BITS)
  ) u_key_station (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (k0_valid),
    .in_data   (k0_data[KEY_BITS-1:0]),
    .out_valid (k1_valid),
    .out_data  (k1_key)
  );

  // slices
  cls_slice u_slice_nw (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .key_valid      (k0_valid),
    .key_data       (k0_data[KEY_BITS-1:0]),
    .result_valid   (slice_valid[0]),
    .result_data    (slice_result[0]),
    .ring_in_valid  (ring_valid_top),
    .ring_in_data   (ring_data_top),
    .ring_out_valid (ring_valid_nw),
    .ring_out_data  (ring_data_nw),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_nw)
  );

  cls_slice u_slice_ne (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .key_valid      (k1_valid),
    .key_data       (k1_key),
    .result_valid   (slice_valid[1]),
    .result_data    (slice_result[1]),
    .ring_in_valid  (ring_valid_nw),
    .ring_in_data   (ring_data_nw),
    .ring_out_valid (ring_valid_ne),
    .ring_out_data  (ring_data_ne),
    .scan_en        (scan_en),
    .scan_in        (scan_nw),
    .scan_out       (scan_ne)
  );

  cls_slice u_slice_sw (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .key_valid      (k0_valid),
    .key_data       (k0_data[KEY_BITS-1:0]),
    .result_valid   (slice_valid[2]),
    .result_data    (slice_result[2]),
    .ring_in_valid  (ring_valid_ne),
    .ring_in_data   (ring_data_ne),
    .ring_out_valid (ring_valid_sw),
    .ring_out_data  (ring_data_sw),
    .scan_en        (scan_en),
    .scan_in        (scan_ne),
    .scan_out       (scan_sw)
  );

  cls_slice u_slice_se (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .key_valid      (k1_valid),
    .key_data       (k1_key),
    .result_valid   (slice_valid[3]),
    .result_data    (slice_result[3]),
    .ring_in_valid  (ring_valid_sw),
    .ring_in_data   (ring_data_sw),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_sw),
    .scan_out       (scan_se)
  );

  // R1 for the west results
  cls_station #(
    .WIDTH (SLICE_RESULT_BITS)
  ) u_result_station_nw (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (slice_valid[0]),
    .in_data   (slice_result[0]),
    .out_valid (arrival_valid[0]),
    .out_data  (arrival_result[0])
  );

  cls_station #(
    .WIDTH (SLICE_RESULT_BITS)
  ) u_result_station_sw (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (slice_valid[2]),
    .in_data   (slice_result[2]),
    .out_valid (arrival_valid[2]),
    .out_data  (arrival_result[2])
  );

  assign arrival_valid[1] = slice_valid[1];
  assign arrival_result[1] = slice_result[1];
  assign arrival_valid[3] = slice_valid[3];
  assign arrival_result[3] = slice_result[3];

  // RS and resolve in the east column
  cls_result_resolve u_result_resolve (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .slice_valid       (arrival_valid),
    .slice_result      (arrival_result),
    .read_valid        (read_valid),
    .read_index        (read_index),
    .resolved_valid    (resolved_valid),
    .resolved_hit      (resolved_hit),
    .resolved_overflow (resolved_overflow),
    .resolved_index    (resolved_index)
  );

  cls_action_table u_action_table (
    .clk         (core_clk),
    .read_valid  (read_valid),
    .read_index  (read_index),
    .read_hit    (resolved_hit),
    .read_upper  (resolved_index[11]),
    .action      (action),
    .write_valid (action_write_valid),
    .write_index (action_write_index),
    .write_data  (action_write_data),
    .write_done  (action_write_done)
  );

  cls_tag_delay u_tag_delay (
    .clk     (core_clk),
    .tag_in  (k0_data[TAG_BITS+KEY_BITS-1:KEY_BITS]),
    .tag_out (tag)
  );

  // result register
  cls_station #(
    .WIDTH (RESULT_BITS)
  ) u_result_register (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (resolved_valid),
    .in_data   ({tag, action, resolved_index, resolved_hit, resolved_overflow}),
    .out_valid (result_valid),
    .out_data  (result_data)
  );

  cls_event_counters #(
    .WIDTH (COUNTER_BITS)
  ) u_event_counters (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .result_valid    (result_valid),
    .result_hit      (result_data[1]),
    .result_overflow (result_data[0]),
    .hit_count       (hit_count),
    .overflow_count  (overflow_count)
  );

  // top ring node
  cls_top_ctrl u_top_ctrl (
    .ring_clk           (ring_clk),
    .core_clk           (core_clk),
    .ring_rst_n         (ring_reset_n),
    .core_rst_n         (core_reset_n),
    .core_rst_ring_n    (core_reset_ring_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_valid_top),
    .ring_out_data      (ring_data_top),
    .action_write_valid (action_write_valid),
    .action_write_index (action_write_index),
    .action_write_data  (action_write_data),
    .action_write_done  (action_write_done),
    .hit_count          (hit_count),
    .overflow_count     (overflow_count)
  );

  // scan outputs are held low outside shift
  assign scan_out = {SCAN_CHAINS{scan_en}} & scan_se;

endmodule
