interface cls_tb_if;

  timeunit 1ns;
  timeprecision 1ps;

  import cls_pkg::*;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic key_valid = 1'b0;
  logic [TAG_BITS+KEY_BITS-1:0] key_data = '0;
  logic result_valid;
  logic [RESULT_BITS-1:0] result_data;
  logic ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  event reset_change;

  // edge n of a clock is the edge at which its count reads n
  longint cyc = 0;
  longint rcyc = 0;

  always @(posedge core_clk)
    cyc <= cyc + 1;

  always @(posedge ring_clk)
    rcyc <= rcyc + 1;

endinterface

package cls_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import cls_pkg::*;
  import cls_model_pkg::*;

  localparam int NODES = 5;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam longint MIN_CORE_RESET_PS = 30000;
  localparam longint MIN_RING_RESET_PS = 20000;
  localparam int WRITE_LIMIT = 256;
  localparam int REFUSAL_LIMIT = 120;

  // top node registers
  localparam logic [15:0] STATUS = 16'h0000;
  localparam logic [15:0] ACTION_STAGE = 16'h0010;
  localparam logic [15:0] ACTION_WRITE = 16'h0020;
  localparam logic [15:0] SNAPSHOT = 16'h0030;
  localparam logic [15:0] HIT_SNAP = 16'h0040;
  localparam logic [15:0] OVERFLOW_SNAP = 16'h0044;

  // slice node registers
  localparam logic [15:0] ENABLE = 16'h0001;
  localparam logic [15:0] STAGE = 16'h0010;
  localparam logic [15:0] BLOOM_WRITE = 16'h0020;
  localparam logic [15:0] RULE_WRITE = 16'h0021;
  localparam logic [15:0] MASK = 16'h0100;

  class cls_bench;

    virtual cls_tb_if vif;

    string test_name = "workload";
    int seed = 1;
    real core_period = 0.833;
    real ring_period = 5.0;
    longint core_ps = 833;
    longint ring_ps = 5000;
    longint core_origin_ps = 1000;
    longint ring_origin_ps = 1000;
    bit verbose = 1'b0;
    longint limit_ns = 400000;
    int errors = 0;
    bit finished = 1'b0;

    // the testbench module drives the design's inputs from these, because the
    // logic behind an input can stay stale in Verilator 5.046 when a class writes
    // the port through the virtual interface
    logic drive_key_valid = 1'b0;
    logic [TAG_BITS+KEY_BITS-1:0] drive_key_data = '0;
    logic drive_ring_valid = 1'b0;
    logic [RING_BITS-1:0] drive_ring_data = '0;
    logic drive_core_rst_n = 1'b1;
    logic drive_ring_rst_n = 1'b1;

    function new(virtual cls_tb_if bus);
      vif = bus;
    endfunction

    // reporting

    function string stamp();
      return $sformatf("%0.3f ns, core cycle %0d, ring cycle %0d", $realtime, vif.cyc, vif.rcyc);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 12)
        $display("BENCH ERROR at %s: %s", stamp(), message);
      if (errors >= 12)
        finish_run();
    endfunction

    function void note(string message);
      if (verbose)
        $display("note at %s: %s", stamp(), message);
    endfunction

    function void finish_run();
      if (finished)
        return;
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
        $error("test %s failed", test_name);
      end
      $finish;
    endfunction

    // clocks

    // $realtime goes through a real variable, because Verilator 5.046 rounds it to
    // whole nanoseconds when it is multiplied in place
    function longint now_ps();
      real now;
      now = $realtime;
      return longint'($rtoi(now * 1000.0 + 0.5));
    endfunction

    // edge n of a clock is the edge at which its counter reads n
    function longint core_edge_ps(longint n);
      return core_origin_ps + n * core_ps;
    endfunction

    function longint ring_edge_ps(longint n);
      return ring_origin_ps + n * ring_ps;
    endfunction

    function longint core_edge_before(longint t);
      return (t - core_origin_ps) / core_ps;
    endfunction

    function longint ring_edge_before(longint t);
      return (t - ring_origin_ps) / ring_ps;
    endfunction

    function longint core_edge_after(longint t);
      return core_edge_before(t) + 1;
    endfunction

    function bit near_edge(longint t);
      longint core_phase;
      longint ring_phase;
      // times before the first edge give a negative remainder
      core_phase = ((t - core_origin_ps) % core_ps + core_ps) % core_ps;
      ring_phase = ((t - ring_origin_ps) % ring_ps + ring_ps) % ring_ps;
      return core_phase < 4 || core_phase > core_ps - 4 || ring_phase < 4 || ring_phase > ring_ps - 4;
    endfunction

    // moves to a time that is clear of both clocks' edges
    task clear_of_edges(input longint delay_ps);
      longint target;
      target = now_ps() + delay_ps;
      while (near_edge(target))
        target += 5;
      #((target - now_ps()) / 1000.0);
    endtask

    task core_cycles(input int count);
      repeat (count) @(posedge vif.core_clk);
    endtask

    task ring_cycles(input int count);
      repeat (count) @(posedge vif.ring_clk);
    endtask

    task wait_core_edge(input longint when);
      while (vif.cyc < when)
        @(posedge vif.core_clk);
    endtask

    task wait_ring_edge(input longint when);
      while (vif.rcyc < when)
        @(posedge vif.ring_clk);
    endtask

    // reference model, one copy for each outcome of a write in doubt

    cls_model m;
    cls_model alt;

    // bench copy of the tables

    logic [KEY_BITS-1:0] mask_table [SLICES][TUPLES];
    bit mask_written [SLICES][TUPLES];
    logic [TUPLES-1:0] planned [SLICES];
    logic [TUPLES-1:0] enable_now [SLICES];
    longint drained_from [SLICES][TUPLES];
    logic [63:0] bloom_table [SLICES][TUPLES][BLOOM_ROWS];
    bit bloom_known [SLICES][TUPLES][BLOOM_ROWS];
    bit bloom_dirty [SLICES][TUPLES][BLOOM_ROWS];
    logic [127:0] rule_table [SLICES][BANKS][BANK_ROWS];
    bit rule_known [SLICES][BANKS][BANK_ROWS];
    bit rule_dirty [SLICES][BANKS][BANK_ROWS];
    logic [ACTION_BITS-1:0] action_table [ACTION_ENTRIES];
    bit action_known [ACTION_ENTRIES];
    bit action_dirty [ACTION_ENTRIES];

    // bench copy of the ring registers
    logic [15:0] stage_value [NODES][8];
    bit stage_known [NODES][8];
    logic [15:0] enable_value [NODES];
    bit enable_known [NODES];
    logic [47:0] snap_hits;
    logic [47:0] snap_overflows;
    bit snap_known = 1'b0;

    // winners that a test case was built for, by key
    logic [11:0] intended [logic [KEY_BITS-1:0]];

    // keys

    longint key_open_from = NEVER;
    longint key_closed_from = NEVER;
    longint last_key_edge = -1000;
    longint last_port_key = -1000;
    longint first_accepted = -1;
    longint last_accepted = -1;
    int accepted_keys = 0;
    longint result_check_from = NEVER;

    task send_key(input logic [127:0] key, input int gap = 2);
      longint target;
      if (gap < 2)
        fail($sformatf("bench: key gap %0d", gap));
      target = last_key_edge + gap;
      @(posedge vif.core_clk);
      while (vif.cyc + 1 < target)
        @(posedge vif.core_clk);
      drive_key_valid = 1'b1;
      drive_key_data = key;
      last_key_edge = vif.cyc + 1;
      @(posedge vif.core_clk);
      drive_key_valid = 1'b0;
      drive_key_data = {$urandom, $urandom, $urandom, $urandom};
    endtask

    // sends a key so that the design samples it at the given core edge
    task send_key_at(input logic [127:0] key, input longint when);
      if (when < last_key_edge + 2)
        fail($sformatf("bench: key at edge %0d too close to the key at %0d", when, last_key_edge));
      wait_core_edge(when - 1);
      drive_key_valid = 1'b1;
      drive_key_data = key;
      last_key_edge = when;
      @(posedge vif.core_clk);
      drive_key_valid = 1'b0;
      drive_key_data = {$urandom, $urandom, $urandom, $urandom};
    endtask

    function bit key_taken(longint when);
      return when >= key_open_from && when < key_closed_from;
    endfunction

    function void watch_keys();
      if (vif.key_valid !== 1'b1)
        return;
      if (vif.cyc - last_port_key < 2)
        fail($sformatf("bench: keys at edges %0d and %0d", last_port_key, vif.cyc));
      last_port_key = vif.cyc;
      if (!key_taken(vif.cyc))
        return;
      m.key_in(vif.cyc, vif.key_data);
      alt.key_in(vif.cyc, vif.key_data);
      if (first_accepted < 0)
        first_accepted = vif.cyc;
      last_accepted = vif.cyc;
      accepted_keys++;
    endfunction

    // results

    typedef struct {
      longint key_cycle;
      logic [RESULT_BITS-1:0] main;
      logic [RESULT_BITS-1:0] other;
      bit optional;
    } expected_t;

    expected_t early_results [$];
    expected_t missed [$];
    logic [KEY_BITS-1:0] looked_up [longint];
    int expect_flag [longint];
    int intended_checked = 0;
    int flags_checked = 0;

    typedef enum int {WINDOW_NONE, WINDOW_SWITCH, WINDOW_EITHER} window_t;

    typedef struct {
      int kind;              // 0 rule, 1 bloom, 2 action, 3 enable
      int slice;
      int first;
      int second;
      logic [127:0] old_word;
      logic [127:0] new_word;
    } table_op_t;

    window_t window_mode = WINDOW_NONE;
    int window_choice = 0;   // 0 open, 1 new contents, 2 old contents
    longint window_end = NEVER;
    longint window_first_new = -1;
    longint window_last_old = -1;
    int window_displaced = 0;
    int windows_changed = 0;
    table_op_t window_ops [$];

    int latency_min = 1000;
    int latency_max = -1;
    int results_seen = 0;
    int total_results = 0;
    int total_hits = 0;
    int total_overflows = 0;
    longint seen_hits = 0;
    longint seen_overflows = 0;
    bit counters_follow_model = 1'b1;
    longint result_history_cycle [$];
    longint result_history_hits [$];
    longint result_history_overflows [$];

    function string describe(logic [RESULT_BITS-1:0] result);
      return $sformatf("{tag %h action %h index %h hit %b overflow %b}", result[68:53], result[52:14], result[13:2], result[1], result[0]);
    endfunction

    function void mismatch(longint key_cycle, logic [RESULT_BITS-1:0] expected, logic [RESULT_BITS-1:0] seen, string why);
      fail($sformatf("MISMATCH for the key of cycle %0d%s: expected %s, got %s", key_cycle, why, describe(expected), describe(seen)));
    endfunction

    function void count_result(logic [RESULT_BITS-1:0] seen, longint key_cycle);
      int latency;
      latency = int'(vif.cyc - key_cycle);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      results_seen++;
      total_results++;
      total_hits += seen[1];
      total_overflows += seen[0];
      seen_hits += seen[1];
      seen_overflows += seen[0];
      result_history_cycle.push_back(vif.cyc);
      result_history_hits.push_back(seen_hits);
      result_history_overflows.push_back(seen_overflows);
      if (result_history_cycle.size() > 4000) begin
        void'(result_history_cycle.pop_front());
        void'(result_history_hits.pop_front());
        void'(result_history_overflows.pop_front());
      end
    endfunction

    // judges one result against both models and the open window
    function void judge(longint key_cycle, logic [RESULT_BITS-1:0] seen, logic [RESULT_BITS-1:0] main,
                                  logic [RESULT_BITS-1:0] other, bit popped_now);
      bit main_ok;
      bit other_ok;
      if (popped_now) begin
        main_ok = m.accept(seen);
        other_ok = alt.accept(seen);
        if (main_ok && seen !== main)
          window_displaced++;
      end else begin
        main_ok = (seen === main);
        other_ok = (seen === other);
      end
      if (!main_ok)
        counters_follow_model = 1'b0;
      case (window_mode)
        WINDOW_NONE: begin
          if (!main_ok)
            mismatch(key_cycle, main, seen, "");
        end
        WINDOW_SWITCH: begin
          if (key_cycle > window_end) begin
            if (!main_ok)
              mismatch(key_cycle, main, seen, " (after the write completed)");
          end else if (main_ok && !other_ok) begin
            if (window_first_new < 0)
              window_first_new = key_cycle;
            window_choice = 1;
          end else if (!main_ok && other_ok) begin
            if (window_choice == 1)
              mismatch(key_cycle, main, seen, " (old table contents after a lookup saw the new ones)");
            window_last_old = key_cycle;
          end else if (!main_ok) begin
            mismatch(key_cycle, main, seen, $sformatf(" (during a write; old contents give %s)", describe(other)));
          end
        end
        WINDOW_EITHER: begin
          if (main_ok && !other_ok) begin
            if (window_choice == 2)
              mismatch(key_cycle, other, seen, " (an earlier lookup showed the write as not done)");
            window_choice = 1;
          end else if (!main_ok && other_ok) begin
            if (window_choice == 1)
              mismatch(key_cycle, main, seen, " (an earlier lookup showed the write as done)");
            window_choice = 2;
          end else if (!main_ok) begin
            mismatch(key_cycle, main, seen, $sformatf(" (after a reset during a write; without the write %s)", describe(other)));
          end
        end
      endcase
      if (main_ok && window_mode == WINDOW_NONE) begin
        if (seen[1] && !seen[0] && looked_up.exists(key_cycle) && intended.exists(looked_up[key_cycle])) begin
          intended_checked++;
          if (intended[looked_up[key_cycle]] !== seen[13:2])
            fail($sformatf("the case built for key %h should be won by index %h, the model gives %h",
                           looked_up[key_cycle], intended[looked_up[key_cycle]], seen[13:2]));
        end
        if (expect_flag.exists(key_cycle)) begin
          flags_checked++;
          if (expect_flag[key_cycle] == 1 && (!seen[1] || seen[0]))
            fail($sformatf("the lookup of cycle %0d was built to hit without overflow, got %s", key_cycle, describe(seen)));
          if (expect_flag[key_cycle] == 2 && !seen[0])
            fail($sformatf("the lookup of cycle %0d was built to overflow, got %s", key_cycle, describe(seen)));
          expect_flag.delete(key_cycle);
        end
      end
    endfunction

    function void watch_results();
      bit valid;
      bit main_ready;
      bit other_ready;
      longint key_cycle;
      longint other_cycle;
      logic [RESULT_BITS-1:0] main;
      logic [RESULT_BITS-1:0] other;
      if (vif.cyc < result_check_from)
        return;
      if (vif.scan_out !== '0)
        fail($sformatf("scan_out is %b with scan_en low", vif.scan_out));
      if ($isunknown(vif.result_valid)) begin
        fail("result_valid is unknown");
        return;
      end
      valid = vif.result_valid;
      if (valid && $isunknown(vif.result_data))
        fail($sformatf("result_data has unknown bits: %h", vif.result_data));

      if (early_results.size() > 0 && early_results[0].key_cycle + LATENCY <= vif.cyc) begin
        expected_t early;
        early = early_results.pop_front();
        if (early.key_cycle + LATENCY < vif.cyc)
          fail("bench: a result expected before a reset was skipped");
        if (valid) begin
          judge(early.key_cycle, vif.result_data, early.main, early.other, 1'b0);
          count_result(vif.result_data, early.key_cycle);
        end else if (!early.optional) begin
          fail($sformatf("MISMATCH: no result for the key of cycle %0d before the core reset acted, expected %s",
                         early.key_cycle, describe(early.main)));
        end
        return;
      end

      main_ready = m.result_available(vif.cyc);
      other_ready = alt.result_available(vif.cyc);
      if (main_ready != other_ready)
        fail("bench: the two models are out of step");
      if (main_ready) begin
        main = m.pop_result(key_cycle);
        other = alt.pop_result(other_cycle);
        if (key_cycle != other_cycle)
          fail("bench: the two models disagree on the key order");
        if (valid) begin
          judge(key_cycle, vif.result_data, main, other, 1'b1);
          count_result(vif.result_data, key_cycle);
        end else begin
          expected_t lost;
          lost.key_cycle = key_cycle;
          lost.main = main;
          lost.other = other;
          lost.optional = 1'b0;
          missed.push_back(lost);
          fail($sformatf("MISMATCH: no result 17 cycles after the key of cycle %0d, expected %s", key_cycle, describe(main)));
        end
        looked_up.delete(key_cycle);
      end else if (valid) begin
        if (missed.size() > 0) begin
          expected_t late;
          late = missed.pop_front();
          count_result(vif.result_data, late.key_cycle);
          fail($sformatf("MISMATCH: result for the key of cycle %0d came after %0d cycles", late.key_cycle, vif.cyc - late.key_cycle));
          if (vif.result_data !== late.main && vif.result_data !== late.other)
            mismatch(late.key_cycle, late.main, vif.result_data, " (late)");
        end else begin
          fail($sformatf("MISMATCH: result_valid without a key 17 cycles before, got %s", describe(vif.result_data)));
        end
      end
    endfunction

    // called at every core_clk edge, before the design's flops update
    function void core_edge();
      if (vif.key_valid === 1'b1 && key_taken(vif.cyc))
        looked_up[vif.cyc] = vif.key_data[KEY_BITS-1:0];
      watch_keys();
      watch_results();
    endfunction

    // ring

    typedef struct packed {
      logic valid;
      logic [15:0] data;
      longint at;
    } ring_word_t;

    typedef struct {
      int length;
      logic [15:0] words [8];
      longint when;
    } ring_run_t;

    typedef struct {
      bit write;
      int node;
      logic [15:0] address;
      logic [15:0] data;
      int id;
      longint at;
    } ring_request_t;

    ring_word_t tx_queue [$];
    longint tx_tail = 0;
    ring_run_t ring_runs [$];
    ring_run_t run_now;
    longint ring_check_from = NEVER;
    longint ring_quiet_from = NEVER;
    longint ring_quiet_until = 0;
    longint ring_latency = -1;

    function void ring_edge();
      ring_send();
      ring_collect();
    endfunction

    function void ring_send();
      ring_word_t word;
      if (tx_queue.size() > 0 && tx_queue[0].at <= vif.rcyc + 1) begin
        word = tx_queue.pop_front();
        if (word.at != vif.rcyc + 1)
          fail("bench: ring word sent late");
        drive_ring_valid = word.valid;
        drive_ring_data = word.valid ? word.data : 16'($urandom);
      end else begin
        drive_ring_valid = 1'b0;
        drive_ring_data = 16'($urandom);
      end
    endfunction

    function void ring_collect();
      if (vif.rcyc >= ring_check_from) begin
        if ($isunknown(vif.ring_out_valid)) begin
          fail("ring_out_valid is unknown");
        end else if (vif.ring_out_valid) begin
          if (vif.rcyc >= ring_quiet_from && vif.rcyc < ring_quiet_until)
            fail($sformatf("ring output valid at ring edge %0d while the ring is in reset or not yet restarted", vif.rcyc));
          if ($isunknown(vif.ring_out_data))
            fail($sformatf("ring_out_data has unknown bits: %h", vif.ring_out_data));
          if (run_now.length == 0)
            run_now.when = vif.rcyc;
          if (run_now.length < 8)
            run_now.words[run_now.length] = vif.ring_out_data;
          run_now.length++;
        end else if (run_now.length > 0) begin
          ring_runs.push_back(run_now);
          run_now.length = 0;
        end
      end
    endfunction

    function logic [15:0] header_of(bit write, int hop);
      return {write, 1'b0, 1'b0, 5'b0, 8'(hop)};
    endfunction

    function bit is_posted(int node, logic [15:0] address);
      if (node == 0)
        return address == ACTION_WRITE || address == SNAPSHOT;
      return address == ENABLE || address == BLOOM_WRITE || address == RULE_WRITE;
    endfunction

    // requests of every node share one queue, because Verilator 5.046 empties a
    // queue when a method is called on it as an element of an array of queues
    // whose size is not a power of two
    ring_request_t requests [$];
    logic [15:0] read_results [int];
    int request_id = 0;
    int node_state [NODES];        // 0 free, 1 posted write on the ring, 2 possibly busy
    longint node_hold [NODES];
    longint node_refused_since [NODES];
    longint posted_header_edge [NODES];
    longint posted_exec_core [NODES];
    bit ring_serial = 1'b0;
    bit core_in_reset = 1'b0;
    longint core_refusal_first = NEVER;
    longint core_refusal_last = -1;
    longint core_release_ps = 0;
    int refusals = 0;

    function void send_word(logic valid, logic [15:0] data, longint at);
      ring_word_t word;
      if (at < tx_tail || at < vif.rcyc + 2)
        fail($sformatf("bench: ring word for edge %0d queued too late (ring edge %0d, queue ends at %0d)", at, vif.rcyc, tx_tail));
      word.valid = valid;
      word.data = data;
      word.at = at;
      tx_queue.push_back(word);
      tx_tail = at + 1;
    endfunction

    // queues a frame and its idle word; returns the edge that samples the header
    function longint send_frame(logic [15:0] header, logic [15:0] address, logic [15:0] data, longint at = 0);
      if (at == 0)
        at = (tx_tail > vif.rcyc + 2) ? tx_tail : vif.rcyc + 2;
      send_word(1'b1, header, at);
      send_word(1'b1, address, at + 1);
      send_word(1'b1, data, at + 2);
      send_word(1'b0, 16'h0, at + 3);
      if (header[15] && header[14:13] == 2'b00 && header[7:0] < NODES && is_posted(header[7:0], address)) begin
        node_state[header[7:0]] = 2;
        node_hold[header[7:0]] = at + 8;
        posted_header_edge[header[7:0]] = at;
        posted_exec_core[header[7:0]] = core_edge_after(ring_edge_ps(at + header[7:0] + 3));
      end
      return at;
    endfunction

    function int queue_write(int node, logic [15:0] address, logic [15:0] data);
      ring_request_t request;
      request.write = 1'b1;
      request.node = node;
      request.address = address;
      request.data = data;
      request.id = ++request_id;
      request.at = 0;
      requests.push_back(request);
      return request.id;
    endfunction

    function int queue_read(int node, logic [15:0] address);
      ring_request_t request;
      request.write = 1'b0;
      request.node = node;
      request.address = address;
      do
        request.data = 16'($urandom);
      while (request.data == 16'h0);
      request.id = ++request_id;
      request.at = 0;
      requests.push_back(request);
      return request.id;
    endfunction

    function int requests_left();
      return requests.size();
    endfunction

    function bit request_waiting(int node);
      foreach (requests[i])
        if (requests[i].node == node)
          return 1'b1;
      return 1'b0;
    endfunction

    function ring_request_t next_request(int node);
      ring_request_t request;
      foreach (requests[i])
        if (requests[i].node == node) begin
          request = requests[i];
          requests.delete(i);
          break;
        end
      return request;
    endfunction

    function void check_reply(ring_request_t request, ring_run_t run, output bit refused);
      logic [15:0] header;
      refused = 1'b0;
      if (run.length != 3) begin
        fail($sformatf("a ring reply of %0d words to %s of node %0d address %h", run.length,
                       request.write ? "a write" : "a read", request.node, request.address));
        refused = 1'b1;
        return;
      end
      header = run.words[0];
      if (header[15] !== request.write || header[14] !== 1'b1 || header[12:0] !== 13'h0)
        fail($sformatf("ring reply header %h to %s of node %0d address %h", header,
                       request.write ? "a write" : "a read", request.node, request.address));
      if (run.words[1] !== request.address)
        fail($sformatf("ring reply address %h, sent %h", run.words[1], request.address));
      if (request.write && run.words[2] !== request.data)
        fail($sformatf("ring reply data %h of a write, sent %h", run.words[2], request.data));
      refused = header[13];
    endfunction

    // a node refuses writes while busy, and while its ring view of the core reset is asserted
    function bit refusal_expected(int node, longint at);
      return node_state[node] == 2 || core_in_reset ||
             (at + node >= core_refusal_first && at + node <= core_refusal_last);
    endfunction

    function void reset_ring_engine();
      for (int n = 0; n < NODES; n++) begin
        node_state[n] = 0;
        node_hold[n] = 0;
        node_refused_since[n] = -1;
      end
    endfunction

    // sends every queued request, in order for each node, and retries refused writes
    bit engine_running = 1'b0;

    task ring_flush();
      while (engine_running)
        @(posedge vif.ring_clk);
      engine_running = 1'b1;
      ring_engine();
      engine_running = 1'b0;
    endtask

    task ring_engine();
      int frames;
      ring_request_t sent [$];
      int outstanding [NODES];
      int turn;
      longint quiet_since;
      turn = 0;
      frames = 0;
      quiet_since = vif.rcyc;
      note($sformatf("ring engine starts with %0d requests", requests_left()));
      for (int n = 0; n < NODES; n++)
        outstanding[n] = 0;
      while (requests_left() > 0 || sent.size() > 0) begin
        @(posedge vif.ring_clk);

        while (ring_runs.size() > 0) begin
          ring_run_t run;
          ring_request_t request;
          bit refused;
          int n;
          run = ring_runs.pop_front();
          if (sent.size() == 0) begin
            fail($sformatf("unexpected ring frame of %0d words, header %h", run.length, run.words[0]));
            continue;
          end
          request = sent.pop_front();
          n = request.node;
          outstanding[n]--;
          quiet_since = vif.rcyc;
          if (run.length == 3) begin
            if (ring_latency < 0) begin
              ring_latency = run.when - request.at;
              if (ring_latency != NODES)
                fail($sformatf("a frame takes %0d ring cycles through the design, one for each of the %0d nodes expected", ring_latency, NODES));
            end else if (run.when - request.at != ring_latency) begin
              fail($sformatf("a frame took %0d ring cycles through the design, earlier ones %0d", run.when - request.at, ring_latency));
            end
          end
          check_reply(request, run, refused);
          if (refused && !request.write) begin
            fail($sformatf("node %0d refused a read of address %h", n, request.address));
            requests.push_front(request);
          end else if (refused) begin
            refusals++;
            if (!refusal_expected(n, request.at))
              fail($sformatf("node %0d refused a write of address %h with no write of the bench in progress", n, request.address));
            if (node_refused_since[n] < 0)
              node_refused_since[n] = vif.rcyc;
            else if (vif.rcyc - node_refused_since[n] > REFUSAL_LIMIT && !core_in_reset)
              fail($sformatf("node %0d has refused every write for %0d ring cycles", n, vif.rcyc - node_refused_since[n]));
            requests.push_front(request);
            node_state[n] = 2;
            node_hold[n] = vif.rcyc + 2;
          end else if (request.write) begin
            node_refused_since[n] = -1;
            if (is_posted(n, request.address)) begin
              node_state[n] = 2;
              node_hold[n] = vif.rcyc + 4;
            end else if (node_state[n] == 2) begin
              node_state[n] = 0;
            end
          end else begin
            // reads go through a busy node, so only an idle STATUS ends the wait
            read_results[request.id] = run.words[2];
            if (request.address == STATUS && run.words[2][0] === 1'b0 && node_state[n] == 2)
              node_state[n] = 0;
          end
        end

        if (tx_tail <= vif.rcyc + 2) begin
          for (int i = 0; i < NODES; i++) begin
            int n;
            ring_request_t request;
            longint at;
            bit was_free;
            n = (turn + i) % NODES;
            if (!request_waiting(n) || node_state[n] == 1)
              continue;
            if ((node_state[n] == 2 || ring_serial) && outstanding[n] > 0)
              continue;
            if (node_state[n] == 2 && vif.rcyc < node_hold[n])
              continue;
            request = next_request(n);
            was_free = node_state[n] == 0;
            at = send_frame(header_of(request.write, n), request.address, request.data);
            if (request.write && is_posted(n, request.address) && was_free)
              node_state[n] = 1;
            request.at = at;
            sent.push_back(request);
            outstanding[n]++;
            frames++;
            turn = n + 1;
            break;
          end
        end

        if (sent.size() > 0 && vif.rcyc - quiet_since > 200) begin
          fail($sformatf("%0d ring frames did not come back", sent.size()));
          sent.delete();
          requests.delete();
          reset_ring_engine();
        end
      end
      note($sformatf("ring engine done after %0d frames", frames));
    endtask

    task ring_write(input int node, input logic [15:0] address, input logic [15:0] data);
      void'(queue_write(node, address, data));
      ring_flush();
    endtask

    task ring_read(input int node, input logic [15:0] address, output logic [15:0] data);
      int id;
      id = queue_read(node, address);
      ring_flush();
      data = read_results[id];
      read_results.delete(id);
    endtask

    // polls STATUS until the node is no longer busy
    task wait_idle(input int node, output longint done_cycle);
      bit busy [NODES];
      foreach (busy[n])
        busy[n] = n == node;
      poll_status(busy);
      done_cycle = vif.cyc;
    endtask

    task wait_all_idle();
      bit busy [NODES];
      foreach (busy[n])
        busy[n] = 1'b1;
      poll_status(busy);
    endtask

    task poll_status(inout bit busy [NODES]);
      longint since;
      int left;
      since = vif.rcyc;
      do begin
        int ids [NODES];
        for (int n = 0; n < NODES; n++)
          if (busy[n])
            ids[n] = queue_read(n, STATUS);
        ring_flush();
        left = 0;
        for (int n = 0; n < NODES; n++)
          if (busy[n]) begin
            logic [15:0] status;
            status = read_results[ids[n]];
            read_results.delete(ids[n]);
            if (status === 16'h0) begin
              busy[n] = 1'b0;
            end else if (status !== 16'h1) begin
              fail($sformatf("STATUS of node %0d reads %h", n, status));
              busy[n] = 1'b0;
            end else if (vif.rcyc - since > REFUSAL_LIMIT) begin
              fail($sformatf("node %0d still busy %0d ring cycles after the bench started to poll it", n, vif.rcyc - since));
              busy[n] = 1'b0;
            end else begin
              left++;
            end
          end
      end while (left > 0);
    endtask

    // tables

    typedef struct {
      logic [KEY_BITS-1:0] masked;
      int bloom_row;
      int bit_a;
      int bit_b;
      int bit_c;
      int bank;
      int row;
    } place_t;

    function place_t place(int slice, int tuple, logic [127:0] key);
      place_t where;
      logic [HASH_BITS-1:0] h;
      where.masked = key[KEY_BITS-1:0] & mask_table[slice][tuple];
      h = m.hash(tuple, where.masked);
      where.bloom_row = int'(h[BIT_A_LSB-1:BLOOM_ROW_LSB]);
      where.bit_a = int'(h[BIT_A_LSB +: 6]);
      where.bit_b = int'(h[BIT_B_LSB +: 6]);
      where.bit_c = int'(h[BIT_C_LSB +: 6]);
      where.bank = int'(h[BANK_LSB +: 2]);
      where.row = int'(h[BANK_ROW_LSB +: 8]);
      return where;
    endfunction

    function logic [11:0] index_of(int slice, int bank, int row);
      return {2'(slice), 2'(bank), 8'(row)};
    endfunction

    function logic [127:0] rule_word(int tuple, int rule_priority, logic [KEY_BITS-1:0] masked);
      return {11'(rule_priority), 4'(tuple), 1'b1, masked};
    endfunction

    function bit bloom_hit(int slice, int tuple, logic [127:0] key);
      place_t where;
      logic [63:0] word;
      where = place(slice, tuple, key);
      if (!bloom_known[slice][tuple][where.bloom_row])
        return 1'b0;
      word = bloom_table[slice][tuple][where.bloom_row];
      return word[where.bit_a] & word[where.bit_b] & word[where.bit_c];
    endfunction

    function bit row_free(int slice, int bank, int row);
      return !rule_known[slice][bank][row] || rule_table[slice][bank][row][RULE_VALID_BIT] !== 1'b1;
    endfunction

    function void model_op(cls_model model, table_op_t op, bit use_after);
      logic [127:0] value;
      value = use_after ? op.new_word : op.old_word;
      case (op.kind)
        0: model.set_rule(op.slice, op.first, op.second, value);
        1: model.set_bloom(op.slice, op.first, op.second, value[63:0]);
        2: model.set_action(op.first, value[ACTION_BITS-1:0]);
        3: model.set_enable(op.slice, value[TUPLES-1:0]);
        default: fail("bench: unknown table operation");
      endcase
    endfunction

    function void table_op(table_op_t op, bit use_after);
      logic [127:0] value;
      value = use_after ? op.new_word : op.old_word;
      case (op.kind)
        0: begin
          rule_table[op.slice][op.first][op.second] = value;
          rule_known[op.slice][op.first][op.second] = 1'b1;
        end
        1: begin
          bloom_table[op.slice][op.first][op.second] = value[63:0];
          bloom_known[op.slice][op.first][op.second] = 1'b1;
        end
        2: begin
          action_table[op.first] = value[ACTION_BITS-1:0];
          action_known[op.first] = 1'b1;
        end
        3: enable_now[op.slice] = value[TUPLES-1:0];
        default: ;
      endcase
    endfunction

    function void stage_word(int node, int index, logic [15:0] value);
      if (stage_known[node][index] && stage_value[node][index] === value)
        return;
      void'(queue_write(node, (node == 0 ? ACTION_STAGE : STAGE) + 16'(index), value));
      stage_value[node][index] = value;
      stage_known[node][index] = 1'b1;
    endfunction

    // queues the ring accesses of one table write (staging words, then the posted write)
    function void queue_table_write(table_op_t op);
      logic [127:0] value;
      value = op.new_word;
      case (op.kind)
        0: begin
          for (int i = 0; i < 8; i++)
            stage_word(op.slice + 1, i, value[16*i +: 16]);
          void'(queue_write(op.slice + 1, RULE_WRITE, {6'b0, 2'(op.first), 8'(op.second)}));
        end
        1: begin
          for (int i = 0; i < 4; i++)
            stage_word(op.slice + 1, i, value[16*i +: 16]);
          void'(queue_write(op.slice + 1, BLOOM_WRITE, {4'b0, 4'(op.first), 1'b0, 7'(op.second)}));
        end
        2: begin
          stage_word(0, 0, value[15:0]);
          stage_word(0, 1, value[31:16]);
          stage_word(0, 2, {9'b0, value[38:32]});
          void'(queue_write(0, ACTION_WRITE, {4'b0, 12'(op.first)}));
        end
        3: begin
          void'(queue_write(op.slice + 1, ENABLE, {8'b0, value[7:0]}));
          enable_value[op.slice + 1] = {8'b0, value[7:0]};
          enable_known[op.slice + 1] = 1'b1;
        end
        default: ;
      endcase
    endfunction

    function table_op_t rule_op(int slice, int bank, int row, logic [127:0] word);
      table_op_t op;
      op.kind = 0;
      op.slice = slice;
      op.first = bank;
      op.second = row;
      op.old_word = rule_table[slice][bank][row];
      op.new_word = word;
      return op;
    endfunction

    function table_op_t bloom_op(int slice, int tuple, int row, logic [63:0] word);
      table_op_t op;
      op.kind = 1;
      op.slice = slice;
      op.first = tuple;
      op.second = row;
      op.old_word = {64'b0, bloom_table[slice][tuple][row]};
      op.new_word = {64'b0, word};
      return op;
    endfunction

    function table_op_t action_op(int index, logic [ACTION_BITS-1:0] action);
      table_op_t op;
      op.kind = 2;
      op.slice = 0;
      op.first = index;
      op.second = 0;
      op.old_word = {89'b0, action_table[index]};
      op.new_word = {89'b0, action};
      return op;
    endfunction

    function table_op_t enable_op(int slice, logic [TUPLES-1:0] enables);
      table_op_t op;
      op.kind = 3;
      op.slice = slice;
      op.first = 0;
      op.second = 0;
      op.old_word = {120'b0, enable_now[slice]};
      op.new_word = {120'b0, enables};
      return op;
    endfunction

    // writes every changed table entry while no lookup runs
    task sync_tables();
      for (int s = 0; s < SLICES; s++) begin
        for (int pass = 0; pass < 2; pass++)
          for (int t = 0; t < TUPLES; t++)
            for (int r = 0; r < BLOOM_ROWS; r++)
              if (bloom_dirty[s][t][r] && ((bloom_table[s][t][r] == 64'b0) == (pass == 0))) begin
                table_op_t op;
                op = bloom_op(s, t, r, bloom_table[s][t][r]);
                queue_table_write(op);
                model_op(m, op, 1'b1);
                model_op(alt, op, 1'b1);
                bloom_dirty[s][t][r] = 1'b0;
              end
        for (int b = 0; b < BANKS; b++)
          for (int r = 0; r < BANK_ROWS; r++)
            if (rule_dirty[s][b][r]) begin
              table_op_t op;
              op = rule_op(s, b, r, rule_table[s][b][r]);
              queue_table_write(op);
              model_op(m, op, 1'b1);
              model_op(alt, op, 1'b1);
              rule_dirty[s][b][r] = 1'b0;
            end
      end
      for (int i = 0; i < ACTION_ENTRIES; i++)
        if (action_dirty[i]) begin
          table_op_t op;
          op = action_op(i, action_table[i]);
          queue_table_write(op);
          model_op(m, op, 1'b1);
          model_op(alt, op, 1'b1);
          action_dirty[i] = 1'b0;
        end
      ring_flush();
      wait_all_idle();
    endtask

    // a mask may change only while its tuple is disabled and drained
    function void queue_mask(int slice, int tuple, logic [KEY_BITS-1:0] mask);
      assert (enable_now[slice][tuple] === 1'b0 && vif.cyc >= drained_from[slice][tuple] + 20)
        else $error("bench: mask of slice %0d tuple %0d changed while the tuple is enabled or not drained (cycle %0d, drained from %0d)",
                    slice, tuple, vif.cyc, drained_from[slice][tuple]);
      for (int w = 0; w < 7; w++)
        void'(queue_write(slice + 1, MASK + 16'(8 * tuple + w), mask[16*w +: 16]));
      mask_table[slice][tuple] = mask;
      mask_written[slice][tuple] = 1'b1;
      m.set_mask(slice, tuple, mask);
      alt.set_mask(slice, tuple, mask);
    endfunction

    // quiet enable write: no lookup is in flight
    task set_enables(input int slice, input logic [TUPLES-1:0] enables);
      table_op_t op;
      longint done;
      op = enable_op(slice, enables);
      queue_table_write(op);
      ring_flush();
      wait_idle(slice + 1, done);
      apply_everywhere(op);
      for (int t = 0; t < TUPLES; t++)
        if (!enables[t])
          drained_from[slice][t] = vif.cyc;
    endtask

    function void apply_everywhere(table_op_t op);
      table_op(op, 1'b1);
      model_op(m, op, 1'b1);
      model_op(alt, op, 1'b1);
    endfunction

    function void add_bloom_bits(int slice, int tuple, logic [127:0] key);
      place_t where;
      where = place(slice, tuple, key);
      if (!bloom_known[slice][tuple][where.bloom_row])
        bloom_table[slice][tuple][where.bloom_row] = 64'b0;
      bloom_table[slice][tuple][where.bloom_row][where.bit_a] = 1'b1;
      bloom_table[slice][tuple][where.bloom_row][where.bit_b] = 1'b1;
      bloom_table[slice][tuple][where.bloom_row][where.bit_c] = 1'b1;
      bloom_known[slice][tuple][where.bloom_row] = 1'b1;
      bloom_dirty[slice][tuple][where.bloom_row] = 1'b1;
    endfunction

    function logic [ACTION_BITS-1:0] random_action();
      return {7'($urandom), $urandom};
    endfunction

    // a rule for the key in one tuple; -1 if its row holds another rule
    function int add_rule(int slice, int tuple, logic [127:0] key, int rule_priority);
      place_t where;
      logic [127:0] word;
      logic [11:0] index;
      where = place(slice, tuple, key);
      word = rule_word(tuple, rule_priority, where.masked);
      if (!row_free(slice, where.bank, where.row) && rule_table[slice][where.bank][where.row] !== word)
        return -1;
      rule_table[slice][where.bank][where.row] = word;
      rule_known[slice][where.bank][where.row] = 1'b1;
      rule_dirty[slice][where.bank][where.row] = 1'b1;
      add_bloom_bits(slice, tuple, key);
      index = index_of(slice, where.bank, where.row);
      if (!action_known[index]) begin
        action_table[index] = random_action();
        action_known[index] = 1'b1;
        action_dirty[index] = 1'b1;
      end
      return int'(index);
    endfunction

    // a Bloom hit without a matching rule
    function void add_candidate(int slice, int tuple, logic [127:0] key);
      add_bloom_bits(slice, tuple, key);
    endfunction

    // every Bloom row and rule row that a key of the pool can read is written
    function void prepare_keys(logic [127:0] keys [$]);
      foreach (keys[k])
        for (int s = 0; s < SLICES; s++)
          for (int t = 0; t < TUPLES; t++)
            if (planned[s][t]) begin
              place_t where;
              where = place(s, t, keys[k]);
              if (!bloom_known[s][t][where.bloom_row]) begin
                bloom_table[s][t][where.bloom_row] = 64'b0;
                bloom_known[s][t][where.bloom_row] = 1'b1;
                bloom_dirty[s][t][where.bloom_row] = 1'b1;
              end
            end
      foreach (keys[k])
        for (int s = 0; s < SLICES; s++)
          for (int t = 0; t < TUPLES; t++)
            if (planned[s][t] && bloom_hit(s, t, keys[k])) begin
              place_t where;
              where = place(s, t, keys[k]);
              if (!rule_known[s][where.bank][where.row]) begin
                rule_table[s][where.bank][where.row] = 128'b0;
                rule_known[s][where.bank][where.row] = 1'b1;
                rule_dirty[s][where.bank][where.row] = 1'b1;
              end
            end
    endfunction

    // keys

    logic [127:0] pool [$];
    logic [31:0] field_source [4];
    logic [31:0] field_destination [4];
    logic [15:0] field_source_port [3];
    logic [15:0] field_destination_port [3];
    logic [7:0] field_protocol [2];
    logic [7:0] field_vrf [2];

    function logic [127:0] random_key();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function void new_fields();
      foreach (field_source[i])
        field_source[i] = $urandom;
      foreach (field_destination[i])
        field_destination[i] = $urandom;
      foreach (field_source_port[i])
        field_source_port[i] = 16'($urandom);
      foreach (field_destination_port[i])
        field_destination_port[i] = 16'($urandom);
      field_protocol[0] = 8'd6;
      field_protocol[1] = 8'd17;
      field_vrf[0] = 8'($urandom);
      field_vrf[1] = field_vrf[0] ^ 8'h5A;
    endfunction

    function logic [127:0] field_key();
      return {16'($urandom), field_vrf[$urandom % 2], field_source[$urandom % 4], field_destination[$urandom % 4],
              field_source_port[$urandom % 3], field_destination_port[$urandom % 3], field_protocol[$urandom % 2]};
    endfunction

    function logic [KEY_BITS-1:0] mask_pattern(int kind);
      logic [KEY_BITS-1:0] mask;
      mask = '0;
      case (kind % 8)
        0: mask = '1;
        1: mask[103:0] = '1;
        2: begin
          mask[103:80] = '1;
          mask[71:56] = '1;
          mask[111:104] = '1;
        end
        3: begin
          mask[71:40] = '1;
          mask[23:0] = '1;
        end
        4: begin
          mask[103:72] = '1;
          mask[39:24] = '1;
        end
        5: begin
          mask[111:104] = '1;
          mask[7:0] = '1;
        end
        6: mask[71:48] = '1;
        default: mask = {$urandom, $urandom, $urandom, 16'($urandom)} | 112'h1;
      endcase
      return mask;
    endfunction

    function logic [127:0] with_tag(logic [127:0] key);
      return {16'($urandom), key[KEY_BITS-1:0]};
    endfunction

    // traffic

    bit traffic_on = 1'b0;
    bit traffic_running = 1'b0;
    int traffic_min_gap = 2;
    int traffic_max_gap = 2;
    bit traffic_free_slots = 1'b0;
    logic [127:0] traffic_keys [$];
    logic [127:0] traffic_before_free;
    bit traffic_use_before_free = 1'b0;
    int traffic_sent = 0;

    // keys from traffic_keys; with free slots, one 2-cycle slot in 128 stays empty
    task traffic();
      int slot;
      slot = 0;
      while (traffic_on) begin
        int gap;
        logic [127:0] key;
        gap = traffic_min_gap + int'($urandom % (traffic_max_gap - traffic_min_gap + 1));
        key = traffic_keys[$urandom % traffic_keys.size()];
        if (traffic_free_slots) begin
          slot++;
          if (slot % 63 == 62 && traffic_use_before_free)
            key = traffic_before_free;
          if (slot % 63 == 0)
            gap = 4;
          else
            gap = 2;
        end
        send_key(with_tag(key), gap);
        traffic_sent++;
      end
      traffic_running = 1'b0;
    endtask

    // the running flag is raised here and not in the traffic task, where the
    // store is dropped by Verilator 5.046 because only task calls come before the clear
    task start_traffic();
      traffic_on = 1'b1;
      traffic_running = 1'b1;
      fork
        traffic();
      join_none
      #0;
    endtask

    task stop_traffic();
      traffic_on = 1'b0;
      while (traffic_running)
        @(posedge vif.core_clk);
    endtask

    // waits until every result of the keys sent so far has been checked
    task drain();
      wait_core_edge(last_key_edge + LATENCY + 3);
      while (early_results.size() > 0)
        @(posedge vif.core_clk);
    endtask

    // windows

    function void window_open(window_t mode);
      if (window_mode != WINDOW_NONE)
        fail("bench: a window is already open");
      note($sformatf("window %s opens", mode.name()));
      window_mode = mode;
      window_choice = 0;
      window_end = NEVER;
      window_first_new = -1;
      window_last_old = -1;
      window_displaced = 0;
      window_ops.delete();
    endfunction

    // the write goes to the main model now, to the other one when the window closes
    function void window_write(table_op_t op);
      window_ops.push_back(op);
      table_op(op, 1'b1);
      model_op(m, op, 1'b1);
    endfunction

    task window_close();
      bit settle;
      settle = 1'b0;
      if (window_mode == WINDOW_SWITCH) begin
        if (window_end == NEVER)
          window_end = vif.cyc;
        wait_core_edge(window_end + LATENCY + 3);
        while (early_results.size() > 0)
          @(posedge vif.core_clk);
        if (window_choice == 1)
          windows_changed++;
        foreach (window_ops[i])
          model_op(alt, window_ops[i], 1'b1);
        settle = 1'b1;
      end else if (window_mode == WINDOW_EITHER) begin
        if (window_choice == 0) begin
          fail("bench: the probes after the reset did not show whether the write was done");
        end else if (window_choice == 2) begin
          foreach (window_ops[i]) begin
            table_op(window_ops[i], 1'b0);
            model_op(m, window_ops[i], 1'b0);
          end
        end else begin
          foreach (window_ops[i])
            model_op(alt, window_ops[i], 1'b1);
        end
      end
      note($sformatf("window closes, end %0d, choice %0d, first new %0d, last old %0d", window_end, window_choice, window_first_new, window_last_old));
      window_mode = WINDOW_NONE;
      window_ops.delete();

      // lookups keyed before now still hold the old contents in the second model
      if (settle)
        wait_core_edge(vif.cyc + LATENCY + 3);
    endtask

    // resets

    longint core_release_edge = -1;
    longint ring_release_edge = -1;

    function void core_reset_begins(longint t);
      longint e;
      longint key_cycle;
      longint other_cycle;
      e = core_edge_before(t);
      key_closed_from = e + 1;
      if (vif.cyc >= result_check_from) begin
        while (m.result_available(e + 4)) begin
          expected_t early;
          void'(alt.result_available(e + 4));
          early.main = m.pop_result(key_cycle);
          early.other = alt.pop_result(other_cycle);
          early.key_cycle = key_cycle;
          early.optional = (key_cycle + LATENCY == e + 4);
          early_results.push_back(early);
        end
      end
      m.core_reset();
      alt.core_reset();
      for (int s = 0; s < SLICES; s++)
        enable_now[s] = '0;
      core_in_reset = 1'b1;
      core_refusal_first = ring_edge_before(t) + 2;
      core_refusal_last = NEVER;
      counters_follow_model = 1'b1;
    endfunction

    function void core_reset_ends(longint t);
      longint r;
      r = core_edge_before(t);
      core_release_edge = r;
      key_open_from = r + 9;
      key_closed_from = NEVER;
      core_in_reset = 1'b0;
      core_release_ps = t;
      core_refusal_last = ring_edge_before(t) + 5;
      for (int s = 0; s < SLICES; s++)
        for (int t2 = 0; t2 < TUPLES; t2++)
          drained_from[s][t2] = r + 9;
    endfunction

    function void ring_reset_begins(longint t);
      longint a;
      a = ring_edge_before(t);
      ring_quiet_from = a + 5;
      ring_quiet_until = NEVER;
      reset_ring_engine();
    endfunction

    function void ring_reset_ends(longint t);
      longint r;
      r = ring_edge_before(t);
      ring_release_edge = r;
      ring_quiet_until = r + 11;
    endfunction

    // asserts the chosen resets now and releases them after length_ps (moved off clock edges),
    // by default the minimum length of the resets chosen
    task reset_pulse(input bit core, input bit ring, input longint length_ps = 0);
      longint start;
      longint stop;
      if (length_ps == 0)
        length_ps = core ? MIN_CORE_RESET_PS : MIN_RING_RESET_PS;
      start = now_ps();
      if (near_edge(start))
        fail("bench: reset asserted at a clock edge");
      if (core)
        core_reset_begins(start);
      if (ring)
        ring_reset_begins(start);
      if (core)
        drive_core_rst_n = 1'b0;
      if (ring)
        drive_ring_rst_n = 1'b0;
      ->vif.reset_change;
      stop = start + length_ps;
      while (near_edge(stop))
        stop += 5;
      note($sformatf("reset%s%s from %0d ps to %0d ps", core ? " core" : "", ring ? " ring" : "", start, stop));
      #((stop - start) / 1000.0);
      if (core) begin
        drive_core_rst_n = 1'b1;
        core_reset_ends(stop);
      end
      if (ring) begin
        drive_ring_rst_n = 1'b1;
        ring_reset_ends(stop);
      end
      ->vif.reset_change;
      // counters restart from zero once the core reset has acted
      if (core) begin
        seen_hits = 0;
        seen_overflows = 0;
        result_history_cycle.delete();
        result_history_hits.delete();
        result_history_overflows.delete();
      end
    endtask

    // a few cycles after any reset, until every node takes accesses again
    task after_reset();
      wait_core_edge(key_open_from);
      wait_ring_edge(ring_quiet_until + 1);
      while (vif.rcyc <= core_refusal_last)
        @(posedge vif.ring_clk);
    endtask

    // snapshots

    task read_snapshot(output logic [47:0] hits, output logic [47:0] overflows);
      int ids [6];
      for (int i = 0; i < 3; i++) begin
        ids[i] = queue_read(0, HIT_SNAP + 16'(i));
        ids[i + 3] = queue_read(0, OVERFLOW_SNAP + 16'(i));
      end
      ring_flush();
      hits = {read_results[ids[2]], read_results[ids[1]], read_results[ids[0]]};
      overflows = {read_results[ids[5]], read_results[ids[4]], read_results[ids[3]]};
      foreach (ids[i])
        read_results.delete(ids[i]);
    endtask

    // with no lookup in flight, the snapshot equals the results seen and the model
    task check_counters();
      logic [47:0] hits;
      logic [47:0] overflows;
      longint done;
      drain();
      void'(queue_write(0, SNAPSHOT, 16'($urandom)));
      ring_flush();
      wait_idle(0, done);
      read_snapshot(hits, overflows);
      if (hits !== 48'(seen_hits) || overflows !== 48'(seen_overflows))
        fail($sformatf("counter snapshot hits %0d overflows %0d, results seen %0d and %0d", hits, overflows, seen_hits, seen_overflows));
      if (counters_follow_model && (hits !== 48'(m.hit_count()) || overflows !== 48'(m.overflow_count())))
        fail($sformatf("counter snapshot hits %0d overflows %0d, model %0d and %0d", hits, overflows, m.hit_count(), m.overflow_count()));
      snap_hits = hits;
      snap_overflows = overflows;
      snap_known = 1'b1;
      note($sformatf("counters: %0d hits, %0d overflows", hits, overflows));
    endtask

    // ring registers

    function bit expected_register(int node, logic [15:0] address, output logic [15:0] value);
      value = 16'h0;
      if (address == STATUS)
        return 1'b1;
      if (node == 0) begin
        if (address >= ACTION_STAGE && address < ACTION_STAGE + 3) begin
          value = stage_value[0][address - ACTION_STAGE];
          return stage_known[0][address - ACTION_STAGE];
        end
        if (address >= HIT_SNAP && address < HIT_SNAP + 3) begin
          value = snap_hits[16*(address - HIT_SNAP) +: 16];
          return snap_known;
        end
        if (address >= OVERFLOW_SNAP && address < OVERFLOW_SNAP + 3) begin
          value = snap_overflows[16*(address - OVERFLOW_SNAP) +: 16];
          return snap_known;
        end
        return address != ACTION_WRITE && address != SNAPSHOT;
      end
      if (address == ENABLE) begin
        value = enable_value[node];
        return enable_known[node];
      end
      if (address >= STAGE && address < STAGE + 8) begin
        value = stage_value[node][address - STAGE];
        return stage_known[node][address - STAGE];
      end
      if (address >= MASK && address < MASK + 16'(8 * TUPLES) && address[2:0] != 3'd7) begin
        int tuple;
        int word;
        tuple = int'(address - MASK) / 8;
        word = int'(address - MASK) % 8;
        value = mask_table[node - 1][tuple][16*word +: 16];
        return mask_written[node - 1][tuple];
      end
      return address != BLOOM_WRITE && address != RULE_WRITE;
    endfunction

    // reads back every register the bench knows on every node
    task check_registers(input bit with_masks = 1'b1);
      int ids [$];
      int nodes [$];
      logic [15:0] addresses [$];
      for (int n = 0; n < NODES; n++) begin
        logic [15:0] list [$];
        logic [15:0] value;
        list.push_back(STATUS);
        if (n == 0) begin
          for (int i = 0; i < 3; i++) begin
            list.push_back(ACTION_STAGE + 16'(i));
            list.push_back(HIT_SNAP + 16'(i));
            list.push_back(OVERFLOW_SNAP + 16'(i));
          end
        end else begin
          list.push_back(ENABLE);
          for (int i = 0; i < 8; i++)
            list.push_back(STAGE + 16'(i));
          for (int t = 0; t < TUPLES; t++)
            if (with_masks && mask_written[n - 1][t])
              for (int w = 0; w < 7; w++)
                list.push_back(MASK + 16'(8 * t + w));
        end
        foreach (list[i])
          if (expected_register(n, list[i], value)) begin
            ids.push_back(queue_read(n, list[i]));
            nodes.push_back(n);
            addresses.push_back(list[i]);
          end
      end
      ring_flush();
      foreach (ids[i]) begin
        logic [15:0] value;
        void'(expected_register(nodes[i], addresses[i], value));
        if (read_results[ids[i]] !== value)
          fail($sformatf("node %0d register %h reads %h, expected %h", nodes[i], addresses[i], read_results[ids[i]], value));
        read_results.delete(ids[i]);
      end
    endtask

    // test helpers

    // a key whose listed tuples of a slice fall in one bank, on rows free for rules
    function bit find_bank_key(int slice, logic [TUPLES-1:0] tuples, int want_bank,
                                         output logic [127:0] key, output int bank);
      for (int attempt = 0; attempt < 40000; attempt++) begin
        logic [127:0] candidate;
        int first_bank;
        int rows [$];
        bit ok;
        candidate = random_key();
        first_bank = -1;
        ok = 1'b1;
        for (int t = 0; t < TUPLES && ok; t++)
          if (tuples[t]) begin
            place_t where;
            where = place(slice, t, candidate);
            if (first_bank < 0)
              first_bank = where.bank;
            if (where.bank != first_bank || !row_free(slice, where.bank, where.row))
              ok = 1'b0;
            foreach (rows[i])
              if (rows[i] == where.row)
                ok = 1'b0;
            rows.push_back(where.row);
          end
        if (ok && (want_bank < 0 || first_bank == want_bank)) begin
          key = candidate;
          bank = first_bank;
          return 1'b1;
        end
      end
      fail("bench: no key found for a bank case");
      key = '0;
      bank = 0;
      return 1'b0;
    endfunction

    // a key that falls on a free row in each listed tuple, with extra conditions on banks
    // (0 none, 1 the first two tuples in different banks, 2 in one bank)
    function bit find_key(int slice_a, int tuple_a, int slice_b, int tuple_b, int relation, output logic [127:0] key);
      for (int attempt = 0; attempt < 40000; attempt++) begin
        logic [127:0] candidate;
        place_t a;
        place_t b;
        bit ok;
        candidate = random_key();
        a = place(slice_a, tuple_a, candidate);
        ok = row_free(slice_a, a.bank, a.row);
        if (slice_b >= 0) begin
          b = place(slice_b, tuple_b, candidate);
          ok = ok && row_free(slice_b, b.bank, b.row);
          if (slice_a == slice_b && a.bank == b.bank && a.row == b.row)
            ok = 1'b0;
          if (relation == 1 && a.bank == b.bank)
            ok = 1'b0;
          if (relation == 2 && a.bank != b.bank)
            ok = 1'b0;
        end
        if (ok) begin
          key = candidate;
          return 1'b1;
        end
      end
      fail("bench: no key found");
      key = '0;
      return 1'b0;
    endfunction

    // sets up the masks of the planned tuples
    function void plan_tuple(int slice, int tuple, logic [KEY_BITS-1:0] mask);
      planned[slice][tuple] = 1'b1;
      queue_mask(slice, tuple, mask);
    endfunction

    task enable_planned();
      if (traffic_running) begin
        for (int s = 0; s < SLICES; s++)
          if (planned[s] != enable_now[s])
            loaded_enable(s, planned[s]);
        return;
      end
      for (int s = 0; s < SLICES; s++)
        if (planned[s] != enable_now[s])
          queue_table_write(enable_op(s, planned[s]));
      ring_flush();
      wait_all_idle();
      for (int s = 0; s < SLICES; s++)
        if (planned[s] != enable_now[s])
          apply_everywhere(enable_op(s, planned[s]));
    endtask

    // a pool of keys built from a few field values, some of them with rules
    function void fill_pool(int count, int with_rules);
      new_fields();
      for (int i = 0; i < count; i++)
        pool.push_back(field_key());
      for (int i = 0; i < with_rules; i++) begin
        int rules;
        rules = 1 + int'($urandom % 3);
        for (int r = 0; r < rules; r++) begin
          int s;
          int t;
          int tries;
          tries = 0;
          do begin
            s = int'($urandom % SLICES);
            t = int'($urandom % TUPLES);
            tries++;
          end while (!planned[s][t] && tries < 100);
          if (planned[s][t])
            void'(add_rule(s, t, pool[i], int'($urandom % 2048)));
        end
      end
    endfunction

    task print_figures();
      $display("%0d results checked (%0d hits, %0d overflows), %0d against the cases built, %0d against expected flags, %0d ring refusals",
               total_results, total_hits, total_overflows, intended_checked, flags_checked, refusals);
      if (results_seen > 0) begin
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      end
    endtask

    // tests

    // low-level ring access: the next run on ring_out within limit ring cycles
    task take_run(input int limit, output ring_run_t run, output bit got);
      longint deadline;
      deadline = vif.rcyc + limit;
      got = 1'b0;
      while (ring_runs.size() == 0 && vif.rcyc < deadline)
        @(posedge vif.ring_clk);
      if (ring_runs.size() > 0) begin
        run = ring_runs.pop_front();
        got = 1'b1;
      end
    endtask

    // drops the runs that started before the given ring edge, as cut by a reset
    function void purge_runs(longint earlier);
      ring_run_t kept [$];
      foreach (ring_runs[i])
        if (ring_runs[i].when >= earlier)
          kept.push_back(ring_runs[i]);
      ring_runs = kept;
    endfunction

    function logic [15:0] stage_address(int node, int index);
      return (node == 0 ? ACTION_STAGE : STAGE) + 16'(index);
    endfunction

    function int stage_words(int node);
      return node == 0 ? 3 : 8;
    endfunction

    function logic [15:0] stage_data(int node, int index);
      logic [15:0] value;
      value = 16'($urandom);
      if (node == 0 && index == 2)
        value = {9'b0, value[6:0]};
      return value;
    endfunction

    // a low-level frame to node; checks a reply that must come and returns its refused bit
    task frame_and_reply(input bit write, input int node, input logic [15:0] address, input logic [15:0] data,
                                   output bit refused, output logic [15:0] reply_data);
      ring_run_t run;
      bit got;
      longint at;
      ring_request_t request;
      at = send_frame(header_of(write, node), address, data);
      request.write = write;
      request.node = node;
      request.address = address;
      request.data = data;
      request.id = 0;
      request.at = at;
      wait_ring_edge(at);
      take_run(ring_latency + 12, run, got);
      refused = 1'b1;
      reply_data = 16'h0;
      if (!got) begin
        fail($sformatf("no reply to %s of node %0d address %h", write ? "a write" : "a read", node, address));
        return;
      end
      if (run.when != at + ring_latency)
        fail($sformatf("reply after %0d ring cycles", run.when - at));
      check_reply(request, run, refused);
      reply_data = run.words[2];
    endtask

    // the slice node of a write that a reset may cut: old or new value, read back
    task settle_stage(input int node, input int index, input logic [15:0] earlier, input logic [15:0] later);
      logic [15:0] value;
      ring_read(node, stage_address(node, index), value);
      if (value !== earlier && value !== later)
        fail($sformatf("node %0d staging word %0d reads %h after a reset, neither the old %h nor the new %h", node, index, value, earlier, later));
      stage_value[node][index] = value;
      stage_known[node][index] = 1'b1;
    endtask

    // sustained workload

    task test_workload();
      int count;
      count = 1500;
      if ($value$plusargs("keys=%d", count))
        ;
      for (int s = 0; s < SLICES; s++) begin
        plan_tuple(s, 0, mask_pattern(0));
        plan_tuple(s, 1, mask_pattern(1 + s));
        plan_tuple(s, 2, mask_pattern(s % 2 == 0 ? 5 : 2));
      end
      ring_flush();
      fill_pool(24, 14);
      prepare_keys(pool);
      sync_tables();
      enable_planned();

      traffic_keys = pool;
      traffic_min_gap = 2;
      traffic_max_gap = 2;
      traffic_free_slots = 1'b0;
      accepted_keys = 0;
      first_accepted = -1;
      start_traffic();
      while (traffic_sent < count)
        @(posedge vif.core_clk);
      stop_traffic();
      drain();
      $display("FIGURE cycles_per_lookup %0.3f", real'(last_accepted - first_accepted) / real'(accepted_keys - 1));
      check_counters();
    endtask

    // spacing, priority and ties

    task test_spacing();
      logic [127:0] spill_a;
      logic [127:0] spill_b;
      logic [127:0] own_match;
      logic [127:0] own_clash;
      logic [127:0] key;
      int bank_a;
      int bank_b;
      int bank_c;
      int first;
      int second;
      place_t where;

      for (int t = 0; t < 4; t++)
        plan_tuple(0, t, mask_pattern(t == 3 ? 1 : 0));
      plan_tuple(1, 0, mask_pattern(0));
      plan_tuple(1, 1, mask_pattern(3));
      plan_tuple(2, 0, mask_pattern(0));
      plan_tuple(2, 1, mask_pattern(4));
      plan_tuple(3, 0, mask_pattern(1));
      ring_flush();

      // older lookups that spill their best match (tuples 0 to 2, or 1 to 3, in one bank)
      void'(find_bank_key(0, 8'b0000_0111, -1, spill_a, bank_a));
      void'(add_rule(0, 0, spill_a, 100));
      add_candidate(0, 1, spill_a);
      intended[spill_a[KEY_BITS-1:0]] = 12'(add_rule(0, 2, spill_a, 900));
      do
        void'(find_bank_key(0, 8'b0000_1110, -1, spill_b, bank_b));
      while (bank_b == bank_a);
      void'(add_rule(0, 1, spill_b, 50));
      add_candidate(0, 2, spill_b);
      intended[spill_b[KEY_BITS-1:0]] = 12'(add_rule(0, 3, spill_b, 400));

      // newer lookups: own slots elsewhere, or both own slots in the spill bank
      do begin
        void'(find_key(0, 3, 1, 0, 0, own_match));
        where = place(0, 3, own_match);
      end while (where.bank == bank_a || where.bank == bank_b);
      intended[own_match[KEY_BITS-1:0]] = 12'(add_rule(0, 3, own_match, 300));
      void'(add_rule(1, 0, own_match, 250));
      void'(find_bank_key(0, 8'b0000_0011, bank_a, own_clash, bank_c));
      add_candidate(0, 0, own_clash);
      intended[own_clash[KEY_BITS-1:0]] = 12'(add_rule(0, 1, own_clash, 700));
      pool.push_back(spill_a);
      pool.push_back(spill_b);
      pool.push_back(own_match);
      pool.push_back(own_clash);

      // within a slice: priority, then the lower bank, then the lower row
      void'(find_key(1, 0, 1, 1, 0, key));
      void'(add_rule(1, 0, key, 300));
      intended[key[KEY_BITS-1:0]] = 12'(add_rule(1, 1, key, 700));
      pool.push_back(key);
      void'(find_key(1, 0, 1, 1, 1, key));
      first = add_rule(1, 0, key, 500);
      second = add_rule(1, 1, key, 500);
      intended[key[KEY_BITS-1:0]] = 12'(first < second ? first : second);
      pool.push_back(key);
      void'(find_key(1, 0, 1, 1, 2, key));
      first = add_rule(1, 0, key, 500);
      second = add_rule(1, 1, key, 500);
      intended[key[KEY_BITS-1:0]] = 12'(first < second ? first : second);
      pool.push_back(key);

      // across slices: priority, then the lower slice
      void'(find_key(1, 0, 2, 0, 0, key));
      intended[key[KEY_BITS-1:0]] = 12'(add_rule(1, 0, key, 600));
      void'(add_rule(2, 0, key, 600));
      pool.push_back(key);
      void'(find_key(0, 3, 3, 0, 0, key));
      intended[key[KEY_BITS-1:0]] = 12'(add_rule(0, 3, key, 1000));
      void'(add_rule(3, 0, key, 1000));
      pool.push_back(key);
      void'(find_key(0, 3, 3, 0, 0, key));
      void'(add_rule(0, 3, key, 200));
      intended[key[KEY_BITS-1:0]] = 12'(add_rule(3, 0, key, 1500));
      pool.push_back(key);
      void'(find_key(2, 1, 1, 1, 0, key));
      intended[key[KEY_BITS-1:0]] = 12'(add_rule(2, 1, key, 2047));
      void'(add_rule(1, 1, key, 2046));
      pool.push_back(key);
      void'(find_key(3, 0, -1, 0, 0, key));
      intended[key[KEY_BITS-1:0]] = 12'(add_rule(3, 0, key, 0));
      pool.push_back(key);

      new_fields();
      for (int i = 0; i < 8; i++)
        pool.push_back(field_key());
      prepare_keys(pool);
      sync_tables();
      enable_planned();

      // both lookups match while the older one spills, at spacings 2 and 3
      for (int gap = 2; gap <= 3; gap++) begin
        send_key(with_tag(spill_a), 6);
        expect_flag[last_key_edge] = 1;
        send_key(with_tag(own_match), gap);
        expect_flag[last_key_edge] = 1;
        send_key(with_tag(spill_b), 6);
        expect_flag[last_key_edge] = 1;
        send_key(with_tag(own_match), gap);
        expect_flag[last_key_edge] = 1;
        send_key(with_tag(spill_a), 6);
        expect_flag[last_key_edge] = 1;
        send_key(with_tag(spill_b), gap);
        expect_flag[last_key_edge] = 1;
        send_key(with_tag(spill_b), 6);
        expect_flag[last_key_edge] = 1;
        send_key(with_tag(spill_a), gap);
        expect_flag[last_key_edge] = 1;
        send_key(with_tag(spill_a), 6);
        send_key(with_tag(spill_a), gap);
        send_key(with_tag(own_match), 6);
        send_key(with_tag(spill_a), gap);
        expect_flag[last_key_edge] = 1;
      end

      // own reads of the newer lookup in the spill bank: gap 2 leaves the spill no cycle
      for (int gap = 2; gap <= 4; gap++) begin
        send_key(with_tag(spill_a), 8);
        if (gap == 2)
          expect_flag[last_key_edge] = 2;
        else
          expect_flag[last_key_edge] = 1;
        send_key(with_tag(own_clash), gap);
        expect_flag[last_key_edge] = 1;
      end
      drain();

      traffic_keys = pool;
      traffic_min_gap = 2;
      traffic_max_gap = 5;
      start_traffic();
      while (traffic_sent < 800)
        @(posedge vif.core_clk);
      stop_traffic();
      drain();
      if (intended_checked < 20)
        fail($sformatf("only %0d results checked against the cases built", intended_checked));
      check_counters();
      row_ties(0);
      check_counters();
    endtask

    // Equal priorities in one bank, on two rows that differ in one bit, so the lower row
    // must win. The last four tuples are taken in tuple order. The lower row is slot 1 against
    // slot 0, the s7 spill read against the own best, and the s8 spill read against the
    // own best and against the s7 spill read. Layout codes: 1 the lower row, 2 the higher
    // row, 3 a candidate that reads the empty row of the bank. Each tuple has one Bloom
    // row of ones and one of zeros, so the load is mostly the rules.
    task row_ties(input int slice);
      logic [127:0] keys [$];
      int checked;
      int layout [4][4];
      bit used [BANKS][BANK_ROWS];
      int empty_row [BANKS];
      int first;
      int hot_row [TUPLES];
      int cold_row [TUPLES];
      layout = '{'{2, 1, 0, 0}, '{2, 3, 1, 0}, '{2, 3, 3, 1}, '{3, 3, 2, 1}};

      first = TUPLES - 4;
      for (int s = 0; s < SLICES; s++)
        planned[s] = '0;
      enable_planned();
      core_cycles(25);
      for (int t = first; t < TUPLES; t++) begin
        plan_tuple(slice, t, mask_pattern(0));
        hot_row[t] = int'($urandom % BLOOM_ROWS);
        cold_row[t] = (hot_row[t] + 1 + int'($urandom % (BLOOM_ROWS - 1))) % BLOOM_ROWS;
        bloom_table[slice][t][hot_row[t]] = '1;
        bloom_table[slice][t][cold_row[t]] = '0;
        bloom_known[slice][t][hot_row[t]] = 1'b1;
        bloom_known[slice][t][cold_row[t]] = 1'b1;
        bloom_dirty[slice][t][hot_row[t]] = 1'b1;
        bloom_dirty[slice][t][cold_row[t]] = 1'b1;
      end
      ring_flush();
      foreach (used[b, r])
        used[b][r] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        do
          empty_row[b] = int'($urandom % BANK_ROWS);
        while (!row_free(slice, b, empty_row[b]));
        used[b][empty_row[b]] = 1'b1;
        rule_table[slice][b][empty_row[b]] = 128'b0;
        rule_known[slice][b][empty_row[b]] = 1'b1;
        rule_dirty[slice][b][empty_row[b]] = 1'b1;
      end

      for (int b = 0; b < BANKS; b++)
        for (int j = 0; j < 8; j++)
          for (int shape = 0; shape < 4; shape++) begin
            bit found;
            found = 1'b0;
            for (int attempt = 0; attempt < 50 && !found; attempt++) begin
              logic [127:0] key;
              int rows [4];
              int low;
              int high;
              int rule_priority;
              bit ok;
              low = int'($urandom % BANK_ROWS) & ~(1 << j);
              high = low | (1 << j);
              if (used[b][low] || used[b][high] || !row_free(slice, b, low) || !row_free(slice, b, high))
                continue;
              for (int i = 0; i < 4; i++) begin
                case (layout[shape][i])
                  1: rows[i] = low;
                  2: rows[i] = high;
                  3: rows[i] = empty_row[b];
                  default: rows[i] = -1;
                endcase
                want_field(slice, first + i, BLOOM_ROW_LSB, 7, rows[i] < 0 ? cold_row[first + i] : hot_row[first + i]);
                if (rows[i] >= 0) begin
                  want_field(slice, first + i, BANK_LSB, 2, b);
                  want_field(slice, first + i, BANK_ROW_LSB, 8, rows[i]);
                end
              end
              if (!solve_key(key, random_key()))
                continue;
              ok = 1'b1;
              for (int i = 0; i < 4; i++) begin
                place_t where;
                where = place(slice, first + i, key);
                if (where.bloom_row != (rows[i] < 0 ? cold_row[first + i] : hot_row[first + i]))
                  ok = 1'b0;
                if (rows[i] >= 0 && (where.bank != b || where.row != rows[i]))
                  ok = 1'b0;
              end
              if (!ok)
                continue;
              rule_priority = int'($urandom % 2048);
              for (int i = 0; i < 4; i++)
                if (layout[shape][i] == 1 || layout[shape][i] == 2)
                  void'(add_rule(slice, first + i, key, rule_priority));
              used[b][low] = 1'b1;
              used[b][high] = 1'b1;
              intended[key[KEY_BITS-1:0]] = index_of(slice, b, low);
              keys.push_back(key);
              found = 1'b1;
            end
            if (!found)
              fail($sformatf("bench: no key for a row tie in slice %0d bank %0d bit %0d", slice, b, j));
          end

      sync_tables();
      enable_planned();
      checked = intended_checked;
      foreach (keys[k])
        send_alone(keys[k], 1);
      drain();
      if (intended_checked - checked != keys.size())
        fail($sformatf("%0d of %0d row ties checked against the cases built", intended_checked - checked, keys.size()));
    endtask

    // spill queue and overflow

    // builds a lookup with candidates in the given tuples; rules with priorities where nonzero
    function logic [127:0] bank_case(int slice, logic [TUPLES-1:0] tuples, int want_bank, int priorities [TUPLES], output int bank);
      logic [127:0] key;
      void'(find_bank_key(slice, tuples, want_bank, key, bank));
      for (int t = 0; t < TUPLES; t++)
        if (tuples[t]) begin
          if (priorities[t] > 0)
            void'(add_rule(slice, t, key, priorities[t]));
          else
            add_candidate(slice, t, key);
        end
      return key;
    endfunction

    task test_overflow();
      logic [127:0] three;
      logic [127:0] four;
      logic [127:0] five;
      logic [127:0] six;
      logic [127:0] six_late;
      logic [127:0] queue_fill;
      logic [127:0] elsewhere;
      logic [127:0] west_five;
      logic [127:0] west_six;
      logic [127:0] west_elsewhere;
      int bank;
      int bank_five;
      int bank_west;
      int priorities [TUPLES];
      logic [127:0] firsts [$];

      for (int t = 0; t < TUPLES; t++)
        plan_tuple(1, t, mask_pattern(t % 2 == 0 ? 0 : 1));
      for (int t = 0; t < 6; t++)
        plan_tuple(2, t, mask_pattern(0));
      ring_flush();

      // east slice: three to six candidates in one bank, candidates in tuple order
      priorities = '{10, 0, 20, 0, 0, 0, 0, 0};
      three = bank_case(1, 8'b0000_0111, -1, priorities, bank);
      intended[three[KEY_BITS-1:0]] = index_of(1, bank, place(1, 2, three).row);
      priorities = '{0, 30, 0, 60, 0, 0, 0, 0};
      four = bank_case(1, 8'b0000_1111, -1, priorities, bank);
      intended[four[KEY_BITS-1:0]] = index_of(1, bank, place(1, 3, four).row);
      priorities = '{0, 30, 0, 0, 2000, 0, 0, 0};
      five = bank_case(1, 8'b0001_1111, -1, priorities, bank_five);
      priorities = '{0, 0, 40, 0, 2000, 1900, 0, 0};
      six = bank_case(1, 8'b0011_1111, bank_five, priorities, bank);
      priorities = '{0, 0, 0, 0, 0, 70, 80, 2040};
      six_late = bank_case(1, 8'b1110_1110, -1, priorities, bank);
      priorities = '{0, 0, 0, 0, 0, 300, 0, 310};
      elsewhere = bank_case(1, 8'b1010_0001, (bank_five + 1) % BANKS, priorities, bank);
      intended[elsewhere[KEY_BITS-1:0]] = index_of(1, bank, place(1, 7, elsewhere).row);

      // four candidates in each of two banks fill the spill queue
      for (int attempt = 0; attempt < 100000; attempt++) begin
        int count [BANKS];
        int used [$];
        bit ok;
        queue_fill = random_key();
        ok = 1'b1;
        foreach (count[b])
          count[b] = 0;
        for (int t = 0; t < TUPLES; t++) begin
          place_t where;
          where = place(1, t, queue_fill);
          count[where.bank]++;
          if (!row_free(1, where.bank, where.row))
            ok = 1'b0;
          foreach (used[i])
            if (used[i] == where.bank * BANK_ROWS + where.row)
              ok = 1'b0;
          used.push_back(where.bank * BANK_ROWS + where.row);
        end
        foreach (count[b])
          if (count[b] != 0 && count[b] != 4)
            ok = 1'b0;
        if (ok)
          break;
        if (attempt == 99999)
          fail("bench: no key fills the spill queue");
      end
      for (int t = 0; t < TUPLES; t++)
        if (t == 3 || t == 6)
          void'(add_rule(1, t, queue_fill, 500 + t));
        else
          add_candidate(1, t, queue_fill);

      // west slice: five and six candidates, then a spill elsewhere
      priorities = '{0, 33, 0, 0, 1000, 0, 0, 0};
      west_five = bank_case(2, 8'b0001_1111, -1, priorities, bank_west);
      priorities = '{0, 0, 44, 0, 1000, 999, 0, 0};
      west_six = bank_case(2, 8'b0011_1111, bank_west, priorities, bank);
      priorities = '{0, 0, 0, 0, 0, 0, 0, 0};
      priorities[1] = 5;
      priorities[3] = 6;
      priorities[5] = 7;
      west_elsewhere = bank_case(2, 8'b0010_1010, (bank_west + 2) % BANKS, priorities, bank);
      intended[west_elsewhere[KEY_BITS-1:0]] = index_of(2, bank, place(2, 5, west_elsewhere).row);

      pool.push_back(three);
      pool.push_back(four);
      pool.push_back(five);
      pool.push_back(six);
      pool.push_back(six_late);
      pool.push_back(queue_fill);
      pool.push_back(elsewhere);
      pool.push_back(west_five);
      pool.push_back(west_six);
      pool.push_back(west_elsewhere);
      new_fields();
      for (int i = 0; i < 6; i++)
        pool.push_back(field_key());
      prepare_keys(pool);
      sync_tables();
      enable_planned();

      // five and six candidates in one bank, then a lookup that spills in another bank
      firsts.push_back(five);
      firsts.push_back(six);
      firsts.push_back(six_late);
      foreach (firsts[f])
        for (int gap = 2; gap <= 4; gap++) begin
          send_key(with_tag(firsts[f]), 12);
          expect_flag[last_key_edge] = 2;
          send_key(with_tag(elsewhere), gap);
          expect_flag[last_key_edge] = 1;
        end
      for (int gap = 2; gap <= 4; gap++) begin
        send_key(with_tag(west_five), 12);
        expect_flag[last_key_edge] = 2;
        send_key(with_tag(west_elsewhere), gap);
        expect_flag[last_key_edge] = 1;
        send_key(with_tag(west_six), 12);
        expect_flag[last_key_edge] = 2;
        send_key(with_tag(west_elsewhere), gap);
        expect_flag[last_key_edge] = 1;
      end

      // a full queue: the next lookup's spill overflows; later ones find room again
      for (int gap = 2; gap <= 6; gap++) begin
        send_key(with_tag(queue_fill), 12);
        send_key(with_tag(elsewhere), gap);
      end

      // three and four candidates back to back
      for (int gap = 2; gap <= 3; gap++) begin
        send_key(with_tag(four), 12);
        send_key(with_tag(four), gap);
        send_key(with_tag(four), gap);
        send_key(with_tag(three), gap);
        send_key(with_tag(four), gap);
      end
      drain();

      traffic_keys = pool;
      traffic_min_gap = 2;
      traffic_max_gap = 4;
      start_traffic();
      while (traffic_sent < 500)
        @(posedge vif.core_clk);
      stop_traffic();
      drain();
      if (flags_checked < 30)
        fail($sformatf("only %0d lookups checked against the overflow cases built", flags_checked));
      check_counters();
    endtask

    // table writes under full load

    // one table write while keys run; returns the cycles from the write reaching its node
    // to the first lookup that read the new entry
    task loaded_write(input table_op_t op, input int node, input int read_offset, output int completion);
      longint exec;
      longint done;
      window_open(WINDOW_SWITCH);
      window_write(op);
      if (op.kind == 0) begin
        m.declare_rule_write(op.slice, op.first, vif.cyc, vif.cyc + 100000);
        alt.declare_rule_write(op.slice, op.first, vif.cyc, vif.cyc + 100000);
      end
      queue_table_write(op);
      ring_flush();
      exec = posted_exec_core[node];
      wait_idle(node, done);
      if (op.kind == 0) begin
        m.close_rule_write(op.slice, op.first, done);
        alt.close_rule_write(op.slice, op.first, done);
      end
      window_end = done;
      window_close();
      if (window_first_new < 0) begin
        fail($sformatf("no lookup saw the write to node %0d", node));
        completion = 0;
      end else begin
        completion = int'(window_first_new + read_offset - exec);
        note($sformatf("write to node %0d: first new lookup %0d, posted %0d, busy until %0d", node, window_first_new, exec, done));
      end
      if (completion > WRITE_LIMIT)
        fail($sformatf("a posted write to node %0d took %0d cycles under full load", node, completion));
      if (done - exec > WRITE_LIMIT + 20 * 6)
        fail($sformatf("node %0d stayed busy for %0d cycles after a posted write", node, done - exec));
    endtask

    task test_table_load();
      logic [127:0] keys [5];
      logic [127:0] spiller;
      int bank;
      int slowest;
      int completion;
      logic [63:0] bloom_without;
      logic [63:0] bloom_with;
      int bloom_row;
      place_t where;
      place_t target;
      table_op_t op;

      for (int t = 0; t < 4; t++)
        plan_tuple(0, t, mask_pattern(0));
      plan_tuple(1, 0, mask_pattern(0));
      plan_tuple(2, 0, mask_pattern(0));
      plan_tuple(2, 1, mask_pattern(1));
      plan_tuple(3, 0, mask_pattern(0));
      ring_flush();

      // every key reads bank 1 of slice 0 in both own slots
      for (int i = 0; i < 5; i++) begin
        void'(find_bank_key(0, 8'b0000_0011, 1, keys[i], bank));
        void'(add_rule(0, 0, keys[i], 100 + i));
        add_candidate(0, 1, keys[i]);
        pool.push_back(keys[i]);
      end
      // the lookup before each free slot spills twice into bank 1
      void'(find_bank_key(0, 8'b0000_1111, 1, spiller, bank));
      for (int t = 0; t < 4; t++)
        add_candidate(0, t, spiller);
      pool.push_back(spiller);

      void'(add_rule(3, 0, keys[1], 1500));
      add_candidate(1, 0, keys[3]);
      void'(add_rule(2, 1, keys[4], 20));
      where = place(2, 0, keys[2]);
      bloom_row = where.bloom_row;
      bloom_without = bloom_known[2][0][bloom_row] ? bloom_table[2][0][bloom_row] : 64'b0;
      void'(add_rule(2, 0, keys[2], 800));
      bloom_with = bloom_table[2][0][bloom_row];
      bloom_table[2][0][bloom_row] = bloom_without;
      prepare_keys(pool);
      sync_tables();
      set_enables(0, 8'b0000_1111);
      set_enables(1, 8'b0000_0001);
      set_enables(2, 8'b0000_0011);

      traffic_keys.delete();
      foreach (keys[i])
        traffic_keys.push_back(keys[i]);
      traffic_free_slots = 1'b1;
      traffic_before_free = spiller;
      traffic_use_before_free = 1'b1;
      start_traffic();
      core_cycles(300);
      slowest = 0;

      // rule write in bank 1 while own reads fill it and spills take the free slots
      target = place(0, 1, keys[0]);
      op = rule_op(0, 1, target.row, rule_word(1, 500, target.masked));
      if (!action_known[index_of(0, 1, target.row)]) begin
        action_table[index_of(0, 1, target.row)] = random_action();
        action_known[index_of(0, 1, target.row)] = 1'b1;
        action_dirty[index_of(0, 1, target.row)] = 1'b1;
      end
      for (int round = 0; round < 2; round++) begin
        // the action of the new rule first, with no lookup able to read it yet
        if (action_dirty[index_of(0, 1, target.row)]) begin
          table_op_t action_first;
          action_first = action_op(index_of(0, 1, target.row), action_table[index_of(0, 1, target.row)]);
          queue_table_write(action_first);
          ring_flush();
          wait_all_idle();
          model_op(m, action_first, 1'b1);
          model_op(alt, action_first, 1'b1);
          action_dirty[index_of(0, 1, target.row)] = 1'b0;
        end
        loaded_write(op, 1, 8, completion);
        if (completion > slowest)
          slowest = completion;
        if (window_displaced != 1)
          fail($sformatf("the rule write displaced %0d spill reads, one expected", window_displaced));
        // then the rule is taken out again
        core_cycles(200 + int'($urandom % 128));
        op = rule_op(0, 1, target.row, 128'b0);
      end

      // Bloom write while both tuples of the SRAM read in every cycle
      loaded_write(bloom_op(2, 0, bloom_row, bloom_with), 3, 3, completion);
      if (completion > slowest)
        slowest = completion;
      core_cycles(150);

      // action write while hits read the action table
      where = place(0, 0, keys[0]);
      loaded_write(action_op(index_of(0, where.bank, where.row), random_action()), 0, 15, completion);
      if (completion > slowest)
        slowest = completion;
      core_cycles(150);

      // a tuple turned on under load
      loaded_write(enable_op(3, 8'b0000_0001), 4, 3, completion);
      if (completion > slowest)
        slowest = completion;
      core_cycles(150);

      // rule write in an east slice
      target = place(1, 0, keys[3]);
      void'(add_rule(1, 0, keys[3], 1200));
      rule_dirty[1][target.bank][target.row] = 1'b0;
      rule_table[1][target.bank][target.row] = 128'b0;
      if (action_dirty[index_of(1, target.bank, target.row)]) begin
        table_op_t action_first;
        action_first = action_op(index_of(1, target.bank, target.row), action_table[index_of(1, target.bank, target.row)]);
        queue_table_write(action_first);
        ring_flush();
        wait_all_idle();
        model_op(m, action_first, 1'b1);
        model_op(alt, action_first, 1'b1);
        action_dirty[index_of(1, target.bank, target.row)] = 1'b0;
      end
      loaded_write(rule_op(1, target.bank, target.row, rule_word(0, 1200, target.masked)), 2, 9, completion);
      if (completion > slowest)
        slowest = completion;

      stop_traffic();
      drain();
      $display("FIGURE write_completion_cycles %0d", slowest);
      check_counters();
    endtask

    // ring accesses to every node

    task test_ring();
      logic [15:0] unknown_top [$];
      logic [15:0] unknown_slice [$];
      int hops [$];
      int ids [$];
      bit refused;
      logic [15:0] value;
      ring_run_t run;
      bit got;

      // every register of every node
      check_counters();
      for (int n = 0; n < NODES; n++)
        for (int i = 0; i < stage_words(n); i++)
          stage_word(n, i, stage_data(n, i));
      for (int s = 0; s < SLICES; s++)
        for (int t = 0; t < TUPLES; t++)
          queue_mask(s, t, {$urandom, $urandom, $urandom, 16'($urandom)});
      for (int s = 0; s < SLICES; s++)
        queue_table_write(enable_op(s, 8'b0));
      ring_flush();
      wait_all_idle();
      check_registers();

      // unknown addresses read zero; writes there and to read-only registers change nothing
      unknown_top.push_back(16'h0001);
      unknown_top.push_back(16'h0013);
      unknown_top.push_back(16'h0031);
      unknown_top.push_back(16'h0047);
      unknown_top.push_back(16'h0100);
      unknown_top.push_back(16'h1234);
      unknown_top.push_back(16'hFFFF);
      unknown_slice.push_back(16'h0002);
      unknown_slice.push_back(16'h0018);
      unknown_slice.push_back(16'h0022);
      unknown_slice.push_back(16'h0030);
      unknown_slice.push_back(16'h0040);
      unknown_slice.push_back(16'h0107);
      unknown_slice.push_back(16'h0140);
      unknown_slice.push_back(16'h8000);
      for (int n = 0; n < NODES; n++) begin
        logic [15:0] list [$];
        if (n == 0)
          list = unknown_top;
        else
          list = unknown_slice;
        foreach (list[i])
          void'(queue_write(n, list[i], 16'($urandom)));
        void'(queue_write(n, STATUS, 16'hFFFF));
        if (n == 0) begin
          void'(queue_write(0, HIT_SNAP, 16'($urandom)));
          void'(queue_write(0, OVERFLOW_SNAP + 16'd2, 16'($urandom)));
        end
      end
      ring_flush();
      for (int n = 0; n < NODES; n++) begin
        logic [15:0] list [$];
        if (n == 0)
          list = unknown_top;
        else
          list = unknown_slice;
        foreach (list[i])
          ids.push_back(queue_read(n, list[i]));
      end
      ring_flush();
      foreach (ids[i])
        if (read_results[ids[i]] !== 16'h0)
          fail($sformatf("an unknown address reads %h", read_results[ids[i]]));
      ids.delete();
      check_registers();

      // frames for later classifiers keep their hop count less five
      hops.push_back(5);
      hops.push_back(6);
      hops.push_back(7);
      hops.push_back(9);
      hops.push_back(100);
      hops.push_back(200);
      hops.push_back(255);
      foreach (hops[i]) begin
        int hop;
        logic [15:0] data;
        hop = hops[i];
        data = 16'($urandom);
        for (int write = 0; write < 2; write++) begin
          void'(send_frame({write[0], 7'b0, 8'(hop)}, STAGE, data));
          take_run(30, run, got);
          if (!got || run.length != 3 || run.words[0] !== {write[0], 7'b0, 8'(hop - NODES)} || run.words[1] !== STAGE || run.words[2] !== data)
            fail($sformatf("a frame with hop count %0d came back as %h %h %h", hop, run.words[0], run.words[1], run.words[2]));
        end
      end

      // frames already done or refused pass every node unchanged
      for (int n = 0; n < NODES; n++)
        for (int flags = 1; flags < 4; flags++)
          for (int write = 0; write < 2; write++) begin
            logic [15:0] header;
            logic [15:0] data;
            header = {write[0], flags[1:0], 5'b0, 8'(n)};
            data = 16'($urandom);
            void'(send_frame(header, stage_address(n, 0), data));
            take_run(30, run, got);
            if (!got || run.length != 3 || run.words[0] !== header || run.words[2] !== data)
              fail($sformatf("a frame with header %h came back as %h %h %h", header, run.words[0], run.words[1], run.words[2]));
          end
      check_registers();

      // runs that are not three words long pass but are never executed
      for (int length = 1; length <= 5; length++) begin
        if (length == 3)
          continue;
        for (int n = 0; n < NODES; n++) begin
          longint at;
          at = (tx_tail > vif.rcyc + 2) ? tx_tail : vif.rcyc + 2;
          send_word(1'b1, header_of(1'b1, n), at);
          for (int w = 1; w < length; w++)
            send_word(1'b1, w == 1 ? stage_address(n, 1) : 16'($urandom), at + w);
          send_word(1'b0, 16'h0, at + length);
          take_run(30, run, got);
          if (!got || run.length != length)
            fail($sformatf("a run of %0d words to node %0d came back as %0d words", length, n, got ? run.length : 0));
        end
      end
      check_registers();

      // accesses to a busy node are refused, and no other node takes them
      for (int round = 0; round < 2; round++)
        for (int n = 0; n < NODES; n++) begin
          logic [15:0] written [4];
          longint at;
          int neighbour;
          neighbour = (n + 1) % NODES;
          if (n == 0)
            at = send_frame(header_of(1'b1, 0), round == 0 ? SNAPSHOT : ACTION_WRITE, 16'h0FFF);
          else
            at = send_frame(header_of(1'b1, n), ENABLE, 16'h0);
          if (n == 0 && round == 1) begin
            action_table[12'hFFF] = {stage_value[0][2][6:0], stage_value[0][1], stage_value[0][0]};
            action_known[12'hFFF] = 1'b1;
            m.set_action(12'hFFF, action_table[12'hFFF]);
            alt.set_action(12'hFFF, action_table[12'hFFF]);
          end
          foreach (written[i])
            written[i] = stage_data(n, 0);
          void'(send_frame(header_of(1'b1, n), stage_address(n, 0), written[0]));
          void'(send_frame(header_of(1'b0, n), STATUS, 16'h1234));
          void'(send_frame(header_of(1'b1, neighbour), stage_address(neighbour, 1), written[1]));
          void'(send_frame(header_of(1'b1, n), stage_address(n, 1), written[2]));
          for (int f = 0; f < 5; f++) begin
            take_run(40, run, got);
            if (!got) begin
              fail("a frame to a busy node did not come back");
              break;
            end
            if (run.words[0][14] !== 1'b1)
              fail($sformatf("a frame to node %0d came back not done: %h", f == 3 ? neighbour : n, run.words[0]));
            case (f)
              0: if (run.words[0][13] !== 1'b0)
                   fail($sformatf("a posted write to node %0d was refused", n));
              1: if (run.words[0][13] !== 1'b1)
                   fail($sformatf("node %0d took a write right after a posted write (header %h)", n, run.words[0]));
              2: ;
              3: begin
                if (run.words[0][13] !== 1'b0)
                  fail($sformatf("node %0d refused a write while node %0d was busy", neighbour, n));
                stage_value[neighbour][1] = written[1];
              end
              4: if (run.words[0][13] === 1'b0)
                   stage_value[n][1] = written[2];
            endcase
          end
          wait_idle(n, at);
          check_registers(1'b0);
        end

      // the tables still work: one tuple per slice with a rule
      for (int s = 0; s < SLICES; s++) begin
        queue_mask(s, 0, mask_pattern(s));
        planned[s] = 8'b1;
      end
      ring_flush();
      fill_pool(12, 8);
      prepare_keys(pool);
      sync_tables();
      enable_planned();
      traffic_keys = pool;
      traffic_min_gap = 2;
      traffic_max_gap = 3;
      start_traffic();
      while (traffic_sent < 200)
        @(posedge vif.core_clk);
      stop_traffic();
      drain();
      check_counters();
      check_registers();
    endtask

    // tuple disable, mask change, enable

    // table writes while keys run: the Bloom rows of a disabled tuple and rule rows no lookup matches
    task loaded_sync();
      int banks [SLICES][BANKS];
      longint done;
      for (int s = 0; s < SLICES; s++)
        for (int b = 0; b < BANKS; b++)
          banks[s][b] = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int t = 0; t < TUPLES; t++)
          for (int r = 0; r < BLOOM_ROWS; r++)
            if (bloom_dirty[s][t][r]) begin
              table_op_t op;
              if (enable_now[s][t])
                fail("bench: Bloom row of an enabled tuple written without a window");
              op = bloom_op(s, t, r, bloom_table[s][t][r]);
              queue_table_write(op);
              model_op(m, op, 1'b1);
              model_op(alt, op, 1'b1);
              bloom_dirty[s][t][r] = 1'b0;
            end
        for (int b = 0; b < BANKS; b++)
          for (int r = 0; r < BANK_ROWS; r++)
            if (rule_dirty[s][b][r]) begin
              table_op_t op;
              op = rule_op(s, b, r, rule_table[s][b][r]);
              if (banks[s][b] == 0) begin
                m.declare_rule_write(s, b, vif.cyc, vif.cyc + 100000);
                alt.declare_rule_write(s, b, vif.cyc, vif.cyc + 100000);
              end
              banks[s][b] = 1;
              queue_table_write(op);
              model_op(m, op, 1'b1);
              model_op(alt, op, 1'b1);
              rule_dirty[s][b][r] = 1'b0;
            end
      end
      for (int i = 0; i < ACTION_ENTRIES; i++)
        if (action_dirty[i]) begin
          table_op_t op;
          op = action_op(i, action_table[i]);
          queue_table_write(op);
          model_op(m, op, 1'b1);
          model_op(alt, op, 1'b1);
          action_dirty[i] = 1'b0;
        end
      ring_flush();
      wait_all_idle();
      done = vif.cyc;
      for (int s = 0; s < SLICES; s++)
        for (int b = 0; b < BANKS; b++)
          if (banks[s][b] != 0) begin
            m.close_rule_write(s, b, done);
            alt.close_rule_write(s, b, done);
          end
    endtask

    task loaded_enable(input int slice, input logic [TUPLES-1:0] enables);
      longint done;
      window_open(WINDOW_SWITCH);
      window_write(enable_op(slice, enables));
      queue_table_write(enable_op(slice, enables));
      ring_flush();
      wait_idle(slice + 1, done);
      window_end = done;
      window_close();
      for (int t = 0; t < TUPLES; t++)
        if (!enables[t])
          drained_from[slice][t] = done;
    endtask

    task test_tuple_mask();
      for (int s = 0; s < SLICES; s++) begin
        plan_tuple(s, 0, mask_pattern(0));
        plan_tuple(s, 1, mask_pattern(1 + s));
        plan_tuple(s, 2, mask_pattern(6));
      end
      ring_flush();
      fill_pool(20, 12);
      prepare_keys(pool);
      sync_tables();
      enable_planned();
      traffic_keys = pool;
      traffic_min_gap = 2;
      traffic_max_gap = 3;
      start_traffic();

      for (int round = 0; round < 6; round++) begin
        int s;
        int t;
        logic [KEY_BITS-1:0] mask;
        s = round % SLICES;
        t = int'($urandom % 3);
        core_cycles(60);
        loaded_enable(s, enable_now[s] & ~(TUPLES'(1) << t));
        core_cycles(20 + int'($urandom % 20));
        mask = mask_pattern(round == 5 ? 7 : int'($urandom % 7));
        queue_mask(s, t, mask);
        ring_flush();
        for (int i = 0; i < 4; i++) begin
          int index;
          index = int'($urandom % pool.size());
          void'(add_rule(s, t, pool[index], int'($urandom % 2048)));
        end
        prepare_keys(pool);
        loaded_sync();
        core_cycles(40);
        loaded_enable(s, enable_now[s] | (TUPLES'(1) << t));
      end
      stop_traffic();
      drain();
      if (windows_changed < 6)
        fail($sformatf("only %0d of 12 enable writes changed a result", windows_changed));
      check_registers();
      check_counters();
    endtask

    // resets in mid-traffic and the first access after each

    task small_setup(int rules);
      for (int s = 0; s < SLICES; s++) begin
        plan_tuple(s, 0, mask_pattern(0));
        plan_tuple(s, 1, mask_pattern(1 + s));
      end
      ring_flush();
      fill_pool(16, rules);
      prepare_keys(pool);
      sync_tables();
      enable_planned();
      traffic_keys = pool;
    endtask

    task test_reset_traffic();
      ring_run_t run;
      bit got;
      bit refused;
      logic [15:0] value;
      small_setup(10);
      traffic_min_gap = 2;
      traffic_max_gap = 2;

      // ring reset alone: lookups go on; the first frame the contract takes goes to its own node
      for (int round = 0; round < 10; round++) begin
        int n;
        logic [15:0] data;
        longint at;
        n = round % NODES;
        start_traffic();
        ring_cycles(3 + int'($urandom % 6));
        for (int f = 0; f < 3; f++)
          void'(send_frame(header_of(1'b0, f + 1), STATUS, 16'h0));
        wait_ring_edge(tx_tail - 9 + longint'($urandom % 9));
        clear_of_edges(int'($urandom % 4000));
        reset_pulse(1'b0, 1'b1);
        data = stage_data(n, 1);
        if (round < 5) begin
          at = send_frame(header_of(1'b1, n), stage_address(n, 1), data, ring_release_edge + 6);
        end else begin
          // a header sampled at edge 5 takes the place of the arming idle word
          void'(send_frame(header_of(1'b1, n), stage_address(n, 1), data ^ 16'h00FF, ring_release_edge + 5));
          at = send_frame(header_of(1'b1, n), stage_address(n, 1), data, ring_release_edge + 10);
        end
        wait_ring_edge(ring_release_edge + 1);
        purge_runs(ring_release_edge);
        take_run(40, run, got);
        if (!got || run.when != at + NODES || run.words[0] !== {1'b1, 1'b1, 1'b0, 5'b0, 8'b0} || run.words[2] !== data)
          fail($sformatf("the first frame after a ring reset came back as %h %h %h at ring edge %0d, sent at %0d",
                         run.words[0], run.words[1], run.words[2], run.when, at));
        stage_value[n][1] = data;
        stage_known[n][1] = 1'b1;
        stop_traffic();
        check_registers();
      end

      // core reset alone: keys from edge 9 after the release, ring accesses from ring edge 5
      for (int round = 0; round < 8; round++) begin
        logic [127:0] key;
        longint at;
        int node;
        start_traffic();
        core_cycles(40 + int'($urandom % 60));
        if (round == 3) begin
          // an enable write in flight when the core reset comes
          at = send_frame(header_of(1'b1, 2), ENABLE, {8'b0, planned[1]});
          wait_ring_edge(at + 3);
          clear_of_edges(int'($urandom % 4000));
        end else begin
          clear_of_edges(int'($urandom % 2000));
        end
        // a frame that reaches its node while the core is in reset is refused
        at = ring_edge_before(now_ps()) + 4;
        if (at < tx_tail)
          at = tx_tail;
        node = round % NODES;
        void'(send_frame(header_of(1'b1, node), stage_address(node, 2), stage_data(node, 2), at));
        reset_pulse(1'b1, 1'b0);
        // the first write that the contract takes, or the last that it refuses; a write
        // to the read-only STATUS changes nothing
        at = send_frame(header_of(1'b1, 0), STATUS, 16'h5A5A, ring_edge_before(core_release_ps) + (round % 2 == 0 ? 5 : 4));
        stop_traffic();
        key = traffic_keys[$urandom % traffic_keys.size()];
        if (round % 2 == 0) begin
          send_key_at(with_tag(key), core_release_edge + 9);
        end else begin
          send_key_at(with_tag(key), core_release_edge + 8);
          send_key_at(with_tag(key), core_release_edge + 10);
        end
        wait_ring_edge(at + NODES + 6);
        if (ring_runs.size() != (round == 3 ? 3 : 2)) begin
          fail($sformatf("%0d ring replies around a core reset", ring_runs.size()));
          ring_runs.delete();
          continue;
        end
        if (round == 3) begin
          run = ring_runs.pop_front();
          if (run.words[0][13] === 1'b0)
            enable_value[2] = {8'b0, planned[1]};
        end
        run = ring_runs.pop_front();
        if (run.words[0][13] !== 1'b1)
          fail($sformatf("a frame reaching node %0d during the core reset was not refused: %h", node, run.words[0]));
        run = ring_runs.pop_front();
        if (round % 2 == 0 && run.words[0] !== 16'hC000)
          fail($sformatf("a write at ring edge 5 after the core reset came back %h, expected it taken", run.words[0]));
        if (round % 2 == 1 && run.words[0] !== 16'hE000)
          fail($sformatf("a write at ring edge 4 after the core reset came back %h, expected it refused", run.words[0]));
        after_reset();
        drain();
        check_registers();
        enable_planned();
      end

      // reads during a longer core reset are executed and show it in STATUS
      begin
        longint first;
        logic [15:0] in_reset;
        in_reset = 16'h0002;
        clear_of_edges(int'($urandom % 2000));
        first = ring_edge_before(now_ps()) + 3;
        if (first < tx_tail)
          first = tx_tail;
        for (int n = 0; n < NODES; n++)
          void'(send_frame(header_of(1'b0, n), STATUS, 16'h5A5A, first + 4 * n));
        reset_pulse(1'b1, 1'b0, 150000);
        wait_ring_edge(first + 5 * NODES + 4);
        if (ring_runs.size() != NODES)
          fail($sformatf("%0d replies to %0d STATUS reads during a core reset", ring_runs.size(), NODES));
        for (int n = 0; n < NODES && ring_runs.size() > 0; n++) begin
          run = ring_runs.pop_front();
          if (run.length != 3 || run.words[0] !== 16'h4000 || run.words[1] !== STATUS || run.words[2] !== in_reset)
            fail($sformatf("STATUS of node %0d read during a core reset came back %h %h %h, expected 4000 0000 %h",
                           n, run.words[0], run.words[1], run.words[2], in_reset));
        end
        ring_runs.delete();
        after_reset();
        check_registers();
        enable_planned();
      end

      // both resets together
      for (int round = 0; round < 3; round++) begin
        logic [127:0] key;
        longint at;
        start_traffic();
        core_cycles(40 + int'($urandom % 60));
        clear_of_edges(int'($urandom % 5000));
        reset_pulse(1'b1, 1'b1);
        stop_traffic();
        key = traffic_keys[$urandom % traffic_keys.size()];
        send_key_at(with_tag(key), core_release_edge + 9);
        at = send_frame(header_of(1'b0, 3), STATUS, 16'h0, ring_release_edge + 6);
        purge_runs(ring_release_edge);
        wait_ring_edge(at + NODES + 4);
        take_run(10, run, got);
        if (!got || run.words[0] !== 16'h4000 || run.words[2] !== 16'h0)
          fail($sformatf("STATUS read at ring edge 6 after both resets came back %h %h", run.words[0], run.words[2]));
        after_reset();
        drain();
        enable_planned();
      end
      start_traffic();
      core_cycles(200);
      stop_traffic();
      check_counters();
    endtask

    // resets during a pending table write (review finding 3)

    // two keys that hash to the same rule row of one tuple, differing in bits 15:0
    function void rule_pair(int slice, int tuple, output logic [127:0] first, output logic [127:0] second);
      place_t a;
      for (int attempt = 0; attempt < 200; attempt++) begin
        first = random_key();
        a = place(slice, tuple, first);
        if (!row_free(slice, a.bank, a.row))
          continue;
        for (int delta = 1; delta < 65536; delta++) begin
          place_t b;
          second = first ^ 128'(delta);
          b = place(slice, tuple, second);
          if (b.bank == a.bank && b.row == a.row)
            return;
        end
      end
      fail("bench: no key pair on one rule row");
    endfunction

    // a key of a tuple whose rule falls on the given row of the given bank
    function logic [127:0] key_on_row(int slice, int tuple, int bank, int row);
      for (int attempt = 0; attempt < 100000; attempt++) begin
        logic [127:0] key;
        place_t where;
        key = random_key();
        where = place(slice, tuple, key);
        if (where.bank == bank && where.row == row)
          return key;
      end
      fail("bench: no key for a sentinel row");
      return '0;
    endfunction

    // the write frame goes out, and the reset follows offset core cycles after its header
    task reset_in_write(input int node, input logic [15:0] address, input logic [15:0] data, input int offset,
                                  input bit core, input bit ring, output bit refused, output bit replied);
      longint at;
      ring_run_t run;
      at = send_frame(header_of(1'b1, node), address, data);
      wait_ring_edge(at);
      core_cycles(offset);
      clear_of_edges(150);
      reset_pulse(core, ring);
      after_reset();
      refused = 1'b0;
      replied = 1'b0;
      if (ring) begin
        purge_runs(ring_quiet_from);
        if (ring_runs.size() > 0)
          fail($sformatf("%0d ring frames came out after the ring reset", ring_runs.size()));
      end else begin
        while (ring_runs.size() == 0 && vif.rcyc < at + NODES + 4)
          @(posedge vif.ring_clk);
        if (ring_runs.size() == 0) begin
          fail("a write frame did not come back across a core reset");
        end else begin
          ring_request_t request;
          run = ring_runs.pop_front();
          request.write = 1'b1;
          request.node = node;
          request.address = address;
          request.data = data;
          check_reply(request, run, refused);
          replied = 1'b1;
        end
      end
      ring_runs.delete();
    endtask

    // The core reset falls phase_ps after ring edge R0 and the node samples the header at
    // R0 + offset. Its ring view asserts after R0 + 2, so later headers are refused, and a
    // write taken before raises its request after the reset has acted and must be dropped.
    task reset_at_header(input int node, input logic [15:0] address, input logic [15:0] data,
                         input int offset, input longint phase_ps, output bit refused);
      longint at;
      longint fall;
      ring_run_t run;
      bit got;
      ring_request_t request;
      at = vif.rcyc + 6;
      if (at < tx_tail)
        at = tx_tail;
      fall = ring_edge_ps(at + node - offset) + phase_ps;
      while (near_edge(fall))
        fall += 5;
      void'(send_frame(header_of(1'b1, node), address, data, at));
      note($sformatf("core reset %0d ps after ring edge %0d, header of node %0d at edge %0d",
                     fall - ring_edge_ps(at + node - offset), at + node - offset, node, at + node));
      #((fall - now_ps()) / 1000.0);
      reset_pulse(1'b1, 1'b0);
      after_reset();
      take_run(20, run, got);
      refused = 1'b1;
      if (!got) begin
        fail($sformatf("no reply to a write to node %0d around a core reset", node));
        return;
      end
      request.write = 1'b1;
      request.node = node;
      request.address = address;
      request.data = data;
      check_reply(request, run, refused);
      if (refused != (offset > 2))
        fail($sformatf("a write to node %0d with its header %0d ring edges after the last edge before the core reset was %s",
                       node, offset, refused ? "refused" : "taken"));
      if (ring_runs.size() > 0) begin
        fail($sformatf("%0d extra ring replies around a core reset", ring_runs.size()));
        ring_runs.delete();
      end
    endtask

    // A write that was taken but not seen to end before a reset left either value. Software
    // sends it again, after which the new value must stand.
    task write_again(input table_op_t op, input logic [127:0] probes [$]);
      queue_table_write(op);
      ring_flush();
      wait_all_idle();
      apply_everywhere(op);
      foreach (probes[k])
        send_key(with_tag(probes[k]), 4);
      drain();
    endtask

    task test_reset_write();
      logic [127:0] first;
      logic [127:0] second;
      logic [127:0] sentinels [2];
      logic [127:0] enable_key;
      logic [127:0] words [2];
      place_t where;
      int current;
      int span;
      bit refused;
      bit replied;
      longint done;
      logic [127:0] race_keys [SLICES];
      int race_index [SLICES];

      // slice 3 (last node): a rule row that toggles between two keys, and sentinel rows
      plan_tuple(3, 0, mask_pattern(0));
      plan_tuple(3, 1, mask_pattern(0));
      plan_tuple(0, 0, mask_pattern(1));
      ring_flush();
      rule_pair(3, 0, first, second);
      where = place(3, 0, first);
      words[0] = rule_word(0, 700, where.masked);
      words[1] = rule_word(0, 700, place(3, 0, second).masked);
      void'(add_rule(3, 0, first, 700));
      add_candidate(3, 0, second);
      sentinels[0] = key_on_row(3, 1, 0, 0);
      sentinels[1] = key_on_row(3, 1, where.bank, 0);
      void'(add_rule(3, 1, sentinels[0], 10));
      if (where.bank != 0)
        void'(add_rule(3, 1, sentinels[1], 20));
      void'(find_key(0, 0, -1, 0, 0, enable_key));
      void'(add_rule(0, 0, enable_key, 300));
      pool.delete();
      pool.push_back(first);
      pool.push_back(second);
      pool.push_back(sentinels[0]);
      pool.push_back(sentinels[1]);
      pool.push_back(enable_key);
      prepare_keys(pool);
      sync_tables();
      enable_planned();
      current = 0;

      // core alone, ring alone, both: the reset in each cycle of the transfer
      for (int variant = 0; variant < 3; variant++) begin
        bit core;
        bit ring;
        int step;
        core = variant != 1;
        ring = variant != 0;
        step = ring ? (core ? 2 : 6) : 1;
        span = 6 * (NODES + 12);
        for (int offset = 0; offset < span; offset += step) begin
          table_op_t op;
          int shift;
          shift = step > 1 ? int'($urandom % step) : 0;
          stage_word(4, 0, words[1 - current][15:0]);
          for (int i = 1; i < 8; i++)
            stage_word(4, i, words[1 - current][16*i +: 16]);
          ring_flush();
          op = rule_op(3, where.bank, where.row, words[1 - current]);
          window_open(WINDOW_EITHER);
          window_write(op);
          reset_in_write(4, RULE_WRITE, {6'b0, 2'(where.bank), where.row[7:0]}, offset + shift, core, ring, refused, replied);
          wait_idle(4, done);
          if (core)
            enable_planned();
          foreach (pool[k])
            send_key(with_tag(pool[k]), 4);
          drain();
          if (refused && window_choice == 1)
            fail("a refused rule write was executed");
          window_close();
          if (!refused)
            write_again(op, pool);
          if (rule_table[3][where.bank][where.row] === words[1 - current])
            current = 1 - current;
          note($sformatf("rule write, resets %0d, offset %0d: %s", variant, offset + shift, current == 0 ? "first" : "second"));
        end
        check_counters();
      end

      // a write seen to end before the core reset has executed
      for (int round = 0; round < 6; round++) begin
        table_op_t op;
        op = rule_op(3, where.bank, where.row, words[1 - current]);
        queue_table_write(op);
        ring_flush();
        wait_idle(4, done);
        apply_everywhere(op);
        current = 1 - current;
        core_cycles(int'($urandom % 40));
        clear_of_edges(150);
        reset_pulse(1'b1, 1'b0);
        after_reset();
        enable_planned();
        foreach (pool[k])
          send_key(with_tag(pool[k]), 4);
        drain();
      end

      // core reset while an enable write is pending: the tuple stays off
      for (int offset = 0; offset < 6 * (1 + 10); offset++) begin
        reset_in_write(1, ENABLE, {8'b0, planned[0]}, offset, 1'b1, offset % 4 == 3, refused, replied);
        if (!refused)
          enable_value[1] = {8'b0, planned[0]};
        wait_idle(1, done);
        send_key(with_tag(enable_key), 4);
        send_key(with_tag(first), 4);
        drain();
        enable_planned();
        send_key(with_tag(enable_key), 4);
        drain();
      end
      check_registers();
      check_counters();

      // minimum core reset around the header of a posted write
      core_cycles(20);
      for (int s = 0; s < SLICES; s++)
        plan_tuple(s, 2, mask_pattern(0));
      ring_flush();
      pool.delete();
      for (int s = 0; s < SLICES; s++) begin
        void'(find_key(s, 2, -1, 0, 0, race_keys[s]));
        race_index[s] = add_rule(s, 2, race_keys[s], 1000 + s);
        pool.push_back(race_keys[s]);
      end
      prepare_keys(pool);
      sync_tables();
      enable_planned();

      // ENABLE, Bloom and action writes, headers from the edge before the fall to the
      // first refused one, at four phases of the fall
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset < 4; offset++)
          for (int step = 0; step < 4; step++) begin
            int s;
            int node;
            logic [15:0] address;
            logic [15:0] data;
            longint phase;
            s = (step + offset + kind) % SLICES;
            phase = 250 + 1200 * step + longint'($urandom % 900);
            case (kind)
              0: begin
                node = s + 1;
                address = ENABLE;
                data = {8'b0, planned[s]};
              end
              1: begin
                place_t p;
                logic [63:0] word;
                p = place(s, 2, race_keys[s]);
                word = bloom_table[s][2][p.bloom_row];
                word[p.bit_a] = 1'b0;
                word[p.bit_b] = 1'b0;
                word[p.bit_c] = 1'b0;
                node = s + 1;
                address = BLOOM_WRITE;
                data = {4'b0, 4'd2, 1'b0, 7'(p.bloom_row)};
                for (int i = 0; i < 4; i++)
                  stage_word(node, i, word[16*i +: 16]);
              end
              default: begin
                logic [ACTION_BITS-1:0] action;
                action = ~action_table[race_index[s]];
                node = 0;
                address = ACTION_WRITE;
                data = 16'(race_index[s]);
                stage_word(0, 0, action[15:0]);
                stage_word(0, 1, action[31:16]);
                stage_word(0, 2, {9'b0, action[38:32]});
              end
            endcase
            ring_flush();
            reset_at_header(node, address, data, offset, phase, refused);
            if (kind == 0 && !refused)
              enable_value[node] = data;
            wait_idle(node, done);

            // enables are clear after the reset, and the tables keep their old contents
            send_key(with_tag(race_keys[s]), 4);
            drain();
            enable_planned();
            send_key(with_tag(race_keys[s]), 4);
            expect_flag[last_key_edge] = 1;
            drain();
          end
      check_registers();
      check_counters();
    endtask

    // resets during a counter snapshot, an action write and a Bloom write

    task test_reset_snapshot();
      logic [127:0] hit_key;
      logic [127:0] overflow_key;
      logic [127:0] bloom_keys [2];
      logic [63:0] bloom_words [2];
      logic [ACTION_BITS-1:0] actions [2];
      place_t where;
      int bank;
      int action_index;
      int current;
      bit refused;
      bit replied;
      longint done;
      int priorities [TUPLES];

      for (int t = 0; t < 5; t++)
        plan_tuple(0, t, mask_pattern(0));
      plan_tuple(1, 0, mask_pattern(0));
      ring_flush();
      priorities = '{0, 0, 0, 0, 0, 0, 0, 0};
      priorities[1] = 40;
      priorities[4] = 90;
      overflow_key = bank_case(0, 8'b0001_1111, -1, priorities, bank);
      void'(find_key(0, 0, -1, 0, 0, hit_key));
      action_index = add_rule(0, 0, hit_key, 1000);
      actions[0] = action_table[action_index];
      actions[1] = random_action();

      // two keys on one Bloom row of slice 1, each with its rule
      for (int attempt = 0; attempt < 100000; attempt++) begin
        place_t a;
        place_t b;
        bloom_keys[0] = random_key();
        bloom_keys[1] = random_key();
        a = place(1, 0, bloom_keys[0]);
        b = place(1, 0, bloom_keys[1]);
        if (a.bloom_row == b.bloom_row && (a.bank != b.bank || a.row != b.row) &&
            row_free(1, a.bank, a.row) && row_free(1, b.bank, b.row))
          break;
      end
      void'(add_rule(1, 0, bloom_keys[0], 500));
      void'(add_rule(1, 0, bloom_keys[1], 500));
      where = place(1, 0, bloom_keys[0]);
      foreach (bloom_words[i]) begin
        place_t p;
        p = place(1, 0, bloom_keys[i]);
        bloom_words[i] = (64'b1 << p.bit_a) | (64'b1 << p.bit_b) | (64'b1 << p.bit_c);
      end
      if ((bloom_words[0] & bloom_words[1]) == bloom_words[0] || (bloom_words[0] & bloom_words[1]) == bloom_words[1])
        fail("bench: the Bloom bits of one key cover the other's");
      bloom_table[1][0][where.bloom_row] = bloom_words[0];
      pool.delete();
      pool.push_back(hit_key);
      pool.push_back(overflow_key);
      pool.push_back(bloom_keys[0]);
      pool.push_back(bloom_keys[1]);
      prepare_keys(pool);
      sync_tables();
      enable_planned();
      check_counters();

      // snapshot: both counters old or both new, and the counters go on as the model says
      for (int variant = 0; variant < 3; variant++) begin
        bit core;
        bit ring;
        int step;
        core = variant != 1;
        ring = variant != 0;
        step = ring ? (core ? 2 : 6) : 1;
        for (int offset = 0; offset < 6 * 12; offset += step) begin
          logic [47:0] hits;
          logic [47:0] overflows;
          longint counted_hits;
          longint counted_overflows;
          int shift;
          shift = step > 1 ? int'($urandom % step) : 0;
          send_key(with_tag(hit_key), 4);
          send_key(with_tag(overflow_key), 4);
          drain();
          counted_hits = seen_hits;
          counted_overflows = seen_overflows;
          reset_in_write(0, SNAPSHOT, 16'($urandom), offset + shift, core, ring, refused, replied);
          wait_idle(0, done);
          read_snapshot(hits, overflows);
          if (!(hits === snap_hits && overflows === snap_overflows) &&
              !(hits === 48'(counted_hits) && overflows === 48'(counted_overflows)))
            fail($sformatf("snapshot %0d hits %0d overflows after a reset, expected %0d and %0d or %0d and %0d",
                           hits, overflows, snap_hits, snap_overflows, counted_hits, counted_overflows));
          if (refused && hits !== snap_hits)
            fail("a refused snapshot was taken");
          if (core)
            enable_planned();
          check_counters();
        end
      end

      // action write: old or new action, never a mix
      current = 0;
      for (int variant = 0; variant < 2; variant++)
        for (int offset = int'($urandom % 2); offset < 6 * 12; offset += 2 + 4 * variant) begin
          table_op_t op;
          op = action_op(action_index, actions[1 - current]);
          stage_word(0, 0, actions[1 - current][15:0]);
          stage_word(0, 1, actions[1 - current][31:16]);
          stage_word(0, 2, {9'b0, actions[1 - current][38:32]});
          ring_flush();
          window_open(WINDOW_EITHER);
          window_write(op);
          reset_in_write(0, ACTION_WRITE, 16'(action_index), offset, variant == 0, variant == 1, refused, replied);
          wait_idle(0, done);
          if (variant == 0)
            enable_planned();
          send_key(with_tag(hit_key), 4);
          drain();
          if (refused && window_choice == 1)
            fail("a refused action write was executed");
          window_close();
          if (!refused)
            write_again(op, '{hit_key});
          if (action_table[action_index] === actions[1 - current])
            current = 1 - current;
        end

      // Bloom write: the row holds one key's bits or the other's
      current = 0;
      for (int variant = 0; variant < 2; variant++)
        for (int offset = int'($urandom % 2); offset < 6 * 13; offset += 2 + 4 * variant) begin
          table_op_t op;
          op = bloom_op(1, 0, where.bloom_row, bloom_words[1 - current]);
          for (int i = 0; i < 4; i++)
            stage_word(2, i, bloom_words[1 - current][16*i +: 16]);
          ring_flush();
          window_open(WINDOW_EITHER);
          window_write(op);
          reset_in_write(2, BLOOM_WRITE, {4'b0, 4'd0, 1'b0, 7'(where.bloom_row)}, offset, variant == 0, variant == 1, refused, replied);
          wait_idle(2, done);
          if (variant == 0)
            enable_planned();
          send_key(with_tag(bloom_keys[0]), 4);
          send_key(with_tag(bloom_keys[1]), 4);
          drain();
          if (refused && window_choice == 1)
            fail("a refused Bloom write was executed");
          window_close();
          if (!refused)
            write_again(op, '{bloom_keys[0], bloom_keys[1]});
          if (bloom_table[1][0][where.bloom_row] === bloom_words[1 - current])
            current = 1 - current;
        end
      check_counters();
    endtask

    // ring reset in each word of a frame (review finding 4)

    task test_reset_frame();
      ring_run_t run;
      bit got;

      // staging words have no reset: give every one a value first
      for (int n = 0; n < NODES; n++)
        for (int i = 0; i < stage_words(n); i++)
          stage_word(n, i, stage_data(n, i));
      ring_flush();

      // asserted while a write frame passes: its word is written whole or not at all
      for (int n = 0; n < NODES; n += 2)
        for (int word = 0; word < 10; word++) begin
          logic [15:0] earlier;
          logic [15:0] later;
          longint at;
          int neighbour;
          logic [15:0] data;
          earlier = stage_value[n][2];
          later = stage_data(n, 2);
          at = send_frame(header_of(1'b1, n), stage_address(n, 2), later);
          wait_ring_edge(at + word - 1);
          clear_of_edges(int'($urandom % 5000));
          reset_pulse(1'b0, 1'b1);
          // normal accesses from the first frame the contract takes
          neighbour = (n + 1) % NODES;
          data = stage_data(neighbour, 1);
          at = send_frame(header_of(1'b1, neighbour), stage_address(neighbour, 1), data, ring_release_edge + 6);
          wait_ring_edge(ring_release_edge + 1);
          purge_runs(ring_release_edge);
          take_run(30, run, got);
          if (!got || run.when != at + NODES || run.words[0] !== 16'hC000)
            fail($sformatf("the first write after a ring reset came back as %h at ring edge %0d, sent at %0d",
                           run.words[0], run.when, at));
          stage_value[neighbour][1] = data;
          stage_known[neighbour][1] = 1'b1;
          if (stage_known[n][2])
            settle_stage(n, 2, earlier, later);
          else begin
            logic [15:0] value;
            ring_read(n, stage_address(n, 2), value);
            if (value !== later)
              note("an unknown staging word kept its value across the cut write");
            stage_value[n][2] = value;
            stage_known[n][2] = 1'b1;
          end
          check_registers();
        end

      // released in each word of a frame: a frame with words before the arming idle is dropped
      for (int n = 0; n < NODES; n += 4)
        for (int start = -3; start <= 8; start++) begin
          logic [15:0] data;
          longint stop;
          longint release_edge;
          longint at;
          longint assert_at;
          ring_cycles(2);

          // the reset comes two ring cycles later, so that a frame can still be queued
          // for the first edge after it
          assert_at = now_ps() + 2 * ring_ps + longint'($urandom % 5000);
          while (near_edge(assert_at))
            assert_at += 5;
          stop = assert_at + MIN_RING_RESET_PS;
          while (near_edge(stop))
            stop += 5;
          release_edge = ring_edge_before(stop);
          data = stage_data(n, 3);
          if (stage_known[n][3] && data === stage_value[n][3])
            data = ~data;
          at = send_frame(header_of(1'b1, n), stage_address(n, 3), data, release_edge + start);
          #((assert_at - now_ps()) / 1000.0);
          reset_pulse(1'b0, 1'b1);
          if (release_edge != ring_release_edge)
            fail("bench: release edge");
          wait_ring_edge(ring_release_edge + 14);
          purge_runs(ring_release_edge);
          if (start >= 6) begin
            take_run(10, run, got);
            if (!got || run.when != at + NODES || run.words[0] !== 16'hC000)
              fail($sformatf("a write with its header at ring edge %0d after the release was not taken", start));
            stage_value[n][3] = data;
            stage_known[n][3] = 1'b1;
          end else if (ring_runs.size() > 0) begin
            fail($sformatf("a frame with its header at ring edge %0d after the release came out", start));
            ring_runs.delete();
          end
          check_registers();
        end

      // the tables still load and answer
      small_setup(8);
      traffic_min_gap = 2;
      traffic_max_gap = 4;
      start_traffic();
      while (traffic_sent < 200)
        @(posedge vif.core_clk);
      stop_traffic();
      drain();
      check_counters();
    endtask

    // four-state start with tuples left unwritten (review finding 9)

    task test_four_state();
      // each enabled tuple shares its Bloom SRAM with a tuple whose mask and rows are never written
      plan_tuple(0, 0, mask_pattern(0));
      plan_tuple(1, 3, mask_pattern(1));
      plan_tuple(2, 4, mask_pattern(3));
      plan_tuple(2, 5, mask_pattern(2));
      plan_tuple(3, 7, mask_pattern(5));
      ring_flush();
      fill_pool(16, 10);
      prepare_keys(pool);
      sync_tables();
      enable_planned();
      traffic_keys = pool;
      traffic_min_gap = 2;
      traffic_max_gap = 4;
      start_traffic();
      while (traffic_sent < 400)
        @(posedge vif.core_clk);

      // each reset alone and both together at the minimum length, keys running
      clear_of_edges(int'($urandom % 3000));
      reset_pulse(1'b1, 1'b0);
      after_reset();
      enable_planned();
      core_cycles(200);
      clear_of_edges(int'($urandom % 3000));
      reset_pulse(1'b0, 1'b1);
      after_reset();
      purge_runs(ring_release_edge);
      core_cycles(200);
      clear_of_edges(int'($urandom % 3000));
      reset_pulse(1'b1, 1'b1);
      after_reset();
      purge_runs(ring_release_edge);
      enable_planned();
      traffic_sent = 0;
      while (traffic_sent < 300)
        @(posedge vif.core_clk);
      stop_traffic();
      drain();
      check_counters();
      check_registers();
    endtask

    // every slice, tuple and bank filled

    typedef int list_t [$];

    // pairs of Bloom rows that the keys read
    localparam int COLD = 0;
    localparam int HOT = 1;
    localparam int SPARSE = 2;

    typedef struct {
      int bank [TUPLES];
      int row [TUPLES];
      int row_top [TUPLES];
      int kind [TUPLES];
      int test [TUPLES];
    } plan_t;

    int special_rows [SLICES][TUPLES][3];
    int overflow_tops [SLICES];
    int flags_wanted = 0;
    int star_row = 0;
    logic [KEY_BITS-1:0] condition_rows [$];
    bit condition_values [$];
    logic [127:0] group_keys [$];
    int group_slices [$];
    int group_tuples [$];
    int group_banks [$];
    logic [127:0] overflow_keys [$];
    int overflow_slices [$];
    logic [127:0] write_keys [SLICES][5];
    logic [127:0] write_spillers [SLICES];
    int write_banks [SLICES];
    int overflow_banks [SLICES];
    logic [ACTION_BITS-1:16] action_upper;

    function list_t shuffled(int count);
      list_t list;
      for (int i = 0; i < count; i++)
        list.push_back(i);
      for (int i = count - 1; i > 0; i--) begin
        int j;
        int swap;
        j = int'($urandom % (i + 1));
        swap = list[i];
        list[i] = list[j];
        list[j] = swap;
      end
      return list;
    endfunction

    function bit near_star(int row);
      return $countones(8'(row) ^ 8'(star_row)) <= 1;
    endfunction

    // one hash field of one tuple must take a value
    function void want_field(int slice, int tuple, int lsb, int width, int value);
      for (int j = 0; j < width; j++) begin
        condition_rows.push_back(mask_table[slice][tuple] & m.hash_rows[tuple][lsb + j]);
        condition_values.push_back(value[j]);
      end
    endfunction

    function void want_bloom_row(int slice, int tuple, int kind);
      want_field(slice, tuple, BLOOM_ROW_LSB + 1, 6, special_rows[slice][tuple][kind] / 2);
    endfunction

    // The hash is linear over GF(2), so the wanted fields are met by elimination. The
    // pivot bits of the key are set last and are taken outside the kept bits where a
    // condition allows.
    function bit solve_key(output logic [127:0] key, input logic [127:0] start, input logic [KEY_BITS-1:0] kept = '0);
      logic [KEY_BITS-1:0] rows [$];
      bit values [$];
      int pivots [$];
      bit solved;
      key = start;
      solved = 1'b1;
      foreach (condition_rows[i]) begin
        logic [KEY_BITS-1:0] row;
        bit value;
        int pivot;
        row = condition_rows[i];
        value = condition_values[i];
        foreach (rows[j])
          if (row[pivots[j]]) begin
            row ^= rows[j];
            value ^= values[j];
          end
        if (row == '0) begin
          if (value)
            solved = 1'b0;
        end else begin
          logic [KEY_BITS-1:0] choice;
          choice = (row & ~kept) != '0 ? row & ~kept : row;
          pivot = int'($urandom % KEY_BITS);
          while (!choice[pivot])
            pivot = (pivot + 1) % KEY_BITS;
          foreach (rows[j])
            if (rows[j][pivot]) begin
              rows[j] ^= row;
              values[j] ^= value;
            end
          rows.push_back(row);
          values.push_back(value);
          pivots.push_back(pivot);
        end
      end
      condition_rows.delete();
      condition_values.delete();
      foreach (rows[j]) begin
        key[pivots[j]] = 1'b0;
        key[pivots[j]] = values[j] ^ (^(rows[j] & key[KEY_BITS-1:0]));
      end
      return solved;
    endfunction

    // A key that meets the plan in one slice. The key of a rule starts from all ones and
    // keeps them where its tuple masks in, so that the compare sees a one in nearly every
    // bit of the mask.
    function bit plan_key(int slice, plan_t plan, output logic [127:0] key, input int rule_tuple = -1);
      for (int attempt = 0; attempt < 8; attempt++) begin
        for (int t = 0; t < TUPLES; t++) begin
          if (plan.bank[t] >= 0)
            want_field(slice, t, BANK_LSB, 2, plan.bank[t]);
          if (plan.row[t] >= 0)
            want_field(slice, t, BANK_ROW_LSB, 8, plan.row[t]);
          if (plan.row_top[t] >= 0)
            want_field(slice, t, BANK_ROW_LSB + 6, 2, plan.row_top[t]);
          want_bloom_row(slice, t, plan.kind[t]);
          if (plan.test[t] >= 0) begin
            want_field(slice, t, BIT_A_LSB, 6, plan.test[t]);
            want_field(slice, t, BIT_B_LSB, 6, (plan.test[t] + 21) % 64);
            want_field(slice, t, BIT_C_LSB, 6, (plan.test[t] + 42) % 64);
          end
        end
        if (rule_tuple < 0 && solve_key(key, random_key()))
          return 1'b1;
        if (rule_tuple >= 0 && solve_key(key, {16'($urandom), {KEY_BITS{1'b1}}}, mask_table[slice][rule_tuple]))
          return 1'b1;
      end
      key = '0;
      return 1'b0;
    endfunction

    function plan_t empty_plan();
      plan_t plan;
      for (int t = 0; t < TUPLES; t++) begin
        plan.bank[t] = -1;
        plan.row[t] = -1;
        plan.row_top[t] = -1;
        plan.kind[t] = COLD;
        plan.test[t] = -1;
      end
      return plan;
    endfunction

    function void bank_counts(int slice, logic [127:0] key, output int counts [BANKS]);
      foreach (counts[b])
        counts[b] = 0;
      for (int t = 0; t < TUPLES; t++)
        if (planned[slice][t] && bloom_hit(slice, t, key)) begin
          place_t where;
          where = place(slice, t, key);
          counts[where.bank]++;
        end
    endfunction

    // a lookup of this key alone reads every candidate of the slice
    function bit reads_all(int slice, logic [127:0] key);
      int counts [BANKS];
      int spills;
      bank_counts(slice, key, counts);
      spills = 0;
      foreach (counts[b]) begin
        if (counts[b] > 4)
          return 1'b0;
        if (counts[b] > 2)
          spills += counts[b] - 2;
      end
      return spills <= 4;
    endfunction

    // A lookup built around one rule on a given row. Earlier tuples in its bank put it in
    // slot 1 or the spill queue, and some of them get rules. A spill of order 2 is the
    // first spill of the lookup or comes behind spills of another bank, and the next
    // tuple spills behind it. Another bank, a different one for each third of the rows,
    // takes up to four candidates. On six of the nine rows one of them gets a rule whose
    // priority differs from the first in one of the upper bits, so that the higher bank wins.
    function void build_group(int slice, int bank, int tuple, int row, int number);
      plan_t plan;
      list_t order;
      list_t later;
      int role;
      int earlier;
      int second_bank;
      int second_count;
      int main_priority;
      int upper_bit;
      bit second_rule;
      logic [127:0] key;
      plan = empty_plan();
      plan.bank[tuple] = bank;
      plan.row[tuple] = row;
      plan.kind[tuple] = SPARSE;
      role = (tuple + bank + slice) % 4;
      earlier = role == 0 ? 1 : (role == 3 ? 3 : 2);
      if (earlier > tuple)
        earlier = tuple;
      order = shuffled(tuple);
      for (int i = 0; i < earlier; i++) begin
        plan.bank[order[i]] = bank;
        plan.kind[order[i]] = HOT;
      end

      // with two before it, the next tuple spills behind it
      if (earlier == 2 && tuple < TUPLES - 1) begin
        plan.bank[tuple + 1] = bank;
        plan.kind[tuple + 1] = HOT;
      end
      second_bank = (bank + 1 + number % 3) % BANKS;
      second_count = 1 + int'($urandom % (role == 1 && earlier == 2 ? 2 : 4));

      // lower tuples first where spills of the other bank go ahead
      order = shuffled(tuple);
      later = shuffled(TUPLES - tuple);
      foreach (later[i])
        if (role == 2)
          order.push_back(tuple + later[i]);
        else
          order.push_front(tuple + later[i]);
      foreach (order[i])
        if (second_count > 0 && plan.bank[order[i]] < 0) begin
          plan.bank[order[i]] = second_bank;
          plan.kind[order[i]] = HOT;
          second_count--;
        end

      if (!plan_key(slice, plan, key, tuple)) begin
        fail($sformatf("bench: no key for the rule of slice %0d bank %0d row %0d", slice, bank, row));
        return;
      end
      upper_bit = PRIORITY_BITS - 1 - number / 3 - (bank < second_bank ? 0 : 3);
      main_priority = int'($urandom % 2048);
      main_priority[upper_bit] = bank > second_bank;
      if (add_rule(slice, tuple, key, main_priority) < 0) begin
        fail($sformatf("bench: rule row %0d of slice %0d bank %0d is taken", row, slice, bank));
        return;
      end
      second_rule = 1'b0;
      order = shuffled(TUPLES);
      foreach (order[i]) begin
        int t;
        int side;
        place_t where;
        t = order[i];
        if (t == tuple || plan.bank[t] < 0)
          continue;
        if (plan.bank[t] == bank ? $urandom % 8 != 0 : second_rule || number >= 6)
          continue;
        where = place(slice, t, key);
        if (near_star(where.row))
          continue;
        case (plan.bank[t] == bank ? $urandom % 3 : 3)
          0: side = main_priority;
          1: side = main_priority ^ (1 << ($urandom % PRIORITY_BITS));
          2: side = int'($urandom % 2048);
          default: side = main_priority ^ (1 << upper_bit);
        endcase
        if (add_rule(slice, t, key, side) >= 0 && plan.bank[t] != bank)
          second_rule = 1'b1;
      end
      group_keys.push_back(key);
      group_slices.push_back(slice);
      group_tuples.push_back(tuple);
      group_banks.push_back(bank);
    endfunction

    // Exactly five candidates in one bank overflow, and a lookup that misses any one of
    // them does not. Up to two of the five take chosen Bloom bit numbers, so that each
    // bit number of each Bloom test of every tuple pair is read once.
    function void build_overflow_keys(int slice);
      list_t tests;
      tests = shuffled(4 * 64);
      while (tests.size() > 0) begin
        bit done;
        done = 1'b0;
        for (int attempt = 0; attempt < 12 && !done; attempt++) begin
          plan_t plan;
          int taken [$];
          int wanted;
          int bank;
          int count;
          int counts [BANKS];
          list_t order;
          logic [127:0] key;
          wanted = attempt < 8 ? 2 : 1;
          plan = empty_plan();
          bank = overflow_banks[slice];
          count = 0;
          for (int i = 0; i < tests.size() && taken.size() < wanted; i++) begin
            int tuple;
            tuple = 2 * (tests[i] / 64) + int'($urandom % 2);
            if (plan.kind[tuple] == HOT)
              tuple ^= 1;
            if (plan.kind[tuple] == HOT)
              continue;
            plan.kind[tuple] = HOT;
            plan.bank[tuple] = bank;
            plan.row_top[tuple] = overflow_tops[slice];
            plan.test[tuple] = tests[i] % 64;
            taken.push_back(i);
            count++;
          end
          order = shuffled(TUPLES);
          foreach (order[k])
            if (count < 5 && plan.kind[order[k]] != HOT) begin
              plan.kind[order[k]] = HOT;
              plan.bank[order[k]] = bank;
              plan.row_top[order[k]] = overflow_tops[slice];
              count++;
            end
          if (!plan_key(slice, plan, key))
            continue;
          bank_counts(slice, key, counts);
          if (counts[bank] != 5)
            continue;
          overflow_keys.push_back(key);
          overflow_slices.push_back(slice);
          for (int i = taken.size() - 1; i >= 0; i--)
            tests.delete(taken[i]);
          done = 1'b1;
        end
        if (!done) begin
          fail($sformatf("bench: no overflow key for Bloom bit %0d of pair %0d in slice %0d", tests[0] % 64, tests[0] / 64, slice));
          tests.delete(0);
        end
      end
    endfunction

    // keys that read one bank of a slice in both own slots, and one that spills twice there
    function void build_write_case(int slice);
      plan_t plan;
      int bank;
      bank = int'($urandom % BANKS);
      write_banks[slice] = bank;
      for (int i = 4; i >= 0; i--) begin
        bit found;
        found = 1'b0;
        for (int attempt = 0; attempt < 200 && !found; attempt++) begin
          logic [127:0] key;
          int counts [BANKS];
          place_t target;
          plan = empty_plan();
          plan.bank[0] = bank;
          plan.bank[1] = bank;
          plan.kind[0] = HOT;
          plan.kind[1] = HOT;
          if (!plan_key(slice, plan, key))
            continue;
          bank_counts(slice, key, counts);
          if (counts[bank] != 2)
            continue;
          // the rule written later goes to the tuple 1 row of the first key
          target = place(slice, 1, key);
          if (i == 0 && (!row_free(slice, bank, target.row) || near_star(target.row)))
            continue;
          if (add_rule(slice, 0, key, 100 + i) < 0)
            continue;
          write_keys[slice][i] = key;
          found = 1'b1;
        end
        if (!found)
          fail($sformatf("bench: no key for a loaded write in slice %0d", slice));
      end
      for (int attempt = 0; attempt < 200; attempt++) begin
        int counts [BANKS];
        plan = empty_plan();
        for (int t = 0; t < 4; t++) begin
          plan.bank[t] = bank;
          plan.kind[t] = HOT;
        end
        if (!plan_key(slice, plan, write_spillers[slice]))
          continue;
        bank_counts(slice, write_spillers[slice], counts);
        if (counts[bank] == 4)
          return;
      end
      fail($sformatf("bench: no spilling key for a loaded write in slice %0d", slice));
    endfunction

    // masked-out bits changed, other tuples on their cold rows
    function bit masked_out_variant(int slice, int tuple, logic [127:0] key, output logic [127:0] variant);
      for (int attempt = 0; attempt < 8; attempt++) begin
        for (int j = 0; j < KEY_BITS; j++)
          if (mask_table[slice][tuple][j]) begin
            condition_rows.push_back(KEY_BITS'(1) << j);
            condition_values.push_back(key[j]);
          end
        for (int t = 0; t < TUPLES; t++)
          if (t != tuple)
            want_bloom_row(slice, t, COLD);
        if (solve_key(variant, random_key()) && variant[KEY_BITS-1:0] != key[KEY_BITS-1:0])
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function logic [127:0] masked_in_variant(int slice, int tuple, logic [127:0] key);
      int position;
      do
        position = int'($urandom % KEY_BITS);
      while (!mask_table[slice][tuple][position]);
      key[position] = ~key[position];
      return key;
    endfunction

    // the Bloom rows a key reads in one slice, then the rule rows of its candidates
    function void mark_bloom_rows(int slice, logic [127:0] key);
      for (int t = 0; t < TUPLES; t++) begin
        place_t where;
        where = place(slice, t, key);
        if (!bloom_known[slice][t][where.bloom_row]) begin
          bloom_table[slice][t][where.bloom_row] = 64'b0;
          bloom_known[slice][t][where.bloom_row] = 1'b1;
          bloom_dirty[slice][t][where.bloom_row] = 1'b1;
        end
      end
    endfunction

    function void mark_rule_rows(int slice, logic [127:0] key);
      for (int t = 0; t < TUPLES; t++)
        if (bloom_hit(slice, t, key)) begin
          place_t where;
          where = place(slice, t, key);
          if (!rule_known[slice][where.bank][where.row]) begin
            rule_table[slice][where.bank][where.row] = 128'b0;
            rule_known[slice][where.bank][where.row] = 1'b1;
            rule_dirty[slice][where.bank][where.row] = 1'b1;
          end
        end
    endfunction

    // upper action words kept staged
    function void short_actions();
      for (int i = 0; i < ACTION_ENTRIES; i++)
        if (action_dirty[i])
          action_table[i][ACTION_BITS-1:16] = action_upper;
    endfunction

    // Zero words go first and words of all ones next, so that the staging words seldom
    // change. The nodes take turns in batches, to keep the ring full and the request
    // queue short.
    task load_tables();
      table_op_t ops [$];
      int first [SLICES + 1];
      int last [SLICES + 1];
      bit left;
      for (int s = 0; s < SLICES; s++) begin
        first[s] = ops.size();
        for (int pass = 0; pass < 3; pass++)
          for (int t = 0; t < TUPLES; t++)
            for (int r = 0; r < BLOOM_ROWS; r++)
              if (bloom_dirty[s][t][r]) begin
                int kind;
                kind = bloom_table[s][t][r] == 64'b0 ? 0 : (bloom_table[s][t][r] == '1 ? 1 : 2);
                if (kind == pass) begin
                  ops.push_back(bloom_op(s, t, r, bloom_table[s][t][r]));
                  bloom_dirty[s][t][r] = 1'b0;
                end
              end
        for (int pass = 0; pass < 2; pass++)
          for (int b = 0; b < BANKS; b++)
            for (int r = 0; r < BANK_ROWS; r++)
              if (rule_dirty[s][b][r] && ((rule_table[s][b][r] == 128'b0) == (pass == 0))) begin
                ops.push_back(rule_op(s, b, r, rule_table[s][b][r]));
                rule_dirty[s][b][r] = 1'b0;
              end
        last[s] = ops.size();
      end
      first[SLICES] = ops.size();
      for (int i = 0; i < ACTION_ENTRIES; i++)
        if (action_dirty[i]) begin
          ops.push_back(action_op(i, action_table[i]));
          action_dirty[i] = 1'b0;
        end
      last[SLICES] = ops.size();

      do begin
        left = 1'b0;
        for (int n = 0; n <= SLICES; n++)
          if (first[n] < last[n]) begin
            queue_table_write(ops[first[n]]);
            model_op(m, ops[first[n]], 1'b1);
            model_op(alt, ops[first[n]], 1'b1);
            first[n]++;
            left = 1'b1;
          end
        if (requests_left() >= 160)
          ring_flush();
      end while (left);
      ring_flush();
      wait_all_idle();
    endtask

    task send_alone(input logic [127:0] key, input int flag);
      send_key(with_tag(key), 8);
      if (flag > 0)
        expect_flag[last_key_edge] = flag;
    endtask

    // one slice enabled at a time: its keys alone, then at spacings 2 and 3
    task run_slice_keys(input int slice, input logic [127:0] keys [$], input int flags [$], input int count);
      int sent;
      for (int s = 0; s < SLICES; s++)
        planned[s] = s == slice ? '1 : '0;
      enable_planned();
      foreach (keys[k])
        send_alone(keys[k], flags[k]);
      drain();
      traffic_keys = keys;
      traffic_min_gap = 2;
      traffic_max_gap = 3;
      sent = traffic_sent;
      start_traffic();
      while (traffic_sent < sent + count)
        @(posedge vif.core_clk);
      stop_traffic();
      drain();
    endtask

    // a rule write in the bank that own reads fill, while spills wait for the free slots
    task spill_write(input int slice);
      logic [127:0] keys [5];
      place_t target;
      table_op_t op;
      int bank;
      int index;
      int completion;
      bank = write_banks[slice];
      keys = write_keys[slice];
      traffic_keys.delete();
      foreach (keys[i])
        traffic_keys.push_back(keys[i]);
      traffic_free_slots = 1'b1;
      traffic_before_free = write_spillers[slice];
      traffic_use_before_free = 1'b1;
      start_traffic();
      core_cycles(300);
      target = place(slice, 1, keys[0]);
      index = int'(index_of(slice, bank, target.row));

      // the action of the new rule first, with no lookup able to read it yet
      if (!action_known[index]) begin
        table_op_t action_first;
        action_table[index] = random_action();
        action_known[index] = 1'b1;
        action_first = action_op(index, action_table[index]);
        queue_table_write(action_first);
        ring_flush();
        wait_all_idle();
        model_op(m, action_first, 1'b1);
        model_op(alt, action_first, 1'b1);
      end
      op = rule_op(slice, bank, target.row, rule_word(1, 1500, target.masked));
      for (int round = 0; round < 2; round++) begin
        loaded_write(op, slice + 1, slice % 2 == 0 ? 8 : 9, completion);
        if (window_displaced != 1)
          fail($sformatf("a rule write in slice %0d displaced %0d spill reads, one expected", slice, window_displaced));
        core_cycles(200 + int'($urandom % 128));
        op = rule_op(slice, bank, target.row, 128'b0);
      end
      stop_traffic();
      drain();
      traffic_free_slots = 1'b0;
      traffic_use_before_free = 1'b0;
    endtask

    // reads of posted-write registers start no handshake, so a write right behind each is taken
    task check_quiet_reads();
      for (int n = 0; n < NODES; n++) begin
        logic [15:0] list [$];
        if (n == 0) begin
          list.push_back(ACTION_WRITE);
          list.push_back(SNAPSHOT);
        end else begin
          list.push_back(ENABLE);
          list.push_back(BLOOM_WRITE);
          list.push_back(RULE_WRITE);
        end
        foreach (list[i]) begin
          int id;
          logic [15:0] data;
          logic [15:0] expected;
          id = queue_read(n, list[i]);
          data = stage_data(n, i);
          void'(queue_write(n, stage_address(n, i), data));
          ring_flush();
          expected = list[i] == ENABLE ? enable_value[n] : 16'h0;
          if (read_results[id] !== expected)
            fail($sformatf("node %0d register %h reads %h, expected %h", n, list[i], read_results[id], expected));
          read_results.delete(id);
          stage_value[n][i] = data;
          stage_known[n][i] = 1'b1;
        end
      end
      check_registers();
    endtask

    // keys of each slice
    task run_slices(input logic [127:0] keys [$], input int flags [$], input int slices [$], input int count,
                    input bit with_writes);
      flags_wanted = flags_checked;
      foreach (flags[k])
        flags_wanted += flags[k] > 0;
      for (int s = 0; s < SLICES; s++) begin
        logic [127:0] slice_keys [$];
        int slice_flags [$];
        foreach (keys[k])
          if (slices[k] == s) begin
            slice_keys.push_back(keys[k]);
            slice_flags.push_back(flags[k]);
          end
        run_slice_keys(s, slice_keys, slice_flags, count);
        if (with_writes)
          spill_write(s);
      end
      if (flags_checked != flags_wanted)
        fail($sformatf("%0d lookups checked against the cases built, %0d expected", flags_checked, flags_wanted));
    endtask

    function void add_key(ref logic [127:0] keys [$], ref int flags [$], ref int slices [$],
                          input logic [127:0] key, input int flag, input int slice);
      keys.push_back(key);
      flags.push_back(flag);
      slices.push_back(slice);
    endfunction

    // contested words

    typedef struct {
      int slice;
      int bank;
      int order;
      int index;
      logic [127:0] left_out;
      logic [127:0] stored;
      logic [127:0] extra;
      bit has_extra;
      bit one_tuple;
    } contested_t;

    contested_t contested_words [$];

    // reads of a key in one slice that miss a contested word, with the bank and
    // the place among the bank's reads of the last such read
    function int contested_misses(int slice, logic [127:0] key, output int bank, output int order);
      int count [BANKS];
      int misses;
      foreach (count[b])
        count[b] = 0;
      misses = 0;
      bank = -1;
      order = -1;
      for (int t = 0; t < TUPLES; t++)
        if (bloom_hit(slice, t, key)) begin
          place_t where;
          logic [127:0] word;
          bit hit;
          where = place(slice, t, key);
          word = rule_table[slice][where.bank][where.row];
          hit = word[RULE_VALID_BIT] === 1'b1 && word[RULE_TUPLE_LSB +: RULE_TUPLE_BITS] === RULE_TUPLE_BITS'(t)
                && word[KEY_BITS-1:0] === where.masked;
          if (rule_known[slice][where.bank][where.row] && word[RULE_CONTESTED_BIT] === 1'b1 && !hit) begin
            misses++;
            bank = where.bank;
            order = count[where.bank];
          end
          count[where.bank]++;
        end
      return misses;
    endfunction

    // a key whose candidate in the tuple lands on the word, with candidates of
    // the lower tuples given ahead of it in the same bank
    function bit contested_key(int slice, int tuple, int bank, int row, list_t ahead, output logic [127:0] key);
      plan_t plan;
      plan = empty_plan();
      plan.bank[tuple] = bank;
      plan.row[tuple] = row;
      plan.kind[tuple] = HOT;
      foreach (ahead[i]) begin
        plan.bank[ahead[i]] = bank;
        plan.kind[ahead[i]] = HOT;
      end
      return plan_key(slice, plan, key) && m.location(tuple, key[KEY_BITS-1:0] & mask_table[slice][tuple]) == bank * BANK_ROWS + row;
    endfunction

    // One word of a bank placed by the placement rule from a stored claimant and
    // one or two left out. Reads of the first left-out claimant's key take the
    // given place in the bank, behind candidates of lower tuples, and miss the
    // word. The keys read no other contested word.
    function void build_contested(int slice, int bank, int order, bit third);
      list_t open_rows;
      for (int r = 0; r < BANK_ROWS; r++)
        if (!rule_known[slice][bank][r])
          open_rows.push_back(r);
      for (int attempt = 0; attempt < 40 && open_rows.size() > 0; attempt++) begin
        contested_t entry;
        rule_t rules [$];
        logic [127:0] keys [$];
        bit stored [$];
        int winner [int];
        int demand [int];
        list_t ahead;
        list_t none;
        list_t order_of_tuples;
        int row;
        int where;
        int tuples [3];
        int priorities [3];
        int miss_bank;
        int miss_order;
        bit good;

        row = open_rows[$urandom % open_rows.size()];
        where = bank * BANK_ROWS + row;
        tuples[1] = order + int'($urandom % (TUPLES - order));
        priorities[1] = int'($urandom % 2000);

        // The stored claimant has the same tuple and a higher priority, or in every
        // other word a tuple that the placement puts first.
        tuples[0] = tuples[1];
        priorities[0] = priorities[1] + 1 + int'($urandom % 40);
        if ((slice + bank + order) % 2 == 1) begin
          order_of_tuples = shuffled(TUPLES);
          foreach (order_of_tuples[i]) begin
            rule_t first;
            rule_t second;
            first = '{order_of_tuples[i], int'($urandom % 2048), '0};
            second = '{tuples[1], priorities[1], '0};
            if (order_of_tuples[i] != tuples[1] && m.placed_before(slice, first, second)) begin
              tuples[0] = first.tuple;
              priorities[0] = first.rule_priority;
              break;
            end
          end
        end
        tuples[2] = int'($urandom % TUPLES);
        priorities[2] = int'($urandom % 2048);

        ahead = shuffled(tuples[1]);
        while (ahead.size() > order)
          void'(ahead.pop_back());
        entry.slice = slice;
        entry.bank = bank;
        entry.order = order;
        entry.index = int'(index_of(slice, bank, row));
        entry.has_extra = third;
        entry.one_tuple = tuples[0] == tuples[1];
        if (!contested_key(slice, tuples[0], bank, row, none, entry.stored)
            || !contested_key(slice, tuples[1], bank, row, ahead, entry.left_out)
            || (third && !contested_key(slice, tuples[2], bank, row, none, entry.extra)))
          continue;
        keys.push_back(entry.stored);
        keys.push_back(entry.left_out);
        if (third)
          keys.push_back(entry.extra);
        foreach (keys[i])
          rules.push_back('{tuples[i], priorities[i], keys[i][KEY_BITS-1:0] & mask_table[slice][tuples[i]]});

        // one rule drawn twice, or a third claimant that the placement would store, is drawn again
        good = 1'b1;
        foreach (rules[i])
          for (int j = 0; j < i; j++)
            if (rules[i].tuple == rules[j].tuple && rules[i].masked == rules[j].masked)
              good = 1'b0;
        m.place_rules(slice, rules, stored, winner, demand);
        if (!good || demand[where] != rules.size() || winner[where] != 0)
          continue;

        rule_table[slice][bank][row] = make_rule_word(rules[0].tuple, rules[0].rule_priority, rules[0].masked, 1'b1);
        rule_known[slice][bank][row] = 1'b1;
        good = contested_misses(slice, entry.stored, miss_bank, miss_order) == 0 && reads_all(slice, entry.stored)
               && contested_misses(slice, entry.left_out, miss_bank, miss_order) == 1 && reads_all(slice, entry.left_out)
               && miss_bank == bank && miss_order == order;
        if (third)
          good = good && contested_misses(slice, entry.extra, miss_bank, miss_order) == 1 && miss_bank == bank
                 && reads_all(slice, entry.extra);
        if (!good) begin
          rule_table[slice][bank][row] = 128'b0;
          rule_known[slice][bank][row] = 1'b0;
          continue;
        end
        rule_dirty[slice][bank][row] = 1'b1;
        if (!action_known[entry.index]) begin
          action_table[entry.index] = random_action();
          action_known[entry.index] = 1'b1;
          action_dirty[entry.index] = 1'b1;
        end
        foreach (keys[i]) begin
          mark_bloom_rows(slice, keys[i]);
          mark_rule_rows(slice, keys[i]);
        end
        contested_words.push_back(entry);
        return;
      end
      fail($sformatf("bench: no contested word in slice %0d bank %0d for read %0d", slice, bank, order));
    endfunction

    // Contested words in every bank, each missed in one of the four read windows:
    // own slot 0, own slot 1 and the two spill cycles. Each left-out claimant's
    // key is followed by a stored claimant's key of another bank, which must
    // see no miss from the word read before.
    task contested_round();
      logic [127:0] keys [$];
      int flags [$];
      int slices [$];
      int first;
      int one_tuple;
      for (int s = 0; s < SLICES; s++)
        planned[s] = '1;
      for (int s = 0; s < SLICES; s++) begin
        first = contested_words.size();
        for (int order = 0; order < 4; order++)
          for (int b = 0; b < BANKS; b++)
            build_contested(s, b, order, order % 2 == 0);
        for (int i = first; i < contested_words.size(); i++) begin
          contested_t next;
          next = contested_words[i + 1 < contested_words.size() ? i + 1 : first];
          add_key(keys, flags, slices, contested_words[i].left_out, 2, s);
          add_key(keys, flags, slices, next.stored, 1, s);
          intended[next.stored[KEY_BITS-1:0]] = 12'(next.index);
          if (contested_words[i].has_extra)
            add_key(keys, flags, slices, contested_words[i].extra, 2, s);
        end
      end
      one_tuple = 0;
      foreach (contested_words[i])
        one_tuple += contested_words[i].one_tuple;
      short_actions();
      load_tables();
      $display("%0d contested words, %0d of them with two claimants in one tuple, %0d keys", contested_words.size(), one_tuple, keys.size());
      run_slices(keys, flags, slices, 200, 1'b0);
    endtask

    task test_full_table();
      logic [127:0] keys [$];
      int flags [$];
      int slices [$];
      int mains_flagged;

      // masks with set and clear bits in every word
      star_row = int'($urandom % BANK_ROWS);
      action_upper = {7'($urandom), 16'($urandom)};
      for (int s = 0; s < SLICES; s++) begin
        overflow_banks[s] = int'($urandom % BANKS);
        overflow_tops[s] = int'($urandom % 4);
        for (int t = 0; t < TUPLES; t++) begin
          logic [KEY_BITS-1:0] mask;
          list_t rows;
          for (int w = 0; w < 7; w++) begin
            logic [15:0] word;
            do
              word = 16'($urandom);
            while (word == 16'h0 || word == 16'hFFFF);
            mask[16*w +: 16] = word;
          end
          plan_tuple(s, t, mask);
          rows = shuffled(BLOOM_ROWS / 2);
          for (int k = 0; k < 3; k++) begin
            special_rows[s][t][k] = 2 * rows[k];
            for (int r = 2 * rows[k]; r <= 2 * rows[k] + 1; r++) begin
              bloom_table[s][t][r] = k == HOT ? '1 : '0;
              bloom_known[s][t][r] = 1'b1;
              bloom_dirty[s][t][r] = 1'b1;
            end
          end
        end
      end
      ring_flush();

      // in every bank a row and the eight rows one bit away, one tuple for each bit
      for (int s = 0; s < SLICES; s++)
        for (int b = 0; b < BANKS; b++)
          for (int j = 0; j <= 8; j++)
            build_group(s, b, j < 8 ? j : int'($urandom % TUPLES), j < 8 ? star_row ^ (1 << j) : star_row, j);
      for (int s = 0; s < SLICES; s++)
        build_write_case(s);
      for (int s = 0; s < SLICES; s++)
        build_overflow_keys(s);

      // rule keys and their variants
      mains_flagged = 0;
      foreach (group_keys[g]) begin
        logic [127:0] variant;
        bit clean;
        clean = reads_all(group_slices[g], group_keys[g]);
        mains_flagged += clean;
        add_key(keys, flags, slices, group_keys[g], clean ? 1 : 0, group_slices[g]);
        if (masked_out_variant(group_slices[g], group_tuples[g], group_keys[g], variant))
          add_key(keys, flags, slices, variant, reads_all(group_slices[g], variant) ? 1 : 0, group_slices[g]);
        if (group_banks[g] == 0)
          add_key(keys, flags, slices, masked_in_variant(group_slices[g], group_tuples[g], group_keys[g]), 0, group_slices[g]);
      end
      if (mains_flagged < group_keys.size() * 9 / 10)
        fail($sformatf("only %0d of %0d rule keys read every candidate", mains_flagged, group_keys.size()));
      for (int s = 0; s < SLICES; s++) begin
        add_key(keys, flags, slices, write_spillers[s], 0, s);
        foreach (write_keys[s][i])
          add_key(keys, flags, slices, write_keys[s][i], 0, s);
      end
      foreach (overflow_keys[i])
        add_key(keys, flags, slices, overflow_keys[i], 2, overflow_slices[i]);

      // rows the keys read
      foreach (keys[k])
        mark_bloom_rows(slices[k], keys[k]);
      foreach (keys[k])
        mark_rule_rows(slices[k], keys[k]);
      for (int s = 0; s < SLICES; s++)
        for (int r = 64 * overflow_tops[s]; r < 64 * overflow_tops[s] + 64; r++)
          if (!rule_known[s][overflow_banks[s]][r]) begin
            rule_table[s][overflow_banks[s]][r] = 128'b0;
            rule_known[s][overflow_banks[s]][r] = 1'b1;
            rule_dirty[s][overflow_banks[s]][r] = 1'b1;
          end
      short_actions();
      load_tables();
      $display("%0d rule keys, %0d overflow keys, %0d keys", group_keys.size(), overflow_keys.size(), keys.size());
      run_slices(keys, flags, slices, 400, 1'b1);
      check_counters();

      // the masks inverted, a new rule for each tuple in each bank
      for (int s = 0; s < SLICES; s++)
        planned[s] = '0;
      enable_planned();
      core_cycles(25);
      for (int s = 0; s < SLICES; s++)
        for (int t = 0; t < TUPLES; t++)
          queue_mask(s, t, ~mask_table[s][t]);
      ring_flush();
      keys.delete();
      flags.delete();
      slices.delete();
      for (int s = 0; s < SLICES; s++)
        for (int t = 0; t < TUPLES; t++)
          for (int b = 0; b < BANKS; b++)
            for (int attempt = 0; attempt < 100; attempt++) begin
              plan_t plan;
              logic [127:0] key;
              logic [127:0] variant;
              plan = empty_plan();
              plan.bank[t] = b;
              plan.kind[t] = HOT;
              if (!plan_key(s, plan, key, t) || add_rule(s, t, key, int'($urandom % 2048)) < 0)
                continue;
              add_key(keys, flags, slices, key, 1, s);
              if (masked_out_variant(s, t, key, variant))
                add_key(keys, flags, slices, variant, 1, s);
              break;
            end
      foreach (keys[k])
        mark_bloom_rows(slices[k], keys[k]);
      foreach (keys[k]) begin
        mark_rule_rows(slices[k], keys[k]);
        if (flags[k] > 0 && !reads_all(slices[k], keys[k]))
          flags[k] = 0;
      end
      short_actions();
      load_tables();
      run_slices(keys, flags, slices, 150, 1'b0);
      contested_round();

      check_quiet_reads();
      check_counters();
    endtask

    // rule collisions

    typedef struct {
      int slice;
      rule_t rule;
      logic [127:0] key;
      bit live;
      bit stored;
    } soft_rule_t;

    soft_rule_t soft_rules [$];
    int soft_lookup [logic [KEY_BITS+4:0]];
    int placed_filled [SLICES];
    int placed_contested [SLICES];
    int placed_unstored [SLICES];

    function logic [KEY_BITS+4:0] soft_name(int slice, int tuple, logic [KEY_BITS-1:0] masked);
      return {2'(slice), 3'(tuple), masked};
    endfunction

    // a rule of software's list, with its Bloom bits whether it is stored or not
    function int soft_add(int slice, int tuple, logic [127:0] key, int rule_priority, bit live = 1'b1);
      soft_rule_t entry;
      entry.slice = slice;
      entry.rule.tuple = tuple;
      entry.rule.rule_priority = rule_priority;
      entry.rule.masked = key[KEY_BITS-1:0] & mask_table[slice][tuple];
      entry.key = key;
      entry.live = live;
      entry.stored = 1'b0;
      if (soft_lookup.exists(soft_name(slice, tuple, entry.rule.masked)))
        return -1;
      soft_rules.push_back(entry);
      soft_lookup[soft_name(slice, tuple, entry.rule.masked)] = soft_rules.size() - 1;
      if (live)
        add_bloom_bits(slice, tuple, key);
      return soft_rules.size() - 1;
    endfunction

    function int soft_location(int number);
      return m.location(soft_rules[number].rule.tuple, soft_rules[number].rule.masked);
    endfunction

    function logic [11:0] soft_index(int number);
      int where;
      where = soft_location(number);
      return index_of(soft_rules[number].slice, where / BANK_ROWS, where % BANK_ROWS);
    endfunction

    // the Bloom row as a counting filter leaves it, from the live rules of the tuple
    function logic [63:0] soft_bloom_row(int slice, int tuple, int row);
      logic [63:0] word;
      word = '0;
      foreach (soft_rules[i])
        if (soft_rules[i].live && soft_rules[i].slice == slice && soft_rules[i].rule.tuple == tuple) begin
          place_t where;
          where = place(slice, tuple, soft_rules[i].key);
          if (where.bloom_row == row) begin
            word[where.bit_a] = 1'b1;
            word[where.bit_b] = 1'b1;
            word[where.bit_c] = 1'b1;
          end
        end
      return word;
    endfunction

    // The words and actions of a slice by the placement rule. Words that no
    // live rule needs any more are written invalid.
    function void soft_place(int slice);
      rule_t rules [$];
      int numbers [$];
      bit stored [$];
      int winner [int];
      int demand [int];
      foreach (soft_rules[i])
        if (soft_rules[i].live && soft_rules[i].slice == slice) begin
          rules.push_back(soft_rules[i].rule);
          numbers.push_back(i);
        end
      m.place_rules(slice, rules, stored, winner, demand);
      foreach (numbers[j])
        soft_rules[numbers[j]].stored = stored[j];
      placed_filled[slice] = winner.num();
      placed_contested[slice] = 0;
      placed_unstored[slice] = rules.size() - winner.num();
      for (int where = 0; where < BANKS * BANK_ROWS; where++) begin
        int bank;
        int row;
        logic [127:0] word;
        bank = where / BANK_ROWS;
        row = where % BANK_ROWS;
        word = 128'b0;
        if (winner.exists(where)) begin
          rule_t rule;
          logic [11:0] index;
          rule = rules[winner[where]];
          word = make_rule_word(rule.tuple, rule.rule_priority, rule.masked, demand[where] > 1);
          placed_contested[slice] += demand[where] > 1;
          index = index_of(slice, bank, row);
          if (!action_known[index]) begin
            action_table[index] = random_action();
            action_known[index] = 1'b1;
            action_dirty[index] = 1'b1;
          end
        end else if (!rule_known[slice][bank][row] || rule_table[slice][bank][row][RULE_VALID_BIT] !== 1'b1) begin
          continue;
        end
        if (!rule_known[slice][bank][row] || rule_table[slice][bank][row] !== word) begin
          rule_table[slice][bank][row] = word;
          rule_known[slice][bank][row] = 1'b1;
          rule_dirty[slice][bank][row] = 1'b1;
        end
      end
    endfunction

    // The best rule of all live ones, stored or not: the highest priority, then
    // the lower slice, then the lower location. Returns {hit, index}.
    function logic [12:0] ideal_result(logic [127:0] key);
      int best;
      best = -1;
      for (int s = 0; s < SLICES; s++)
        for (int t = 0; t < TUPLES; t++) begin
          logic [KEY_BITS+4:0] name;
          int number;
          if (enable_now[s][t] !== 1'b1)
            continue;
          name = soft_name(s, t, key[KEY_BITS-1:0] & mask_table[s][t]);
          if (!soft_lookup.exists(name))
            continue;
          number = soft_lookup[name];
          if (!soft_rules[number].live)
            continue;
          if (best < 0 || soft_rules[number].rule.rule_priority > soft_rules[best].rule.rule_priority
              || (soft_rules[number].rule.rule_priority == soft_rules[best].rule.rule_priority
                  && soft_index(number) < soft_index(best)))
            best = number;
        end
      if (best < 0)
        return 13'b0;
      return {1'b1, soft_index(best)};
    endfunction

    // Every result is the ideal one or has overflow set. Results are taken on
    // the falling edge, where the key port still holds the key sampled last.
    bit ideal_on = 1'b0;
    bit ideal_running = 1'b0;
    int ideal_results = 0;
    int ideal_overflows = 0;
    int ideal_matched = 0;

    task ideal_monitor();
      logic [127:0] keys [$];
      while (ideal_on || keys.size() > 0) begin
        @(negedge vif.core_clk);
        if (vif.key_valid === 1'b1)
          keys.push_back(vif.key_data);
        if (vif.result_valid === 1'b1) begin
          logic [127:0] key;
          logic [12:0] ideal;
          logic [RESULT_BITS-1:0] seen;
          seen = vif.result_data;
          if (keys.size() == 0) begin
            fail("ideal check: a result without a key");
            continue;
          end
          key = keys.pop_front();
          if (seen[68:53] !== key[127:112])
            fail($sformatf("ideal check: result tag %h for the key with tag %h", seen[68:53], key[127:112]));
          ideal = ideal_result(key);
          ideal_results++;
          if (seen[0] === 1'b1) begin
            ideal_overflows++;
          end else if (seen[1] !== ideal[12] || (ideal[12] && seen[13:2] !== ideal[11:0])) begin
            fail($sformatf("ideal check: key %h gives %s without overflow, the ideal classifier hit %b index %h",
                           key, describe(seen), ideal[12], ideal[11:0]));
          end else begin
            ideal_matched++;
          end
        end
      end
      ideal_running = 1'b0;
    endtask

    task start_ideal();
      ideal_on = 1'b1;
      ideal_running = 1'b1;
      fork
        ideal_monitor();
      join_none
      #0;
    endtask

    task stop_ideal();
      ideal_on = 1'b0;
      while (ideal_running)
        @(posedge vif.core_clk);
    endtask

    // a key whose masked key in the tuple lands on the given location
    function bit key_at(int slice, int tuple, int where, output logic [127:0] key);
      for (int attempt = 0; attempt < 8; attempt++) begin
        want_field(slice, tuple, BANK_LSB, 2, where / BANK_ROWS);
        want_field(slice, tuple, BANK_ROW_LSB, 8, where % BANK_ROWS);
        if (solve_key(key, random_key()) && m.location(tuple, key[KEY_BITS-1:0] & mask_table[slice][tuple]) == where)
          return 1'b1;
      end
      fail($sformatf("bench: no key of slice %0d tuple %0d lands on location %0d", slice, tuple, where));
      return 1'b0;
    endfunction

    function void expect_stored(int number, bit stored, string what);
      if (soft_rules[number].stored !== stored)
        fail($sformatf("bench: placement left the %s %s", what, stored ? "out" : "stored"));
    endfunction

    task probe(input logic [127:0] key, input int flag, input int index = -1);
      if (index >= 0)
        intended[key[KEY_BITS-1:0]] = 12'(index);
      else if (intended.exists(key[KEY_BITS-1:0]))
        intended.delete(key[KEY_BITS-1:0]);
      send_alone(key, flag);
    endtask

    // A posted table write under traffic. The write lands when the node's
    // STATUS reads idle, and results may switch once from the old contents to
    // the new ones before that.
    task landed_write(input table_op_t op);
      longint done;
      int node;
      node = op.kind == 2 ? 0 : op.slice + 1;
      window_open(WINDOW_SWITCH);
      window_write(op);
      if (op.kind == 0) begin
        m.declare_rule_write(op.slice, op.first, vif.cyc, vif.cyc + 100000);
        alt.declare_rule_write(op.slice, op.first, vif.cyc, vif.cyc + 100000);
      end
      queue_table_write(op);
      ring_flush();
      wait_idle(node, done);
      if (op.kind == 0) begin
        m.close_rule_write(op.slice, op.first, done);
        alt.close_rule_write(op.slice, op.first, done);
      end
      window_end = done;
      window_close();
    endtask

    task landed_rule(input int slice, input int where, input logic [127:0] word);
      landed_write(rule_op(slice, where / BANK_ROWS, where % BANK_ROWS, word));
    endtask

    task landed_action(input int slice, input int where);
      logic [11:0] index;
      index = index_of(slice, where / BANK_ROWS, where % BANK_ROWS);
      landed_write(action_op(index, random_action()));
    endtask

    // the Bloom rows of a rule rebuilt from the live rules of its tuple
    task landed_bloom(input int number);
      place_t where;
      logic [63:0] word;
      where = place(soft_rules[number].slice, soft_rules[number].rule.tuple, soft_rules[number].key);
      word = soft_bloom_row(soft_rules[number].slice, soft_rules[number].rule.tuple, where.bloom_row);
      landed_write(bloom_op(soft_rules[number].slice, soft_rules[number].rule.tuple, where.bloom_row, word));
    endtask

    // probes alone between the steps of an update, then traffic again
    task probe_round(input logic [127:0] keys [$], input int flags [$], input int indexes [$]);
      int wanted;
      stop_traffic();
      drain();
      wanted = flags_checked;
      foreach (keys[k]) begin
        probe(keys[k], flags[k], indexes[k]);
        wanted += flags[k] > 0;
      end
      drain();
      if (flags_checked != wanted)
        fail($sformatf("%0d probes checked against their flags, %0d expected", flags_checked, wanted));

      // the next write changes what the traffic's copies of the probes may give
      foreach (keys[k])
        if (intended.exists(keys[k][KEY_BITS-1:0]))
          intended.delete(keys[k][KEY_BITS-1:0]);
      start_traffic();
      core_cycles(120);
    endtask

    // Per slice, rule X of tuple 1 keeps its word against rule Y of tuple 2,
    // whose packets also match the lower-priority rule L of tuple 4. In slice
    // 3 a catch-all of tuple 0 keeps bank 0 row 0 against rule P of tuple 5.
    task test_collision_directed();
      int x [SLICES];
      int y [SLICES];
      int l [SLICES];
      int catch_all;
      int p;
      logic [127:0] keys [$];
      int flags [$];
      int indexes [$];
      logic [127:0] key;
      logic [127:0] spills [$];
      int flip;
      int sent;

      for (int s = 0; s < SLICES; s++) begin
        plan_tuple(s, 1, mask_pattern(5));
        plan_tuple(s, 2, mask_pattern(6));
        plan_tuple(s, 4, mask_pattern(4));
      end
      plan_tuple(3, 0, '0);
      plan_tuple(3, 5, mask_pattern(1));
      ring_flush();

      for (int s = 0; s < SLICES; s++) begin
        logic [127:0] other;
        x[s] = soft_add(s, 1, random_key(), 300 + s);
        do
          void'(key_at(s, 2, soft_location(x[s]), other));
        while (m.location(4, other[KEY_BITS-1:0] & mask_table[s][4]) == soft_location(x[s]));
        y[s] = soft_add(s, 2, other, 1800 + s);
        l[s] = soft_add(s, 4, other, 10 + s);
      end
      catch_all = soft_add(3, 0, random_key(), 0);
      void'(key_at(3, 5, 0, key));
      p = soft_add(3, 5, key, 1000);
      for (int s = 0; s < SLICES; s++)
        soft_place(s);
      for (int s = 0; s < SLICES; s++) begin
        expect_stored(x[s], 1'b1, "wider rule");
        expect_stored(y[s], 1'b0, "narrower rule");
        expect_stored(l[s], 1'b1, "lower-priority rule");
        if (placed_contested[s] != 1 + (s == 3))
          fail($sformatf("bench: slice %0d has %0d contested words", s, placed_contested[s]));
      end
      expect_stored(catch_all, 1'b1, "catch-all");
      expect_stored(p, 1'b0, "rule behind the catch-all");

      // False Bloom hits in tuples 1, 2 and 4 put three candidates in the bank
      // of X's word, and the third, a spill read, misses there.
      for (int s = 0; s < 2; s++) begin
        int bank;
        bank = soft_location(x[s]) / BANK_ROWS;
        want_field(s, 1, BANK_LSB, 2, bank);
        want_field(s, 2, BANK_LSB, 2, bank);
        want_field(s, 4, BANK_LSB, 2, bank);
        want_field(s, 4, BANK_ROW_LSB, 8, soft_location(x[s]) % BANK_ROWS);
        if (!solve_key(key, random_key()))
          fail("bench: no key for a spill read of a contested word");
        for (int t = 1; t <= 4; t++)
          if (t != 3)
            add_candidate(s, t, key);
        spills.push_back(key);
      end

      // X alone, Y with L, L alone, the catch-all alone and P
      for (int s = 0; s < SLICES; s++) begin
        keys.push_back(soft_rules[x[s]].key);
        flags.push_back(1);
        indexes.push_back(int'(soft_index(x[s])));
        keys.push_back(soft_rules[y[s]].key);
        flags.push_back(2);
        indexes.push_back(-1);
        key = soft_rules[y[s]].key;
        flip = 48 + int'($urandom % 24);
        key[flip] = ~key[flip];
        keys.push_back(key);
        flags.push_back(1);
        indexes.push_back(int'(soft_index(l[s])));
      end
      for (int i = 0; i < 6; i++) begin
        keys.push_back(random_key());
        flags.push_back(1);
        indexes.push_back(int'(soft_index(catch_all)));
      end
      keys.push_back(soft_rules[p].key);
      flags.push_back(2);
      indexes.push_back(-1);
      foreach (spills[i]) begin
        keys.push_back(spills[i]);
        flags.push_back(2);
        indexes.push_back(-1);
      end

      foreach (keys[k])
        for (int s = 0; s < SLICES; s++) begin
          mark_bloom_rows(s, keys[k]);
          mark_rule_rows(s, keys[k]);
        end
      load_tables();
      enable_planned();
      foreach (keys[k])
        probe(keys[k], flags[k], indexes[k]);
      drain();
      if (flags_checked != keys.size())
        fail($sformatf("%0d of %0d probes checked against their flags", flags_checked, keys.size()));

      traffic_keys = keys;
      traffic_min_gap = 2;
      traffic_max_gap = 3;
      sent = traffic_sent;
      start_traffic();
      while (traffic_sent < sent + 1500)
        @(posedge vif.core_clk);
      stop_traffic();
      drain();
      check_counters();
    endtask

    // the hosts of a /24 and four destination ports, other fields equal
    function logic [127:0] structured_key(int slice, int host, int port);
      logic [127:0] key;
      key = {16'($urandom), field_vrf[0], field_source[0], field_destination[slice], field_source_port[0],
             field_destination_port[0], field_protocol[0]};
      key[32 +: 8] = 8'(host);
      key[8 +: 2] = 2'(port);
      return key;
    endfunction

    // 1,024 keys in each slice placed without regard to collisions: random keys
    // spread over the tuples, or with +table=structured, a /24 with four ports
    // in one tuple
    task test_collision_full();
      logic [127:0] keys [$];
      string table_kind;
      string prefix;
      int filled;
      int contested;
      int unstored;
      int sent;
      int count;

      count = 6000;
      if ($value$plusargs("keys=%d", count))
        ;
      table_kind = "random";
      if ($value$plusargs("table=%s", table_kind))
        ;
      if (table_kind != "random" && table_kind != "structured")
        fail($sformatf("bench: unknown table %s", table_kind));
      prefix = table_kind == "random" ? "collision" : "structured";
      action_upper = {7'($urandom), 16'($urandom)};
      new_fields();
      for (int s = 0; s < SLICES; s++)
        if (table_kind == "random")
          for (int t = 0; t < TUPLES; t++)
            plan_tuple(s, t, mask_pattern(t));
        else
          plan_tuple(s, 2 * s + 1, mask_pattern(0));
      ring_flush();

      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 1024; i++)
          if (table_kind == "random") begin
            while (soft_add(s, i % TUPLES, random_key(), int'($urandom % 2048)) < 0)
              ;
          end else if (soft_add(s, 2 * s + 1, structured_key(s, i / 4, i % 4), int'($urandom % 2048)) < 0) begin
            fail("bench: a structured key twice");
          end
      filled = 0;
      contested = 0;
      unstored = 0;
      for (int s = 0; s < SLICES; s++) begin
        soft_place(s);
        $display("slice %0d: %0d words filled, %0d contested, %0d of 1024 keys left out",
                 s, placed_filled[s], placed_contested[s], placed_unstored[s]);
        filled += placed_filled[s];
        contested += placed_contested[s];
        unstored += placed_unstored[s];
      end
      $display("FIGURE %s_unstored_keys_pct %0.2f", prefix, 100.0 * unstored / soft_rules.size());
      $display("FIGURE %s_words_filled_per_slice %0.1f", prefix, real'(filled) / SLICES);
      $display("FIGURE %s_contested_words_per_slice %0.1f", prefix, real'(contested) / SLICES);
      if (unstored == 0 || contested == 0)
        fail("bench: a full table without collisions");

      foreach (soft_rules[i])
        keys.push_back(soft_rules[i].key);
      for (int i = 0; i < 256; i++)
        keys.push_back(random_key());
      foreach (keys[k])
        for (int s = 0; s < SLICES; s++) begin
          mark_bloom_rows(s, keys[k]);
          mark_rule_rows(s, keys[k]);
        end
      short_actions();
      load_tables();
      enable_planned();

      start_ideal();
      traffic_keys = keys;
      traffic_min_gap = 2;
      traffic_max_gap = 2;
      sent = traffic_sent;
      start_traffic();
      while (traffic_sent < sent + count)
        @(posedge vif.core_clk);
      stop_traffic();
      drain();
      stop_ideal();
      if (ideal_results != traffic_sent - sent)
        fail($sformatf("ideal check: %0d results for %0d keys", ideal_results, traffic_sent - sent));
      if (ideal_overflows == 0 || ideal_matched == 0)
        fail($sformatf("ideal check: %0d overflows and %0d ideal results, both kinds expected", ideal_overflows, ideal_matched));
      $display("ideal check: %0d results, %0d equal to the ideal classifier's, %0d with overflow", ideal_results, ideal_matched, ideal_overflows);
      $display("FIGURE %s_overflow_packets_pct %0.2f", prefix, 100.0 * ideal_overflows / ideal_results);
      check_counters();
    endtask

    // the words written so far must be those of the placement
    function void check_placement(int slice);
      soft_place(slice);
      for (int b = 0; b < BANKS; b++)
        for (int r = 0; r < BANK_ROWS; r++)
          if (rule_dirty[slice][b][r]) begin
            fail($sformatf("bench: slice %0d bank %0d row %0d differs from the placement after the update", slice, b, r));
            rule_dirty[slice][b][r] = 1'b0;
          end
    endfunction

    function logic [127:0] blocked_word();
      logic [127:0] word;
      word = 128'b0;
      word[RULE_CONTESTED_BIT] = 1'b1;
      return word;
    endfunction

    // a random key with the bits of the mask taken from another key
    function logic [127:0] sharing(logic [127:0] key, logic [KEY_BITS-1:0] mask);
      logic [127:0] other;
      other = random_key();
      other[KEY_BITS-1:0] = (other[KEY_BITS-1:0] & ~mask) | (key[KEY_BITS-1:0] & mask);
      return other;
    endfunction

    // a key that shares the bits of one mask and lands on a location in a tuple
    function bit sharing_key_at(int slice, int tuple, int where, logic [127:0] key, logic [KEY_BITS-1:0] mask,
                                output logic [127:0] found);
      for (int attempt = 0; attempt < 8; attempt++) begin
        want_field(slice, tuple, BANK_LSB, 2, where / BANK_ROWS);
        want_field(slice, tuple, BANK_ROW_LSB, 8, where % BANK_ROWS);
        if (solve_key(found, sharing(key, mask), mask) && (found[KEY_BITS-1:0] & mask) == (key[KEY_BITS-1:0] & mask)
            && m.location(tuple, found[KEY_BITS-1:0] & mask_table[slice][tuple]) == where)
          return 1'b1;
      end
      fail($sformatf("bench: no key of slice %0d tuple %0d lands on location %0d", slice, tuple, where));
      return 1'b0;
    endfunction

    // Word W of slice 1 holds A (tuple 3, 24 mask bits) and B (tuple 6, 48
    // bits) is left out. N (tuple 2, 16 bits) is inserted and takes W, then N
    // and A are deleted. The packets of A, B and N share the bits of the
    // disjoint mask of tuple 4, where the lower rule L matches them all.
    task test_collision_replace();
      localparam logic [KEY_BITS-1:0] LOWER_MASK = 112'hFF_0000_FFFF_00;
      int a;
      int b;
      int n;
      int l;
      int where;
      logic [127:0] key;
      logic [127:0] keys [$];
      logic [127:0] probes [$];
      int lower;
      int changed;

      plan_tuple(1, 2, mask_pattern(5));
      plan_tuple(1, 3, mask_pattern(6));
      plan_tuple(1, 4, LOWER_MASK);
      plan_tuple(1, 6, mask_pattern(4));
      ring_flush();

      key = random_key();
      a = soft_add(1, 3, key, 400);
      where = soft_location(a);
      l = soft_add(1, 4, key, 5);
      if (soft_location(l) == where)
        fail("bench: the lower rule shares the contested word");
      void'(sharing_key_at(1, 6, where, key, LOWER_MASK, key));
      b = soft_add(1, 6, key, 900);
      void'(sharing_key_at(1, 2, where, key, LOWER_MASK, key));
      n = soft_add(1, 2, key, 200, 1'b0);
      soft_place(1);
      expect_stored(a, 1'b1, "first rule");
      expect_stored(b, 1'b0, "second rule");
      lower = int'(soft_index(l));
      changed = windows_changed;

      probes.push_back(soft_rules[a].key);
      probes.push_back(soft_rules[b].key);
      probes.push_back(soft_rules[n].key);
      probes.push_back(sharing(soft_rules[a].key, LOWER_MASK));
      keys = probes;
      for (int i = 0; i < 4; i++)
        keys.push_back(random_key());
      foreach (keys[k])
        for (int s = 0; s < SLICES; s++)
          mark_bloom_rows(s, keys[k]);
      foreach (keys[k])
        for (int s = 0; s < SLICES; s++)
          mark_rule_rows(s, keys[k]);
      load_tables();
      enable_planned();
      traffic_keys = keys;
      traffic_min_gap = 2;
      traffic_max_gap = 3;
      start_traffic();
      core_cycles(200);
      probe_round(probes, '{1, 2, 1, 1}, '{int'(soft_index(a)), -1, lower, lower});

      // N inserted: the word blocked, N's action, N's word, then its Bloom bits
      soft_rules[n].live = 1'b1;
      landed_rule(1, where, blocked_word());
      probe_round(probes, '{2, 2, 1, 1}, '{-1, -1, lower, lower});
      landed_action(1, where);
      landed_rule(1, where, make_rule_word(2, 200, soft_rules[n].rule.masked, 1'b1));
      probe_round(probes, '{2, 2, 1, 1}, '{-1, -1, lower, lower});
      landed_bloom(n);
      check_placement(1);
      expect_stored(n, 1'b1, "inserted rule");
      expect_stored(a, 1'b0, "replaced rule");
      probe_round(probes, '{2, 2, 1, 1}, '{-1, -1, int'(soft_index(n)), lower});

      // N deleted: its Bloom bits, the word blocked, then A again
      soft_rules[n].live = 1'b0;
      landed_bloom(n);
      probe_round(probes, '{2, 2, 1, 1}, '{-1, -1, lower, lower});
      landed_rule(1, where, blocked_word());
      landed_action(1, where);
      landed_rule(1, where, make_rule_word(3, 400, soft_rules[a].rule.masked, 1'b1));
      check_placement(1);
      expect_stored(a, 1'b1, "first rule again");
      probe_round(probes, '{1, 2, 1, 1}, '{int'(soft_index(a)), -1, lower, lower});

      // A deleted: B is the last claimant and takes the word with the flag clear
      soft_rules[a].live = 1'b0;
      landed_bloom(a);
      probe_round(probes, '{1, 2, 1, 1}, '{lower, -1, lower, lower});
      landed_rule(1, where, blocked_word());
      landed_action(1, where);
      landed_rule(1, where, make_rule_word(6, 900, soft_rules[b].rule.masked, 1'b0));
      check_placement(1);
      expect_stored(b, 1'b1, "last claimant");
      probe_round(probes, '{1, 1, 1, 1}, '{lower, int'(soft_index(b)), lower, lower});

      // the first block, the words of A and B and the three Bloom writes change results
      if (windows_changed - changed != 6)
        fail($sformatf("%0d writes under traffic changed a result, 6 expected", windows_changed - changed));
      stop_traffic();
      drain();
      check_counters();
    endtask

    // Word W of slice 2 tuple 1 holds S, and R of the same tuple is left out.
    // R moves to tuple 5, which has the same mask. L of tuple 3 matches the
    // packets of both.
    task test_collision_move();
      localparam logic [KEY_BITS-1:0] LOWER_MASK = 112'hFF_0000_FFFF_00;
      int s_rule;
      int r;
      int moved;
      int l;
      int where;
      logic [127:0] key;
      logic [127:0] keys [$];
      logic [127:0] probes [$];
      int lower;
      int changed;

      plan_tuple(2, 1, mask_pattern(6));
      plan_tuple(2, 3, LOWER_MASK);
      plan_tuple(2, 5, mask_pattern(6));
      ring_flush();

      key = random_key();
      s_rule = soft_add(2, 1, key, 700);
      where = soft_location(s_rule);
      l = soft_add(2, 3, key, 5);
      // R on its own Bloom row, so that deleting it clears a bit that S keeps
      for (int attempt = 0; attempt < 20; attempt++) begin
        place_t first;
        place_t second;
        void'(sharing_key_at(2, 1, where, soft_rules[s_rule].key, LOWER_MASK, key));
        first = place(2, 1, key);
        second = place(2, 1, soft_rules[s_rule].key);
        if (first.bloom_row != second.bloom_row && m.location(5, key[KEY_BITS-1:0] & mask_table[2][5]) != where
            && m.location(5, key[KEY_BITS-1:0] & mask_table[2][5]) != soft_location(l))
          break;
      end
      r = soft_add(2, 1, key, 300);
      moved = soft_add(2, 5, key, 300, 1'b0);
      soft_place(2);
      expect_stored(s_rule, 1'b1, "higher-priority rule");
      expect_stored(r, 1'b0, "rule to move");
      if (soft_location(l) == where)
        fail("bench: the lower rule shares the contested word");
      lower = int'(soft_index(l));
      changed = windows_changed;

      probes.push_back(soft_rules[s_rule].key);
      probes.push_back(soft_rules[r].key);
      probes.push_back(sharing(soft_rules[r].key, LOWER_MASK));
      keys = probes;
      for (int i = 0; i < 4; i++)
        keys.push_back(random_key());
      foreach (keys[k])
        for (int s = 0; s < SLICES; s++)
          mark_bloom_rows(s, keys[k]);
      foreach (keys[k])
        for (int s = 0; s < SLICES; s++)
          mark_rule_rows(s, keys[k]);
      load_tables();
      enable_planned();
      traffic_keys = keys;
      traffic_min_gap = 2;
      traffic_max_gap = 3;
      start_traffic();
      core_cycles(200);
      probe_round(probes, '{1, 2, 1}, '{int'(soft_index(s_rule)), -1, lower});

      // R inserted in tuple 5: action, word, Bloom bits; its packets still overflow
      soft_rules[moved].live = 1'b1;
      landed_action(2, soft_location(moved));
      landed_rule(2, soft_location(moved), make_rule_word(5, 300, soft_rules[moved].rule.masked, 1'b0));
      landed_bloom(moved);
      probe_round(probes, '{1, 2, 1}, '{int'(soft_index(s_rule)), -1, lower});

      // R deleted from tuple 1: its Bloom bits, then the flag of W
      soft_rules[r].live = 1'b0;
      landed_bloom(r);
      probe_round(probes, '{1, 1, 1}, '{int'(soft_index(s_rule)), int'(soft_index(moved)), lower});
      landed_rule(2, where, make_rule_word(1, 700, soft_rules[s_rule].rule.masked, 1'b0));
      check_placement(2);
      expect_stored(moved, 1'b1, "moved rule");
      probe_round(probes, '{1, 1, 1}, '{int'(soft_index(s_rule)), int'(soft_index(moved)), lower});

      // the Bloom writes in both tuples change the results of R's packets
      if (windows_changed - changed != 2)
        fail($sformatf("%0d writes under traffic changed a result, 2 expected", windows_changed - changed));
      stop_traffic();
      drain();
      check_counters();
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "spacing": test_spacing();
        "overflow": test_overflow();
        "table_load": test_table_load();
        "ring": test_ring();
        "tuple_mask": test_tuple_mask();
        "reset_traffic": test_reset_traffic();
        "reset_write": test_reset_write();
        "reset_snapshot": test_reset_snapshot();
        "reset_frame": test_reset_frame();
        "four_state": test_four_state();
        "full_table": test_full_table();
        "collision_directed": test_collision_directed();
        "collision_full": test_collision_full();
        "collision_replace": test_collision_replace();
        "collision_move": test_collision_move();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    function void configure();
      if ($value$plusargs("test=%s", test_name))
        ;
      if ($value$plusargs("seed=%d", seed))
        ;
      if ($value$plusargs("period_ns=%f", core_period))
        ;
      if ($value$plusargs("ring_period_ns=%f", ring_period))
        ;
      if ($test$plusargs("verbose"))
        verbose = 1'b1;
      void'($urandom(seed));
      core_ps = longint'($rtoi(core_period * 1000.0 + 0.5));
      ring_ps = longint'($rtoi(ring_period * 1000.0 + 0.5));
      core_origin_ps = 1000 + longint'($urandom % 833);
      ring_origin_ps = 1000 + longint'($urandom % 5000);
      if ((ring_origin_ps - core_origin_ps) % core_ps == 0)
        ring_origin_ps += 7;

      m = new();
      alt = new();
      for (int s = 0; s < SLICES; s++) begin
        planned[s] = '0;
        enable_now[s] = '0;
        for (int t = 0; t < TUPLES; t++) begin
          mask_table[s][t] = '0;
          mask_written[s][t] = 1'b0;
          drained_from[s][t] = 0;
          for (int r = 0; r < BLOOM_ROWS; r++) begin
            bloom_table[s][t][r] = '0;
            bloom_known[s][t][r] = 1'b0;
            bloom_dirty[s][t][r] = 1'b0;
          end
        end
        for (int b = 0; b < BANKS; b++)
          for (int r = 0; r < BANK_ROWS; r++) begin
            rule_table[s][b][r] = '0;
            rule_known[s][b][r] = 1'b0;
            rule_dirty[s][b][r] = 1'b0;
          end
      end
      for (int i = 0; i < ACTION_ENTRIES; i++) begin
        action_table[i] = '0;
        action_known[i] = 1'b0;
        action_dirty[i] = 1'b0;
      end
      for (int n = 0; n < NODES; n++) begin
        enable_value[n] = '0;
        enable_known[n] = 1'b0;
        posted_header_edge[n] = 0;
        posted_exec_core[n] = 0;
        for (int i = 0; i < 8; i++) begin
          stage_value[n][i] = '0;
          stage_known[n][i] = 1'b0;
        end
      end
      reset_ring_engine();
      run_now.length = 0;

      limit_ns = test_name == "collision_full" ? 3000000 : 400000;
      if ($value$plusargs("limit_ns=%d", limit_ns))
        ;
    endfunction

    // both resets at their minimum length from whatever state the design starts in;
    // outputs are judged once the synchronized resets have acted
    task run();
      result_check_from = 6;
      ring_check_from = 5;
      #0.1;
      reset_pulse(1'b1, 1'b1);
      ring_quiet_from = 5;
      after_reset();

      $display("test %s, seed %0d, core period %0d ps, ring period %0d ps", test_name, seed, core_ps, ring_ps);
      run_test();
      if (window_mode != WINDOW_NONE)
        fail("bench: a window was left open");
      print_figures();
      finish_run();
    endtask

  endclass

endpackage

module cls_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cls_bench_pkg::*;

  cls_tb_if bus ();

  cls_top dut (
    .core_clk       (bus.core_clk),
    .ring_clk       (bus.ring_clk),
    .core_rst_n     (bus.core_rst_n),
    .ring_rst_n     (bus.ring_rst_n),
    .key_valid      (bus.key_valid),
    .key_data       (bus.key_data),
    .result_valid   (bus.result_valid),
    .result_data    (bus.result_data),
    .ring_in_valid  (bus.ring_in_valid),
    .ring_in_data   (bus.ring_in_data),
    .ring_out_valid (bus.ring_out_valid),
    .ring_out_data  (bus.ring_out_data),
    .scan_en        (bus.scan_en),
    .scan_in        (bus.scan_in),
    .scan_out       (bus.scan_out)
  );

  cls_bench bench;

  // monitors see the ports as they were before the edge
  always @(posedge bus.core_clk)
    if (bench != null)
      bench.core_edge();

  always @(posedge bus.ring_clk)
    if (bench != null) begin
      bench.ring_edge();
      bus.ring_in_valid <= bench.drive_ring_valid;
      bus.ring_in_data <= bench.drive_ring_data;
    end

  // keys are set at the posedge by the bench and applied half a cycle later,
  // so the order of processes at the edge does not matter
  always @(negedge bus.core_clk)
    if (bench != null) begin
      bus.key_valid <= bench.drive_key_valid;
      bus.key_data <= bench.drive_key_data;
    end

  // resets
  always @(bus.reset_change) begin
    bus.core_rst_n = bench.drive_core_rst_n;
    bus.ring_rst_n = bench.drive_ring_rst_n;
  end

  // clocks, watchdog and the test
  initial begin
    bench = new(bus);
    bench.configure();
    fork
      begin
        longint high;
        high = (bench.core_ps + 1) / 2;
        #(bench.core_origin_ps / 1000.0);
        forever begin
          bus.core_clk = 1'b1;
          #(high / 1000.0);
          bus.core_clk = 1'b0;
          #((bench.core_ps - high) / 1000.0);
        end
      end
      begin
        longint high;
        high = (bench.ring_ps + 1) / 2;
        #(bench.ring_origin_ps / 1000.0);
        forever begin
          bus.ring_clk = 1'b1;
          #(high / 1000.0);
          bus.ring_clk = 1'b0;
          #((bench.ring_ps - high) / 1000.0);
        end
      end
      begin
        #(bench.limit_ns * 1.0);
        bench.fail($sformatf("watchdog: test %s still running after %0d ns", bench.test_name, bench.limit_ns));
        bench.finish_run();
      end
    join_none
    bench.run();
  end

endmodule
