module cls_action_table
  import cls_pkg::*;
(
  input  logic clk,
  input  logic read_valid,
  input  logic [11:0] read_index,
  input  logic read_hit,
  input  logic read_upper,
  output logic [ACTION_BITS-1:0] action,
  input  logic write_valid,
  input  logic [11:0] write_index,
  input  logic [ACTION_BITS-1:0] write_data,
  output logic write_done
);

  logic [10:0] address;
  logic [1:0] enable;
  logic [1:0][ACTION_BITS-1:0] read_data;

  // a posted write waits for a cycle without a lookup read
  assign write_done = write_valid & ~read_valid;

  // the address follows a write only in the cycle it executes and otherwise
  // the resolved index, which is zero without a hit, so it is never unknown
  assign address = write_done ? write_index[10:0] : read_index[10:0];

  assign enable[0] = read_valid ? ~read_index[11] : write_done & ~write_index[11];
  assign enable[1] = read_valid ? read_index[11] : write_done & write_index[11];

  cls_sram_2048x39 u_sram_low (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write_done),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  cls_sram_2048x39 u_sram_high (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write_done),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  // action out in the cycle after the read, zero without a hit
  assign action = read_hit ? read_data[read_upper] : '0;

endmodule
