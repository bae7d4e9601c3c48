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
  output logic [BANKS-1:0][$clog2(TUPLES)-1:0] bank_read_tuple,
  output logic overflow
);

  localparam int TUPLE_BITS = $clog2(TUPLES);
  localparam int QUEUE_DEPTH = 4;
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [TUPLES-1:0][1:0] bank_s3;
  logic [TUPLES-1:0][7:0] row_s3;

  logic [TUPLES-1:0] candidate;
  logic [TUPLES-1:0][TUPLE_BITS-1:0] order;
  logic [TUPLES-1:0] spill;
  logic [TUPLES-1:0] excess;
  logic [TUPLES-1:0][TUPLE_BITS-1:0] spill_rank;
  logic [1:0][BANKS-1:0][TUPLES-1:0] slot_pick;
  logic [1:0][BANKS-1:0] slot_valid_next;
  logic [1:0][BANKS-1:0][TUPLE_BITS-1:0] slot_tuple_next;
  logic [1:0][BANKS-1:0][7:0] slot_row_next;
  logic [QUEUE_DEPTH-1:0][TUPLES-1:0] arrival_pick;
  logic [QUEUE_DEPTH-1:0] arrival_valid_next;
  logic [QUEUE_DEPTH-1:0][TUPLE_BITS-1:0] arrival_tuple_next;
  logic [QUEUE_DEPTH-1:0][1:0] arrival_bank_next;
  logic [QUEUE_DEPTH-1:0][7:0] arrival_row_next;

  logic [BANKS-1:0] second_valid;
  logic [1:0][BANKS-1:0][TUPLE_BITS-1:0] slot_tuple;
  logic [1:0][BANKS-1:0][7:0] slot_row;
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

  logic [BANKS-1:0] own_first;
  logic [BANKS-1:0] own_second;
  logic [BANKS-1:0] own_read;
  logic [BANKS-1:0] write_pending;
  logic [BANKS-1:0] write_go;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0] eligible;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0] spill_pick;
  logic [BANKS-1:0] spill_go;
  logic [QUEUE_DEPTH-1:0] entry_read;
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

  // bank and row fields of H, kept for s4
  always_ff @(posedge clk_s2) begin
    bank_s3 <= bank;
    row_s3 <= bank_row;
  end

  // s4: candidates in tuple order per bank
  assign candidate = {TUPLES{valid_s4}} & hit;

  always_comb begin
    for (int t = 0; t < TUPLES; t++) begin
      order[t] = '0;
      for (int u = 0; u < t; u++) begin
        order[t] = order[t] + TUPLE_BITS'(candidate[u] && bank_s3[u] == bank_s3[t]);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TUPLES; t++) begin
      spill[t] = candidate[t] && (order[t] == TUPLE_BITS'(2) || order[t] == TUPLE_BITS'(3));
      excess[t] = candidate[t] && order[t] >= TUPLE_BITS'(4);
    end
  end

  // own slot commands
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      for (int b = 0; b < BANKS; b++) begin
        slot_tuple_next[n][b] = '0;
        slot_row_next[n][b] = '0;
        for (int t = 0; t < TUPLES; t++) begin
          slot_pick[n][b][t] = candidate[t] && bank_s3[t] == 2'(b) && order[t] == TUPLE_BITS'(n);
          slot_tuple_next[n][b] = slot_tuple_next[n][b] | (TUPLE_BITS'(t) & {TUPLE_BITS{slot_pick[n][b][t]}});
          slot_row_next[n][b] = slot_row_next[n][b] | (row_s3[t] & {8{slot_pick[n][b][t]}});
        end
        slot_valid_next[n][b] = |slot_pick[n][b];
      end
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
        arrival_bank_next[r] = arrival_bank_next[r] | (bank_s3[t] & {2{arrival_pick[r][t]}});
        arrival_row_next[r] = arrival_row_next[r] | (row_s3[t] & {8{arrival_pick[r][t]}});
      end
      arrival_valid_next[r] = |arrival_pick[r];
    end
  end

  always_ff @(posedge clk_s4) begin
    second_valid <= slot_valid_next[1];
    slot_tuple <= slot_tuple_next;
    slot_row <= slot_row_next;
    arrival_valid <= arrival_valid_next;
    arrival_tuple <= arrival_tuple_next;
    arrival_bank <= arrival_bank_next;
    arrival_row <= arrival_row_next;
    overflow_s5 <= |excess;
  end

  // own reads of the next cycle, decoded a cycle early
  always_ff @(posedge clk) begin
    own_first <= slot_valid_next[0];
    own_second <= {BANKS{valid_s5}} & second_valid;
  end

  // bank arbitration: own read, then table write, then spill
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      own_read[b] = own_first[b] | own_second[b];
      write_pending[b] = rule_write_valid && rule_write_bank == 2'(b);
      write_go[b] = write_pending[b] & ~own_read[b];
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        eligible[b][s] = queue_valid[s] && queue_age[s][1] && queue_bank[s] == 2'(b);
      end
      spill_go[b] = ~own_read[b] & ~write_pending[b] & (|eligible[b]);
    end
  end

  // entries of one lookup sit in tuple order, so the lowest slot is the first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        spill_pick[b][s] = eligible[b][s] & spill_go[b];
        for (int r = 0; r < s; r++) begin
          spill_pick[b][s] = spill_pick[b][s] & ~eligible[b][r];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      entry_read[s] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        entry_read[s] = entry_read[s] | spill_pick[b][s];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = own_read[b] | spill_go[b];
      bank_read_spill[b] = spill_go[b];
      bank_write[b] = write_go[b];
      bank_enable[b] = own_read[b] | spill_go[b] | write_go[b];
      bank_read_tuple[b] = (slot_tuple[0][b] & {TUPLE_BITS{own_first[b]}})
                         | (slot_tuple[1][b] & {TUPLE_BITS{own_second[b]}});
      bank_address[b] = (slot_row[0][b] & {8{own_first[b]}})
                      | (slot_row[1][b] & {8{own_second[b]}})
                      | (rule_write_row & {8{write_go[b]}});
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        bank_read_tuple[b] = bank_read_tuple[b] | (queue_tuple[s] & {TUPLE_BITS{spill_pick[b][s]}});
        bank_address[b] = bank_address[b] | (queue_row[s] & {8{spill_pick[b][s]}});
      end
    end
  end

  assign rule_write_done = |write_go;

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
