module cls_verify_scheduler
  import cls_pkg::*;
(
  input  logic clk,
  input  logic clk_s2,
  input  logic clk_s4,
  input  logic rst_n,
  input  logic valid_s4,
  input  logic valid_s5,
  input  logic valid_s7,
  input  logic valid_s8,
  input  logic [TUPLES-1:0][1:0] bank,
  input  logic [TUPLES-1:0][7:0] bank_row,
  input  logic [TUPLES-1:0] hit,
  input  logic rule_write_valid,
  input  logic [1:0] rule_write_bank,
  input  logic [7:0] rule_write_row,
  output logic rule_write_done,
  output logic [BANKS-1:0] bank_enable,
  output logic [BANKS-1:0] bank_write,
  output logic [BANKS-1:0][7:0] bank_address,
  output logic [BANKS-1:0] bank_read,
  output logic [BANKS-1:0] bank_read_spill,
  output logic [BANKS-1:0][TUPLES-1:0] bank_read_select,
  output logic [BANKS-1:0][$clog2(TUPLES)-1:0] bank_read_tuple,
  output logic [BANKS-1:0][7:0] bank_read_row,
  output logic overflow
);

  localparam int TUPLE_BITS = $clog2(TUPLES);
  localparam int QUEUE_DEPTH = 4;
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [TUPLES-1:0][BANKS-1:0] bank_s3;
  logic [TUPLES-1:0][1:0] bank_number;
  logic [TUPLES-1:0][7:0] row_s3;

  logic [TUPLES-1:0] candidate;
  logic [TUPLES-1:0][TUPLE_BITS-1:0] order;
  logic [TUPLES-1:0] spill;
  logic [TUPLES-1:0] excess;
  logic [TUPLES-1:0][TUPLE_BITS-1:0] spill_rank;
  logic [BANKS-1:0][TUPLES-1:0] first_pick;
  logic [BANKS-1:0][TUPLE_BITS-1:0] first_tuple;
  logic [BANKS-1:0][7:0] first_row;
  logic [BANKS-1:0][TUPLES-1:0] second_pick;
  logic [BANKS-1:0] second_valid_next;
  logic [BANKS-1:0][TUPLE_BITS-1:0] second_tuple_next;
  logic [BANKS-1:0][7:0] second_row_next;
  logic [QUEUE_DEPTH-1:0][TUPLES-1:0] arrival_pick;
  logic [QUEUE_DEPTH-1:0] arrival_valid_next;
  logic [QUEUE_DEPTH-1:0][TUPLE_BITS-1:0] arrival_tuple_next;
  logic [QUEUE_DEPTH-1:0][1:0] arrival_bank_next;
  logic [QUEUE_DEPTH-1:0][7:0] arrival_row_next;

  logic [BANKS-1:0] second_valid;
  logic [BANKS-1:0][TUPLE_BITS-1:0] second_tuple;
  logic [BANKS-1:0][7:0] second_row;
  logic [QUEUE_DEPTH-1:0] arrival_valid;
  logic [QUEUE_DEPTH-1:0][TUPLE_BITS-1:0] arrival_tuple;
  logic [QUEUE_DEPTH-1:0][1:0] arrival_bank;
  logic [QUEUE_DEPTH-1:0][7:0] arrival_row;
  logic overflow_s5;
  logic overflow_s6;
  logic overflow_s8;
  logic overflow_s9;

  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0][1:0] queue_age;
  logic [QUEUE_DEPTH-1:0][TUPLE_BITS-1:0] queue_tuple;
  logic [QUEUE_DEPTH-1:0][1:0] queue_bank;
  logic [QUEUE_DEPTH-1:0][7:0] queue_row;
  logic [QUEUE_DEPTH-1:0] entry_read;
  logic [BANKS-1:0] write_granted;

  logic [BANKS-1:0] first_next;
  logic [BANKS-1:0] second_next;
  logic [BANKS-1:0] own_next;
  logic [BANKS-1:0] write_pending_next;
  logic [BANKS-1:0] write_next;
  logic [QUEUE_DEPTH-1:0] window_next;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0] eligible_next;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0] spill_pick_next;
  logic [BANKS-1:0][TUPLE_BITS-1:0] spill_tuple_next;
  logic [BANKS-1:0][7:0] spill_row_next;
  logic [BANKS-1:0] spill_next;
  logic [QUEUE_DEPTH-1:0] entry_read_next;
  logic [BANKS-1:0][TUPLE_BITS-1:0] later_tuple;
  logic [BANKS-1:0][7:0] later_row;
  logic [BANKS-1:0][TUPLES-1:0] later_select;
  logic [BANKS-1:0][TUPLES-1:0] select_next;
  logic [BANKS-1:0][TUPLE_BITS-1:0] tuple_next;
  logic [BANKS-1:0][7:0] row_next;

  logic [QUEUE_DEPTH-1:0] expiring;
  logic [QUEUE_DEPTH-1:0] staying;
  logic unread_expiry;

  logic [QUEUE_DEPTH-1:0] free;
  logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0] free_before;
  logic [SLOT_BITS-1:0] free_count;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] joining;
  logic [QUEUE_DEPTH-1:0] entering;
  logic [QUEUE_DEPTH-1:0][TUPLE_BITS-1:0] enter_tuple;
  logic [QUEUE_DEPTH-1:0][1:0] enter_bank;
  logic [QUEUE_DEPTH-1:0][7:0] enter_row;
  logic refused;

  // bank and row fields of H, kept for s4, the bank one-hot
  always_ff @(posedge clk_s2) begin
    for (int t = 0; t < TUPLES; t++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_s3[t][b] <= bank[t] == 2'(b);
      end
    end
    row_s3 <= bank_row;
  end

  always_comb begin
    for (int t = 0; t < TUPLES; t++) begin
      bank_number[t] = {bank_s3[t][3] | bank_s3[t][2], bank_s3[t][3] | bank_s3[t][1]};
    end
  end

  // s4: candidates in tuple order per bank
  assign candidate = {TUPLES{valid_s4}} & hit;

  always_comb begin
    for (int t = 0; t < TUPLES; t++) begin
      order[t] = '0;
      for (int u = 0; u < t; u++) begin
        order[t] = order[t] + TUPLE_BITS'(candidate[u] && (bank_s3[u] & bank_s3[t]) != '0);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TUPLES; t++) begin
      spill[t] = candidate[t] && (order[t] == TUPLE_BITS'(2) || order[t] == TUPLE_BITS'(3));
      excess[t] = candidate[t] && order[t] >= TUPLE_BITS'(4);
    end
  end

  // Slot 0 is the first candidate of its bank. It is read in s5, so its
  // pick feeds the bank command directly and is kept shallow.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      first_tuple[b] = '0;
      first_row[b] = '0;
      for (int t = 0; t < TUPLES; t++) begin
        first_pick[b][t] = candidate[t] & bank_s3[t][b];
        for (int u = 0; u < t; u++) begin
          first_pick[b][t] = first_pick[b][t] & ~(candidate[u] & bank_s3[u][b]);
        end
        first_tuple[b] = first_tuple[b] | (TUPLE_BITS'(t) & {TUPLE_BITS{first_pick[b][t]}});
        first_row[b] = first_row[b] | (row_s3[t] & {8{first_pick[b][t]}});
      end
    end
  end

  // slot 1, read in s6
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      second_tuple_next[b] = '0;
      second_row_next[b] = '0;
      for (int t = 0; t < TUPLES; t++) begin
        second_pick[b][t] = candidate[t] && bank_s3[t][b] && order[t] == TUPLE_BITS'(1);
        second_tuple_next[b] = second_tuple_next[b] | (TUPLE_BITS'(t) & {TUPLE_BITS{second_pick[b][t]}});
        second_row_next[b] = second_row_next[b] | (row_s3[t] & {8{second_pick[b][t]}});
      end
      second_valid_next[b] = |second_pick[b];
    end
  end

  // spill entries in tuple order, at most four with up to ten tuples
  always_comb begin
    for (int t = 0; t < TUPLES; t++) begin
      spill_rank[t] = '0;
      for (int u = 0; u < t; u++) begin
        spill_rank[t] = spill_rank[t] + TUPLE_BITS'(spill[u]);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < QUEUE_DEPTH; r++) begin
      arrival_tuple_next[r] = '0;
      arrival_bank_next[r] = '0;
      arrival_row_next[r] = '0;
      for (int t = 0; t < TUPLES; t++) begin
        arrival_pick[r][t] = spill[t] && spill_rank[t] == TUPLE_BITS'(r);
        arrival_tuple_next[r] = arrival_tuple_next[r] | (TUPLE_BITS'(t) & {TUPLE_BITS{arrival_pick[r][t]}});
        arrival_bank_next[r] = arrival_bank_next[r] | (bank_number[t] & {2{arrival_pick[r][t]}});
        arrival_row_next[r] = arrival_row_next[r] | (row_s3[t] & {8{arrival_pick[r][t]}});
      end
      arrival_valid_next[r] = |arrival_pick[r];
    end
  end

  always_ff @(posedge clk_s4) begin
    second_valid <= second_valid_next;
    second_tuple <= second_tuple_next;
    second_row <= second_row_next;
    arrival_valid <= arrival_valid_next;
    arrival_tuple <= arrival_tuple_next;
    arrival_bank <= arrival_bank_next;
    arrival_row <= arrival_row_next;
    overflow_s5 <= |excess;
  end

  // Bank commands for the next cycle. The own reads of the next cycle are
  // slot 0 of the lookup in s4 and slot 1 of the lookup in s5. A write
  // offered now is pending in the next cycle unless it is granted now.
  // write_granted repeats bank_write here, so that the flops that drive the
  // SRAM can sit beside it.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      first_next[b] = |first_pick[b];
      second_next[b] = valid_s5 & second_valid[b];
      own_next[b] = first_next[b] | second_next[b];
      write_pending_next[b] = rule_write_valid && rule_write_bank == 2'(b) && !write_granted[b];
      write_next[b] = write_pending_next[b] & ~own_next[b];
    end
  end

  // spill window: an entry in the queue that stays and will be two or three
  // cycles old
  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      window_next[s] = queue_valid[s] && !entry_read[s] && (queue_age[s] == 2'd1 || queue_age[s] == 2'd2);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        eligible_next[b][s] = window_next[s] && queue_bank[s] == 2'(b);
      end
      spill_next[b] = ~own_next[b] & ~write_pending_next[b] & (|eligible_next[b]);
    end
  end

  // Entries of one lookup sit in tuple order, so the lowest slot is the
  // first. The entry, its tuple and row come from registers alone.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      spill_tuple_next[b] = '0;
      spill_row_next[b] = '0;
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        spill_pick_next[b][s] = eligible_next[b][s];
        for (int r = 0; r < s; r++) begin
          spill_pick_next[b][s] = spill_pick_next[b][s] & ~eligible_next[b][r];
        end
        spill_tuple_next[b] = spill_tuple_next[b] | (queue_tuple[s] & {TUPLE_BITS{spill_pick_next[b][s]}});
        spill_row_next[b] = spill_row_next[b] | (queue_row[s] & {8{spill_pick_next[b][s]}});
      end
    end
  end

  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      entry_read_next[s] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        entry_read_next[s] = entry_read_next[s] | (spill_pick_next[b][s] & spill_next[b]);
      end
    end
  end

  // Tuple and row of the next read. Slot 1 and the spill entry are known
  // from registers, slot 0 overrides them late.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      later_tuple[b] = second_next[b] ? second_tuple[b] : spill_tuple_next[b];
      later_row[b] = second_next[b] ? second_row[b] : spill_row_next[b];
      for (int t = 0; t < TUPLES; t++) begin
        later_select[b][t] = later_tuple[b] == TUPLE_BITS'(t);
      end
      tuple_next[b] = first_tuple[b] | (later_tuple[b] & {TUPLE_BITS{~first_next[b]}});
      row_next[b] = first_row[b] | (later_row[b] & {8{~first_next[b]}});
      select_next[b] = first_pick[b] | (later_select[b] & {TUPLES{~first_next[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      write_granted <= '0;
      bank_read <= '0;
      bank_read_spill <= '0;
      entry_read <= '0;
    end else begin
      bank_enable <= own_next | write_next | spill_next;
      bank_write <= write_next;
      write_granted <= write_next;
      bank_read <= own_next | spill_next;
      bank_read_spill <= spill_next;
      entry_read <= entry_read_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_select <= select_next;
    bank_read_tuple <= tuple_next;
    bank_read_row <= row_next;
  end

  // the held write row goes to the address pins without a register
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_address[b] = bank_write[b] ? rule_write_row : bank_read_row[b];
    end
  end

  assign rule_write_done = |write_granted;

  // read and expired entries leave
  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      expiring[s] = queue_valid[s] && queue_age[s] == 2'd3;
      staying[s] = queue_valid[s] & ~expiring[s] & ~entry_read[s];
    end
  end

  assign unread_expiry = |(expiring & ~entry_read);

  // The spill entries of the lookup in s4 are placed in s5, in the slots left
  // free at the end of s4. Keys are at least two cycles apart, so nothing else
  // enters in s5 and the room is the same as right after the leaves of s4.
  assign free = ~queue_valid;

  always_comb begin
    free_count = '0;
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      free_before[s] = free_count;
      free_count = free_count + SLOT_BITS'(free[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      enter_tuple[s] = '0;
      enter_bank[s] = '0;
      enter_row[s] = '0;
      for (int r = 0; r < QUEUE_DEPTH; r++) begin
        joining[s][r] = valid_s5 && free[s] && arrival_valid[r] && free_before[s] == SLOT_BITS'(r);
        enter_tuple[s] = enter_tuple[s] | (arrival_tuple[r] & {TUPLE_BITS{joining[s][r]}});
        enter_bank[s] = enter_bank[s] | (arrival_bank[r] & {2{joining[s][r]}});
        enter_row[s] = enter_row[s] | (arrival_row[r] & {8{joining[s][r]}});
      end
      entering[s] = |joining[s];
    end
  end

  always_comb begin
    refused = 1'b0;
    for (int r = 0; r < QUEUE_DEPTH; r++) begin
      refused = refused | (valid_s5 && arrival_valid[r] && free_count <= SLOT_BITS'(r));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= staying | entering;
    end
  end

  // an entry placed in s5 is one cycle old
  always_ff @(posedge clk) begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      if (entering[s]) begin
        queue_age[s] <= 2'd1;
        queue_tuple[s] <= enter_tuple[s];
        queue_bank[s] <= enter_bank[s];
        queue_row[s] <= enter_row[s];
      end else begin
        queue_age[s] <= queue_age[s] + 2'd1;
      end
    end
  end

  // overflow of the lookup, complete at the end of s8
  always_ff @(posedge clk) begin
    if (valid_s5) begin
      overflow_s6 <= overflow_s5 | refused;
    end
    if (valid_s7) begin
      overflow_s8 <= overflow_s6;
    end
    if (valid_s8) begin
      overflow_s9 <= overflow_s8 | unread_expiry;
    end
  end

  assign overflow = overflow_s9;

endmodule
