package cls_model_pkg;

  import cls_pkg::*;

  localparam int SLICES = 4;
  localparam int SPILL_DEPTH = 4;
  localparam longint LATENCY = 17;
  localparam int ACTION_ENTRIES = 4096;
  localparam int BLOOM_ROWS = 128;
  localparam int BANK_ROWS = 256;

  // same layout as the slice result: hit, overflow, priority, bank, row
  typedef struct packed {
    logic hit;
    logic overflow;
    logic [PRIORITY_BITS-1:0] rule_priority;
    logic [9:0] location;
  } slice_result_t;

  typedef struct packed {
    int tuple;
    int bank;
    int row;
    int order;
    logic match;
    logic contested;
    logic [PRIORITY_BITS-1:0] rule_priority;
  } candidate_t;

  // a rule as software holds it, before placement
  typedef struct packed {
    int tuple;
    int rule_priority;
    logic [KEY_BITS-1:0] masked;
  } rule_t;

  function automatic logic [127:0] make_rule_word(int tuple, int rule_priority, logic [KEY_BITS-1:0] masked, bit contested);
    logic [127:0] word;
    word = '0;
    word[KEY_BITS-1:0] = masked;
    word[RULE_VALID_BIT] = 1'b1;
    word[RULE_TUPLE_LSB +: RULE_TUPLE_BITS] = RULE_TUPLE_BITS'(tuple);
    word[RULE_CONTESTED_BIT] = contested;
    word[RULE_PRIORITY_LSB +: PRIORITY_BITS] = PRIORITY_BITS'(rule_priority);
    return word;
  endfunction

  typedef struct packed {
    longint start;
    int candidate;
  } spill_entry_t;

  typedef struct packed {
    int bank;
    longint first;
    longint last;
  } write_window_t;

  class lookup_record;
    longint key_cycle;
    logic [127:0] key;
    bit ready [SLICES];
    slice_result_t result [SLICES];
    slice_result_t alternatives [SLICES][$];
  endclass

  class slice_lookup;
    lookup_record record;
    longint start;
    candidate_t candidates [$];
  endclass

  // queue contents and read flags of one outcome of the scheduler
  class schedule_state;
    int write_bank;
    longint write_cycle;
    spill_entry_t queue [$];
    bit overflow [longint];
    bit [TUPLES-1:0] read [longint];

    function new();
      write_bank = -1;
      write_cycle = -1;
    endfunction

    function schedule_state copy();
      schedule_state other;
      other = new();
      other.write_bank = write_bank;
      other.write_cycle = write_cycle;
      other.queue = queue;
      other.overflow = overflow;
      other.read = read;
      return other;
    endfunction

    function bit same_as(schedule_state other);
      if (queue.size() != other.queue.size())
        return 0;
      foreach (queue[i])
        if (queue[i] != other.queue[i])
          return 0;
      if (overflow.size() != other.overflow.size())
        return 0;
      foreach (overflow[start]) begin
        if (!other.overflow.exists(start))
          return 0;
        if (overflow[start] != other.overflow[start])
          return 0;
        if (read[start] != other.read[start])
          return 0;
      end
      return 1;
    endfunction
  endclass

  // cycles here are top cycles, the count used by key_in. A lookup keyed in
  // cycle k is in slice stage sN in cycle k + offset + N, offset 2 in the
  // west slices (0, 2) and 3 in the east slices (1, 3).
  class slice_scheduler;
    int number;
    longint offset;
    longint cycle;
    slice_lookup lookups [longint];
    schedule_state base;
    schedule_state branches [$];
    write_window_t windows [$];

    function new(int slice);
      number = slice;
      offset = (number % 2 == 0) ? 2 : 3;
      cycle = 0;
      base = new();
    endfunction

    function void add(slice_lookup lookup);
      lookups[lookup.start] = lookup;
    endfunction

    function bit own_read(longint when, int bank);
      for (int slot = 0; slot < 2; slot++)
        if (lookups.exists(when - 5 - longint'(slot))) begin
          slice_lookup lookup;
          lookup = lookups[when - 5 - longint'(slot)];
          foreach (lookup.candidates[i])
            if (lookup.candidates[i].order == slot && lookup.candidates[i].bank == bank)
              return 1;
        end
      return 0;
    endfunction

    function bit spill_waiting(schedule_state state, int bank);
      foreach (state.queue[i]) begin
        spill_entry_t entry;
        entry = state.queue[i];
        if (lookups[entry.start].candidates[entry.candidate].bank == bank && (entry.start + 7 == cycle || entry.start + 8 == cycle))
          return 1;
      end
      return 0;
    endfunction

    function slice_result_t pick(slice_lookup lookup, bit [TUPLES-1:0] read, bit overflow);
      slice_result_t best;
      best = '0;
      best.overflow = overflow;
      foreach (lookup.candidates[i]) begin
        candidate_t candidate;
        logic [9:0] location;
        candidate = lookup.candidates[i];
        location = 10'(candidate.bank * BANK_ROWS + candidate.row);
        // a read that misses a contested word may have passed over an unstored rule
        if (read[i] && !candidate.match && candidate.contested)
          best.overflow = 1'b1;
        if (read[i] && candidate.match)
          if (!best.hit || candidate.rule_priority > best.rule_priority || (candidate.rule_priority == best.rule_priority && location < best.location)) begin
            best.hit = 1'b1;
            best.rule_priority = candidate.rule_priority;
            best.location = location;
          end
      end
      return best;
    endfunction

    // one single write per branch. The write can only take a cycle in which
    // the bank has no own read, and it changes nothing unless it displaces a
    // spill read, so a branch starts only there.
    function void open_branches();
      foreach (windows[w]) begin
        bit known;
        if (windows[w].first > cycle || windows[w].last < cycle)
          continue;
        if (own_read(cycle, windows[w].bank))
          continue;
        if (!spill_waiting(base, windows[w].bank))
          continue;
        known = 0;
        foreach (branches[b])
          if (branches[b].write_bank == windows[w].bank && branches[b].write_cycle == cycle)
            known = 1;
        if (!known) begin
          schedule_state branch;
          branch = base.copy();
          branch.write_bank = windows[w].bank;
          branch.write_cycle = cycle;
          branches.push_back(branch);
        end
      end
    endfunction

    function void evaluate(schedule_state state, bit is_base);
      bit busy [BANKS];
      bit taken [$];
      spill_entry_t kept [$];

      foreach (busy[b])
        busy[b] = 0;

      // own slots
      for (int slot = 0; slot < 2; slot++)
        if (lookups.exists(cycle - 5 - longint'(slot))) begin
          slice_lookup lookup;
          lookup = lookups[cycle - 5 - longint'(slot)];
          foreach (lookup.candidates[i])
            if (lookup.candidates[i].order == slot) begin
              busy[lookup.candidates[i].bank] = 1;
              state.read[lookup.start][i] = 1'b1;
            end
        end

      // table write of this branch
      if (state.write_cycle == cycle && !busy[state.write_bank])
        busy[state.write_bank] = 1;

      // spill reads, first entry in tuple order per bank
      foreach (state.queue[q])
        taken.push_back(1'b0);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (busy[bank])
          continue;
        foreach (state.queue[q]) begin
          spill_entry_t entry;
          entry = state.queue[q];
          if (lookups[entry.start].candidates[entry.candidate].bank == bank && (entry.start + 7 == cycle || entry.start + 8 == cycle)) begin
            taken[q] = 1'b1;
            state.read[entry.start][entry.candidate] = 1'b1;
            break;
          end
        end
      end

      // entries read or expired leave before new ones enter
      foreach (state.queue[q]) begin
        if (taken[q])
          continue;
        if (state.queue[q].start + 8 == cycle) begin
          state.overflow[state.queue[q].start] = 1'b1;
          continue;
        end
        kept.push_back(state.queue[q]);
      end
      state.queue = kept;

      // candidates of the lookup in s4
      if (lookups.exists(cycle - 4)) begin
        slice_lookup lookup;
        lookup = lookups[cycle - 4];
        state.overflow[lookup.start] = 1'b0;
        state.read[lookup.start] = '0;
        foreach (lookup.candidates[i]) begin
          spill_entry_t entry;
          if (lookup.candidates[i].order < 2)
            continue;
          if (lookup.candidates[i].order >= 4 || state.queue.size() >= SPILL_DEPTH) begin
            state.overflow[lookup.start] = 1'b1;
            continue;
          end
          entry.start = lookup.start;
          entry.candidate = i;
          state.queue.push_back(entry);
        end
      end

      // lookup past s8
      if (lookups.exists(cycle - 8)) begin
        slice_lookup lookup;
        slice_result_t outcome;
        bit known;
        lookup = lookups[cycle - 8];
        outcome = pick(lookup, state.read[lookup.start], state.overflow[lookup.start]);
        if (is_base) begin
          lookup.record.result[number] = outcome;
          lookup.record.ready[number] = 1;
        end
        else if (outcome != lookup.record.result[number]) begin
          slice_result_t known_outcomes [$];
          known_outcomes = lookup.record.alternatives[number];
          known = 0;
          foreach (known_outcomes[a])
            if (known_outcomes[a] == outcome)
              known = 1;
          if (!known)
            lookup.record.alternatives[number].push_back(outcome);
        end
        state.overflow.delete(lookup.start);
        state.read.delete(lookup.start);
      end
    endfunction

    function void step();
      schedule_state live [$];

      open_branches();
      evaluate(base, 1);
      foreach (branches[b]) begin
        evaluate(branches[b], 0);
        if (!branches[b].same_as(base))
          live.push_back(branches[b]);
      end
      branches = live;

      if (lookups.exists(cycle - 8))
        lookups.delete(cycle - 8);
      cycle++;
    endfunction

    // evaluate every cycle up to target; keys up to horizon are known
    function void advance(longint target, longint horizon);
      write_window_t open [$];

      while (cycle <= target) begin
        longint oldest;
        if (cycle - 4 - offset > horizon) begin
          $error("model: slice %0d cannot evaluate cycle %0d before the keys up to cycle %0d are given", number, cycle, cycle - 4 - offset);
          return;
        end
        if (base.queue.size() == 0 && branches.size() == 0) begin
          if (lookups.num() == 0) begin
            cycle = target + 1;
            break;
          end
          void'(lookups.first(oldest));
          if (oldest + 4 > cycle) begin
            cycle = (oldest + 4 < target + 1) ? oldest + 4 : target + 1;
            continue;
          end
        end
        step();
      end

      foreach (windows[w])
        if (windows[w].last >= cycle)
          open.push_back(windows[w]);
      windows = open;
    endfunction
  endclass

  class cls_model;
    logic [KEY_BITS-1:0] hash_rows [TUPLES][HASH_BITS];
    logic [KEY_BITS-1:0] masks [SLICES][TUPLES];
    logic [TUPLES-1:0] enables [SLICES];
    logic [63:0] bloom_words [SLICES][TUPLES][BLOOM_ROWS];
    logic [127:0] rule_words [SLICES][BANKS][BANK_ROWS];
    logic [ACTION_BITS-1:0] actions [ACTION_ENTRIES];
    slice_scheduler schedulers [SLICES];
    lookup_record pending [$];
    bit have_key;
    longint last_key_cycle;
    longint horizon;
    longint now_seen;
    longint hits;
    longint overflows;
    logic [RESULT_BITS-1:0] last_result;
    logic [RESULT_BITS-1:0] last_alternatives [$];

    function new();
      for (int t = 0; t < TUPLES; t++)
        for (int j = 0; j < HASH_BITS; j++)
          hash_rows[t][j] = h3_row(t, j);
      for (int s = 0; s < SLICES; s++) begin
        enables[s] = '0;
        for (int t = 0; t < TUPLES; t++) begin
          masks[s][t] = '0;
          for (int r = 0; r < BLOOM_ROWS; r++)
            bloom_words[s][t][r] = '0;
        end
        for (int b = 0; b < BANKS; b++)
          for (int r = 0; r < BANK_ROWS; r++)
            rule_words[s][b][r] = '0;
        schedulers[s] = new(s);
      end
      for (int i = 0; i < ACTION_ENTRIES; i++)
        actions[i] = '0;
      have_key = 0;
      last_key_cycle = 0;
      horizon = -1000;
      now_seen = -1000;
      hits = 0;
      overflows = 0;
      last_result = '0;
    endfunction

    // tables
    function void set_mask(int slice, int tuple, logic [KEY_BITS-1:0] mask);
      masks[slice][tuple] = mask;
    endfunction

    function void set_enable(int slice, logic [TUPLES-1:0] enable);
      enables[slice] = enable;
    endfunction

    function void set_bloom(int slice, int tuple, int row, logic [63:0] word);
      bloom_words[slice][tuple][row] = word;
    endfunction

    function void set_rule(int slice, int bank, int row, logic [127:0] word);
      rule_words[slice][bank][row] = word;
    endfunction

    function void set_action(int index, logic [ACTION_BITS-1:0] action);
      actions[index] = action;
    endfunction

    // helpers
    function logic [HASH_BITS-1:0] hash(int tuple, logic [KEY_BITS-1:0] masked_key);
      logic [HASH_BITS-1:0] value;
      for (int j = 0; j < HASH_BITS; j++)
        value[j] = ^(masked_key & hash_rows[tuple][j]);
      return value;
    endfunction

    function logic [KEY_BITS-1:0] masked_key(int slice, int tuple, logic [KEY_BITS-1:0] key);
      return key & masks[slice][tuple];
    endfunction

    // bank * 256 + row of a masked key
    function int location(int tuple, logic [KEY_BITS-1:0] masked);
      logic [HASH_BITS-1:0] value;
      value = hash(tuple, masked);
      return int'(value[BANK_LSB +: 2]) * BANK_ROWS + int'(value[BANK_ROW_LSB +: 8]);
    endfunction

    // placement order among rules that need one word: the widest mask, then
    // the higher priority, the lower tuple and the lower masked key
    function bit placed_before(int slice, rule_t first, rule_t second);
      int first_bits;
      int second_bits;
      first_bits = $countones(masks[slice][first.tuple]);
      second_bits = $countones(masks[slice][second.tuple]);
      if (first_bits != second_bits)
        return first_bits < second_bits;
      if (first.rule_priority != second.rule_priority)
        return first.rule_priority > second.rule_priority;
      if (first.tuple != second.tuple)
        return first.tuple < second.tuple;
      return first.masked < second.masked;
    endfunction

    // Places the rules of one slice with the slice's masks as they are now.
    // Each location gets the index of its stored rule in winner and a count of
    // the rules that need it; stored is set for the rules that get a word.
    function void place_rules(int slice, rule_t rules [$], output bit stored [$], output int winner [int], output int demand [int]);
      stored.delete();
      winner.delete();
      demand.delete();
      foreach (rules[i]) begin
        int where;
        stored.push_back(1'b0);
        where = location(rules[i].tuple, rules[i].masked);
        if (!demand.exists(where)) begin
          demand[where] = 0;
          winner[where] = i;
        end else if (placed_before(slice, rules[i], rules[winner[where]])) begin
          winner[where] = i;
        end
        demand[where]++;
      end
      foreach (winner[where])
        stored[winner[where]] = 1'b1;
    endfunction

    // the words of a placement, contested where more than one rule needs them
    function void load_placement(int slice, rule_t rules [$], output bit stored [$]);
      int winner [int];
      int demand [int];
      place_rules(slice, rules, stored, winner, demand);
      foreach (winner[where])
        set_rule(slice, where / BANK_ROWS, where % BANK_ROWS,
                 make_rule_word(rules[winner[where]].tuple, rules[winner[where]].rule_priority, rules[winner[where]].masked, demand[where] > 1));
    endfunction

    // the lookup sees masks, enables, Bloom words and rules as they are at
    // this call. Actions are read when its result is popped.
    function void key_in(longint cycle, logic [127:0] key);
      lookup_record record;
      if (have_key && cycle < last_key_cycle + 2)
        $error("model: key in cycle %0d is less than two cycles after the key in cycle %0d", cycle, last_key_cycle);
      if (cycle <= horizon)
        $error("model: key in cycle %0d given after the model was told that cycle %0d had passed", cycle, horizon);
      have_key = 1;
      last_key_cycle = cycle;
      if (cycle > horizon)
        horizon = cycle;

      record = new();
      record.key_cycle = cycle;
      record.key = key;
      for (int s = 0; s < SLICES; s++) begin
        slice_lookup lookup;
        int count [BANKS];
        lookup = new();
        lookup.record = record;
        lookup.start = cycle + schedulers[s].offset;
        foreach (count[b])
          count[b] = 0;
        for (int t = 0; t < TUPLES; t++) begin
          logic [KEY_BITS-1:0] masked;
          logic [HASH_BITS-1:0] value;
          logic [63:0] word;
          logic [127:0] rule;
          candidate_t candidate;
          if (enables[s][t] !== 1'b1)
            continue;
          masked = key[KEY_BITS-1:0] & masks[s][t];
          value = hash(t, masked);
          word = bloom_words[s][t][value[BIT_A_LSB-1:BLOOM_ROW_LSB]];
          if ((word[value[BIT_A_LSB +: 6]] & word[value[BIT_B_LSB +: 6]] & word[value[BIT_C_LSB +: 6]]) !== 1'b1)
            continue;
          candidate.tuple = t;
          candidate.bank = int'(value[BANK_LSB +: 2]);
          candidate.row = int'(value[BANK_ROW_LSB +: 8]);
          candidate.order = count[candidate.bank];
          count[candidate.bank]++;
          rule = rule_words[s][candidate.bank][candidate.row];
          candidate.match = rule[RULE_VALID_BIT] === 1'b1 && rule[RULE_TUPLE_LSB +: RULE_TUPLE_BITS] === RULE_TUPLE_BITS'(t)
                            && rule[KEY_BITS-1:0] === masked;
          candidate.contested = rule[RULE_CONTESTED_BIT] === 1'b1;
          candidate.rule_priority = rule[RULE_PRIORITY_LSB +: PRIORITY_BITS];
          lookup.candidates.push_back(candidate);
        end
        schedulers[s].add(lookup);
      end
      pending.push_back(record);
    endfunction

    function void settle(lookup_record record);
      for (int s = 0; s < SLICES; s++)
        schedulers[s].advance(record.key_cycle + schedulers[s].offset + 8, horizon);
    endfunction

    // calling this says that every key before cycle now has been given.
    function bit result_available(longint now);
      if (now > now_seen)
        now_seen = now;
      if (now - 1 > horizon)
        horizon = now - 1;
      if (pending.size() == 0)
        return 0;
      if (pending[0].key_cycle + LATENCY > now)
        return 0;
      settle(pending[0]);
      return 1;
    endfunction

    function logic [RESULT_BITS-1:0] compose(lookup_record record, slice_result_t choice [SLICES]);
      int best;
      logic overflow;
      logic [11:0] index;
      logic [ACTION_BITS-1:0] action;
      best = -1;
      overflow = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        overflow |= choice[s].overflow;
        if (choice[s].hit && (best < 0 || choice[s].rule_priority > choice[best].rule_priority))
          best = s;
      end
      index = '0;
      action = '0;
      if (best >= 0) begin
        index = {2'(best), choice[best].location};
        action = actions[index];
      end
      return {record.key[127:112], action, index, 1'(best >= 0), overflow};
    endfunction

    function logic [RESULT_BITS-1:0] pop_result(output longint key_cycle);
      lookup_record record;
      slice_result_t choice [SLICES];
      int count [SLICES];

      last_alternatives.delete();
      key_cycle = -1;
      if (pending.size() == 0) begin
        $error("model: pop_result with no lookup in flight");
        return 'x;
      end
      if (pending[0].key_cycle + LATENCY > now_seen) begin
        $error("model: pop_result before cycle %0d, when the result of the key in cycle %0d is due", pending[0].key_cycle + LATENCY, pending[0].key_cycle);
        return 'x;
      end
      record = pending.pop_front();
      settle(record);
      key_cycle = record.key_cycle;
      for (int s = 0; s < SLICES; s++) begin
        if (!record.ready[s])
          $error("model: slice %0d has no result for the key in cycle %0d", s, record.key_cycle);
        choice[s] = record.result[s];
        count[s] = record.alternatives[s].size() + 1;
      end
      last_result = compose(record, choice);

      // every mix of slice outcomes, index 0 being the outcome without a write
      for (int a = 0; a < count[0]; a++)
        for (int b = 0; b < count[1]; b++)
          for (int c = 0; c < count[2]; c++)
            for (int d = 0; d < count[3]; d++) begin
              int selection [SLICES];
              logic [RESULT_BITS-1:0] other;
              bit known;
              selection = '{a, b, c, d};
              for (int s = 0; s < SLICES; s++)
                choice[s] = (selection[s] == 0) ? record.result[s] : record.alternatives[s][selection[s] - 1];
              other = compose(record, choice);
              known = (other === last_result);
              foreach (last_alternatives[i])
                if (last_alternatives[i] === other)
                  known = 1;
              if (!known)
                last_alternatives.push_back(other);
            end

      hits += last_result[1];
      overflows += last_result[0];
      return last_result;
    endfunction

    // results a pending rule write could give instead of the last popped one
    function int alternative_count();
      return last_alternatives.size();
    endfunction

    function logic [RESULT_BITS-1:0] alternative(int index);
      return last_alternatives[index];
    endfunction

    // an accepted alternative replaces the popped result in the counters.
    function bit accept(logic [RESULT_BITS-1:0] observed);
      if (observed === last_result)
        return 1;
      foreach (last_alternatives[i])
        if (observed === last_alternatives[i]) begin
          hits += longint'(observed[1]) - longint'(last_result[1]);
          overflows += longint'(observed[0]) - longint'(last_result[0]);
          last_result = observed;
          return 1;
        end
      return 0;
    endfunction

    // cycles as in key_in. Each cycle of the window in which the bank has no
    // own read is taken as a possible write cycle, one at a time.
    function void declare_rule_write(int slice, int bank, longint first_cycle, longint last_cycle);
      write_window_t window;
      if (first_cycle < schedulers[slice].cycle)
        $error("model: rule write window from cycle %0d declared after slice %0d was evaluated up to cycle %0d", first_cycle, slice, schedulers[slice].cycle - 1);
      window.bank = bank;
      window.first = first_cycle;
      window.last = last_cycle;
      schedulers[slice].windows.push_back(window);
    endfunction

    function void close_rule_write(int slice, int bank, longint last_cycle);
      slice_scheduler scheduler;
      scheduler = schedulers[slice];
      foreach (scheduler.windows[w])
        if (scheduler.windows[w].bank == bank && scheduler.windows[w].last > last_cycle)
          scheduler.windows[w].last = last_cycle;
    endfunction

    function void core_reset();
      pending.delete();
      for (int s = 0; s < SLICES; s++) begin
        enables[s] = '0;
        schedulers[s] = new(s);
      end
      hits = 0;
      overflows = 0;
    endfunction

    // counters, as the design's 48-bit registers after the popped results
    function longint hit_count();
      return hits & 64'hFFFF_FFFF_FFFF;
    endfunction

    function longint overflow_count();
      return overflows & 64'hFFFF_FFFF_FFFF;
    endfunction
  endclass

endpackage
