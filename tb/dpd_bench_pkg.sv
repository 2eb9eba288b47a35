`timescale 1ns / 1ps

package dpd_bench_pkg;

  import dpd_model_pkg::*;

  localparam int HISTORY = 16384;
  localparam int EVENTS = 4096;
  localparam int WORD_DEPTH = 512;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int LATENCY = 18;
  localparam int ZONE = 32;

  localparam int OP_REG_WRITE = 1;
  localparam int OP_REG_READ = 2;
  localparam int OP_TABLE_WRITE = 3;
  localparam int OP_TABLE_READ = 4;
  localparam int OP_CAPTURE_READ = 5;

  localparam int ST_OK = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_RESET = 2;
  localparam int ST_BAD_ARG = 3;
  localparam int ST_MALFORMED = 4;
  localparam int ST_MODEL = -2;
  localparam int ST_ANY = -1;

  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h01;
  localparam int REG_APPLY = 'h02;
  localparam int REG_CAPTURE = 'h03;
  localparam int REG_STATUS = 'h04;
  localparam int REG_LOOP_DELAY = 'h05;
  localparam int REG_TAP_DELAY = 'h06;
  localparam int REG_CONFIG = 'h07;
  localparam int REG_LOOP_GAIN = 'h08;
  localparam int REG_PASS_CYCLES = 'h09;
  localparam int REG_COMP_SEG = 'h10;
  localparam int REG_COMP_BASE = 'h18;

  localparam int CTRL_ACT_SRST = 1;
  localparam int CTRL_ADAPT_SRST = 2;
  localparam int CTRL_PARITY_INJECT = 4;

  localparam int STATUS_CAPTURE_ACTIVE = 1 << 0;
  localparam int STATUS_PASS_ACTIVE = 1 << 1;
  localparam int STATUS_CAPTURE_DONE = 1 << 2;
  localparam int STATUS_PASS_DONE = 1 << 3;
  localparam int STATUS_ABANDON_RESET = 1 << 4;
  localparam int STATUS_ABANDON_GAP = 1 << 5;
  localparam int STATUS_START_IGNORED = 1 << 6;

  localparam byte CLASS_NOT = 0;
  localparam byte CLASS_MUST = 1;
  localparam byte CLASS_MAYBE_SET = 2;
  localparam byte CLASS_MAYBE_CLEAR = 3;

  localparam int MODE_SIGNAL = 0;
  localparam int MODE_CONSTANT = 1;
  localparam int MODE_RAMP = 2;
  localparam int MODE_FULL_SCALE = 3;
  localparam int MODE_SEGMENTS = 4;
  localparam int MODE_BOUNDARY = 5;

  localparam int CAP_IDLE = 0;
  localparam int CAP_ARMED = 1;
  localparam int CAP_FILLING = 2;
  localparam int CAP_PASS = 3;

  localparam int HOLD_NONE = 0;
  localparam int HOLD_MAYBE = 1;
  localparam int HOLD_MUST = 2;

  // packet timing around a pass
  localparam int PASS_DRAIN = 48;
  localparam int HOLD_RELEASE = 12;
  localparam int PROMPT = 12;

  class packet_request;
    int words[$];
    int expect_status;
    int model_status;
    int expect_data[$];
    bit check_data;
    bit skip_check;
    int response[$];
    longint word_edge[$];
    longint response_edge[$];
    int event_index[$];
    int status;
    bit done;
    bit aborted;
    int probe = -1;
    int hold = HOLD_NONE;
    longint deadline = NEVER;
    bit late_reported = 0;

    function new();
      expect_status = ST_MODEL;
      model_status = ST_ANY;
      check_data = 0;
      skip_check = 0;
      status = -1;
      done = 0;
      aborted = 0;
    endfunction

    function int opcode();
      return words[0][31:28];
    endfunction

    function int count();
      return int'(words[0][23:16]) + 1;
    endfunction
  endclass

  class dpd_bench;

    virtual dpd_bench_if port;

    // run settings

    string test_name = "workload";
    int unsigned seed = 1;
    int errors = 0;
    int taps = MAX_TAPS;
    bit finished = 0;

    // edge bookkeeping

    longint now_edge = 0;
    bit reset_request = 1;
    bit reset_level = 0;
    longint release_edge = NEVER;
    longint fall_edge = 0;

    // reporting

    function void finish_bench();
      if (finished)
        return;
      finished = 1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR test=%s edge=%0d time=%0.3fns: %s", test_name, now_edge, $realtime, message);
      if (errors >= 12)
        finish_bench();
    endfunction

    function void note(string message);
      $display("note edge=%0d: %s", now_edge, message);
    endfunction

    // random numbers

    int unsigned random_state = 32'h1234_5678;

    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function longint relative_edge(longint t);
      if (release_edge == NEVER || t < release_edge)
        return 0;
      return t - release_edge + 1;
    endfunction

    function bit in_reset(longint t);
      return release_edge == NEVER || t < release_edge;
    endfunction

    function bit obs_edge(longint t);
      longint r;
      r = relative_edge(t);
      return r >= 5 && (r % 2) == 1;
    endfunction

    function bit cfg_edge(longint t);
      longint r;
      r = relative_edge(t);
      return r >= 7 && ((r - 7) % 4) == 0;
    endfunction

    // stream history

    bit in_drive_valid[HISTORY];
    int in_drive_i[HISTORY];
    int in_drive_q[HISTORY];
    byte in_class[HISTORY];
    int out_seen_i[HISTORY];
    int out_seen_q[HISTORY];
    bit out_seen_valid[HISTORY];
    int feedback_i[HISTORY];
    int feedback_q[HISTORY];
    bit fb_drive_valid[HISTORY];

    function int slot(longint t);
      return int'(t & (HISTORY - 1));
    endfunction

    // register file model

    int registers[32];
    int last_pass_cycles = 0;
    longint config_edge[$];
    dpd_config_t config_value[$];

    function int register_mask(int address);
      case (address)
        REG_CTRL: return 32'h7;
        REG_LOOP_DELAY: return 32'h3FF;
        REG_TAP_DELAY: return (1 << (3 * taps)) - 1;
        REG_CONFIG: return 32'hF1;
        REG_LOOP_GAIN: return 32'hFFFF_FFFF;
        default: begin
          if (address >= REG_COMP_SEG && address < REG_COMP_SEG + 8)
            return 32'h0FFF_FFFF;
          if (address >= REG_COMP_BASE && address < REG_COMP_BASE + 8)
            return 32'h3FFF;
          return 0;
        end
      endcase
    endfunction

    function bit register_mapped(int address);
      return address <= REG_PASS_CYCLES || (address >= REG_COMP_SEG && address < REG_COMP_BASE + 8);
    endfunction

    function bit register_writable(int address);
      return register_mapped(address) && address != REG_ID && address != REG_PASS_CYCLES;
    endfunction

    function void reset_registers();
      foreach (registers[a])
        registers[a] = 0;
      registers[REG_TAP_DELAY] = 32'h88;
      registers[REG_CONFIG] = 32'h40;
      registers[REG_LOOP_GAIN] = 32'h4000;
      for (int s = 0; s < 8; s++)
        registers[REG_COMP_SEG + s] = 32'h005A_FFFF;
      last_pass_cycles = 0;
    endfunction

    function dpd_config_t config_from_registers();
      dpd_config_t c;
      c = reset_config();
      for (int s = 0; s < 8; s++) begin
        c.compander.brk[s] = registers[REG_COMP_SEG + s][15:0];
        c.compander.slope[s] = registers[REG_COMP_SEG + s][27:16];
        c.compander.base[s] = registers[REG_COMP_BASE + s][13:0];
      end
      for (int k = 0; k < MAX_TAPS; k++)
        c.tap_delay[k] = (k < taps) ? 3'(registers[REG_TAP_DELAY] >> (3 * k)) : 3'd0;
      c.bypass = registers[REG_CONFIG][0];
      c.mu_shift = registers[REG_CONFIG][7:4];
      c.loop_gain_i = registers[REG_LOOP_GAIN][15:0];
      c.loop_gain_q = registers[REG_LOOP_GAIN][31:16];
      return c;
    endfunction

    function dpd_config_t config_at(longint t);
      for (int n = config_edge.size() - 1; n >= 0; n--)
        if (config_edge[n] <= t)
          return config_value[n];
      return reset_config();
    endfunction

    function void schedule_config(longint t, dpd_config_t c);
      while (config_edge.size() > 0 && config_edge[config_edge.size() - 1] >= t) begin
        void'(config_edge.pop_back());
        void'(config_value.pop_back());
      end
      config_edge.push_back(t);
      config_value.push_back(c);
      while (config_edge.size() > 8 && config_edge[1] < now_edge - 256) begin
        void'(config_edge.pop_front());
        void'(config_value.pop_front());
      end
    endfunction

    // gain tables and their pending writes

    int master_i[MAX_TAPS][ENTRIES];
    int master_q[MAX_TAPS][ENTRIES];
    bit master_known[MAX_TAPS][ENTRIES];
    bank_word_t bank_base[MAX_TAPS][ENTRIES];
    bit bank_known[MAX_TAPS][ENTRIES];
    bit parity_seen[MAX_TAPS];
    bit predict_parity[MAX_TAPS];

    // the ports do not show the edge at which a table load or an update pair reaches a bank, so each such
    // write stays pending with the acceptance edges between which it may first be seen, and every output
    // must match the banks after some prefix of the pending writes, never after part of one
    int event_first = 0;
    int event_end = 0;
    int event_low = 0;
    int event_tap[EVENTS];
    int event_entry[EVENTS];
    int event_size[EVENTS];
    bank_word_t event_word0[EVENTS];
    bank_word_t event_word1[EVENTS];
    longint event_lo[EVENTS];
    longint event_hi[EVENTS];

    // per-word lists of pending event numbers, oldest first
    int word_list[MAX_TAPS * ENTRIES][WORD_DEPTH];
    int word_head[MAX_TAPS * ENTRIES];
    int word_count[MAX_TAPS * ENTRIES];

    function int word_size(int tap, int entry);
      return word_count[tap * ENTRIES + entry];
    endfunction

    function int word_at(int tap, int entry, int n);
      int w;
      w = tap * ENTRIES + entry;
      return word_list[w][(word_head[w] + n) % WORD_DEPTH];
    endfunction

    function void word_push(int tap, int entry, int value);
      int w;
      w = tap * ENTRIES + entry;
      if (word_count[w] >= WORD_DEPTH) begin
        fail("bench word list overflow");
        return;
      end
      word_list[w][(word_head[w] + word_count[w]) % WORD_DEPTH] = value;
      word_count[w]++;
    endfunction

    function void word_pop_front(int tap, int entry);
      int w;
      w = tap * ENTRIES + entry;
      if (word_count[w] > 0) begin
        word_head[w] = (word_head[w] + 1) % WORD_DEPTH;
        word_count[w]--;
      end
    endfunction

    function int add_event(int tap, int entry, int size, bank_word_t word0, bank_word_t word1, longint lo, longint hi);
      int e;
      if (event_end - event_first >= EVENTS - 1)
        fail("bench event buffer overflow");
      e = event_end % EVENTS;
      event_tap[e] = tap;
      event_entry[e] = entry;
      event_size[e] = size;
      event_word0[e] = word0;
      event_word1[e] = word1;
      event_lo[e] = lo;
      event_hi[e] = hi;
      word_push(tap, entry, event_end);
      if (size == 2)
        word_push(tap, entry + 1, event_end);
      event_end++;
      return event_end - 1;
    endfunction

    function void commit_events(int upto);
      while (event_first < upto && event_first < event_end) begin
        int e;
        int tap;
        int entry;
        e = event_first % EVENTS;
        tap = event_tap[e];
        entry = event_entry[e];
        bank_base[tap][entry] = event_word0[e];
        bank_known[tap][entry] = 1;
        word_pop_front(tap, entry);
        if (event_size[e] == 2) begin
          bank_base[tap][entry + 1] = event_word1[e];
          bank_known[tap][entry + 1] = 1;
          word_pop_front(tap, entry + 1);
        end
        event_first++;
      end
      if (event_low < event_first)
        event_low = event_first;
    endfunction

    function bank_word_t bank_lookup(int tap, int entry, int version);
      bank_word_t w;
      w = bank_base[tap][entry];
      for (int n = 0; n < word_size(tap, entry); n++) begin
        int j;
        int e;
        j = word_at(tap, entry, n);
        if (j >= version)
          break;
        e = j % EVENTS;
        w = (event_entry[e] == entry) ? event_word0[e] : event_word1[e];
      end
      return w;
    endfunction

    function bit word_known(int tap, int entry, int version);
      return bank_known[tap][entry] || (word_size(tap, entry) > 0 && word_at(tap, entry, 0) < version);
    endfunction

    function void truncate_events(int count);
      if (count < event_first)
        count = event_first;
      for (int k = 0; k < MAX_TAPS; k++)
        for (int e = 0; e < ENTRIES; e++)
          while (word_size(k, e) > 0 && word_at(k, e, word_size(k, e) - 1) >= count)
            word_count[k * ENTRIES + e]--;
      if (count < event_end)
        event_end = count;
      if (event_low > event_end)
        event_low = event_end;
    endfunction

    // actuator scoreboard

    indexed_sample_t delay_line[8];
    longint delay_edge[8];
    bit act_dropping = 0;
    bit act_resumed = 0;
    bit act_clear_pending = 0;
    longint samples_out = 0;
    longint samples_checked = 0;
    longint unknown_reads = 0;

    function void clear_delay_line();
      for (int d = 0; d < 8; d++) begin
        delay_line[d] = '0;
        delay_edge[d] = -1;
      end
    endfunction

    function void predict_taps(dpd_config_t c, int version, output int expect_i, output int expect_q);
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < taps; k++) begin
        indexed_sample_t u;
        bank_word_t low_word;
        bank_word_t high_word;
        longint product_i;
        longint product_q;
        u = delay_line[c.tap_delay[k]];
        low_word = bank_lookup(k, int'(u.entry), version);
        high_word = bank_lookup(k, int'(u.entry) + 1, version);
        predict_parity[k] = !bank_parity_ok(low_word) || !bank_parity_ok(high_word);
        tap_product(u, low_word, high_word, product_i, product_q);
        sum_i += product_i;
        sum_q += product_q;
      end
      expect_i = output_round(sum_i);
      expect_q = output_round(sum_q);
    endfunction

    function void check_output(longint a, int got_i, int got_q);
      dpd_config_t c;
      int version_min;
      int version_max;
      int candidates[$];
      int expect_i;
      int expect_q;
      int chosen;

      c = config_at(a);
      for (int d = 7; d > 0; d--) begin
        delay_line[d] = delay_line[d - 1];
        delay_edge[d] = delay_edge[d - 1];
      end
      delay_line[0] = index_sample(c.compander, in_drive_i[slot(a)], in_drive_q[slot(a)]);
      delay_edge[0] = a;

      if (c.bypass) begin
        samples_checked++;
        expect_i = in_drive_i[slot(a)];
        expect_q = in_drive_q[slot(a)];
        if (got_i != expect_i || got_q != expect_q)
          fail($sformatf("bypass output of the sample accepted at edge %0d: expected (%0d,%0d) got (%0d,%0d)",
                         a, expect_i, expect_q, got_i, got_q));
        else
          probe_outputs(a, got_i, got_q, event_first);
        return;
      end

      version_min = event_low;
      version_max = event_first;
      for (int j = event_first; j < event_end; j++) begin
        if (event_lo[j % EVENTS] <= a)
          version_max = j + 1;
        else
          break;
      end
      for (int j = event_first; j < event_end; j++)
        if (event_hi[j % EVENTS] <= a && j + 1 > version_min)
          version_min = j + 1;
      if (version_min > version_max)
        version_min = version_max;

      for (int k = 0; k < taps; k++) begin
        int entry;
        entry = int'(delay_line[c.tap_delay[k]].entry);
        if (!word_known(k, entry, version_max) || !word_known(k, entry + 1, version_max)) begin
          unknown_reads++;
          if (unknown_reads == 1)
            fail($sformatf("sample accepted at edge %0d reads tap %0d entry %0d before the bench loaded it", a, k, entry));
          return;
        end
      end
      samples_checked++;

      candidates.push_back(version_min);
      for (int k = 0; k < taps; k++) begin
        int entry;
        entry = int'(delay_line[c.tap_delay[k]].entry);
        for (int w = entry; w <= entry + 1; w++)
          for (int n = 0; n < word_size(k, w); n++) begin
            int j;
            j = word_at(k, w, n);
            if (j >= version_min && j < version_max)
              candidates.push_back(j + 1);
          end
      end
      candidates.sort();

      chosen = -1;
      foreach (candidates[n]) begin
        if (n > 0 && candidates[n] == candidates[n - 1])
          continue;
        predict_taps(c, candidates[n], expect_i, expect_q);
        if (got_i == expect_i && got_q == expect_q) begin
          chosen = candidates[n];
          break;
        end
      end

      if (chosen < 0 && errors < 2)
        for (int k = 0; k < taps; k++) begin
          indexed_sample_t u;
          u = delay_line[c.tap_delay[k]];
          note($sformatf("tap %0d delay %0d reads entry %0d fraction %0d of (%0d,%0d), banks %09h %09h, %0d pending writes",
                         k, c.tap_delay[k], u.entry, u.fraction, sign16(u.i), sign16(u.q),
                         bank_lookup(k, int'(u.entry), version_min), bank_lookup(k, int'(u.entry) + 1, version_min), event_end - event_first));
        end
      if (chosen < 0) begin
        int last_i;
        int last_q;
        predict_taps(c, candidates[candidates.size() - 1], last_i, last_q);
        predict_taps(c, candidates[0], expect_i, expect_q);
        fail($sformatf("output of sample (%0d,%0d) accepted at edge %0d (entry %0d fraction %0d): expected (%0d,%0d)%s, got (%0d,%0d)",
                       in_drive_i[slot(a)], in_drive_q[slot(a)], a, delay_line[0].entry, delay_line[0].fraction,
                       expect_i, expect_q,
                       (candidates.size() > 1) ? $sformatf(" or up to (%0d,%0d) over %0d table states", last_i, last_q, candidates.size()) : "",
                       got_i, got_q));
        return;
      end

      for (int k = 0; k < taps; k++)
        if (predict_parity[k])
          parity_seen[k] = 1;
      probe_outputs(a, got_i, got_q, chosen);
      event_low = chosen;
      commit_events(event_low);
    endfunction

    // switch probes

    // A probe is a wrong configuration that a faulty switch could leave in effect over a range of
    // acceptance edges. It is shown once some checked output differs from what the wrong configuration
    // gives, and a scenario fails when one of its probes is never shown, because its stimulus could
    // then not tell a stale or early setting from the right one.
    localparam int PROBE_SWITCH = 1;
    localparam int PROBE_COMPANDER_EARLY = 2;
    localparam int PROBE_COMPANDER_LATE = 4;
    localparam int PROBE_ROUTE = 8;
    localparam int PROBE_STALE = 16;
    localparam int PROBE_EARLY = 32;
    localparam int PROBE_FOREIGN = 64;

    string probe_name[$];
    longint probe_lo[$];
    longint probe_hi[$];
    dpd_config_t probe_wrong[$];
    bit probe_shown[$];
    int probe_next_apply = 0;
    int probe_span = 16;
    compander_t probe_foreign;

    function int add_probe(string name, longint lo, longint hi, dpd_config_t wrong);
      probe_name.push_back(name);
      probe_lo.push_back(lo);
      probe_hi.push_back(hi);
      probe_wrong.push_back(wrong);
      probe_shown.push_back(0);
      return probe_name.size() - 1;
    endfunction

    function dpd_config_t with_segment(dpd_config_t c, compander_t source, int s);
      c.compander.brk[s] = source.brk[s];
      c.compander.slope[s] = source.slope[s];
      c.compander.base[s] = source.base[s];
      return c;
    endfunction

    function void add_apply_probes(longint a, dpd_config_t previous, dpd_config_t next, int flags);
      dpd_config_t wrong;
      if (flags & PROBE_SWITCH) begin
        void'(add_probe("every setting one sample early", a - 1, a, next));
        void'(add_probe("every setting one sample late", a, a + 1, previous));
      end
      if (flags & PROBE_COMPANDER_EARLY) begin
        wrong = previous;
        wrong.compander = next.compander;
        void'(add_probe("compander one sample early", a - 1, a, wrong));
      end
      if (flags & PROBE_COMPANDER_LATE) begin
        wrong = next;
        wrong.compander = previous.compander;
        void'(add_probe("compander one sample late", a, a + 1, wrong));
      end
      if (flags & PROBE_ROUTE) begin
        wrong = previous;
        wrong.bypass = next.bypass;
        wrong.tap_delay = next.tap_delay;
        void'(add_probe("bypass and tap delays one sample early", a - 1, a, wrong));
        wrong = next;
        wrong.bypass = previous.bypass;
        wrong.tap_delay = previous.tap_delay;
        void'(add_probe("bypass and tap delays one sample late", a, a + 1, wrong));
      end
      for (int s = 0; s < 8; s++) begin
        if (flags & PROBE_STALE)
          void'(add_probe($sformatf("old segment %0d word after the switch", s), a, a + probe_span,
                          with_segment(next, previous.compander, s)));
        if (flags & PROBE_FOREIGN)
          void'(add_probe($sformatf("segment %0d word from before rst_n after the switch", s), a, a + probe_span,
                          with_segment(next, probe_foreign, s)));
        if (flags & PROBE_EARLY)
          void'(add_probe($sformatf("new segment %0d word before the switch", s), a - 8, a,
                          with_segment(previous, next.compander, s)));
      end
    endfunction

    function bit probe_covers(int p, longint t);
      return t >= probe_lo[p] && t < probe_hi[p];
    endfunction

    function void predict_probe(int p, longint a, int version, output int expect_i, output int expect_q);
      dpd_config_t c;
      longint sum_i;
      longint sum_q;
      c = probe_covers(p, a) ? probe_wrong[p] : config_at(a);
      if (c.bypass) begin
        expect_i = in_drive_i[slot(a)];
        expect_q = in_drive_q[slot(a)];
        return;
      end
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < taps; k++) begin
        indexed_sample_t u;
        longint b;
        longint product_i;
        longint product_q;
        u = delay_line[c.tap_delay[k]];
        b = delay_edge[c.tap_delay[k]];
        if (b >= 0)
          u = index_sample(probe_covers(p, b) ? probe_wrong[p].compander : config_at(b).compander, sign16(u.i), sign16(u.q));
        tap_product(u, bank_lookup(k, int'(u.entry), version), bank_lookup(k, int'(u.entry) + 1, version), product_i, product_q);
        sum_i += product_i;
        sum_q += product_q;
      end
      expect_i = output_round(sum_i);
      expect_q = output_round(sum_q);
    endfunction

    function void probe_outputs(longint a, int got_i, int got_q, int version);
      foreach (probe_name[p]) begin
        int expect_i;
        int expect_q;
        if (probe_shown[p] || a < probe_lo[p] || a >= probe_hi[p] + 8)
          continue;
        predict_probe(p, a, version, expect_i, expect_q);
        if (expect_i != got_i || expect_q != got_q)
          probe_shown[p] = 1;
      end
    endfunction

    function void clear_probes();
      probe_name.delete();
      probe_lo.delete();
      probe_hi.delete();
      probe_wrong.delete();
      probe_shown.delete();
      probe_next_apply = 0;
      probe_span = 16;
    endfunction

    task check_probes(string where);
      longint last;
      last = now_edge;
      foreach (probe_name[p])
        if (probe_lo[p] < probe_hi[p] && probe_hi[p] > last)
          last = probe_hi[p];
      while (now_edge <= last + 8 + LATENCY)
        @(posedge port.clk_dpd);
      foreach (probe_name[p])
        if (probe_lo[p] >= probe_hi[p])
          fail($sformatf("%s: probe '%s' never armed", where, probe_name[p]));
        else if (!probe_shown[p])
          fail($sformatf("%s: the stimulus from edge %0d cannot show %s", where, probe_lo[p], probe_name[p]));
      clear_probes();
    endtask

    // feedback and input generation

    int in_mode = MODE_SIGNAL;
    bit in_on = 0;
    real in_amplitude = 0.7;
    int in_constant_i = 0;
    int in_constant_q = 0;
    int ramp_step = 1;
    int ramp_span = 32768;
    int in_script_i[$];
    int in_script_q[$];
    bit in_script_valid[$];
    real tone_phase[4];
    real tone_step[4];
    real tone_weight[4];

    bit fb_on = 1;
    bit fb_linear = 0;
    int amplifier_delay = 6;
    int boundary_gain_i = 16384;
    int boundary_gain_q = 0;
    longint fb_gap_edge[$];

    function void setup_tones();
      for (int n = 0; n < 4; n++) begin
        tone_phase[n] = real'(random32() % 6283) / 1000.0;
        tone_step[n] = (real'(random32() % 2000) - 1000.0) / 2600.0;
        tone_weight[n] = 0.16 + real'(random32() % 100) / 1000.0;
      end
    endfunction

    function int clamp16(int v);
      return int'(saturate(v, -32768, 32767));
    endfunction

    function void next_sample(longint t, output bit valid, output int i, output int q);
      valid = 0;
      i = 0;
      q = 0;
      if (in_script_valid.size() > 0) begin
        valid = in_script_valid.pop_front();
        i = in_script_i.pop_front();
        q = in_script_q.pop_front();
        return;
      end
      if (!in_on)
        return;
      valid = 1;
      case (in_mode)
        MODE_CONSTANT: begin
          i = in_constant_i;
          q = in_constant_q;
        end
        MODE_RAMP: begin
          longint sweep;
          int level;
          sweep = (t * ramp_step) / ramp_span;
          level = int'((t * ramp_step) % ramp_span);
          i = sweep[0] ? -level : level;
          q = sweep[1] ? -level : level;

          // short sweeps put exact zeros into one component, which the sign rule of the update treats as positive
          if (ramp_span < 32768 && sweep % 3 == 1)
            q = 0;
          if (ramp_span < 32768 && sweep % 3 == 2)
            i = 0;
        end
        // segment (3t mod 8) of both switch companders, so every eight samples visit every segment
        MODE_SEGMENTS: begin
          int segment;
          int low;
          int high;
          segment = int'((t * 3) % 8);
          low = (segment == 0) ? 200 : 4500 * segment + 800;
          high = (segment == 7) ? 37500 : 4500 * segment + 4300;
          forever begin
            int ir;
            int qr;
            int r;
            ir = (segment == 7) ? random_range(29000, 32767) : random_range(low, high * 50 / 51);
            qr = random_range(0, (segment == 7) ? ir : ir / 5);
            r = magnitude(ir, qr);
            if (r >= low && r < high) begin
              i = random32() % 2 ? ir : -ir;
              q = random32() % 2 ? qr : -qr;
              break;
            end
          end
          if (random32() % 2) begin
            int swap;
            swap = i;
            i = q;
            q = swap;
          end
        end
        // The Q loop-gain product sits exactly on a rounding step of the normalized feedback or 128 below
        // it, with y_q G_i ending in 0000001 and y_i G_q in 1111111 (G_i ending in 11). Only then does the
        // carry that the Q merge takes into bit 7 of its sum row decide the rounded value.
        MODE_BOUNDARY: begin
          int start;
          q = (random_range(-30000, 30000) & ~127) | inverse128(boundary_gain_i);
          start = (random_range(-30000, 30000) & ~127) | (-inverse128(boundary_gain_q) & 127);
          i = start;
          for (int n = 0; n < 128; n++) begin
            longint residue;
            i = (start + 128 * n > 30000) ? start + 128 * n - 60032 : start + 128 * n;
            residue = (longint'(q) * boundary_gain_i + longint'(i) * boundary_gain_q + 8192) % 16384;
            if (residue < 0)
              residue += 16384;
            if (residue == 0 || residue == 16256)
              break;
          end
        end
        MODE_FULL_SCALE: begin
          int pick;
          pick = int'(random32() % 8);
          i = (pick[0]) ? 32767 - int'(random32() % 600) : -32768 + int'(random32() % 600);
          q = (pick[1]) ? 32767 - int'(random32() % 600) : -32768 + int'(random32() % 600);
          if (pick[2])
            q = q / int'(1 + random32() % 5);
        end
        default: begin
          real re;
          real im;
          re = 0.0;
          im = 0.0;
          for (int n = 0; n < 4; n++) begin
            re += tone_weight[n] * $cos(tone_phase[n] + tone_step[n] * real'(t));
            im += tone_weight[n] * $sin(tone_phase[n] + tone_step[n] * real'(t));
          end
          i = clamp16(int'(re * in_amplitude * 32767.0 * 1.4) + int'(random32() % 64) - 32);
          q = clamp16(int'(im * in_amplitude * 32767.0 * 1.4) + int'(random32() % 64) - 32);
        end
      endcase
    endfunction

    function int inverse128(int odd);
      for (int v = 1; v < 128; v += 2)
        if (((v * odd) & 127) == 1)
          return v;
      return 1;
    endfunction

    function bit fb_gap(longint t);
      foreach (fb_gap_edge[n])
        if (fb_gap_edge[n] == t)
          return 1;
      return 0;
    endfunction

    // packet requests

    packet_request tx_queue[$];
    packet_request tx_current;
    int tx_index = 0;
    packet_request rx_queue[$];
    int pkt_gap_percent = 0;
    int pkt_backpressure_percent = 0;
    bit out_hold_pending = 0;
    logic [31:0] out_hold_data;
    bit in_fired = 0;

    // capture model

    int capture_state = CAP_IDLE;
    longint capture_command_edge;
    longint capture_t0;
    longint capture_last_word;
    longint capture_end;
    int capture_delay;
    bit capture_update;
    int capture_completed = 0;
    logic [63:0] capture_buffer[128];
    bit capture_known[128];
    int window_x_i[WINDOW];
    int window_x_q[WINDOW];
    int window_y_i[WINDOW];
    int window_y_q[WINDOW];

    lms_pass_model pass;
    longint pass_start;
    int pass_first_event;
    int pass_master_i[MAX_TAPS][ENTRIES];
    int pass_master_q[MAX_TAPS][ENTRIES];
    bit pass_abandoned = 0;
    int passes_completed = 0;

    bit adapt_reset = 0;
    longint adapt_change_edge = 0;
    bit act_reset = 0;
    longint act_change_edge = NEVER;

    function bit in_accepted(longint t);
      return in_drive_valid[slot(t)] && in_class[slot(t)] == CLASS_MUST;
    endfunction

    function bit fb_accepted(longint t);
      return fb_drive_valid[slot(t)] && !adapt_reset && !in_reset(t) && t > adapt_change_edge + ZONE;
    endfunction

    function logic [31:0] sample_word(int i, int q);
      return {16'(q), 16'(i)};
    endfunction

    longint kept_t0;
    longint kept_end = -1;

    // input_end is the clk_cfg edge at which ACT_SRST is set. Input words whose later sample was accepted
    // before it are written, and the other input words keep their contents.
    function void abandon_capture(string reason, longint input_end = -1);
      note($sformatf("capture abandoned: %s", reason));
      if (capture_state == CAP_PASS) begin
        pass_abandoned = 1;
        if (hold_end_low > now_edge)
          hold_end_low = now_edge;
        if (hold_end_high > now_edge + ZONE)
          hold_end_high = now_edge + ZONE;
      end else begin
        for (int w = 0; w < WINDOW; w++)
          if (input_end < 0 || w >= WINDOW / 2 || (capture_state == CAP_FILLING && capture_t0 + 2 * w + 1 < input_end))
            capture_known[w] = 0;
        if (input_end >= 0 && capture_state == CAP_FILLING) begin
          kept_t0 = capture_t0;
          kept_end = input_end;
        end
      end
      capture_state = CAP_IDLE;
    endfunction

    // the last of those samples is driven after the CTRL word is taken
    function void keep_input_words(longint t);
      if (kept_end < 0 || t < kept_end)
        return;
      for (int w = 0; w < WINDOW / 2; w++)
        if (kept_t0 + 2 * w + 1 < kept_end) begin
          capture_buffer[w] = {sample_word(in_drive_i[slot(kept_t0 + 2 * w + 1)], in_drive_q[slot(kept_t0 + 2 * w + 1)]),
                               sample_word(in_drive_i[slot(kept_t0 + 2 * w)], in_drive_q[slot(kept_t0 + 2 * w)])};
          capture_known[w] = 1;
        end
      kept_end = -1;
    endfunction

    // an apply made while a pass runs reaches the engine only when the pass ends, so a pass that starts at P
    // runs wholly on the last apply at or before P; the actuator still switches at A itself
    function dpd_config_t lms_config_at(longint p);
      return config_at(p);
    endfunction

    function void complete_capture(longint t);
      for (int n = 0; n < WINDOW; n++) begin
        window_x_i[n] = in_drive_i[slot(capture_t0 + n)];
        window_x_q[n] = in_drive_q[slot(capture_t0 + n)];
        window_y_i[n] = feedback_i[slot(capture_t0 + capture_delay + n)];
        window_y_q[n] = feedback_q[slot(capture_t0 + capture_delay + n)];
      end
      for (int w = 0; w < WINDOW / 2; w++) begin
        capture_buffer[w] = {sample_word(window_x_i[2 * w + 1], window_x_q[2 * w + 1]), sample_word(window_x_i[2 * w], window_x_q[2 * w])};
        capture_buffer[64 + w] = {sample_word(window_y_i[2 * w + 1], window_y_q[2 * w + 1]), sample_word(window_y_i[2 * w], window_y_q[2 * w])};
        capture_known[w] = 1;
        capture_known[64 + w] = 1;
      end
      capture_completed++;
      capture_end = t;
      note($sformatf("capture complete: x[0] at edge %0d, loop delay %0d, last feedback word at edge %0d", capture_t0, capture_delay, capture_last_word));

      if (!capture_update) begin
        capture_state = CAP_IDLE;
        return;
      end

      pass_start = capture_last_word + 4;
      hold_pass_start = pass_start;
      hold_end_low = pass_start + 4 * WINDOW * taps - 2;
      hold_end_high = pass_start + 4 * WINDOW * taps + PASS_DRAIN;
      pass = new();
      pass.taps = taps;
      pass.settings = lms_config_at(pass_start);
      pass.inject = registers[REG_CTRL][2];
      for (int n = 0; n < WINDOW; n++) begin
        pass.x_i[n] = window_x_i[n];
        pass.x_q[n] = window_x_q[n];
        pass.y_i[n] = window_y_i[n];
        pass.y_q[n] = window_y_q[n];
      end
      for (int k = 0; k < MAX_TAPS; k++)
        for (int e = 0; e < ENTRIES; e++) begin
          pass.master_i[k][e] = master_i[k][e];
          pass.master_q[k][e] = master_q[k][e];
          pass_master_i[k][e] = master_i[k][e];
          pass_master_q[k][e] = master_q[k][e];
        end
    pass.run();

      pass_first_event = event_end;
      for (int p = 0; p < pass.pair_count; p++)
        void'(add_event(pass.pair_tap[p], pass.pair_entry[p], 2, pass.pair_low[p], pass.pair_high[p], capture_last_word - LATENCY, NEVER));
      for (int k = 0; k < MAX_TAPS; k++)
        for (int e = 0; e < ENTRIES; e++) begin
          master_i[k][e] = pass.master_i[k][e];
          master_q[k][e] = pass.master_q[k][e];
        end
      pass_abandoned = 0;
      capture_state = CAP_PASS;
    endfunction

    function void capture_step(longint t);
      case (capture_state)
        CAP_ARMED: begin
          if (obs_edge(t) && t >= capture_command_edge + 8 && in_accepted(t)) begin
            capture_t0 = t;
            capture_last_word = t + capture_delay + ((capture_delay % 2 == 0) ? 128 : 129);
            capture_state = CAP_FILLING;
          end
        end
        CAP_FILLING: begin
          if (t <= capture_t0 + 127 && !in_accepted(t)) begin
            abandon_capture($sformatf("input gap at edge %0d", t));
            return;
          end
          if (obs_edge(t) && t - 1 >= capture_t0 + capture_delay && t - 2 <= capture_t0 + capture_delay + 127 && !fb_accepted(t)) begin
            abandon_capture($sformatf("feedback gap at edge %0d", t));
            return;
          end
          if (t >= capture_t0 + 127 && t >= capture_last_word)
            complete_capture(t);
        end
        default: ;
      endcase
    endfunction

    // lms shadow hold

    // the ports show P but not the edge at which PASS_ACTIVE falls, so the hold of an apply made during a
    // pass is taken to end between the last possible slot and PASS_DRAIN edges after it
    longint hold_pass_start = -1;
    longint hold_end_low = 0;
    longint hold_end_high = 0;
    longint apply_edges[$];
    longint held_release = -1;

    function bit lms_register(int address);
      return address == REG_TAP_DELAY || address == REG_CONFIG || address == REG_LOOP_GAIN
          || (address >= REG_COMP_SEG && address < REG_COMP_BASE + 8);
    endfunction

    // whether an apply of the latest pass is held back over a header taken at edge h
    function int hold_over(longint h);
      int found;
      found = HOLD_NONE;
      if (hold_pass_start < 0)
        return HOLD_NONE;
      foreach (apply_edges[n]) begin
        longint a;
        a = apply_edges[n];
        if (a <= hold_pass_start || a >= h || a > hold_end_high)
          continue;
        if (a <= hold_end_low && h + 8 <= hold_end_low)
          return HOLD_MUST;
        if (h <= hold_end_high + 2)
          found = HOLD_MAYBE;
      end
      return found;
    endfunction

    function bit pass_running(longint h);
      return hold_pass_start >= 0 && h > hold_pass_start && h + 8 <= hold_end_low;
    endfunction

    // latest edges for the words behind a header taken at edge t
    function void time_request(packet_request r, longint t);
      if (r.model_status != ST_OK)
        return;
      if (r.opcode() == OP_REG_WRITE && lms_register(r.words[0][7:0]))
        r.hold = hold_over(t);
      if (pkt_gap_percent > 0 || pkt_backpressure_percent > 0)
        return;
      if (r.hold != HOLD_NONE)
        r.deadline = hold_end_high + HOLD_RELEASE;
      else if ((r.opcode() == OP_REG_WRITE || r.opcode() == OP_REG_READ) && pass_running(t))
        r.deadline = t + PROMPT;
    endfunction

    function void check_data_word(packet_request r, longint t);
      if (r.opcode() != OP_REG_WRITE || r.model_status != ST_OK)
        return;
      if (r.hold == HOLD_MUST) begin
        if (t <= hold_end_low)
          fail($sformatf("write of %08h to register %02h with the header at edge %0d: data word taken at edge %0d, inside the pass from edge %0d, which holds the apply back",
                         r.words[1], r.words[0] & 255, r.word_edge[0], t, hold_pass_start));
        else
          note($sformatf("write to register %02h with the header at edge %0d held back, data word taken at P+%0d of the pass from edge %0d",
                         r.words[0] & 255, r.word_edge[0], t - hold_pass_start, hold_pass_start));
        held_release = t;
      end
      if (t > r.deadline && !r.late_reported)
        late_request(r, t);
    endfunction

    function void late_request(packet_request r, longint t);
      r.late_reported = 1;
      if (r.hold != HOLD_NONE)
        fail($sformatf("write of %08h to register %02h with the header at edge %0d still waits at edge %0d, past the end of the pass from edge %0d",
                       r.words[1], r.words[0] & 255, r.word_edge[0], t, hold_pass_start));
      else if (r.opcode() == OP_REG_WRITE)
        fail($sformatf("write of %08h to register %02h with the header at edge %0d waits past edge %0d in the pass from edge %0d, with no apply held back for it",
                       r.words[1], r.words[0] & 255, r.word_edge[0], r.deadline, hold_pass_start));
      else
        fail($sformatf("read of register %02h with the header at edge %0d not answered by edge %0d in the pass from edge %0d",
                       r.words[0] & 255, r.word_edge[0], r.deadline, hold_pass_start));
    endfunction

    // packet side effects

    function int model_status(int header, longint t);
      int op;
      int count;
      int first;
      op = header[31:28];
      count = int'(header[23:16]) + 1;
      first = header[7:0];
      if (op < OP_REG_WRITE || op > OP_CAPTURE_READ)
        return ST_MALFORMED;
      if (op == OP_REG_WRITE && !register_writable(header[7:0]))
        return ST_BAD_ARG;
      if (op == OP_REG_READ && !register_mapped(header[7:0]))
        return ST_BAD_ARG;
      if ((op == OP_TABLE_WRITE || op == OP_TABLE_READ) && (int'(header[15:8]) >= taps || first + count > 64))
        return ST_BAD_ARG;
      if (op == OP_CAPTURE_READ && first + count > 128)
        return ST_BAD_ARG;
      if (op >= OP_TABLE_WRITE) begin
        if (registers[REG_CTRL][1])
          return ST_RESET;
        if (capture_state == CAP_ARMED)
          return ST_BUSY;
        if (capture_state == CAP_FILLING)
          return (t < capture_last_word - 8) ? ST_BUSY : ST_ANY;
        if (t < capture_end + 16 && capture_end > 0)
          return ST_ANY;
      end
      return ST_OK;
    endfunction

    function int payload_words(int header);
      case (int'(header[31:28]))
        OP_REG_WRITE: return 1;
        OP_TABLE_WRITE: return 2 * (int'(header[23:16]) + 1);
        default: return 0;
      endcase
    endfunction

    function int response_words(int header, int status);
      if (status != ST_OK)
        return 0;
      case (int'(header[31:28]))
        OP_REG_READ: return 1;
        OP_TABLE_READ, OP_CAPTURE_READ: return 2 * (int'(header[23:16]) + 1);
        default: return 0;
      endcase
    endfunction

    function void control_written(longint t, int value);
      int old;
      old = registers[REG_CTRL];
      registers[REG_CTRL] = value & 7;
      if ((value & CTRL_ACT_SRST) != 0 && (old & CTRL_ACT_SRST) == 0) begin
        act_reset = 1;
        act_change_edge = t;
        act_dropping = 0;
        act_clear_pending = 1;
        for (longint a = t - LATENCY + 1; a <= t; a++)
          if (in_class[slot(a)] == CLASS_MUST)
            in_class[slot(a)] = CLASS_MAYBE_SET;
        if (capture_state == CAP_ARMED || capture_state == CAP_FILLING)
          abandon_capture("actuator soft reset", t + 4);
        else if (capture_state == CAP_PASS)
          note("actuator soft reset during a pass");
      end
      if ((value & CTRL_ACT_SRST) == 0 && (old & CTRL_ACT_SRST) != 0) begin
        act_reset = 0;
        act_change_edge = t;
        act_resumed = 0;
      end
      if (((value ^ old) & CTRL_ADAPT_SRST) != 0) begin
        adapt_reset = (value & CTRL_ADAPT_SRST) != 0;
        adapt_change_edge = t;
        if (adapt_reset && capture_state != CAP_IDLE)
          abandon_capture("adaptation soft reset");
      end
    endfunction

    function void word_accepted(packet_request r, int index, longint t);
      int header;
      header = r.words[0];
      if (r.model_status != ST_OK)
        return;
      case (r.opcode())
        OP_REG_WRITE: begin
          int address;
          int value;
          if (index != 1)
            return;
          address = header[7:0];
          value = r.words[1];
          case (address)
            REG_CTRL: control_written(t, value);
            REG_APPLY: begin
              if (value[0]) begin
                dpd_config_t previous;
                apply_edges.push_back(t + 8);
                while (apply_edges[0] < t - 4096)
                  void'(apply_edges.pop_front());
                previous = config_at(t + 7);
                schedule_config(t + 8, config_from_registers());
                if (probe_next_apply != 0)
                  add_apply_probes(t + 8, previous, config_from_registers(), probe_next_apply);
                probe_next_apply = 0;
              end
            end
            REG_CAPTURE: begin
              if (value[0]) begin
                if (capture_state != CAP_IDLE) begin
                  note("capture start while active, expected to be ignored");
                end else begin
                  capture_state = CAP_ARMED;
                  held_release = -1;
                  capture_command_edge = t;
                  capture_delay = registers[REG_LOOP_DELAY] & 32'h3FF;
                  capture_update = value[1];
                  capture_end = 0;
                end
              end
            end
            REG_STATUS: ;
            default: registers[address] = value & register_mask(address);
          endcase
          if (r.probe >= 0) begin
            probe_lo[r.probe] = t;
            probe_hi[r.probe] = t + 40;
            probe_wrong[r.probe] = config_from_registers();
          end
        end
        OP_TABLE_WRITE: begin
          if (index >= 2 && index % 2 == 0) begin
            int tap;
            int entry;
            int value_i;
            int value_q;
            tap = header[15:8];
            entry = int'(header[7:0]) + (index - 2) / 2;
            value_i = sign20(r.words[index - 1][19:0]);
            value_q = sign20(r.words[index][19:0]);
            master_i[tap][entry] = value_i;
            master_q[tap][entry] = value_q;
            master_known[tap][entry] = 1;
            r.event_index.push_back(add_event(tap, entry, 1, bank_from_master(value_i, value_q, registers[REG_CTRL][2]), '0, t - LATENCY, NEVER));
          end
        end
        default: ;
      endcase
    endfunction

    function void prepare_expectation(packet_request r, longint t);
      int header;
      header = r.words[0];
      r.model_status = model_status(header, t);
      if (r.model_status != ST_OK || r.skip_check)
        return;
      case (r.opcode())
        OP_REG_READ: begin
          int address;
          address = header[7:0];
          r.check_data = 1;
          case (address)
            REG_ID: r.expect_data.push_back(32'hB15D_0000 | taps);
            REG_PASS_CYCLES: r.expect_data.push_back(last_pass_cycles);
            REG_STATUS, REG_APPLY, REG_CAPTURE: r.check_data = 0;
            default: r.expect_data.push_back(registers[address] & register_mask(address));
          endcase
        end
        OP_TABLE_READ: begin
          r.check_data = 1;
          for (int n = 0; n < r.count(); n++) begin
            r.expect_data.push_back(master_i[header[15:8]][header[7:0] + n]);
            r.expect_data.push_back(master_q[header[15:8]][header[7:0] + n]);
            if (!master_known[header[15:8]][header[7:0] + n])
              r.check_data = 0;
          end
        end
        OP_CAPTURE_READ: begin
          r.check_data = 1;
          for (int n = 0; n < r.count(); n++) begin
            r.expect_data.push_back(capture_buffer[header[7:0] + n][31:0]);
            r.expect_data.push_back(capture_buffer[header[7:0] + n][63:32]);
            if (!capture_known[header[7:0] + n])
              r.check_data = 0;
          end
        end
        default: ;
      endcase
    endfunction

    function void response_complete(packet_request r, longint t);
      r.done = 1;
      if (r.expect_status != ST_MODEL && r.expect_status != ST_ANY && r.status != r.expect_status)
        fail($sformatf("request %08h: status %0d, expected %0d", r.words[0], r.status, r.expect_status));
      else if (r.model_status != ST_ANY && r.status != r.model_status)
        fail($sformatf("request %08h: status %0d, model expects %0d", r.words[0], r.status, r.model_status));
      if (r.status == ST_OK && r.check_data && r.model_status == ST_OK) begin
        for (int n = 0; n < r.expect_data.size() && n + 1 < r.response.size(); n++)
          if (r.response[n + 1] != r.expect_data[n]) begin
            fail($sformatf("request %08h word %0d: got %08h, expected %08h", r.words[0], n, r.response[n + 1], r.expect_data[n]));
            break;
          end
      end
      foreach (r.event_index[n])
        if (r.event_index[n] >= event_first && r.event_index[n] < event_end)
          event_hi[r.event_index[n] % EVENTS] = t + 64;

      // a write held back for a pass goes only once the pass has ended
      if (held_release >= 0 && r.opcode() == OP_REG_READ && r.words[0][7:0] == REG_STATUS && r.status == ST_OK
          && r.word_edge[0] > held_release) begin
        if (r.response.size() > 1 && (r.response[1] & STATUS_PASS_ACTIVE) != 0)
          fail($sformatf("STATUS %02h with the header at edge %0d, after the data word of a write held back for the pass went at edge %0d",
                         r.response[1], r.word_edge[0], held_release));
        held_release = -1;
      end
    endfunction

    function void abort_requests();
      if (tx_current != null && tx_index > 0) begin
        tx_current.aborted = 1;
        tx_current.done = 1;
        tx_current = null;
      end
      foreach (rx_queue[n]) begin
        rx_queue[n].aborted = 1;
        rx_queue[n].done = 1;
      end
      rx_queue.delete();
      out_hold_pending = 0;
    endfunction

    function void packet_edge(longint t, logic ready, logic valid, logic [31:0] data);
      in_fired = 0;
      if (port.pkt_in_valid && ready && tx_current != null) begin
        in_fired = 1;
        tx_current.word_edge.push_back(t);
        if (tx_index == 0) begin
          if (rx_queue.size() != 0)
            fail($sformatf("header %08h accepted while the response to %08h is still outstanding", tx_current.words[0], rx_queue[0].words[0]));
          prepare_expectation(tx_current, t);
          time_request(tx_current, t);
          rx_queue.push_back(tx_current);
        end
        if (tx_index == 1)
          check_data_word(tx_current, t);
        word_accepted(tx_current, tx_index, t);
        tx_index++;
        if (tx_index == tx_current.words.size()) begin
          tx_current = null;
          tx_index = 0;
        end
      end

      if (out_hold_pending) begin
        if (!valid || data != out_hold_data)
          fail($sformatf("response word %08h not held under back-pressure (valid %0b data %08h)", out_hold_data, valid, data));
        out_hold_pending = 0;
      end
      if (valid) begin
        if (!port.pkt_out_ready) begin
          out_hold_pending = 1;
          out_hold_data = data;
        end else if (rx_queue.size() == 0) begin
          fail($sformatf("response word %08h with no request outstanding", data));
        end else begin
          packet_request r;
          r = rx_queue[0];
          r.response.push_back(data);
          r.response_edge.push_back(t);
          if (r.response.size() == 1) begin
            r.status = data[27:24];
            if (data[31:28] != r.words[0][31:28] || data[23:0] != r.words[0][23:0])
              fail($sformatf("response header %08h does not match request %08h", data, r.words[0]));
          end
          if (r.response.size() == 1 + response_words(r.words[0], r.status)) begin
            void'(rx_queue.pop_front());
            response_complete(r, t);
          end
        end
      end

      if (tx_current != null && tx_index == 1 && t > tx_current.deadline && !tx_current.late_reported)
        late_request(tx_current, t);
      if (rx_queue.size() > 0 && rx_queue[0].opcode() == OP_REG_READ && rx_queue[0].response.size() == 0
          && t > rx_queue[0].deadline && !rx_queue[0].late_reported)
        late_request(rx_queue[0], t);
    endfunction

    function void packet_drive();
      if (tx_current == null && tx_queue.size() > 0) begin
        tx_current = tx_queue.pop_front();
        tx_index = 0;
      end
      if (tx_current == null) begin
        port.pkt_in_valid = 1'b0;
      end else if (port.pkt_in_valid && !in_fired) begin
        port.pkt_in_data = tx_current.words[tx_index];
      end else if (pkt_gap_percent > 0 && int'(random32() % 100) < pkt_gap_percent) begin
        port.pkt_in_valid = 1'b0;
      end else begin
        port.pkt_in_valid = 1'b1;
        port.pkt_in_data = tx_current.words[tx_index];
      end
      port.pkt_out_ready = !(pkt_backpressure_percent > 0 && int'(random32() % 100) < pkt_backpressure_percent);
      in_fired = 0;
    endfunction

    // cycle engine

    // outputs are sampled and inputs driven at the falling edge, half a cycle away from every clock edge of the block

    longint phase_errors = 0;

    function void step();
      longint t;
      logic seen_obs;
      logic seen_cfg;
      logic seen_out_valid;
      logic [15:0] seen_out_i;
      logic [15:0] seen_out_q;
      logic seen_in_ready;
      logic seen_out_pkt_valid;
      logic [31:0] seen_out_pkt_data;
      bit valid;
      int i;
      int q;

      now_edge++;
      t = now_edge;
      seen_obs = port.obs_phase;
      seen_cfg = port.cfg_phase;
      seen_out_valid = port.out_valid;
      seen_out_i = port.out_i;
      seen_out_q = port.out_q;
      seen_in_ready = port.pkt_in_ready;
      seen_out_pkt_valid = port.pkt_out_valid;
      seen_out_pkt_data = port.pkt_out_data;

      // reset
      if (reset_request && reset_level) begin
        reset_level = 0;
        fall_edge = t;
        if (release_edge != NEVER) begin
          // the synchronous resets follow rst_n one edge later, so two samples in flight may still leave
          for (longint a = t - LATENCY + 2; a < t; a++)
            in_class[slot(a)] = CLASS_NOT;
          for (longint a = t - LATENCY; a < t - LATENCY + 2; a++)
            if (in_class[slot(a)] == CLASS_MUST)
              in_class[slot(a)] = CLASS_MAYBE_SET;
          act_dropping = 0;
        end
        release_edge = NEVER;
        hold_pass_start = -1;
        held_release = -1;
        apply_edges.delete();
        abort_requests();
        if (capture_state != CAP_IDLE)
          abandon_capture("rst_n");
      end else if (!reset_request && !reset_level) begin
        reset_level = 1;
        release_edge = t;
        reset_registers();
        config_edge.delete();
        config_value.delete();
        schedule_config(t, reset_config());
        clear_delay_line();
        act_reset = 0;
        act_change_edge = NEVER;
        adapt_reset = 0;
        adapt_change_edge = 0;
        capture_state = CAP_IDLE;
        capture_end = 0;
        for (int k = 0; k < MAX_TAPS; k++)
          parity_seen[k] = 0;
      end

      // clock phases
      if (!in_reset(t)) begin
        if (seen_obs !== obs_edge(t) || seen_cfg !== cfg_edge(t)) begin
          phase_errors++;
          if (phase_errors <= 4)
            fail($sformatf("edge %0d after release: obs_phase %b cfg_phase %b, expected %b %b",
                           relative_edge(t), seen_obs, seen_cfg, obs_edge(t), cfg_edge(t)));
        end
      end else if (t > fall_edge + 20 && (seen_obs !== 1'b0 || seen_cfg !== 1'b0)) begin
        phase_errors++;
        if (phase_errors <= 4)
          fail($sformatf("obs_phase %b cfg_phase %b while rst_n is held low", seen_obs, seen_cfg));
      end

      // packet port
      if (t > fall_edge && t > 4 && (in_reset(t) || (cfg_edge(t) && relative_edge(t) < 19))) begin
        if (seen_in_ready !== 1'b0 || seen_out_pkt_valid !== 1'b0)
          fail($sformatf("pkt_in_ready %b pkt_out_valid %b before the packet port leaves reset", seen_in_ready, seen_out_pkt_valid));
      end
      if (cfg_edge(t))
        packet_edge(t, seen_in_ready, seen_out_pkt_valid, seen_out_pkt_data);
      if (cfg_edge(t - 1) || in_reset(t))
        packet_drive();

      // output stream
      out_seen_valid[slot(t)] = seen_out_valid;
      out_seen_i[slot(t)] = seen_out_valid ? sign16(seen_out_i) : 0;
      out_seen_q[slot(t)] = seen_out_valid ? sign16(seen_out_q) : 0;
      if (t > 4 && seen_out_valid !== 1'b1 && (seen_out_i !== 16'h0 || seen_out_q !== 16'h0))
        fail($sformatf("out_i %h out_q %h while out_valid is %b", seen_out_i, seen_out_q, seen_out_valid));
      if (t > LATENCY) begin
        longint a;
        byte c;
        a = t - LATENCY;
        c = in_drive_valid[slot(a)] ? in_class[slot(a)] : CLASS_NOT;
        if (c == CLASS_MAYBE_SET && act_dropping)
          c = CLASS_NOT;
        if (c == CLASS_MAYBE_CLEAR && act_resumed)
          c = CLASS_MUST;
        if (seen_out_valid === 1'b1) begin
          samples_out++;
          if (c == CLASS_NOT)
            fail($sformatf("out_valid high with no sample accepted at edge %0d", a));
          else begin
            if (c == CLASS_MAYBE_CLEAR) begin
              act_resumed = 1;
              note($sformatf("first sample after the actuator soft reset accepted at edge %0d", a));
            end
            if (act_clear_pending && (c == CLASS_MAYBE_CLEAR || a > act_change_edge)) begin
              act_clear_pending = 0;
              clear_delay_line();
            end
            check_output(a, sign16(seen_out_i), sign16(seen_out_q));
          end
        end else begin
          if (c == CLASS_MUST)
            fail($sformatf("no output for the sample accepted at edge %0d", a));
          if (c == CLASS_MAYBE_SET && !act_dropping) begin
            act_dropping = 1;
            clear_delay_line();
          end
        end
      end
      if (t > LATENCY + 1)
        while (event_first < event_end && event_hi[event_first % EVENTS] <= t - LATENCY)
          commit_events(event_first + 1);

      // feedback
      begin
        int src_i;
        int src_q;
        int fi;
        int fq;
        src_i = out_seen_i[slot(t - amplifier_delay)];
        src_q = out_seen_q[slot(t - amplifier_delay)];
        amplifier(src_i, src_q, fi, fq);
        if (fb_linear) begin
          fi = in_drive_valid[slot(t - amplifier_delay)] ? in_drive_i[slot(t - amplifier_delay)] : 0;
          fq = in_drive_valid[slot(t - amplifier_delay)] ? in_drive_q[slot(t - amplifier_delay)] : 0;
        end
        feedback_i[slot(t)] = fi;
        feedback_q[slot(t)] = fq;
      end
      fb_drive_valid[slot(t + 1)] = 0;
      if (obs_edge(t + 1) || (in_reset(t) && t % 2 == 0)) begin
        port.fb_i0 = 16'(feedback_i[slot(t - 1)]);
        port.fb_q0 = 16'(feedback_q[slot(t - 1)]);
        port.fb_i1 = 16'(feedback_i[slot(t)]);
        port.fb_q1 = 16'(feedback_q[slot(t)]);
        port.fb_valid = fb_on && !fb_gap(t + 1);
        fb_drive_valid[slot(t + 1)] = fb_on && !fb_gap(t + 1);
      end

      // input stream
      next_sample(t, valid, i, q);
      port.in_valid = valid;
      port.in_i = 16'(i);
      port.in_q = 16'(q);
      in_drive_valid[slot(t)] = valid;
      in_drive_i[slot(t)] = sign16(16'(i));
      in_drive_q[slot(t)] = sign16(16'(q));
      if (in_reset(t) || relative_edge(t) < 17)
        in_class[slot(t)] = CLASS_NOT;
      else if (act_reset)
        in_class[slot(t)] = (t <= act_change_edge + ZONE) ? CLASS_MAYBE_SET : CLASS_NOT;
      else if (act_change_edge != NEVER && t <= act_change_edge + ZONE)
        in_class[slot(t)] = CLASS_MAYBE_CLEAR;
      else
        in_class[slot(t)] = CLASS_MUST;

      capture_step(t);
      keep_input_words(t);
    endfunction

    // scenario helpers

    task wait_edges(int n);
      repeat (n) @(posedge port.clk_dpd);
    endtask

    task wait_request(packet_request r, int limit);
      longint start;
      start = now_edge;
      while (!r.done && now_edge < start + limit)
        @(posedge port.clk_dpd);
      if (!r.done)
        fail($sformatf("request %08h got no complete response within %0d cycles", r.words[0], limit));
    endtask

    task issue(packet_request r);
      tx_queue.push_back(r);
    endtask

    task send(packet_request r, int limit = 8000);
      issue(r);
      wait_request(r, limit);
    endtask

    function packet_request make_request(int header);
      packet_request r;
      r = new();
      r.words.push_back(header);
      return r;
    endfunction

    task reg_write(int address, int value, int expect_status = ST_MODEL);
      packet_request r;
      r = make_request((OP_REG_WRITE << 28) | address);
      r.words.push_back(value);
      r.expect_status = expect_status;
      send(r);
    endtask

    task reg_read(int address, output int value, input int expect_status = ST_MODEL);
      packet_request r;
      r = make_request((OP_REG_READ << 28) | address);
      r.expect_status = expect_status;
      send(r);
      value = (r.response.size() > 1) ? r.response[1] : 0;
    endtask

    task apply_config();
      reg_write(REG_APPLY, 1);
    endtask

    int stage_i[ENTRIES];
    int stage_q[ENTRIES];

    function packet_request table_write_request(int tap, int first, int count);
      packet_request r;
      r = make_request((OP_TABLE_WRITE << 28) | ((count - 1) << 16) | (tap << 8) | first);
      for (int n = 0; n < count; n++) begin
        r.words.push_back(stage_i[first + n]);
        r.words.push_back(stage_q[first + n]);
      end
      return r;
    endfunction

    task table_write(int tap, int first, int count, int expect_status = ST_MODEL);
      packet_request r;
      r = table_write_request(tap, first, count);
      r.expect_status = expect_status;
      send(r);
    endtask

    task table_read(int tap, int first, int count, int expect_status = ST_MODEL);
      packet_request r;
      r = make_request((OP_TABLE_READ << 28) | ((count - 1) << 16) | (tap << 8) | first);
      r.expect_status = expect_status;
      send(r);
    endtask

    task check_tables();
      for (int k = 0; k < taps; k++)
        table_read(k, 0, 64);
    endtask

    task capture_read(int first, int count, int expect_status = ST_MODEL);
      packet_request r;
      r = make_request((OP_CAPTURE_READ << 28) | ((count - 1) << 16) | first);
      r.expect_status = expect_status;
      send(r);
    endtask

    task write_control(int value);
      reg_write(REG_CTRL, value);
    endtask

    // clear the sticky done bits first, or the end of the previous pass would read as the end of this one
    task start_capture(bit update);
      reg_write(REG_STATUS, STATUS_CAPTURE_DONE | STATUS_PASS_DONE);
      reg_write(REG_CAPTURE, update ? 3 : 1);
    endtask

    task read_status(output int value);
      reg_read(REG_STATUS, value);
    endtask

    task clear_status();
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
    endtask

    task expect_status_bits(int set_bits, int clear_bits, string what);
      int value;
      read_status(value);
      if ((value & set_bits) != set_bits || (value & clear_bits) != 0)
        fail($sformatf("%s: STATUS %08h, expected bits %08h set and %08h clear", what, value, set_bits, clear_bits));
    endtask

    task wait_capture_end(int limit = 6000);
      longint start;
      start = now_edge;
      while ((capture_state == CAP_ARMED || capture_state == CAP_FILLING) && now_edge < start + limit)
        @(posedge port.clk_dpd);
      if (capture_state == CAP_ARMED || capture_state == CAP_FILLING)
        fail("capture did not end in time");
      wait_edges(24);
    endtask

    function void finish_pass_events(longint seen);
      for (int j = pass_first_event; j < pass_first_event + pass.pair_count && j < event_end; j++)
        if (j >= event_first && event_hi[j % EVENTS] == NEVER)
          event_hi[j % EVENTS] = seen;
    endfunction

    task wait_pass_done(int limit = 4000);
      longint start;
      int value;
      start = now_edge;
      if (capture_state != CAP_PASS) begin
        fail("no pass expected to be running");
        return;
      end
      forever begin
        packet_request r;
        r = make_request((OP_REG_READ << 28) | REG_STATUS);
        send(r);
        value = r.response.size() > 1 ? r.response[1] : 0;
        if (value & STATUS_PASS_DONE) begin
          longint seen;
          seen = r.response_edge[0];
          if (seen < capture_last_word + 2 * 2 * WINDOW * taps)
            fail($sformatf("PASS_DONE seen at edge %0d, sooner than %0d slots after the window ended at %0d", seen, 2 * WINDOW * taps, capture_last_word));
          finish_pass_events(seen);
          capture_state = CAP_IDLE;
          passes_completed++;
          last_pass_cycles = 2 * WINDOW * taps;
          break;
        end
        if (now_edge > start + limit) begin
          fail("pass did not finish in time");
          break;
        end
        wait_edges(48);
      end
    endtask

    // reset control

    task chip_reset(int hold);
      reset_request = 1;
      wait_edges(hold);
      reset_request = 0;
      while (release_edge == NEVER)
        @(posedge port.clk_dpd);
      while (relative_edge(now_edge) < 20)
        @(posedge port.clk_dpd);
    endtask

    task assert_reset();
      reset_request = 1;
      @(posedge port.clk_dpd);
      @(posedge port.clk_dpd);
    endtask

    // table shapes

    function void shape_tables(int kind);
      for (int k = 0; k < MAX_TAPS; k++)
        for (int e = 0; e < ENTRIES; e++) begin
          real x;
          real gain;
          real angle;
          x = real'(e) / 63.0;
          case (kind)
            0: begin
              if (k == 0) begin
                gain = 1.0 + 0.32 * x * x + 0.1 * x * x * x * x;
                angle = -0.12 * x * x;
              end else if (k == 1) begin
                gain = -0.07 - 0.05 * x * x;
                angle = 0.4 + 0.3 * x;
              end else begin
                gain = 0.03 + 0.02 * x;
                angle = -0.9 + 0.2 * x;
              end
            end
            1: begin
              gain = 0.2 + 1.6 * x;
              angle = 0.5 * real'(k) + 3.0 * x;
            end
            // steep but below unity in sum, so that no output clips
            3: begin
              gain = (k == 0) ? 0.25 + 0.4 * x : 0.05 + 0.15 * x;
              angle = 0.5 * real'(k) + 2.5 * x;
            end
            default: begin
              gain = (k == 0) ? 1.0 : 0.0;
              angle = 0.0;
            end
          endcase
          master_stage(k, e, int'(gain * $cos(angle) * 262144.0) + random_range(-9, 9), int'(gain * $sin(angle) * 262144.0) + random_range(-9, 9));
        end
    endfunction

    int load_i[MAX_TAPS][ENTRIES];
    int load_q[MAX_TAPS][ENTRIES];

    function void master_stage(int tap, int entry, int value_i, int value_q);
      load_i[tap][entry] = int'(saturate(value_i, MASTER_MIN, MASTER_MAX));
      load_q[tap][entry] = int'(saturate(value_q, MASTER_MIN, MASTER_MAX));
    endfunction

    task load_tables();
      for (int k = 0; k < taps; k++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          stage_i[e] = load_i[k][e];
          stage_q[e] = load_q[k][e];
        end
        table_write(k, 0, 64);
      end
    endtask

    task reload_from_model();
      for (int k = 0; k < taps; k++)
        for (int e = 0; e < ENTRIES; e++) begin
          load_i[k][e] = master_i[k][e];
          load_q[k][e] = master_q[k][e];
        end
      load_tables();
    endtask

    // compander programming

    task program_compander(int breaks[8], int slopes[8], int bases[8]);
      for (int s = 0; s < 8; s++) begin
        reg_write(REG_COMP_SEG + s, (slopes[s] << 16) | (breaks[s] & 32'hFFFF));
        reg_write(REG_COMP_BASE + s, bases[s]);
      end
    endtask

    task program_shaped_compander();
      int breaks[8];
      int slopes[8];
      int bases[8];
      int position;
      position = 0;
      for (int s = 0; s < 8; s++) begin
        breaks[s] = s * 5760;
        slopes[s] = 40 + 22 * s;
        bases[s] = position;
        position += (5760 * slopes[s]) >> 8;
      end
      program_compander(breaks, slopes, bases);
    endtask

    function int tap_delay_word(int d0, int d1, int d2);
      return (d0 & 7) | ((d1 & 7) << 3) | ((d2 & 7) << 6);
    endfunction

    // diagonal samples for a table position

    function int diagonal_for(compander_t comp, int position);
      int low;
      int high;
      low = 0;
      high = 32767;
      while (low < high) begin
        int mid;
        mid = (low + high) / 2;
        if (table_position(comp, magnitude(mid, mid)) >= position)
          high = mid;
        else
          low = mid + 1;
      end
      return low;
    endfunction

    task probe_tables(int spacing);
      compander_t comp;
      comp = config_at(now_edge).compander;
      in_on = 0;
      wait_edges(LATENCY + 8);
      for (int e = 0; e <= 63; e++) begin
        int position;
        int v;
        position = (e == 63) ? 62 * 256 + 255 : e * 256;
        v = diagonal_for(comp, position);
        in_script_valid.push_back(1);
        in_script_i.push_back(v);
        in_script_q.push_back((e % 2 == 0) ? v : -v);
        for (int z = 0; z < spacing; z++) begin
          in_script_valid.push_back(1);
          in_script_i.push_back(0);
          in_script_q.push_back(0);
        end
      end
      while (in_script_valid.size() > 0)
        @(posedge port.clk_dpd);
      wait_edges(LATENCY + 8);
    endtask

    // abandoned pass

    // the masters must equal the state after some prefix of the slots, and the probe then checks every bank pair whole

    int readback_i[MAX_TAPS][ENTRIES];
    int readback_q[MAX_TAPS][ENTRIES];

    task read_masters();
      for (int k = 0; k < taps; k++) begin
        packet_request r;
        r = make_request((OP_TABLE_READ << 28) | (63 << 16) | (k << 8));
        r.expect_status = ST_OK;
        r.skip_check = 1;
        send(r);
        for (int e = 0; e < ENTRIES; e++) begin
          readback_i[k][e] = (r.response.size() > 2 * e + 2) ? r.response[2 * e + 1] : 0;
          readback_q[k][e] = (r.response.size() > 2 * e + 2) ? r.response[2 * e + 2] : 0;
        end
      end
    endtask

    task resolve_abandoned_pass(int spacing);
      int state_i[MAX_TAPS][ENTRIES];
      int state_q[MAX_TAPS][ENTRIES];
      int mismatches;
      int earliest_prefix;
      int latest_prefix;
      int pairs_low;
      int pairs_high;

      if (!pass_abandoned) begin
        fail("pass was expected to be abandoned");
        return;
      end
      read_masters();

      mismatches = 0;
      for (int k = 0; k < taps; k++)
        for (int e = 0; e < ENTRIES; e++) begin
          state_i[k][e] = pass_master_i[k][e];
          state_q[k][e] = pass_master_q[k][e];
          if (state_i[k][e] != readback_i[k][e] || state_q[k][e] != readback_q[k][e])
            mismatches++;
        end
      earliest_prefix = (mismatches == 0) ? 0 : -1;
      latest_prefix = earliest_prefix;
      for (int s = 0; s < pass.slot_count; s++) begin
        if (pass.slot_writes[s]) begin
          int k;
          int e;
          bit matched_before;
          bit matched_after;
          k = pass.slot_tap[s];
          e = pass.slot_entry[s];
          matched_before = state_i[k][e] == readback_i[k][e] && state_q[k][e] == readback_q[k][e];
          state_i[k][e] = pass.slot_master_i[s];
          state_q[k][e] = pass.slot_master_q[s];
          matched_after = state_i[k][e] == readback_i[k][e] && state_q[k][e] == readback_q[k][e];
          if (matched_before && !matched_after)
            mismatches++;
          if (!matched_before && matched_after)
            mismatches--;
        end
        if (mismatches == 0) begin
          if (earliest_prefix < 0)
            earliest_prefix = s + 1;
          latest_prefix = s + 1;
        end
      end

      if (earliest_prefix < 0) begin
        fail("master tables after the abandoned pass are not the state after any prefix of its slots");
        earliest_prefix = 0;
        latest_prefix = pass.slot_count;
      end else
        note($sformatf("abandoned pass left the masters after slot %0d to %0d of %0d", earliest_prefix, latest_prefix, pass.slot_count));

      for (int k = 0; k < MAX_TAPS; k++)
        for (int e = 0; e < ENTRIES; e++) begin
          master_i[k][e] = readback_i[k][e];
          master_q[k][e] = readback_q[k][e];
        end

      pairs_low = 0;
      pairs_high = 0;
      for (int p = 0; p < pass.pair_count; p++) begin
        if (pass.pair_slot[p] < earliest_prefix)
          pairs_low = p + 1;
        if (pass.pair_slot[p] < latest_prefix)
          pairs_high = p + 1;
      end
      pairs_low = (pairs_low > 3) ? pairs_low - 3 : 0;
      pairs_high = (pairs_high + 2 < pass.pair_count) ? pairs_high + 2 : pass.pair_count;
      truncate_events(pass_first_event + pairs_high);
      for (int j = pass_first_event; j < pass_first_event + pairs_low; j++)
        if (j >= event_first && j < event_end)
          event_hi[j % EVENTS] = now_edge - LATENCY;
      for (int j = pass_first_event + pairs_low; j < event_end; j++)
        if (j >= event_first)
          event_hi[j % EVENTS] = NEVER;
      commit_events(pass_first_event + pairs_low);
      pass_abandoned = 0;

      probe_tables(spacing);
      note($sformatf("bank pairs written before the reset: %0d (from %0d to %0d possible)", event_low - pass_first_event, pairs_low, pairs_high));
      truncate_events(event_low);
      reload_from_model();
    endtask

    // common start

    task bring_up();
      packet_request r;
      int value;
      chip_reset(40);
      r = make_request((OP_REG_READ << 28) | REG_ID);
      r.expect_status = ST_OK;
      r.skip_check = 1;
      send(r);
      value = (r.response.size() > 1) ? r.response[1] : 0;
      if (value[31:8] != 24'hB15D00 || value[7:0] < 2 || value[7:0] > MAX_TAPS)
        fail($sformatf("ID reads %08h", value));
      else
        taps = value[7:0];
      note($sformatf("%0d taps", taps));
    endtask

    task measure_latency(output int latency);
      longint sent;
      in_on = 0;
      wait_edges(40);
      in_script_valid.push_back(1);
      in_script_i.push_back(12345);
      in_script_q.push_back(-4321);
      sent = now_edge + 1;
      latency = -1;
      for (int n = 0; n < 60; n++) begin
        @(posedge port.clk_dpd);
        if (latency < 0 && out_seen_valid[slot(now_edge)] && now_edge > sent) begin
          latency = int'(now_edge - sent);
        end
      end
    endtask

    // tests

    task test_workload();
      int latency;
      int value;
      longint count_before;

      bring_up();
      setup_tones();
      shape_tables(0);
      load_tables();
      program_shaped_compander();
      reg_write(REG_TAP_DELAY, tap_delay_word(0, 2, 5));
      amplifier_delay = 6;
      reg_write(REG_LOOP_DELAY, LATENCY + amplifier_delay);
      reg_write(REG_LOOP_GAIN, 32'h06A1_3DB3);
      reg_write(REG_CONFIG, 32'h40);
      apply_config();

      measure_latency(latency);
      if (latency != LATENCY)
        fail($sformatf("measured actuator latency %0d", latency));
      $display("FIGURE actuator_latency %0d", latency);

      in_mode = MODE_SIGNAL;
      in_amplitude = 0.75;
      in_on = 1;
      wait_edges(200);
      wait_edges(LATENCY);
      count_before = samples_out;
      wait_edges(1000);
      $display("FIGURE samples_per_kcycle %0d", samples_out - count_before);
      if (samples_out - count_before != 1000)
        fail($sformatf("%0d output samples in 1000 cycles of sustained input", samples_out - count_before));

      check_tables();

      for (int round = 0; round < 2; round++) begin
        start_capture(1);
        wait_capture_end();
        expect_status_bits(STATUS_PASS_ACTIVE | STATUS_CAPTURE_DONE, STATUS_CAPTURE_ACTIVE, "pass running");
        wait_pass_done();
        capture_read(0, 128);
        reg_read(REG_PASS_CYCLES, value);
        if (round == 0)
          $display("FIGURE lms_cycles %0d", value);
        check_tables();
        expect_status_bits(STATUS_CAPTURE_DONE | STATUS_PASS_DONE, STATUS_ABANDON_GAP | STATUS_ABANDON_RESET | STATUS_START_IGNORED, "after the pass");
        clear_status();
        wait_edges(300);
      end
      wait_edges(200);
    endtask

    task traffic_reset_check(string where);
      packet_request r;
      int value;
      longint released;

      r = make_request((OP_TABLE_READ << 28) | (7 << 16) | (0 << 8) | 20);
      r.skip_check = pass_abandoned;
      issue(r);
      reset_request = 0;
      while (release_edge == NEVER)
        @(posedge port.clk_dpd);
      released = release_edge;
      wait_request(r, 400);
      if (r.word_edge.size() > 0 && r.word_edge[0] != released + 18)
        fail($sformatf("%s: first header after rst_n accepted at edge %0d after release, expected 19", where, r.word_edge[0] - released + 1));
      if (!out_seen_valid[slot(released + 16 + LATENCY)])
        fail($sformatf("%s: the sample at edge 17 after release was not accepted", where));
      reg_read(REG_CTRL, value);
      reg_read(REG_TAP_DELAY, value);
      reg_read(REG_CONFIG, value);
      reg_read(REG_PASS_CYCLES, value);
      expect_status_bits(0, 32'hFFFF_FFFF, $sformatf("%s: STATUS after rst_n", where));
    endtask

    task test_reset_hard();
      packet_request r;
      bring_up();
      setup_tones();
      shape_tables(0);
      load_tables();
      program_shaped_compander();
      reg_write(REG_TAP_DELAY, tap_delay_word(3, 1, 6));
      reg_write(REG_CONFIG, 32'h31);
      apply_config();
      reg_write(REG_CONFIG, 32'h30);
      apply_config();
      reg_write(REG_LOOP_DELAY, 300);
      in_mode = MODE_SIGNAL;
      in_on = 1;
      wait_edges(300);

      // mid-traffic with a response streaming out
      pkt_backpressure_percent = 30;
      r = make_request((OP_TABLE_READ << 28) | (63 << 16) | (1 << 8));
      issue(r);
      while (r.response.size() < 20)
        @(posedge port.clk_dpd);
      reset_request = 1;
      wait_edges(3);
      if (r.done && !r.aborted)
        fail("table read completed through rst_n");
      pkt_backpressure_percent = 0;
      wait_edges(37);
      traffic_reset_check("rst_n in mid-traffic");
      check_tables();

      // mid-capture
      reg_write(REG_LOOP_DELAY, 300);
      start_capture(1);
      wait_edges(200);
      if (capture_state != CAP_FILLING)
        fail("capture not filling before rst_n");
      reset_request = 1;
      wait_edges(30);
      traffic_reset_check("rst_n in mid-capture");
      check_tables();

      // mid-pass
      reg_write(REG_LOOP_DELAY, 40);
      start_capture(1);
      wait_capture_end();
      wait_edges(700);
      reset_request = 1;
      wait_edges(25);
      traffic_reset_check("rst_n in mid-pass");
      resolve_abandoned_pass(3);
      in_on = 1;
      wait_edges(300);
      check_tables();
    endtask

    task test_reset_pass();
      int value;
      bring_up();
      setup_tones();
      shape_tables(1);
      load_tables();
      in_mode = MODE_SIGNAL;
      in_amplitude = 0.8;
      reg_write(REG_CONFIG, 32'h20);
      reg_write(REG_LOOP_GAIN, 32'h0000_2000);
      apply_config();

      for (int phase = 0; phase < 5; phase++) begin
        in_on = 1;
        reg_write(REG_LOOP_DELAY, 24 + phase);
        start_capture(1);
        wait_capture_end();
        wait_edges(180 + 263 * phase);
        reset_request = 1;
        wait_edges(20 + phase);
        traffic_reset_check($sformatf("rst_n in a pass, phase %0d", phase));
        resolve_abandoned_pass(3);
        reg_write(REG_CONFIG, 32'h20);
        reg_write(REG_LOOP_GAIN, 32'h0000_2000);
        apply_config();
      end

      // soft reset of the adaptation logic in a pass
      for (int phase = 0; phase < 2; phase++) begin
        in_on = 1;
        reg_write(REG_LOOP_DELAY, 30);
        start_capture(1);
        wait_capture_end();
        wait_edges(300 + 601 * phase);
        write_control(CTRL_ADAPT_SRST);
        wait_edges(40);
        table_read(0, 0, 4, ST_RESET);
        write_control(0);
        expect_status_bits(STATUS_ABANDON_RESET | STATUS_CAPTURE_DONE, STATUS_PASS_DONE | STATUS_PASS_ACTIVE, "adaptation soft reset in a pass");
        clear_status();
        resolve_abandoned_pass(3);
      end
      reg_read(REG_PASS_CYCLES, value);
      in_on = 1;
      wait_edges(300);
      check_tables();
    endtask

    task test_reset_act();
      int value;
      bring_up();
      setup_tones();
      shape_tables(0);
      load_tables();
      in_mode = MODE_SIGNAL;
      in_on = 1;
      program_shaped_compander();
      reg_write(REG_TAP_DELAY, tap_delay_word(1, 4, 7));
      apply_config();
      wait_edges(200);

      // mid-traffic, registers still served, dividers keep running
      write_control(CTRL_ACT_SRST);
      wait_edges(100);
      reg_read(REG_TAP_DELAY, value);
      table_read(taps - 1, 10, 4);
      write_control(0);
      wait_edges(200);

      // applied configuration survives, an apply inside the reset loads
      write_control(CTRL_ACT_SRST);
      reg_write(REG_TAP_DELAY, tap_delay_word(5, 0, 2));
      reg_write(REG_COMP_SEG + 3, (120 << 16) | 12000);
      apply_config();
      wait_edges(50);
      write_control(0);
      wait_edges(300);

      // mid-capture
      reg_write(REG_LOOP_DELAY, 200);
      start_capture(1);
      wait_edges(150);
      write_control(CTRL_ACT_SRST);
      wait_edges(60);
      write_control(0);
      expect_status_bits(STATUS_ABANDON_RESET, STATUS_CAPTURE_DONE | STATUS_CAPTURE_ACTIVE | STATUS_PASS_DONE, "actuator soft reset in a capture");
      clear_status();
      wait_edges(100);
      check_tables();

      // capture and pass after the soft reset use the applied settings
      reg_write(REG_LOOP_DELAY, LATENCY + amplifier_delay);
      start_capture(1);
      wait_capture_end();
      wait_pass_done();
      check_tables();
      clear_status();

      // mid-pass, finished or abandoned
      start_capture(1);
      wait_capture_end();
      wait_edges(500);
      write_control(CTRL_ACT_SRST);
      wait_edges(40);
      write_control(0);
      wait_edges(1500);
      read_status(value);
      if (value & STATUS_PASS_DONE) begin
        note("pass finished through the actuator soft reset");
        finish_pass_events(now_edge);
        capture_state = CAP_IDLE;
        last_pass_cycles = 2 * WINDOW * taps;
        check_tables();
      end else if (value & STATUS_ABANDON_RESET) begin
        note("pass abandoned by the actuator soft reset");
        capture_state = CAP_IDLE;
        pass_abandoned = 1;
        resolve_abandoned_pass(8);
      end else
        fail($sformatf("pass neither finished nor abandoned after the actuator soft reset, STATUS %08h", value));
      in_on = 1;
      wait_edges(300);
    endtask

    task test_reset_adapt();
      int value;
      packet_request r;
      bring_up();
      setup_tones();
      shape_tables(0);
      load_tables();
      in_mode = MODE_SIGNAL;
      in_on = 1;
      wait_edges(100);

      // packets while the adaptation logic is held
      write_control(CTRL_ADAPT_SRST);
      table_read(0, 0, 8, ST_RESET);
      stage_i[5] = 1000;
      stage_q[5] = -1000;
      table_write(0, 5, 1, ST_RESET);
      capture_read(0, 4, ST_RESET);
      table_read(0, 60, 8, ST_BAD_ARG);
      capture_read(126, 3, ST_BAD_ARG);
      reg_read(REG_LOOP_GAIN, value, ST_OK);
      reg_write(REG_TAP_DELAY, tap_delay_word(2, 6, 0));
      program_shaped_compander();
      apply_config();
      wait_edges(200);

      // first packet after the clear
      write_control(0);
      r = make_request((OP_TABLE_READ << 28) | (15 << 16) | (1 << 8) | 30);
      r.expect_status = ST_OK;
      send(r);
      check_tables();

      // mid-capture
      reg_write(REG_LOOP_DELAY, 400);
      start_capture(1);
      wait_edges(300);
      write_control(CTRL_ADAPT_SRST);
      r = make_request((OP_CAPTURE_READ << 28) | (3 << 16));
      r.expect_status = ST_RESET;
      send(r);
      write_control(0);
      r = make_request((OP_TABLE_READ << 28) | (63 << 16) | ((taps - 1) << 8));
      r.expect_status = ST_OK;
      send(r);
      expect_status_bits(STATUS_ABANDON_RESET, STATUS_CAPTURE_DONE | STATUS_CAPTURE_ACTIVE | STATUS_PASS_DONE, "adaptation soft reset in a capture");
      clear_status();
      check_tables();

      // a capture and pass afterwards are whole
      reg_write(REG_LOOP_DELAY, LATENCY + amplifier_delay);
      start_capture(1);
      wait_capture_end();
      wait_pass_done();
      check_tables();
      clear_status();
      wait_edges(200);
    endtask

    task test_full_scale();
      int breaks[8];
      int slopes[8];
      int bases[8];
      int corner_i[8] = '{32767, -32768, -32768, 32767, 0, -32768, 32767, 23170};
      int corner_q[8] = '{32767, -32768, 32767, 0, -32768, 0, -32768, 23170};
      int high_rail;
      int low_rail;
      bring_up();
      setup_tones();

      // entries 62 and 63 far from entry 0
      shape_tables(1);
      master_stage(0, 0, -262144, 100000);
      master_stage(0, 62, 300000, -50000);
      master_stage(0, 63, 520000, 200000);
      master_stage(1, 0, 200000, -200000);
      master_stage(1, 63, -400000, 10000);
      master_stage(2, 0, -100000, 0);
      master_stage(2, 63, 250000, 250000);
      load_tables();

      in_mode = MODE_FULL_SCALE;
      in_on = 1;
      wait_edges(400);
      in_on = 0;
      for (int n = 0; n < 8; n++) begin
        in_script_valid.push_back(1);
        in_script_i.push_back(corner_i[n]);
        in_script_q.push_back(corner_q[n]);
      end
      wait_edges(60);

      // compander whose top segment overshoots entry 62
      for (int s = 0; s < 8; s++) begin
        breaks[s] = (s == 0) ? 0 : 30000 + s * 1000;
        slopes[s] = (s < 7) ? 90 : 4095;
        bases[s] = (s < 7) ? 10000 + s * 600 : 15900;
      end
      program_compander(breaks, slopes, bases);
      apply_config();
      in_on = 1;
      wait_edges(400);

      // masters at the rails and rounding at the bank limit
      for (int e = 0; e < ENTRIES; e++) begin
        stage_i[e] = (e % 4 == 0) ? 524287 : (e % 4 == 1) ? 524280 : (e % 4 == 2) ? -524288 : -524281 + e;
        stage_q[e] = (e % 3 == 0) ? -524288 : (e % 3 == 1) ? 524279 : 524287 - e;
      end
      stage_i[5] = 32'hFFF8_0000;
      stage_q[6] = 32'h0007_FFF8;
      table_write(1, 0, 64);
      table_read(1, 0, 64);
      wait_edges(300);

      // passes that push entries into the positive rail and then the negative rail
      in_mode = MODE_SIGNAL;
      in_amplitude = 0.95;
      shape_tables(1);
      for (int e = 0; e < ENTRIES; e++) begin
        master_stage(0, e, 500000, -500000);
        master_stage(1, e, 520000, 520000);
      end
      load_tables();
      reg_write(REG_CONFIG, 32'h00);
      reg_write(REG_LOOP_GAIN, 32'h0000_0001);
      apply_config();
      reg_write(REG_LOOP_DELAY, LATENCY + amplifier_delay);
      for (int round = 0; round < 2; round++) begin
        start_capture(1);
        wait_capture_end();
        wait_pass_done();
        check_tables();
      end
      reg_write(REG_LOOP_GAIN, 32'h0000_7FFF);
      apply_config();
      for (int round = 0; round < 2; round++) begin
        start_capture(1);
        wait_capture_end();
        wait_pass_done();
        check_tables();
      end
      high_rail = 0;
      low_rail = 0;
      for (int k = 0; k < taps; k++)
        for (int e = 0; e < ENTRIES; e++) begin
          if (master_i[k][e] == MASTER_MAX || master_q[k][e] == MASTER_MAX)
            high_rail++;
          if (master_i[k][e] == MASTER_MIN || master_q[k][e] == MASTER_MIN)
            low_rail++;
        end
      note($sformatf("%0d entries at the upper rail, %0d at the lower rail", high_rail, low_rail));
      if (high_rail == 0 || low_rail == 0)
        fail("the passes did not drive any entry into both rails");
      wait_edges(300);
    endtask

    task test_apply();
      int breaks[8];
      int slopes[8];
      int bases[8];
      bring_up();
      setup_tones();
      shape_tables(1);
      load_tables();
      in_mode = MODE_SIGNAL;
      in_amplitude = 0.8;
      in_on = 1;
      wait_edges(100);

      program_shaped_compander();
      reg_write(REG_TAP_DELAY, tap_delay_word(1, 4, 7));
      wait_edges(150);
      apply_config();
      wait_edges(150);

      // breakpoints out of order
      for (int s = 0; s < 8; s++) begin
        breaks[s] = (s == 0) ? 12345 : (s * 7919) % 40000;
        slopes[s] = 60 + 50 * s;
        bases[s] = 1500 * s;
      end
      program_compander(breaks, slopes, bases);
      reg_write(REG_TAP_DELAY, tap_delay_word(7, 0, 3));
      wait_edges(100);
      apply_config();
      wait_edges(200);

      reg_write(REG_CONFIG, 32'h41);
      apply_config();
      wait_edges(120);
      reg_write(REG_TAP_DELAY, tap_delay_word(2, 2, 5));
      reg_write(REG_CONFIG, 32'h40);
      apply_config();
      wait_edges(150);

      // register writes alone change nothing, also under a running pass
      reg_write(REG_LOOP_DELAY, LATENCY + amplifier_delay);
      start_capture(1);
      wait_capture_end();
      reg_write(REG_TAP_DELAY, tap_delay_word(6, 6, 6));
      reg_write(REG_CONFIG, 32'h01);
      reg_write(REG_LOOP_GAIN, 32'h1000_1000);
      reg_write(REG_COMP_SEG, 32'h0FFF_0000);
      wait_pass_done();
      check_tables();
      wait_edges(100);
      apply_config();
      wait_edges(200);
      reg_write(REG_CONFIG, 32'h50);
      reg_write(REG_LOOP_GAIN, 32'h0100_3F00);
      apply_config();
      start_capture(1);
      wait_capture_end();
      wait_pass_done();
      check_tables();
      wait_edges(200);
    endtask

    task test_ports();
      packet_request r;
      packet_request w;
      int value;
      bring_up();
      setup_tones();
      shape_tables(0);
      load_tables();
      in_mode = MODE_SIGNAL;
      in_on = 1;
      reg_write(REG_LOOP_DELAY, LATENCY + amplifier_delay);
      wait_edges(100);

      // a table load meets a running pass and waits after its header
      start_capture(1);
      wait_capture_end();
      wait_edges(200);
      expect_status_bits(STATUS_PASS_ACTIVE, 0, "pass running");
      for (int e = 0; e < ENTRIES; e++) begin
        stage_i[e] = 200000 - 3000 * e;
        stage_q[e] = -1000 * e;
      end
      w = table_write_request(1, 10, 12);
      send(w);
      if (w.word_edge.size() > 1 && w.word_edge[1] < capture_last_word + 2 * 2 * WINDOW * taps)
        fail($sformatf("table write payload accepted at edge %0d while the pass was still running", w.word_edge[1]));
      if (capture_state == CAP_PASS)
        wait_pass_done();
      check_tables();

      // a table read and a capture read meet a pass
      start_capture(1);
      wait_capture_end();
      wait_edges(100);
      r = make_request((OP_TABLE_READ << 28) | (63 << 16) | (0 << 8));
      send(r);
      if (r.response_edge.size() > 0 && r.response_edge[0] < capture_last_word + 2 * 2 * WINDOW * taps)
        fail("table read answered while the pass was still running");
      wait_pass_done();
      start_capture(1);
      wait_capture_end();
      wait_edges(100);
      r = make_request((OP_CAPTURE_READ << 28) | (127 << 16));
      send(r);
      wait_pass_done();

      // capture start right behind a table load
      for (int e = 0; e < ENTRIES; e++) begin
        stage_i[e] = load_i[taps - 1][e] + 40 * e;
        stage_q[e] = load_q[taps - 1][e] - 25 * e;
      end
      w = table_write_request(taps - 1, 0, 64);
      issue(w);
      reg_write(REG_CAPTURE, 1);
      wait_capture_end();
      capture_read(0, 128);
      table_read(taps - 1, 0, 64);

      // table and capture packets meet an armed capture
      reg_write(REG_LOOP_DELAY, 700);
      start_capture(1);
      table_read(0, 0, 16, ST_BUSY);
      stage_i[3] = 77777;
      stage_q[3] = -7777;
      table_write(0, 3, 1, ST_BUSY);
      capture_read(0, 8, ST_BUSY);
      capture_read(100, 40, ST_BAD_ARG);
      table_read(taps, 0, 2, ST_BAD_ARG);
      clear_status();
      expect_status_bits(STATUS_CAPTURE_ACTIVE, 0, "armed capture after a write of ones to STATUS");
      reg_write(REG_CAPTURE, 3);
      expect_status_bits(STATUS_START_IGNORED, 0, "second start");
      wait_capture_end();
      reg_write(REG_CAPTURE, 1);
      expect_status_bits(STATUS_START_IGNORED, 0, "start during a pass");
      wait_pass_done();
      check_tables();
      clear_status();

      // armed capture stalled by the input
      in_on = 0;
      wait_edges(40);
      reg_write(REG_LOOP_DELAY, 100);
      start_capture(0);
      wait_edges(60);
      r = make_request((OP_TABLE_READ << 28) | (0 << 16) | (1 << 8) | 4);
      r.expect_status = ST_BUSY;
      send(r, 400);
      if (r.response_edge.size() > 0 && r.response_edge[0] > r.word_edge[0] + 64)
        fail($sformatf("BUSY answer took %0d cycles", r.response_edge[0] - r.word_edge[0]));
      reg_read(REG_STATUS, value);
      if (!(value & STATUS_CAPTURE_ACTIVE))
        fail("stalled capture not active");
      in_on = 1;
      wait_capture_end();
      capture_read(0, 128);

      // armed capture waiting for feedback
      reg_write(REG_LOOP_DELAY, 1000);
      fb_on = 0;
      start_capture(1);
      wait_edges(300);
      r = make_request((OP_TABLE_WRITE << 28) | (1 << 16) | ((taps - 1) << 8) | 40);
      for (int n = 0; n < 4; n++)
        r.words.push_back(12345 * n);
      r.expect_status = ST_BUSY;
      send(r, 400);
      if (r.response_edge.size() > 0 && r.response_edge[0] > r.word_edge[r.word_edge.size() - 1] + 64)
        fail("BUSY answer to a table write was not immediate");
      wait_capture_end(3000);
      fb_on = 1;
      expect_status_bits(STATUS_ABANDON_GAP, STATUS_CAPTURE_ACTIVE | STATUS_PASS_ACTIVE, "feedback missing in the window");
      table_read(taps - 1, 0, 64, ST_OK);
      clear_status();
      wait_edges(100);
    endtask

    task capture_and_check(int delay, bit update);
      reg_write(REG_LOOP_DELAY, delay);
      start_capture(update);
      wait_capture_end(delay + 2000);
      capture_read(0, 64);
      capture_read(64, 64);
      if (update) begin
        wait_pass_done();
        check_tables();
      end
    endtask

    task test_capture();
      bring_up();
      setup_tones();
      shape_tables(0);
      load_tables();
      in_mode = MODE_SIGNAL;
      in_on = 1;
      wait_edges(100);

      amplifier_delay = 22;
      capture_and_check(40, 0);
      capture_and_check(41, 1);
      amplifier_delay = 182;
      capture_and_check(200, 0);
      capture_and_check(201, 0);
      amplifier_delay = 0;
      capture_and_check(0, 0);
      capture_and_check(1023, 0);
      amplifier_delay = 6;
      capture_and_check(127, 0);
      capture_and_check(128, 0);
      capture_read(60, 10);
      capture_read(127, 1);
      clear_status();

      // the loop delay is taken when the capture is armed
      reg_write(REG_LOOP_DELAY, 300);
      start_capture(0);
      reg_write(REG_LOOP_DELAY, 5);
      wait_capture_end();
      capture_read(64, 64);

      // an input gap inside the window
      reg_write(REG_LOOP_DELAY, 60);
      start_capture(1);
      wait_edges(60);
      for (int n = 0; n < 3; n++) begin
        in_script_valid.push_back(0);
        in_script_i.push_back(0);
        in_script_q.push_back(0);
      end
      wait_capture_end();
      expect_status_bits(STATUS_ABANDON_GAP, STATUS_CAPTURE_DONE | STATUS_PASS_ACTIVE | STATUS_PASS_DONE, "input gap in the window");
      check_tables();
      clear_status();

      // a feedback gap inside the window, for an even and an odd delay
      for (int delay = 60; delay <= 61; delay++) begin
        reg_write(REG_LOOP_DELAY, delay);
        start_capture(1);
        while (capture_state != CAP_FILLING)
          @(posedge port.clk_dpd);
        fb_gap_edge.delete();
        for (longint e = capture_t0 + delay + 60; e < capture_t0 + delay + 64; e++)
          fb_gap_edge.push_back(e);
        wait_capture_end();
        expect_status_bits(STATUS_ABANDON_GAP, STATUS_CAPTURE_DONE | STATUS_PASS_DONE, "feedback gap in the window");
        check_tables();
        clear_status();
      end

      // feedback gaps just outside the window leave the capture whole
      for (int delay = 90; delay <= 91; delay++) begin
        reg_write(REG_LOOP_DELAY, delay);
        start_capture(0);
        while (capture_state != CAP_FILLING)
          @(posedge port.clk_dpd);
        fb_gap_edge.delete();
        for (longint e = capture_t0 + delay - 4; e <= capture_t0 + delay + 140; e++)
          if (obs_edge(e) && (e - 1 < capture_t0 + delay || e - 2 > capture_t0 + delay + 127))
            fb_gap_edge.push_back(e);
        wait_capture_end();
        expect_status_bits(STATUS_CAPTURE_DONE, STATUS_ABANDON_GAP, "feedback gaps outside the window");
        capture_read(64, 64);
        clear_status();
      end
      fb_gap_edge.delete();

      // an input gap over the first candidate edges moves x[0]
      reg_write(REG_LOOP_DELAY, 33);
      begin
        packet_request r;
        r = make_request((OP_REG_WRITE << 28) | REG_CAPTURE);
        r.words.push_back(1);
        issue(r);
        while (capture_state != CAP_ARMED)
          @(posedge port.clk_dpd);
        for (int n = 0; n < 13; n++) begin
          in_script_valid.push_back(0);
          in_script_i.push_back(0);
          in_script_q.push_back(0);
        end
        wait_request(r, 400);
      end
      wait_capture_end();
      if (capture_t0 <= capture_command_edge + 13)
        fail("bench: the input gap did not cover the first candidate edges");
      capture_read(0, 128);
      wait_edges(100);
    endtask

    task test_collide();
      int centre;
      bring_up();
      setup_tones();
      shape_tables(0);
      load_tables();

      // reads of the entries that table loads are writing
      centre = diagonal_for(reset_config().compander, 20 * 256 + 128);
      in_mode = MODE_CONSTANT;
      in_constant_i = centre;
      in_constant_q = centre;
      in_on = 1;
      wait_edges(60);
      for (int round = 0; round < 24; round++) begin
        for (int e = 19; e <= 22; e++) begin
          stage_i[e] = 150000 + 7919 * round * (e - 18);
          stage_q[e] = -90000 + 3571 * round * (e - 17);
        end
        pkt_gap_percent = (round % 3) * 20;
        table_write(round % taps, 19 + round % 2, 2 + round % 3);
      end
      pkt_gap_percent = 0;
      wait_edges(100);

      // a ramp makes consecutive updates meet on one entry, and the actuator reads what the pass writes
      in_mode = MODE_RAMP;
      reg_write(REG_LOOP_DELAY, LATENCY + amplifier_delay);
      for (int round = 0; round < 4; round++) begin
        ramp_step = (round == 0) ? 518 : (round == 1) ? 259 : (round == 2) ? 97 : 11;
        ramp_span = (round == 3) ? 768 : 32768;
        reg_write(REG_CONFIG, (round == 3) ? 32'h10 : 32'h00);
        reg_write(REG_LOOP_GAIN, {16'(random_range(-2500, 2500)), 16'(random_range(14000, 18000) | 'h5555)});
        apply_config();
        wait_edges(200);
        start_capture(1);
        wait_capture_end();
        wait_pass_done();
        check_tables();
      end
      wait_edges(200);
    endtask

    task test_parity();
      int value;
      bring_up();
      setup_tones();
      shape_tables(0);
      load_tables();
      in_mode = MODE_SIGNAL;
      in_on = 1;
      wait_edges(200);
      expect_status_bits(0, 32'h700, "no parity error yet");

      // corrupt a few entries of tap 1
      write_control(CTRL_PARITY_INJECT);
      for (int e = 20; e < 40; e++) begin
        stage_i[e] = load_i[1][e] + 64;
        stage_q[e] = load_q[1][e] - 64;
      end
      table_write(1, 20, 20);
      write_control(0);
      wait_edges(1500);
      for (int k = 0; k < taps; k++)
        if (k != 1 && parity_seen[k])
          fail("bench saw a parity error on a clean tap");
      if (!parity_seen[1])
        fail("stimulus never read a corrupted entry");
      expect_status_bits(1 << (8 + 1), (1 << 8) | (1 << 10), "corrupted tap 1");
      reg_write(REG_STATUS, 1 << 9);
      wait_edges(4);
      read_status(value);

      // rewrite clean words, the flag stays clear
      for (int e = 20; e < 40; e++) begin
        stage_i[e] = load_i[1][e];
        stage_q[e] = load_q[1][e];
      end
      table_write(1, 20, 20);
      wait_edges(60);
      reg_write(REG_STATUS, 32'h700);
      wait_edges(800);
      expect_status_bits(0, 32'h700, "after clean rewrite");

      // a pass under injection corrupts every pair it writes
      reg_write(REG_LOOP_DELAY, LATENCY + amplifier_delay);
      write_control(CTRL_PARITY_INJECT);
      start_capture(1);
      wait_capture_end();
      wait_pass_done();
      write_control(0);
      check_tables();
      wait_edges(1000);
      for (int k = 0; k < taps; k++)
        if (parity_seen[k]) begin
          expect_status_bits(1 << (8 + k), 0, $sformatf("after an injected pass, tap %0d", k));
        end
      reload_from_model();
      wait_edges(200);
    endtask

    task test_packets();
      int value;
      packet_request r;
      bring_up();
      setup_tones();
      shape_tables(2);
      load_tables();
      in_mode = MODE_SIGNAL;
      in_on = 1;

      // reset values
      reg_read(REG_CTRL, value);
      reg_read(REG_LOOP_DELAY, value);
      reg_read(REG_TAP_DELAY, value);
      reg_read(REG_CONFIG, value);
      reg_read(REG_LOOP_GAIN, value);
      reg_read(REG_PASS_CYCLES, value);
      for (int s = 0; s < 8; s++) begin
        reg_read(REG_COMP_SEG + s, value);
        reg_read(REG_COMP_BASE + s, value);
      end
      reg_read(REG_APPLY, value, ST_OK);
      reg_read(REG_CAPTURE, value, ST_OK);
      expect_status_bits(0, 32'hFFFF_FFFF, "STATUS after reset");
      reg_write(REG_CAPTURE, 2);
      reg_write(REG_TAP_DELAY, tap_delay_word(7, 7, 7));
      reg_write(REG_APPLY, 32'hFFFF_FFFE);
      wait_edges(200);
      expect_status_bits(0, STATUS_CAPTURE_ACTIVE | STATUS_CAPTURE_DONE, "CAPTURE written without START");
      reg_write(REG_TAP_DELAY, 32'h88);

      // masks
      pkt_backpressure_percent = 40;
      pkt_gap_percent = 40;
      for (int a = 0; a < 32; a++)
        if (register_writable(a) && a != REG_CTRL && a != REG_APPLY && a != REG_CAPTURE && a != REG_STATUS) begin
          reg_write(a, random32());
          reg_read(a, value);
        end
      reg_write(REG_CTRL, 32'hFFFF_FFF8);
      reg_read(REG_CTRL, value);

      // malformed and bad arguments
      for (int op = 0; op < 16; op++)
        if (op == 0 || op > OP_CAPTURE_READ) begin
          r = make_request((op << 28) | 32'h0012_0304);
          r.expect_status = ST_MALFORMED;
          send(r);
          reg_read(REG_LOOP_GAIN, value, ST_OK);
        end
      reg_write(REG_ID, 5, ST_BAD_ARG);
      reg_write(REG_PASS_CYCLES, 5, ST_BAD_ARG);
      for (int a = 10; a < 16; a++) begin
        reg_write(a, 1, ST_BAD_ARG);
        reg_read(a, value, ST_BAD_ARG);
      end
      reg_write('h20, 1, ST_BAD_ARG);
      reg_read('hFF, value, ST_BAD_ARG);
      reg_read('h80, value, ST_BAD_ARG);
      table_read(taps, 0, 1, ST_BAD_ARG);
      table_read(255, 0, 1, ST_BAD_ARG);
      table_read(0, 60, 5, ST_BAD_ARG);
      table_read(0, 63, 1, ST_OK);
      table_read(0, 0, 65, ST_BAD_ARG);
      r = make_request((OP_TABLE_WRITE << 28) | (2 << 16) | (0 << 8) | 62);
      for (int n = 0; n < 6; n++)
        r.words.push_back((OP_REG_WRITE << 28) | REG_CTRL);
      r.expect_status = ST_BAD_ARG;
      send(r);
      r = make_request((OP_TABLE_WRITE << 28) | (0 << 16) | (7 << 8) | 1);
      r.words.push_back(32'h1000_0001);
      r.words.push_back(32'h2000_0004);
      r.expect_status = ST_BAD_ARG;
      send(r);
      capture_read(120, 9, ST_BAD_ARG);
      capture_read(127, 1, ST_OK);
      capture_read(255, 1, ST_BAD_ARG);
      r = make_request((OP_CAPTURE_READ << 28) | (255 << 16));
      r.expect_status = ST_BAD_ARG;
      send(r);

      // ignored header bits
      r = make_request((OP_REG_READ << 28) | (32'hA << 24) | 32'h00AB_CD00 | REG_LOOP_GAIN);
      r.expect_status = ST_OK;
      send(r);
      r = make_request((OP_REG_WRITE << 28) | (32'h5 << 24) | 32'h0011_2200 | REG_LOOP_DELAY);
      r.words.push_back(321);
      send(r);
      reg_read(REG_LOOP_DELAY, value);

      // tables through heavy back-pressure and gaps
      shape_tables(1);
      pkt_backpressure_percent = 70;
      load_tables();
      check_tables();
      pkt_gap_percent = 0;
      pkt_backpressure_percent = 0;
      for (int n = 0; n < 10; n++) begin
        int tap;
        int first;
        int count;
        tap = random_range(0, taps - 1);
        first = random_range(0, 63);
        count = random_range(1, 64 - first);
        for (int e = first; e < first + count; e++) begin
          stage_i[e] = random_range(-524288, 524287);
          stage_q[e] = random_range(-524288, 524287);
        end
        table_write(tap, first, count);
        table_read(tap, random_range(0, 32), random_range(1, 32));
      end
      wait_edges(200);
    endtask


    // configuration switch

    function compander_t switch_compander(bit second);
      compander_t c;
      for (int s = 0; s < 8; s++) begin
        if (second) begin
          c.brk[s] = 16'((s == 0) ? 4321 : 4500 * s + 600);
          c.slope[s] = 12'(80 + 9 * s);
          c.base[s] = 14'(1600 * s + 900);
        end else begin
          c.brk[s] = 16'((s == 0) ? 1234 : 4500 * s);
          c.slope[s] = 12'(60 + 8 * s);
          c.base[s] = 14'(1600 * s);
        end
      end
      return c;
    endfunction

    function packet_request write_request(int address, int value);
      packet_request r;
      r = make_request((OP_REG_WRITE << 28) | address);
      r.words.push_back(value);
      return r;
    endfunction

    // words 0 to 7 are COMP_SEG, 8 to 15 COMP_BASE
    function packet_request compander_request(compander_t c, int word);
      if (word < 8)
        return write_request(REG_COMP_SEG + word, {4'd0, c.slope[word], c.brk[word]});
      return write_request(REG_COMP_BASE + word - 8, int'(c.base[word - 8]));
    endfunction

    task queue_compander(compander_t c, int last);
      for (int n = 1; n <= 16; n++)
        issue(compander_request(c, (last + n) % 16));
    endtask

    task apply_probed(int flags);
      probe_next_apply = flags;
      send(write_request(REG_APPLY, 1));
    endtask

    task test_apply_timing();
      int every;
      compander_t companders[2];
      packet_request r;
      every = PROBE_SWITCH | PROBE_COMPANDER_EARLY | PROBE_COMPANDER_LATE | PROBE_ROUTE | PROBE_STALE | PROBE_EARLY;
      companders[0] = switch_compander(0);
      companders[1] = switch_compander(1);
      bring_up();
      setup_tones();
      shape_tables(3);
      load_tables();
      in_mode = MODE_SEGMENTS;
      in_on = 1;
      queue_compander(companders[0], 15);
      issue(write_request(REG_TAP_DELAY, tap_delay_word(1, 4, 6)));
      apply_probed(0);
      wait_edges(100);

      // compander writes with the apply right behind, each word written last once
      for (int n = 0; n < 16; n++) begin
        queue_compander(companders[(n + 1) % 2], n);
        apply_probed(every & ~PROBE_ROUTE);
        check_probes($sformatf("apply right behind compander word %0d", n));
      end

      // one register write right behind the apply packet
      for (int n = 0; n < 18; n++) begin
        compander_t other;
        packet_request poke;
        other = companders[n % 2];
        queue_compander(companders[(n + 1) % 2], 15);
        issue(write_request(REG_TAP_DELAY, (n % 2) ? tap_delay_word(2, 5, 0) : tap_delay_word(0, 3, 0)));
        issue(write_request(REG_CONFIG, 32'h40));
        probe_next_apply = every;
        issue(write_request(REG_APPLY, 1));
        if (n < 16)
          poke = compander_request(other, n);
        else if (n == 16)
          poke = write_request(REG_TAP_DELAY, tap_delay_word(7, 1, 0));
        else
          poke = write_request(REG_CONFIG, 32'h41);
        poke.probe = add_probe($sformatf("write %08h to register %02h after the apply", poke.words[1], poke.words[0] & 255), 0, 0, reset_config());
        send(poke);
        check_probes($sformatf("register write %0d right behind an apply", n));
      end

      // two apply packets back to back
      for (int n = 0; n < 4; n++) begin
        queue_compander(companders[(n + 1) % 2], 4 * n + 3);
        issue(write_request(REG_TAP_DELAY, tap_delay_word(n, 7 - n, 0)));
        issue(write_request(REG_CONFIG, 32'h40));
        probe_next_apply = every;
        issue(write_request(REG_APPLY, 1));
        send(write_request(REG_APPLY, 1));
        check_probes($sformatf("second of two applies back to back, round %0d", n));
      end

      // an apply as the first packet after rst_n, then the first settings as soon as they can be written
      probe_foreign = config_at(now_edge).compander;
      reset_request = 1;
      wait_edges(30);
      r = write_request(REG_APPLY, 1);
      probe_next_apply = PROBE_FOREIGN;
      issue(r);
      reset_request = 0;
      while (release_edge == NEVER)
        @(posedge port.clk_dpd);
      wait_request(r, 400);
      if (r.word_edge.size() == 0 || r.word_edge[0] != release_edge + 18)
        fail("the apply after rst_n was not the header taken at edge 19");
      queue_compander(companders[1], 15);
      issue(write_request(REG_TAP_DELAY, tap_delay_word(3, 6, 0)));
      apply_probed(every);
      check_probes("apply at once after rst_n");

      // apply inside an actuator soft reset, cleared right behind it
      write_control(CTRL_ACT_SRST);
      queue_compander(companders[0], 15);
      issue(write_request(REG_TAP_DELAY, tap_delay_word(5, 2, 0)));
      probe_span = 150;
      probe_next_apply = PROBE_STALE;
      issue(write_request(REG_APPLY, 1));
      write_control(0);
      check_probes("apply inside an actuator soft reset");

      // the clear right ahead of the apply
      write_control(CTRL_ACT_SRST);
      queue_compander(companders[1], 15);
      issue(write_request(REG_TAP_DELAY, tap_delay_word(1, 4, 0)));
      issue(write_request(REG_CTRL, 0));
      apply_probed(every);
      check_probes("apply right behind the clear of an actuator soft reset");

      // the soft reset right behind the apply
      queue_compander(companders[0], 15);
      issue(write_request(REG_TAP_DELAY, tap_delay_word(6, 0, 0)));
      probe_span = 250;
      probe_next_apply = PROBE_STALE;
      issue(write_request(REG_APPLY, 1));
      write_control(CTRL_ACT_SRST);
      wait_edges(60);
      write_control(0);
      check_probes("actuator soft reset right behind an apply");

      // compander, bypass and tap delays in one apply, both ways
      queue_compander(companders[1], 15);
      issue(write_request(REG_TAP_DELAY, tap_delay_word(2, 5, 0)));
      issue(write_request(REG_CONFIG, 32'h41));
      apply_probed(0);
      wait_edges(60);
      queue_compander(companders[0], 15);
      issue(write_request(REG_TAP_DELAY, tap_delay_word(0, 7, 0)));
      issue(write_request(REG_CONFIG, 32'h40));
      apply_probed(PROBE_SWITCH | PROBE_ROUTE | PROBE_COMPANDER_EARLY | PROBE_COMPANDER_LATE | PROBE_STALE);
      check_probes("bypass off with a new compander and tap delays");
      queue_compander(companders[1], 15);
      issue(write_request(REG_TAP_DELAY, tap_delay_word(3, 1, 0)));
      issue(write_request(REG_CONFIG, 32'h41));
      apply_probed(PROBE_SWITCH | PROBE_ROUTE | PROBE_COMPANDER_EARLY | PROBE_EARLY);
      check_probes("bypass on with a new compander and tap delays");
      wait_edges(100);
    endtask

    task test_loop_round();
      bring_up();
      setup_tones();
      shape_tables(0);
      load_tables();
      fb_linear = 1;
      amplifier_delay = 30;
      reg_write(REG_LOOP_DELAY, amplifier_delay);
      in_mode = MODE_BOUNDARY;
      in_on = 1;
      for (int round = 0; round < 4; round++) begin
        boundary_gain_i = 16384 + 4 * random_range(-15, 15) + 3;
        boundary_gain_q = random_range(-30, 30) * 2 + 1;
        reg_write(REG_LOOP_GAIN, {16'(boundary_gain_q), 16'(boundary_gain_i)});
        reg_write(REG_CONFIG, 32'h00);
        apply_config();
        wait_edges(40);
        start_capture(1);
        wait_capture_end();
        wait_pass_done();
        check_tables();
      end
      wait_edges(100);
    endtask

    task test_capture_reset();
      int offsets[5] = '{-1, 12, 61, 126, 150};
      bring_up();
      setup_tones();
      shape_tables(0);
      load_tables();
      in_mode = MODE_SIGNAL;
      in_on = 1;
      reg_write(REG_LOOP_DELAY, 200);
      foreach (offsets[n]) begin
        capture_and_check(200, 0);
        if (offsets[n] < 0) begin
          in_on = 0;
          wait_edges(40);
          start_capture(0);
        end else begin
          start_capture(0);
          while (capture_state != CAP_FILLING)
            @(posedge port.clk_dpd);
          while (now_edge < capture_t0 + offsets[n] + random_range(0, 3))
            @(posedge port.clk_dpd);
        end
        write_control(CTRL_ACT_SRST);
        wait_edges(30);
        write_control(0);
        in_on = 1;
        expect_status_bits(STATUS_ABANDON_RESET, STATUS_CAPTURE_ACTIVE | STATUS_CAPTURE_DONE, "actuator soft reset in a capture");
        clear_status();
        capture_read(0, 64);
      end
      wait_edges(100);
    endtask

    // packets on chosen edges

    function longint cfg_edge_from(longint t);
      while (!cfg_edge(t))
        t++;
      return t;
    endfunction

    // the header is driven in the cycle after the clk_cfg edge before the one that takes it
    task place_at(packet_request r, longint at, string what);
      if (!cfg_edge(at) || now_edge > at - 5)
        fail($sformatf("bench: %s cannot be placed at edge %0d from edge %0d", what, at, now_edge));
      while (now_edge < at - 5)
        @(posedge port.clk_dpd);
      issue(r);
    endtask

    task send_at(packet_request r, longint at, string what);
      place_at(r, at, what);
      wait_request(r, 4000);
      if (r.word_edge.size() == 0 || r.word_edge[0] != at)
        fail($sformatf("bench: %s header taken at edge %0d, not %0d", what, (r.word_edge.size() > 0) ? r.word_edge[0] : -1, at));
    endtask

    task apply_at(longint a, string what);
      packet_request r;
      r = write_request(REG_APPLY, 1);
      send_at(r, a - 16, what);
      if (r.word_edge.size() < 2 || r.word_edge[1] != a - 8)
        fail($sformatf("bench: %s does not apply at edge %0d", what, a));
    endtask

    task wait_filling();
      while (capture_state == CAP_ARMED)
        @(posedge port.clk_dpd);
      if (capture_state != CAP_FILLING)
        fail("capture did not start filling");
    endtask

    function string from_ending(int offset);
      return (offset < 0) ? $sformatf("E-%0d", -offset) : $sformatf("E+%0d", offset);
    endfunction

    // apply during a pass

    packet_request staged[$];

    function compander_t random_compander();
      compander_t c;
      int position;
      position = 0;
      for (int s = 0; s < 8; s++) begin
        int slope;
        slope = random_range(30, 100);
        c.brk[s] = 16'((s == 0) ? random_range(0, 3000) : s * 5760 + random_range(-400, 400));
        c.slope[s] = 12'(slope);
        c.base[s] = 14'(position);
        position += (5760 * slope) >> 8;
      end
      return c;
    endfunction

    // kind 0 MU_SHIFT, 1 LOOP_GAIN, 2 compander, 3 tap delays, 4 all four
    function void stage_change(int kind);
      staged.delete();
      if (kind == 0 || kind == 4) begin
        int mu;
        do
          mu = random_range(3, 7);
        while (mu == registers[REG_CONFIG][7:4]);
        staged.push_back(write_request(REG_CONFIG, mu << 4));
      end
      if (kind == 1 || kind == 4)
        staged.push_back(write_request(REG_LOOP_GAIN, {16'(random_range(-2500, 2500)), 16'(random_range(14000, 18000))}));
      if (kind == 2 || kind == 4) begin
        compander_t c;
        c = random_compander();
        for (int w = 0; w < 16; w++)
          staged.push_back(compander_request(c, w));
      end
      if (kind == 3 || kind == 4) begin
        int word;
        do
          word = int'(random32() & ((1 << (3 * taps)) - 1));
        while (word == registers[REG_TAP_DELAY]);
        staged.push_back(write_request(REG_TAP_DELAY, word));
      end
    endfunction

    function lms_pass_model replay_pass(dpd_config_t first, dpd_config_t late, int switch_pair);
      lms_pass_model m;
      m = new();
      m.taps = taps;
      m.settings = first;
      m.late_settings = late;
      m.switch_pair = switch_pair;
      m.inject = pass.inject;
      m.x_i = pass.x_i;
      m.x_q = pass.x_q;
      m.y_i = pass.y_i;
      m.y_q = pass.y_q;
      m.master_i = pass_master_i;
      m.master_q = pass_master_q;
      m.run();
      return m;
    endfunction

    function int masters_differ(lms_pass_model m);
      int count;
      count = 0;
      for (int k = 0; k < taps; k++)
        for (int e = 0; e < ENTRIES; e++)
          if (m.master_i[k][e] != readback_i[k][e] || m.master_q[k][e] != readback_q[k][e])
            count++;
      return count;
    endfunction

    function int models_differ(lms_pass_model a, lms_pass_model b);
      int count;
      count = 0;
      for (int k = 0; k < taps; k++)
        for (int e = 0; e < ENTRIES; e++)
          if (a.master_i[k][e] != b.master_i[k][e] || a.master_q[k][e] != b.master_q[k][e])
            count++;
      return count;
    endfunction

    function bit entry_matches(int k, int e);
      return pass.master_i[k][e] == readback_i[k][e] && pass.master_q[k][e] == readback_q[k][e];
    endfunction

    // tells which settings the block ran: the other set throughout, or a switch to it at some slot pair
    function void diagnose_pass(string what, dpd_config_t other);
      lms_pass_model m;
      int first;
      int last;
      m = replay_pass(other, other, -1);
      if (masters_differ(m) == 0) begin
        note($sformatf("%s: the masters are those of the pass run wholly on the other settings", what));
        return;
      end
      first = -1;
      last = -1;
      for (int j = 1; j < taps * WINDOW; j++) begin
        m = replay_pass(pass.settings, other, j);
        if (masters_differ(m) == 0) begin
          if (first < 0)
            first = j;
          last = j;
        end
      end
      if (first >= 0)
        note($sformatf("%s: the masters are those of a pass that takes the other settings from tap %0d sample %0d (up to tap %0d sample %0d)",
                       what, first / WINDOW, first % WINDOW, last / WINDOW, last % WINDOW));
      else
        note($sformatf("%s: the masters match neither settings nor a switch between them at any slot pair", what));
    endfunction

    // masters after a pass against the model, reported at the wrong entry whose last update pair comes first
    task check_pass_masters(string what, dpd_config_t other);
      int wrong;
      int last_pair[MAX_TAPS][ENTRIES];
      int first;
      int first_tap;
      int first_entry;
      read_masters();
      wrong = masters_differ(pass);
      if (wrong == 0)
        return;

      for (int k = 0; k < MAX_TAPS; k++)
        for (int e = 0; e < ENTRIES; e++)
          last_pair[k][e] = -1;
      for (int p = 0; p < pass.pair_count; p++) begin
        last_pair[pass.pair_tap[p]][pass.pair_entry[p]] = p;
        last_pair[pass.pair_tap[p]][pass.pair_entry[p] + 1] = p;
      end
      first = -1;
      first_tap = -1;
      first_entry = 0;
      for (int k = 0; k < taps; k++)
        for (int e = 0; e < ENTRIES; e++)
          if (!entry_matches(k, e) && (first_tap < 0 || (last_pair[k][e] >= 0 && (first < 0 || last_pair[k][e] < first)))) begin
            first = last_pair[k][e];
            first_tap = k;
            first_entry = e;
          end
      if (first >= 0)
        fail($sformatf("%s: %0d master entries differ from the model; tap %0d entry %0d, last updated by the slot pair of sample %0d, reads (%0d,%0d), expected (%0d,%0d)",
                       what, wrong, first_tap, first_entry, (pass.pair_slot[first] / 2) % WINDOW,
                       readback_i[first_tap][first_entry], readback_q[first_tap][first_entry],
                       pass.master_i[first_tap][first_entry], pass.master_q[first_tap][first_entry]));
      else
        fail($sformatf("%s: tap %0d entry %0d, which the pass does not update, reads (%0d,%0d), expected (%0d,%0d)",
                       what, first_tap, first_entry, readback_i[first_tap][first_entry], readback_q[first_tap][first_entry],
                       pass.master_i[first_tap][first_entry], pass.master_q[first_tap][first_entry]));
      diagnose_pass(what, other);

      // go on from what the block holds
      for (int k = 0; k < taps; k++)
        for (int e = 0; e < ENTRIES; e++) begin
          master_i[k][e] = readback_i[k][e];
          master_q[k][e] = readback_q[k][e];
        end
      reload_from_model();
    endtask

    // lms registers in turn for the write behind a held apply
    int held_turn = 0;

    function int held_address(int turn);
      case (turn % 5)
        0: return REG_TAP_DELAY;
        1: return REG_COMP_SEG + 3;
        2: return REG_LOOP_GAIN;
        3: return REG_COMP_BASE + 5;
        default: return REG_CONFIG;
      endcase
    endfunction

    // register traffic behind an apply that the pass holds back
    task traffic_behind_apply(longint p, string what);
      packet_request r;
      int value;
      int address;

      // served at once
      if (now_edge + 120 < p + 4 * WINDOW * taps) begin
        write_control(registers[REG_CTRL]);
        reg_write(REG_LOOP_DELAY, registers[REG_LOOP_DELAY]);
        reg_read(REG_CONFIG, value);
        expect_status_bits(STATUS_PASS_ACTIVE, STATUS_PASS_DONE, $sformatf("%s, apply held back", what));
      end

      // waits for the end of the pass; it writes back the value already there, so the next pass keeps its staged settings
      address = held_address(held_turn++);
      r = write_request(address, registers[address]);
      send(r);
      if (r.hold != HOLD_MUST)
        fail($sformatf("bench: %s, the write to register %02h was not placed inside the hold", what, address));
    endtask

    task pass_with_apply(int kind, int offset, bit near_start, inout dpd_config_t previous);
      string names[5] = '{"MU_SHIFT", "LOOP_GAIN", "compander", "tap delays", "all four"};
      string what;
      longint p;
      longint a;
      int delay;
      bit in_pass;
      bit in_effect;
      dpd_config_t old_settings;
      dpd_config_t new_settings;
      dpd_config_t other;
      lms_pass_model m;

      // x[0] is taken 8 edges after the CAPTURE word, so P falls on a clk_cfg edge at delay 11 and between two at delay 10
      delay = (near_start && offset % 4 == 0) ? 11 : 10;
      if (registers[REG_LOOP_DELAY] != delay)
        reg_write(REG_LOOP_DELAY, delay);
      // a register write takes under 28 edges, so late applies leave room for the writes inside the pass
      stage_change(kind);
      in_pass = offset >= 28 * staged.size() + 48;
      if (!in_pass)
        foreach (staged[n])
          send(staged[n]);

      start_capture(1);
      wait_filling();
      p = capture_t0 + delay + ((delay % 2 == 0) ? 128 : 129) + 4;
      a = cfg_edge_from(p + offset);
      what = $sformatf("pass at edge %0d, %s applied at %s", p, names[kind], (a < p) ? $sformatf("P-%0d", p - a) : $sformatf("P+%0d", a - p));
      if (near_start && a != p + offset)
        fail($sformatf("bench: %s, wanted an apply at P%s%0d", what, (offset < 0) ? "" : "+", offset));
      if (in_pass) begin
        while (now_edge < p + 8)
          @(posedge port.clk_dpd);
        foreach (staged[n])
          send(staged[n]);
      end
      old_settings = config_at(now_edge);
      new_settings = config_from_registers();
      in_effect = a <= p;
      if (in_effect)
        note($sformatf("%s, to run on that apply", what));
      else
        note($sformatf("%s, to run on the apply before it", what));
      apply_at(a, what);
      if (!in_effect)
        traffic_behind_apply(p, what);
      wait_capture_end();
      wait_pass_done();
      if (capture_last_word + 4 != p)
        fail($sformatf("bench: %s, the pass starts at edge %0d", what, capture_last_word + 4));

      // the stimulus must tell both sets apart, and a switch to the new one at the apply too
      other = in_effect ? old_settings : new_settings;
      if (pass.settings != (in_effect ? new_settings : old_settings))
        fail($sformatf("bench: %s, the model runs the wrong settings", what));
      m = replay_pass(other, other, -1);
      if (models_differ(m, pass) == 0)
        fail($sformatf("bench: %s, the pass gives the same masters on either settings", what));
      if (a > p && (a - p) / 4 < taps * WINDOW) begin
        m = replay_pass(pass.settings, new_settings, int'((a - p) / 4));
        if (models_differ(m, pass) == 0)
          fail($sformatf("bench: %s, a switch at the apply leaves the masters as they are", what));
      end
      check_pass_masters(what, other);
      previous = old_settings;
    endtask

    // register writes behind an apply

    task send_change(int kind);
      stage_change(kind);
      foreach (staged[n])
        send(staged[n]);
    endtask

    // the pass just run must be on 'expected', and 'other' must give it different masters
    function void check_pass_settings(string what, dpd_config_t expected, dpd_config_t other);
      lms_pass_model m;
      if (pass.settings != expected)
        fail($sformatf("bench: %s, the model runs the wrong settings", what));
      m = replay_pass(other, other, -1);
      if (models_differ(m, pass) == 0)
        fail($sformatf("bench: %s, the unapplied values give the same masters", what));
    endfunction

    task writes_behind_apply();
      dpd_config_t first;
      dpd_config_t second;
      dpd_config_t written;
      longint p;
      longint a;
      int value;
      string what;

      // the set in effect, and the next only written
      first = config_at(now_edge);
      if (first != config_from_registers())
        fail("bench: the registers differ from the applied settings");
      send_change(4);
      second = config_from_registers();

      // from here the input is off from the end of each window to its check, so a pass on the wrong values
      // shows in the masters rather than first in the outputs
      start_capture(1);
      wait_capture_end();
      in_on = 0;
      p = capture_last_word + 4;

      // apply early in the pass, then all four rewritten without an apply
      a = cfg_edge_from(now_edge + 24);
      apply_at(a, $sformatf("apply at P+%0d", a - p));
      if (a <= p)
        fail($sformatf("bench: the apply at edge %0d is not inside the pass from %0d", a, p));
      stage_change(4);
      foreach (staged[n])
        send(staged[n]);
      if (staged[0].hold != HOLD_MUST)
        fail($sformatf("bench: the write of %08h to register %02h was not placed inside the hold", staged[0].words[1], staged[0].words[0] & 255));
      written = config_from_registers();
      wait_pass_done();
      what = $sformatf("pass at edge %0d, with an apply at P+%0d and all four written behind it", p, a - p);
      check_pass_settings(what, first, second);
      check_pass_masters(what, second);

      // the writes reach the registers once the pass ends
      reg_read(REG_CONFIG, value);
      reg_read(REG_LOOP_GAIN, value);
      reg_read(REG_TAP_DELAY, value);
      reg_read(REG_COMP_SEG + 7, value);
      reg_read(REG_COMP_BASE + 7, value);
      in_on = 1;

      // the next pass runs on the apply, not on the writes behind it
      start_capture(1);
      wait_capture_end();
      in_on = 0;
      wait_pass_done();
      what = $sformatf("pass at edge %0d, after an apply at P+%0d of the pass at %0d with all four written behind it", capture_last_word + 4, a - p, p);
      check_pass_settings(what, second, written);
      check_pass_masters(what, written);
      in_on = 1;
    endtask

    task test_apply_pass();
      int span;
      int offsets[10];
      dpd_config_t previous;
      bring_up();
      setup_tones();
      for (int k = 0; k < MAX_TAPS; k++)
        for (int e = 0; e < ENTRIES; e++)
          master_stage(k, e, ((k == 0) ? 262144 : 0) + random_range(-48000, 48000), random_range(-48000, 48000));
      load_tables();
      apply_config();
      in_mode = MODE_SIGNAL;
      in_on = 1;
      wait_edges(100);

      // early, middle and late in the pass, then either side of P; each kind once on each side
      span = 4 * WINDOW * taps;
      offsets = '{40, span / 2, span - 24, -8, -4, 0, -2, -6, 4, 2};
      foreach (offsets[n])
        pass_with_apply(n % 5, offsets[n], offsets[n] <= 4, previous);

      // the last apply reaches the next pass
      start_capture(1);
      wait_capture_end();
      wait_pass_done();
      if (pass.settings != config_at(now_edge))
        fail("bench: the pass after the last apply runs the wrong settings");
      check_pass_masters("pass after the last apply", previous);
      probe_tables(8);
      in_on = 1;
      wait_edges(200);

      writes_behind_apply();
    endtask

    // STATUS on every clk_cfg edge around an ending

    // The read must show 'ongoing' or 'outcome'. It shows 'ongoing' when its data word leaves by edge 'unended',
    // and 'outcome' when its header is taken at edge 'ended' or later.
    task status_at(longint at, int ongoing, int outcome, longint unended, longint ended, string what, output int value);
      packet_request r;
      r = make_request((OP_REG_READ << 28) | REG_STATUS);
      r.expect_status = ST_OK;
      send_at(r, at, what);
      value = (r.response.size() > 1) ? r.response[1] : -1;
      if (value != ongoing && value != outcome)
        fail($sformatf("%s: STATUS %02h with the header at edge %0d, expected %02h or %02h", what, value, at, ongoing, outcome));
      else if (value != ongoing && r.response_edge.size() > 1 && r.response_edge[1] <= unended)
        fail($sformatf("%s: STATUS %02h sent at edge %0d, before the ending at %0d, expected %02h", what, value, r.response_edge[1], unended, ongoing));
      else if (value != outcome && at >= ended)
        fail($sformatf("%s: STATUS %02h with the header at edge %0d, at or after %0d, expected %02h", what, value, at, ended, outcome));
    endtask

    // a sweep shows 'ongoing' and then 'outcome', and never goes back
    function void check_sweep(string what, int offsets[$], int values[$], int ongoing, int outcome, bit reach_ongoing = 1);
      int last_ongoing;
      int first_outcome;
      last_ongoing = -1;
      first_outcome = -1;
      foreach (values[n]) begin
        if (values[n] == ongoing)
          last_ongoing = n;
        if (values[n] == outcome && first_outcome < 0)
          first_outcome = n;
      end
      if (!reach_ongoing && last_ongoing < 0 && first_outcome == 0) begin
        note($sformatf("%s: STATUS %02h with the header from %s", what, outcome, from_ending(offsets[0])));
        return;
      end
      if (last_ongoing < 0 || first_outcome < 0) begin
        fail($sformatf("bench: %s, reads from %s to %s never show both %02h and %02h", what,
                       from_ending(offsets[0]), from_ending(offsets[offsets.size() - 1]), ongoing, outcome));
        return;
      end
      if (last_ongoing > first_outcome)
        fail($sformatf("%s: STATUS %02h with the header at %s after %02h at %s", what, ongoing, from_ending(offsets[last_ongoing]),
                       outcome, from_ending(offsets[first_outcome])));
      note($sformatf("%s: STATUS %02h with the header up to %s, %02h from %s", what, ongoing, from_ending(offsets[last_ongoing]),
                     outcome, from_ending(offsets[first_outcome])));
    endfunction

    task drop_input_at(longint t);
      fork
        begin
          while (now_edge < t - 1)
            @(posedge port.clk_dpd);
          in_script_valid.push_back(0);
          in_script_i.push_back(0);
          in_script_q.push_back(0);
        end
      join_none
    endtask

    task test_status_edges();
      int offsets[$];
      int values[$];
      int pass_values[$];
      int value;
      longint ending;
      bring_up();
      setup_tones();
      shape_tables(0);
      load_tables();
      in_mode = MODE_SIGNAL;
      in_on = 1;
      wait_edges(100);
      for (int offset = -12; offset <= 52; offset += 4)
        offsets.push_back(offset);

      // capture without update, E the edge of the word with y[127]
      reg_write(REG_LOOP_DELAY, 40);
      foreach (offsets[n]) begin
        clear_status();
        reg_write(REG_CAPTURE, 1);
        wait_filling();
        ending = capture_last_word;
        status_at(ending + offsets[n], 'h01, 'h04, ending, NEVER, $sformatf("capture end at %s", from_ending(offsets[n])), value);
        values.push_back(value);
        wait_capture_end();
      end
      check_sweep("capture end", offsets, values, 'h01, 'h04);

      // capture with update, E the word with y[127], then P plus two edges a slot
      values.delete();
      reg_write(REG_LOOP_DELAY, LATENCY + amplifier_delay);
      foreach (offsets[n]) begin
        clear_status();
        reg_write(REG_CAPTURE, 3);
        wait_filling();
        ending = capture_last_word;
        status_at(ending + offsets[n], 'h01, 'h06, ending, ending + 4, $sformatf("handover at %s", from_ending(offsets[n])), value);
        values.push_back(value);
        ending += 4 + 4 * WINDOW * taps;
        status_at(ending + offsets[n], 'h06, 'h0C, ending - 2, NEVER, $sformatf("pass end at %s", from_ending(offsets[n])), value);
        pass_values.push_back(value);
        wait_pass_done();
      end
      check_sweep("handover", offsets, values, 'h01, 'h06);
      check_sweep("pass end", offsets, pass_values, 'h06, 'h0C);
      check_tables();

      // input gap at x[60], E its edge
      values.delete();
      reg_write(REG_LOOP_DELAY, 300);
      foreach (offsets[n]) begin
        clear_status();
        reg_write(REG_CAPTURE, 3);
        wait_filling();
        ending = capture_t0 + 60;
        drop_input_at(ending);
        status_at(ending + offsets[n], 'h01, 'h20, ending, NEVER, $sformatf("input gap at %s", from_ending(offsets[n])), value);
        values.push_back(value);
        wait_capture_end();
      end
      check_sweep("input gap", offsets, values, 'h01, 'h20);
      clear_status();
      status_soft_reset();
    endtask

    // A pass on y = x under unity loop gain updates nothing, so an abandoned one leaves the tables whole.
    task settle_quiet_pass();
      if (!pass_abandoned) begin
        fail("pass was expected to be abandoned");
        return;
      end
      for (int k = 0; k < taps; k++)
        for (int e = 0; e < ENTRIES; e++)
          if (pass.master_i[k][e] != pass_master_i[k][e] || pass.master_q[k][e] != pass_master_q[k][e])
            fail($sformatf("bench: the quiet pass moves tap %0d entry %0d", k, e));
      truncate_events(pass_first_event);
      pass_abandoned = 0;
    endtask

    task status_soft_reset();
      int offsets[$];
      int values[$];
      int value;
      longint ending;
      packet_request r;
      fb_linear = 1;
      amplifier_delay = 40;
      reg_write(REG_LOOP_DELAY, amplifier_delay);
      wait_edges(100);

      // E is the edge of the CTRL data word. The next header can follow at E + 16 at the soonest, by when
      // the abandonment may already show.
      for (int offset = 16; offset <= 52; offset += 4)
        offsets.push_back(offset);

      // in a capture
      foreach (offsets[n]) begin
        clear_status();
        reg_write(REG_CAPTURE, 1);
        wait_filling();
        ending = capture_t0 + 60;
        r = write_request(REG_CTRL, CTRL_ADAPT_SRST);
        place_at(r, ending - 8, "ADAPT_SRST in a capture");
        status_at(ending + offsets[n], 'h01, 'h10, ending, NEVER, $sformatf("ADAPT_SRST in a capture at %s", from_ending(offsets[n])), value);
        values.push_back(value);
        if (r.word_edge.size() < 2 || r.word_edge[1] != ending)
          fail("bench: ADAPT_SRST in a capture written at the wrong edge");
        write_control(0);
      end
      check_sweep("ADAPT_SRST in a capture", offsets, values, 'h01, 'h10, 0);

      // in a pass
      values.delete();
      foreach (offsets[n]) begin
        clear_status();
        reg_write(REG_CAPTURE, 3);
        wait_filling();
        ending = cfg_edge_from(capture_last_word + 4 + 400);
        r = write_request(REG_CTRL, CTRL_ADAPT_SRST);
        place_at(r, ending - 8, "ADAPT_SRST in a pass");
        status_at(ending + offsets[n], 'h06, 'h14, ending, NEVER, $sformatf("ADAPT_SRST in a pass at %s", from_ending(offsets[n])), value);
        values.push_back(value);
        if (r.word_edge.size() < 2 || r.word_edge[1] != ending)
          fail("bench: ADAPT_SRST in a pass written at the wrong edge");
        write_control(0);
        settle_quiet_pass();
      end
      check_sweep("ADAPT_SRST in a pass", offsets, values, 'h06, 'h14, 0);
      clear_status();
      check_tables();
      wait_edges(100);
    endtask

    task reset_scenario();
      in_on = 0;
      in_mode = MODE_SIGNAL;
      in_amplitude = 0.7;
      in_script_valid.delete();
      in_script_i.delete();
      in_script_q.delete();
      fb_on = 1;
      fb_linear = 0;
      fb_gap_edge.delete();
      amplifier_delay = 6;
      pkt_gap_percent = 0;
      pkt_backpressure_percent = 0;
      clear_probes();
      wait_edges(LATENCY + 8);
    endtask

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "reset_hard": test_reset_hard();
        "reset_pass": test_reset_pass();
        "reset_act": test_reset_act();
        "reset_adapt": test_reset_adapt();
        "full_scale": test_full_scale();
        "apply": test_apply();
        "apply_timing": test_apply_timing();
        "ports": test_ports();
        "capture": test_capture();
        "capture_reset": test_capture_reset();
        "collide": test_collide();
        "loop_round": test_loop_round();
        "parity": test_parity();
        "packets": test_packets();
        "apply_pass": test_apply_pass();
        "status_edges": test_status_edges();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    task run();
      int limit;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
      void'(random32());
      clear_delay_line();
      for (int k = 0; k < MAX_TAPS; k++)
        for (int e = 0; e < ENTRIES; e++) begin
          master_i[k][e] = 0;
          master_q[k][e] = 0;
          master_known[k][e] = 0;
          bank_base[k][e] = '0;
          bank_known[k][e] = 0;
        end
      for (int k = 0; k < MAX_TAPS; k++)
        parity_seen[k] = 0;
      for (int w = 0; w < MAX_TAPS * ENTRIES; w++) begin
        word_head[w] = 0;
        word_count[w] = 0;
      end
      reset_registers();
      for (int w = 0; w < WINDOW; w++)
        capture_known[w] = 0;

      limit = 120000;
      fork
        begin
          wait_edges(limit);
          fail($sformatf("watchdog: test did not finish within %0d cycles", limit));
          finish_bench();
        end
      join_none

      // a run may list several tests, each after its own reset and from its own random state
      begin
        string names[$];
        int first;
        first = 0;
        for (int n = 0; n <= test_name.len(); n++)
          if (n == test_name.len() || test_name[n] == ",") begin
            names.push_back(test_name.substr(first, n - 1));
            first = n + 1;
          end
        foreach (names[n]) begin
          if (n > 0) begin
            reset_scenario();
            random_state = 32'h9E37_79B9 ^ ((seed + 1000 * n) * 32'h0101_0101 + 1);
            void'(random32());
          end
          run_test(names[n]);
        end
      end

      if (samples_checked == 0)
        fail("no output sample was checked");
      note($sformatf("%0d output samples checked, %0d captures, %0d passes", samples_checked, capture_completed, passes_completed));
      finish_bench();
    endtask

  endclass

endpackage
