module lms_engine #(
  parameter int TAPS = 3
) (
  input                      clk,
  input                      scan_enable,
  input                      rst_n,
  input                      adapt_reset,
  input                      parity_inject,

  input        [3:0]         mu_shift,
  input        [31:0]        loop_gain,
  input        [3*TAPS-1:0]  tap_delay,
  input        [8*16-1:0]    comp_brk,
  input        [8*12-1:0]    comp_slope,
  input        [8*14-1:0]    comp_base,

  input                      pass_start,
  input                      pass_pending,
  output logic               pass_active,
  output                     pass_done,
  output                     pass_abandon,
  output logic [15:0]        pass_cycles,

  output logic               capture_ren,
  output logic [6:0]         capture_raddr,
  input        [63:0]        capture_rdata,

  input                      access_request,
  input                      table_write,
  input                      table_read,
  input        [1:0]         table_tap,
  input        [5:0]         table_entry,
  input        [39:0]        table_wdata,
  output       [39:0]        table_rdata,

  output logic [TAPS-1:0]    bank_wen_even,
  output logic [TAPS-1:0]    bank_wen_odd,
  output logic [5*TAPS-1:0]  bank_waddr_even,
  output logic [5*TAPS-1:0]  bank_waddr_odd,
  output logic [34*TAPS-1:0] bank_wdata_even,
  output logic [34*TAPS-1:0] bank_wdata_odd
);

  localparam int MACROS    = (TAPS + 1) / 2;
  localparam int LAST_STEP = 256 * TAPS - 1;

  // control word carried beside the datapath
  localparam int VALID = 0;
  localparam int WRITE = 1;
  localparam int HALF  = 2;
  localparam int FIRST = 3;
  localparam int LAST  = 4;
  localparam int TAP   = 5;

  localparam int CONTROL_BITS = 7;

  // stages counted from the operand registers, the index unit taking seven
  localparam int INDEX_STAGE   = 7;
  localparam int PRODUCT_STAGE = INDEX_STAGE + 2;
  localparam int SHIFT_STAGE   = INDEX_STAGE + 3;
  localparam int UPDATE_STAGE  = INDEX_STAGE + 4;
  localparam int COMMIT_STAGE  = INDEX_STAGE + 5;
  localparam int STAGES        = COMMIT_STAGE;

  function automatic logic [2:0] delay_of(input logic [1:0] tap);
    logic [2:0] delay;
    delay = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (tap == 2'(k))
        delay = tap_delay[3*k +: 3];
    end
    return delay;
  endfunction

  function automatic logic [15:0] bank_gain(input logic [19:0] master);
    logic [20:0] rounded;
    logic [16:0] scaled;
    rounded = {master[19], master} + 21'd8;
    scaled  = rounded[20:4];
    if (!scaled[16] && scaled[15])
      return 16'h7fff;
    else if (scaled[16] && scaled[15:0] == 16'h8000)
      return 16'h8001;
    else
      return scaled[15:0];
  endfunction

  function automatic logic [33:0] bank_word(input logic [39:0] master, input logic inject);
    logic [15:0] gain_i;
    logic [15:0] gain_q;
    gain_i = bank_gain(master[19:0]);
    gain_q = bank_gain(master[39:20]);
    return {^gain_q, gain_q, ^gain_i ^ inject, gain_i};
  endfunction

  function automatic logic [19:0] master_add(input logic [19:0] master, input logic [21:0] delta);
    logic [22:0] total;
    total = {{3{master[19]}}, master} + {delta[21], delta};
    if (total[22:19] == 4'b0000 || total[22:19] == 4'b1111)
      return total[19:0];
    else if (total[22])
      return 20'h80000;
    else
      return 20'h7ffff;
  endfunction

  function automatic logic [15:0] round_feedback(input logic [32:0] product);
    if (product[32:29] == 4'b0000 || product[32:29] == 4'b1111)
      return product[29:14];
    else if (product[32])
      return 16'h8000;
    else
      return 16'h7fff;
  endfunction

  function automatic logic [17:0] rotate_term(input logic [16:0] value, input logic negate);
    logic [17:0] wide;
    wide = {value[16], value};
    return negate ? -wide : wide;
  endfunction

  function automatic logic [21:0] scale_delta(input logic [33:0] shifted, input logic [3:0] mu);
    logic signed [33:0] value;
    logic signed [33:0] scaled;
    value  = shifted;
    scaled = value >>> (5 + mu);
    if (scaled[33:20] == '0 || scaled[33:20] == '1)
      return {scaled[20], scaled[20:0]};
    else if (scaled[33])
      return 22'h300000;
    else
      return 22'h100000;
  endfunction

  function automatic logic [2:0] leading_zeros(input logic [15:0] magnitude);
    logic [2:0] count;
    count = 3'd7;
    for (int b = 9; b <= 15; b++) begin
      if (magnitude[b])
        count = 3'(15 - b);
    end
    return count;
  endfunction

  logic                   gated_clk;
  logic [1:0]             access_busy;
  logic                   clock_enable;

  logic                   sequence_running;
  logic [9:0]             sequence_step;
  logic [1:0]             step_tap;
  logic [5:0]             step_word;
  logic [1:0]             step_phase;
  logic [6:0]             lag_sample;
  logic [6:0]             step_address;

  logic                   read_valid;
  logic [1:0]             read_tap;
  logic [5:0]             read_word;
  logic [1:0]             read_phase;
  logic [2:0]             read_delay;
  logic                   fetch_valid;
  logic [1:0]             fetch_tap;
  logic [5:0]             fetch_word;
  logic [1:0]             fetch_phase;
  logic                   fetch_odd_delay;
  logic [63:0]            fetch_x;
  logic [63:0]            fetch_y;
  logic [31:0]            fetch_lag;

  logic                   operand_valid;
  logic [1:0]             operand_slot;
  logic [1:0]             operand_tap;
  logic [5:0]             operand_word;
  logic [63:0]            operand_x;
  logic [63:0]            operand_y;
  logic [31:0]            operand_lag_even;
  logic [31:0]            operand_lag_odd;
  logic [6:0]             operand_sample;
  logic [31:0]            operand_lag;
  logic [CONTROL_BITS-1:0] operand_control;

  logic [STAGES:1][CONTROL_BITS-1:0] control;

  logic [31:0]            sample_x;
  logic [31:0]            sample_y;
  logic [1:0]             sample_lag_sign;

  logic [32:0]            product_i_sum_a;
  logic [32:0]            product_i_carry_a;
  logic [32:0]            product_i_sum_b;
  logic [32:0]            product_i_carry_b;
  logic [32:0]            product_q_sum_a;
  logic [32:0]            product_q_carry_a;
  logic [32:0]            product_q_sum_b;
  logic [32:0]            product_q_carry_b;
  logic [32:0]            merge_i_sum;
  logic [32:0]            merge_i_carry;
  logic [32:0]            merge_q_sum;
  logic [32:0]            merge_q_carry;

  logic [32:0]            feedback_sum_i;
  logic [32:0]            feedback_carry_i;
  logic [32:0]            feedback_sum_q;
  logic [32:0]            feedback_carry_q;
  logic [31:0]            feedback_x;
  logic [1:0]             feedback_lag_sign;
  logic [32:0]            scaled_feedback_i;
  logic [32:0]            scaled_feedback_q;
  logic [31:0]            scaled_x;
  logic [1:0]             scaled_lag_sign;
  logic [15:0]            normalized_i;
  logic [15:0]            normalized_q;
  logic [31:0]            normalized_x;
  logic [1:0]             normalized_lag_sign;
  logic [16:0]            error_i;
  logic [16:0]            error_q;
  logic [1:0]             error_lag_sign;
  logic [17:0]            direction_i;
  logic [17:0]            direction_q;
  logic [17:0]            aligned_i;
  logic [17:0]            aligned_q;

  logic [15:0]            lag_magnitude;
  logic [5:0]             lag_entry;
  logic [7:0]             lag_fraction;
  logic [8:0]             weight;

  logic [27:0]            weighted_sum_a;
  logic [27:0]            weighted_carry_a;
  logic [27:0]            weighted_sum_b;
  logic [27:0]            weighted_carry_b;
  logic [27:0]            weighted_sum_i;
  logic [27:0]            weighted_carry_i;
  logic [27:0]            weighted_sum_q;
  logic [27:0]            weighted_carry_q;
  logic [2:0]             weighted_shift;
  logic [5:0]             weighted_entry;
  logic [27:0]            product_i;
  logic [27:0]            product_q;
  logic [2:0]             product_shift;
  logic [5:0]             product_entry;
  logic [33:0]            shifted_i;
  logic [33:0]            shifted_q;
  logic [5:0]             shifted_entry;
  logic [21:0]            delta_i;
  logic [21:0]            delta_q;
  logic [5:0]             delta_entry;

  logic [MACROS-1:0]      master_ren;
  logic [6:0]             master_raddr;
  logic [MACROS-1:0][63:0] master_rdata;
  logic [MACROS-1:0]      master_wen;
  logic [6:0]             master_waddr;
  logic [39:0]            master_wdata;
  logic [6:0]             update_address;
  logic                   forward;
  logic [39:0]            update_read;
  logic [39:0]            update_old;
  logic [39:0]            update_new;
  logic [39:0]            update_last;
  logic [39:0]            pair_first;
  logic [5:0]             pair_entry;

  logic                   table_write_pending;
  logic [1:0]             table_write_tap;
  logic [5:0]             table_write_entry;
  logic [39:0]            table_write_data;
  logic                   table_read_macro;

  logic                   bank_request;
  logic                   bank_pair;
  logic [1:0]             bank_tap;
  logic [5:0]             bank_entry;
  logic [39:0]            bank_source_a;
  logic [33:0]            bank_word_a;
  logic [33:0]            bank_word_b;
  logic [33:0]            bank_word_even;
  logic [33:0]            bank_word_odd;
  logic [4:0]             bank_address_even;
  logic [4:0]             bank_address_odd;
  logic                   bank_even_enable;
  logic                   bank_odd_enable;
  logic                   bank_last;

  logic                   cycle_counting;
  logic [15:0]            cycle_count;
  logic [15:0]            cycle_now;
  logic                   done_event;
  logic                   done_event_held;
  logic                   abandon_event;
  logic                   abandon_event_held;

  // clock gate
  always_ff @(posedge clk) begin
    if (!rst_n || adapt_reset)
      access_busy <= '0;
    else
      access_busy <= {access_busy[0], table_write | table_read};
  end

  // The enable is built from register outputs alone, because the gate's clock pin sits at
  // the head of the engine's subtree and leaves a late-arriving enable less than a cycle.
  // pass_pending holds whenever pass_start can rise and access_request whenever table_write
  // or table_read can, so the engine sees every edge it saw before, and some idle ones more.
  assign clock_enable = pass_pending | pass_active | access_request | (|access_busy)
                      | !rst_n | adapt_reset;

  clock_gate engine_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // pass state
  always_ff @(posedge clk) begin
    if (!rst_n || adapt_reset)
      pass_active <= 1'b0;
    else if (pass_start)
      pass_active <= 1'b1;
    else if (bank_last)
      pass_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_event         <= 1'b0;
      done_event_held    <= 1'b0;
      abandon_event      <= 1'b0;
      abandon_event_held <= 1'b0;
    end else begin
      done_event         <= pass_active && bank_last && !adapt_reset;
      done_event_held    <= done_event;
      abandon_event      <= pass_active && adapt_reset;
      abandon_event_held <= abandon_event;
    end
  end

  // held for two clk_obs cycles so that exactly one clk_cfg edge samples them
  assign pass_done    = done_event | done_event_held;
  assign pass_abandon = abandon_event | abandon_event_held;

  // capture buffer read sequence
  always_ff @(posedge gated_clk) begin
    if (!rst_n || adapt_reset)
      sequence_running <= 1'b0;
    else if (pass_start)
      sequence_running <= 1'b1;
    else if (sequence_step == 10'(LAST_STEP))
      sequence_running <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (pass_start)
      sequence_step <= '0;
    else if (sequence_running)
      sequence_step <= sequence_step + 10'd1;
  end

  assign step_tap   = sequence_step[9:8];
  assign step_word  = sequence_step[7:2];
  assign step_phase = sequence_step[1:0];

  // phases 2 and 3 fetch the words holding x[2w-d] and x[2w+1-d]
  assign lag_sample   = {step_word, step_phase[0]} - {4'd0, delay_of(step_tap)};
  assign step_address = step_phase[1] ? {1'b0, lag_sample[6:1]} : {step_phase[0], step_word};

  always_ff @(posedge gated_clk) begin
    if (!rst_n || adapt_reset) begin
      capture_ren <= 1'b0;
      read_valid  <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      capture_ren <= sequence_running;
      read_valid  <= sequence_running;
      fetch_valid <= read_valid;
    end
  end

  assign read_delay = delay_of(read_tap);

  always_ff @(posedge gated_clk) begin
    capture_raddr   <= step_address;
    read_tap        <= step_tap;
    read_word       <= step_word;
    read_phase      <= step_phase;
    fetch_tap       <= read_tap;
    fetch_word      <= read_word;
    fetch_phase     <= read_phase;
    fetch_odd_delay <= read_delay[0];
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_valid && fetch_phase == 2'd0)
      fetch_x <= capture_rdata;
    if (fetch_valid && fetch_phase == 2'd1)
      fetch_y <= capture_rdata;
    if (fetch_valid && fetch_phase == 2'd2)
      fetch_lag <= fetch_odd_delay ? capture_rdata[63:32] : capture_rdata[31:0];
  end

  // operands of one sample pair, held for its four update slots
  always_ff @(posedge gated_clk) begin
    if (!rst_n || adapt_reset)
      operand_valid <= 1'b0;
    else if (fetch_valid && fetch_phase == 2'd3)
      operand_valid <= 1'b1;
    else if (operand_slot == 2'd3)
      operand_valid <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_valid && fetch_phase == 2'd3) begin
      operand_slot     <= 2'd0;
      operand_tap      <= fetch_tap;
      operand_word     <= fetch_word;
      operand_x        <= fetch_x;
      operand_y        <= fetch_y;
      operand_lag_even <= fetch_lag;
      operand_lag_odd  <= fetch_odd_delay ? capture_rdata[31:0] : capture_rdata[63:32];
    end else begin
      operand_slot     <= operand_slot + 2'd1;
    end
  end

  assign operand_sample = {operand_word, operand_slot[1]};
  assign operand_lag    = operand_slot[1] ? operand_lag_odd : operand_lag_even;

  always_comb begin
    operand_control              = '0;
    operand_control[VALID]       = operand_valid;
    operand_control[WRITE]       = operand_sample >= {4'd0, delay_of(operand_tap)};
    operand_control[HALF]        = operand_slot[0];
    operand_control[FIRST]       = operand_tap == 2'd0 && operand_sample == 7'd0 && !operand_slot[0];
    operand_control[LAST]        = operand_tap == 2'(TAPS - 1) && operand_sample == 7'd127 && operand_slot[0];
    operand_control[TAP+1:TAP]   = operand_tap;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || adapt_reset)
      control <= '0;
    else
      control <= {control[STAGES-1:1], operand_control};
  end

  // regressor index, ready beside the aligned direction
  index_unit lag_index (
    .clk        (gated_clk),
    .sample_i   (operand_lag[15:0]),
    .sample_q   (operand_lag[31:16]),
    .comp_brk   (comp_brk),
    .comp_slope (comp_slope),
    .comp_base  (comp_base),
    .magnitude  (lag_magnitude),
    .entry      (lag_entry),
    .fraction   (lag_fraction)
  );

  // slot samples
  always_ff @(posedge gated_clk) begin
    sample_x        <= operand_slot[1] ? operand_x[63:32] : operand_x[31:0];
    sample_y        <= operand_slot[1] ? operand_y[63:32] : operand_y[31:0];
    sample_lag_sign <= {operand_lag[31], operand_lag[15]};
  end

  // loop-gain product in carry-save form
  // the subtracted product enters inverted, and its two missing ones join the rounding constant
  carry_save_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OUT_WIDTH (33),
    .OFFSET    (8192 + 2)
  ) feedback_ii (
    .multiplicand (sample_y[15:0]),
    .multiplier   (loop_gain[15:0]),
    .sum          (product_i_sum_a),
    .carry        (product_i_carry_a)
  );

  carry_save_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OUT_WIDTH (33)
  ) feedback_qq (
    .multiplicand (sample_y[31:16]),
    .multiplier   (loop_gain[31:16]),
    .sum          (product_i_sum_b),
    .carry        (product_i_carry_b)
  );

  carry_save_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OUT_WIDTH (33),
    .OFFSET    (8192)
  ) feedback_iq (
    .multiplicand (sample_y[15:0]),
    .multiplier   (loop_gain[31:16]),
    .sum          (product_q_sum_a),
    .carry        (product_q_carry_a)
  );

  carry_save_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OUT_WIDTH (33)
  ) feedback_qi (
    .multiplicand (sample_y[31:16]),
    .multiplier   (loop_gain[15:0]),
    .sum          (product_q_sum_b),
    .carry        (product_q_carry_b)
  );

  carry_save_merge #(.WIDTH(33)) merge_i (
    .sum_a   (product_i_sum_a),
    .carry_a (product_i_carry_a),
    .sum_b   (~product_i_sum_b),
    .carry_b (~product_i_carry_b),
    .sum     (merge_i_sum),
    .carry   (merge_i_carry)
  );

  carry_save_merge #(.WIDTH(33)) merge_q (
    .sum_a   (product_q_sum_a),
    .carry_a (product_q_carry_a),
    .sum_b   (product_q_sum_b),
    .carry_b (product_q_carry_b),
    .sum     (merge_q_sum),
    .carry   (merge_q_carry)
  );

  always_ff @(posedge gated_clk) begin
    feedback_sum_i    <= merge_i_sum;
    feedback_carry_i  <= merge_i_carry;
    feedback_sum_q    <= merge_q_sum;
    feedback_carry_q  <= merge_q_carry;
    feedback_x        <= sample_x;
    feedback_lag_sign <= sample_lag_sign;
  end

  // final add
  always_ff @(posedge gated_clk) begin
    scaled_feedback_i <= feedback_sum_i + feedback_carry_i;
    scaled_feedback_q <= feedback_sum_q + feedback_carry_q;
    scaled_x          <= feedback_x;
    scaled_lag_sign   <= feedback_lag_sign;
  end

  // normalized feedback
  always_ff @(posedge gated_clk) begin
    normalized_i        <= round_feedback(scaled_feedback_i);
    normalized_q        <= round_feedback(scaled_feedback_q);
    normalized_x        <= scaled_x;
    normalized_lag_sign <= scaled_lag_sign;
  end

  // error
  always_ff @(posedge gated_clk) begin
    error_i        <= {normalized_x[15], normalized_x[15:0]} - {normalized_i[15], normalized_i};
    error_q        <= {normalized_x[31], normalized_x[31:16]} - {normalized_q[15], normalized_q};
    error_lag_sign <= normalized_lag_sign;
  end

  // error rotated by the regressor signs
  always_ff @(posedge gated_clk) begin
    direction_i <= rotate_term(error_i, error_lag_sign[0]) + rotate_term(error_q, error_lag_sign[1]);
    direction_q <= rotate_term(error_q, error_lag_sign[0]) - rotate_term(error_i, error_lag_sign[1]);
  end

  always_ff @(posedge gated_clk) begin
    aligned_i <= direction_i;
    aligned_q <= direction_q;
  end

  // fraction weight
  assign weight = control[INDEX_STAGE][HALF] ? {1'b0, lag_fraction} : 9'd256 - {1'b0, lag_fraction};

  carry_save_multiplier #(
    .A_WIDTH   (18),
    .B_WIDTH   (10),
    .OUT_WIDTH (28)
  ) weight_i (
    .multiplicand (aligned_i),
    .multiplier   ({1'b0, weight}),
    .sum          (weighted_sum_a),
    .carry        (weighted_carry_a)
  );

  carry_save_multiplier #(
    .A_WIDTH   (18),
    .B_WIDTH   (10),
    .OUT_WIDTH (28)
  ) weight_q (
    .multiplicand (aligned_q),
    .multiplier   ({1'b0, weight}),
    .sum          (weighted_sum_b),
    .carry        (weighted_carry_b)
  );

  always_ff @(posedge gated_clk) begin
    weighted_sum_i   <= weighted_sum_a;
    weighted_carry_i <= weighted_carry_a;
    weighted_sum_q   <= weighted_sum_b;
    weighted_carry_q <= weighted_carry_b;
    weighted_shift   <= leading_zeros(lag_magnitude);
    weighted_entry   <= lag_entry;
  end

  always_ff @(posedge gated_clk) begin
    product_i     <= weighted_sum_i + weighted_carry_i;
    product_q     <= weighted_sum_q + weighted_carry_q;
    product_shift <= weighted_shift;
    product_entry <= weighted_entry;
  end

  // normalization shift
  always_ff @(posedge gated_clk) begin
    shifted_i     <= {{6{product_i[27]}}, product_i} << product_shift;
    shifted_q     <= {{6{product_q[27]}}, product_q} << product_shift;
    shifted_entry <= product_entry;
  end

  // step size, clamped where the master sum saturates anyway
  always_ff @(posedge gated_clk) begin
    delta_i     <= scale_delta(shifted_i, mu_shift);
    delta_q     <= scale_delta(shifted_q, mu_shift);
    delta_entry <= shifted_entry;
  end

  // master read, one cycle ahead of the update
  always_ff @(posedge gated_clk) begin
    if (!rst_n || adapt_reset) begin
      master_ren <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (table_read)
          master_ren[m] <= table_tap[1] == 1'(m);
        else
          master_ren[m] <= control[PRODUCT_STAGE][VALID] && control[PRODUCT_STAGE][WRITE]
                        && control[PRODUCT_STAGE][TAP+1] == 1'(m);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (table_read) begin
      master_raddr     <= {table_tap[0], table_entry};
      table_read_macro <= table_tap[1];
    end else begin
      master_raddr     <= {control[PRODUCT_STAGE][TAP], product_entry + {5'd0, control[PRODUCT_STAGE][HALF]}};
    end
  end

  // a read that meets the previous update's write returns a corrupted word, so forward
  always_ff @(posedge gated_clk) begin
    update_address <= master_raddr;
    forward        <= control[UPDATE_STAGE][VALID] && control[UPDATE_STAGE][WRITE] && control[SHIFT_STAGE][VALID]
                    && control[UPDATE_STAGE][TAP+1] == control[SHIFT_STAGE][TAP+1]
                    && master_raddr == update_address;
  end

  // read-modify-write
  assign update_read = control[UPDATE_STAGE][TAP+1] ? master_rdata[MACROS-1][39:0] : master_rdata[0][39:0];

  assign update_old = forward ? update_last : update_read;
  assign update_new = {master_add(update_old[39:20], delta_q), master_add(update_old[19:0], delta_i)};

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      master_wen[m] = table_write_pending ? table_write_tap[1] == 1'(m)
                                          : control[UPDATE_STAGE][VALID] && control[UPDATE_STAGE][WRITE] && control[UPDATE_STAGE][TAP+1] == 1'(m);
    end
  end

  assign master_waddr = table_write_pending ? {table_write_tap[0], table_write_entry} : update_address;
  assign master_wdata = table_write_pending ? table_write_data : update_new;

  for (genvar m = 0; m < MACROS; m++) begin : master
    table_memory #(.USED_BITS(40)) table_macro (
      .rclk  (gated_clk),
      .ren   (master_ren[m]),
      .raddr (master_raddr),
      .rdata (master_rdata[m]),
      .wclk  (gated_clk),
      .wen   (master_wen[m]),
      .waddr (master_waddr),
      .wdata ({24'd0, master_wdata})
    );
  end

  assign table_rdata = table_read_macro ? master_rdata[MACROS-1][39:0] : master_rdata[0][39:0];

  always_ff @(posedge gated_clk) begin
    update_last <= update_new;
    if (!control[UPDATE_STAGE][HALF])
      pair_first <= update_new;
    pair_entry <= delta_entry;
  end

  // table load
  always_ff @(posedge gated_clk) begin
    if (!rst_n || adapt_reset)
      table_write_pending <= 1'b0;
    else
      table_write_pending <= table_write;
  end

  always_ff @(posedge gated_clk) begin
    if (table_write) begin
      table_write_tap   <= table_tap;
      table_write_entry <= table_entry;
      table_write_data  <= table_wdata;
    end
  end

  // paired bank write
  assign bank_pair    = control[COMMIT_STAGE][VALID] && control[COMMIT_STAGE][WRITE] && control[COMMIT_STAGE][HALF];
  assign bank_request = bank_pair || table_write_pending;

  assign bank_tap      = table_write_pending ? table_write_tap : control[COMMIT_STAGE][TAP+1:TAP];
  assign bank_entry    = table_write_pending ? table_write_entry : pair_entry;
  assign bank_source_a = table_write_pending ? table_write_data : pair_first;

  assign bank_word_a = bank_word(bank_source_a, parity_inject);
  assign bank_word_b = bank_word(update_last, parity_inject);

  // entry e and e + 1 go to opposite banks, the even one at (e + 1) / 2 when e is odd
  assign bank_word_even    = bank_pair && bank_entry[0] ? bank_word_b : bank_word_a;
  assign bank_word_odd     = bank_pair && !bank_entry[0] ? bank_word_b : bank_word_a;
  assign bank_address_even = bank_entry[5:1] + {4'd0, bank_entry[0]};
  assign bank_address_odd  = bank_entry[5:1];
  assign bank_even_enable  = bank_pair || !bank_entry[0];
  assign bank_odd_enable   = bank_pair || bank_entry[0];

  for (genvar k = 0; k < TAPS; k++) begin : bank_port
    wire selected = bank_request && bank_tap == k;

    always_ff @(posedge gated_clk) begin
      if (!rst_n || adapt_reset) begin
        bank_wen_even[k] <= 1'b0;
        bank_wen_odd[k]  <= 1'b0;
      end else begin
        bank_wen_even[k] <= selected && bank_even_enable;
        bank_wen_odd[k]  <= selected && bank_odd_enable;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (selected && bank_even_enable) begin
        bank_waddr_even[5*k +: 5]  <= bank_address_even;
        bank_wdata_even[34*k +: 34] <= bank_word_even;
      end
      if (selected && bank_odd_enable) begin
        bank_waddr_odd[5*k +: 5]  <= bank_address_odd;
        bank_wdata_odd[34*k +: 34] <= bank_word_odd;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || adapt_reset)
      bank_last <= 1'b0;
    else
      bank_last <= control[COMMIT_STAGE][VALID] && control[COMMIT_STAGE][LAST];
  end

  // update slot count of the pass
  assign cycle_now = control[UPDATE_STAGE][VALID] && control[UPDATE_STAGE][FIRST] ? 16'd1 : cycle_count + 16'd1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || adapt_reset)
      cycle_counting <= 1'b0;
    else if (control[UPDATE_STAGE][VALID] && control[UPDATE_STAGE][LAST])
      cycle_counting <= 1'b0;
    else if (control[UPDATE_STAGE][VALID] && control[UPDATE_STAGE][FIRST])
      cycle_counting <= 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (cycle_counting || (control[UPDATE_STAGE][VALID] && control[UPDATE_STAGE][FIRST]))
      cycle_count <= cycle_now;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      pass_cycles <= '0;
    else if (control[UPDATE_STAGE][VALID] && control[UPDATE_STAGE][LAST])
      pass_cycles <= cycle_now;
  end

endmodule
