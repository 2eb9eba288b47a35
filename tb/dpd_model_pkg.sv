`timescale 1ns / 1ps

package dpd_model_pkg;

  localparam int MAX_TAPS = 3;
  localparam int ENTRIES = 64;
  localparam int WINDOW = 128;
  localparam int POSITION_LIMIT = 16127;
  localparam int MASTER_MAX = 524287;
  localparam int MASTER_MIN = -524288;
  localparam int BANK_LIMIT = 32767;

  typedef logic [33:0] bank_word_t;

  typedef struct packed {
    logic [7:0][15:0] brk;
    logic [7:0][11:0] slope;
    logic [7:0][13:0] base;
  } compander_t;

  typedef struct packed {
    compander_t compander;
    logic [MAX_TAPS-1:0][2:0] tap_delay;
    logic bypass;
    logic [3:0] mu_shift;
    logic [15:0] loop_gain_i;
    logic [15:0] loop_gain_q;
  } dpd_config_t;

  typedef struct packed {
    logic [15:0] i;
    logic [15:0] q;
    logic [5:0] entry;
    logic [7:0] fraction;
  } indexed_sample_t;

  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sign16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sign20(logic [19:0] value);
    return int'($signed(value));
  endfunction

  function automatic dpd_config_t reset_config();
    dpd_config_t c;
    for (int s = 0; s < 8; s++) begin
      c.compander.brk[s] = 16'hFFFF;
      c.compander.slope[s] = 12'h05A;
      c.compander.base[s] = 14'h0;
    end
    c.tap_delay = '0;
    for (int k = 0; k < MAX_TAPS; k++)
      c.tap_delay[k] = 3'(k);
    c.bypass = 1'b0;
    c.mu_shift = 4'd4;
    c.loop_gain_i = 16'h4000;
    c.loop_gain_q = 16'h0000;
    return c;
  endfunction

  // indexing

  function automatic int magnitude(int i, int q);
    int ai;
    int aq;
    int ir;
    int qr;

    ai = (i < 0) ? -i : i;
    aq = (q < 0) ? -q : q;
    ir = (ai > aq) ? ai : aq;
    qr = (ai > aq) ? aq : ai;

    if (4 * qr < ir)
      return (64 * ir + 6 * qr) >> 6;
    else if (16 * qr < 9 * ir)
      return (60 * ir + 23 * qr) >> 6;
    else
      return (51 * ir + 39 * qr) >> 6;
  endfunction

  function automatic int table_position(compander_t comp, int r);
    int segment;
    int breakpoint;
    int position;

    segment = 0;
    for (int s = 1; s < 8; s++)
      if (r >= int'(comp.brk[s]))
        segment = s;
    breakpoint = (segment == 0) ? 0 : int'(comp.brk[segment]);

    position = int'(comp.base[segment]) + (((r - breakpoint) * int'(comp.slope[segment])) >> 8);
    if (position > POSITION_LIMIT)
      position = POSITION_LIMIT;
    return position;
  endfunction

  function automatic indexed_sample_t index_sample(compander_t comp, int i, int q);
    indexed_sample_t s;
    int position;

    position = table_position(comp, magnitude(i, q));
    s.i = 16'(i);
    s.q = 16'(q);
    s.entry = 6'(position >> 8);
    s.fraction = 8'(position & 255);
    return s;
  endfunction

  // bank words

  function automatic int bank_round(int master);
    return int'(saturate((longint'(master) + 8) >>> 4, -BANK_LIMIT, BANK_LIMIT));
  endfunction

  function automatic bank_word_t bank_encode(int gain_i, int gain_q, bit inject);
    bank_word_t w;
    w[15:0] = 16'(gain_i);
    w[16] = (^w[15:0]) ^ inject;
    w[32:17] = 16'(gain_q);
    w[33] = ^w[32:17];
    return w;
  endfunction

  function automatic bank_word_t bank_from_master(int master_i, int master_q, bit inject);
    return bank_encode(bank_round(master_i), bank_round(master_q), inject);
  endfunction

  function automatic bit bank_parity_ok(bank_word_t w);
    return (w[16] == ^w[15:0]) && (w[33] == ^w[32:17]);
  endfunction

  // a word with bad parity reads as gain 0
  function automatic void bank_gain(bank_word_t w, output int gain_i, output int gain_q);
    if (bank_parity_ok(w)) begin
      gain_i = sign16(w[15:0]);
      gain_q = sign16(w[32:17]);
    end else begin
      gain_i = 0;
      gain_q = 0;
    end
  endfunction

  // actuator

  function automatic int interpolate(int low, int high, int fraction);
    return low + (((high - low) * fraction) >>> 8);
  endfunction

  function automatic void tap_product(indexed_sample_t u, bank_word_t low_word, bank_word_t high_word,
                                      output longint product_i, output longint product_q);
    int low_i;
    int low_q;
    int high_i;
    int high_q;
    longint gain_i;
    longint gain_q;
    longint ui;
    longint uq;

    bank_gain(low_word, low_i, low_q);
    bank_gain(high_word, high_i, high_q);
    gain_i = interpolate(low_i, high_i, int'(u.fraction));
    gain_q = interpolate(low_q, high_q, int'(u.fraction));

    ui = sign16(u.i);
    uq = sign16(u.q);
    product_i = ui * gain_i - uq * gain_q;
    product_q = ui * gain_q + uq * gain_i;
  endfunction

  function automatic int output_round(longint sum);
    return int'(saturate((sum + 8192) >>> 14, -32768, 32767));
  endfunction

  // lms

  function automatic int leading_zeros16(int value);
    for (int b = 15; b >= 0; b--)
      if (value[b])
        return 15 - b;
    return 16;
  endfunction

  function automatic longint lms_delta(longint direction, int weight, int shift, int mu_shift);
    longint scaled;
    scaled = (direction * weight) <<< shift;
    return scaled >>> (5 + mu_shift);
  endfunction

  function automatic int master_update(int master, longint delta);
    return int'(saturate(longint'(master) + delta, MASTER_MIN, MASTER_MAX));
  endfunction

  // one pass over a captured window, slot by slot in hardware order
  class lms_pass_model;
    int taps;
    dpd_config_t settings;

    // pairs from switch_pair on run with late_settings, to tell where a pass changed settings
    dpd_config_t late_settings;
    int switch_pair = -1;

    int x_i[WINDOW];
    int x_q[WINDOW];
    int y_i[WINDOW];
    int y_q[WINDOW];
    int master_i[MAX_TAPS][ENTRIES];
    int master_q[MAX_TAPS][ENTRIES];
    bit inject;

    int slot_tap[2 * WINDOW * MAX_TAPS];
    int slot_entry[2 * WINDOW * MAX_TAPS];
    bit slot_writes[2 * WINDOW * MAX_TAPS];
    int slot_master_i[2 * WINDOW * MAX_TAPS];
    int slot_master_q[2 * WINDOW * MAX_TAPS];
    int slot_count;

    int pair_tap[WINDOW * MAX_TAPS];
    int pair_slot[WINDOW * MAX_TAPS];
    int pair_entry[WINDOW * MAX_TAPS];
    bank_word_t pair_low[WINDOW * MAX_TAPS];
    bank_word_t pair_high[WINDOW * MAX_TAPS];
    int pair_count;

    function void run();
      slot_count = 0;
      pair_count = 0;

      for (int k = 0; k < taps; k++) begin
        for (int n = 0; n < WINDOW; n++) begin
          dpd_config_t used;
          int delay;
          indexed_sample_t u;
          int r;
          longint normal_i;
          longint normal_q;
          longint error_i;
          longint error_q;
          longint sign_i;
          longint sign_q;
          longint direction_i;
          longint direction_q;
          int shift;
          int entry;

          used = (switch_pair >= 0 && k * WINDOW + n >= switch_pair) ? late_settings : settings;
          delay = int'(used.tap_delay[k]);
          if (n < delay) begin
            for (int slot = 0; slot < 2; slot++) begin
              slot_tap[slot_count] = k;
              slot_entry[slot_count] = -1;
              slot_writes[slot_count] = 0;
              slot_count++;
            end
            continue;
          end

          u = index_sample(used.compander, x_i[n - delay], x_q[n - delay]);
          r = magnitude(x_i[n - delay], x_q[n - delay]);

          normal_i = longint'(y_i[n]) * sign16(used.loop_gain_i) - longint'(y_q[n]) * sign16(used.loop_gain_q);
          normal_q = longint'(y_i[n]) * sign16(used.loop_gain_q) + longint'(y_q[n]) * sign16(used.loop_gain_i);
          normal_i = saturate((normal_i + 8192) >>> 14, -32768, 32767);
          normal_q = saturate((normal_q + 8192) >>> 14, -32768, 32767);

          error_i = x_i[n] - normal_i;
          error_q = x_q[n] - normal_q;

          sign_i = (sign16(u.i) >= 0) ? 1 : -1;
          sign_q = (sign16(u.q) >= 0) ? 1 : -1;
          direction_i = sign_i * error_i + sign_q * error_q;
          direction_q = sign_i * error_q - sign_q * error_i;

          shift = leading_zeros16(r);
          if (shift > 7)
            shift = 7;

          entry = int'(u.entry);
          for (int slot = 0; slot < 2; slot++) begin
            int weight;
            int target;
            weight = (slot == 0) ? 256 - int'(u.fraction) : int'(u.fraction);
            target = entry + slot;
            master_i[k][target] = master_update(master_i[k][target], lms_delta(direction_i, weight, shift, int'(used.mu_shift)));
            master_q[k][target] = master_update(master_q[k][target], lms_delta(direction_q, weight, shift, int'(used.mu_shift)));
            slot_tap[slot_count] = k;
            slot_entry[slot_count] = target;
            slot_writes[slot_count] = 1;
            slot_master_i[slot_count] = master_i[k][target];
            slot_master_q[slot_count] = master_q[k][target];
            slot_count++;
          end

          pair_tap[pair_count] = k;
          pair_slot[pair_count] = slot_count - 1;
          pair_entry[pair_count] = entry;
          pair_low[pair_count] = bank_from_master(master_i[k][entry], master_q[k][entry], inject);
          pair_high[pair_count] = bank_from_master(master_i[k][entry + 1], master_q[k][entry + 1], inject);
          pair_count++;
        end
      end
    endfunction
  endclass

  // power amplifier for the feedback path, cubic compression with a little am-pm
  function automatic void amplifier(int i, int q, output int out_i, output int out_q);
    longint power;
    longint compression;
    longint yi;
    longint yq;

    power = (longint'(i) * i + longint'(q) * q) >>> 15;
    compression = 32768 - ((power * 3) >>> 3);
    yi = (longint'(i) * compression) >>> 15;
    yq = (longint'(q) * compression) >>> 15;
    out_i = int'(saturate(yi - ((yq * power) >>> 18), -32768, 32767));
    out_q = int'(saturate(yq + ((yi * power) >>> 18), -32768, 32767));
  endfunction

endpackage
