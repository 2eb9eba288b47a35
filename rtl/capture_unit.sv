module capture_unit (
  input               clk_dpd,
  input               clk_obs,
  input               scan_enable,
  input               dpd_rst_n,
  input               obs_rst_n,
  input               obs_phase,
  input               cfg_act_srst,
  input               adapt_reset,
  input               act_reset,

  input        [15:0] capture_i,
  input        [15:0] capture_q,
  input               capture_valid,

  input        [15:0] fb_i0,
  input        [15:0] fb_q0,
  input        [15:0] fb_i1,
  input        [15:0] fb_q1,
  input               fb_valid,

  input               capture_start,
  input               capture_update,
  input        [9:0]  loop_delay,
  output logic        capture_active,
  output              capture_done,
  output              abandon_reset,
  output              abandon_gap,
  output              pass_start,
  output              pass_pending,

  input               read_enable,
  input        [6:0]  read_address,
  output       [63:0] read_data
);

  logic        start_seen;
  logic        arm;
  logic        capture_ended;
  logic        update_requested;
  logic [9:0]  window_delay;

  logic        capture_active_delayed;
  logic        obs_clock_enable;
  logic        obs_gated_clk;
  logic [63:0] feedback_word;
  logic        feedback_valid;
  logic        started_seen;
  logic        start_event;
  logic [10:0] feedback_position;
  logic [10:0] current_position;
  logic [10:0] window_first;
  logic [11:0] window_offset;
  logic        in_window;
  logic [6:0]  window_index;
  logic        window_last;
  logic        feedback_gap;
  logic        feedback_complete;
  logic [31:0] feedback_hold;
  logic [63:0] output_word;
  logic [5:0]  output_index;
  logic        output_write;

  logic        reset_abandon;
  logic        gap_abandon;
  logic        fill_done;
  logic        done_event;
  logic        done_event_held;
  logic        reset_event;
  logic        reset_event_held;
  logic        gap_event;
  logic        gap_event_held;

  logic        armed;
  logic        armed_delayed;
  logic        act_reset_dpd;
  logic        dpd_clock_enable;
  logic        dpd_gated_clk;
  logic        packer_run;
  logic [31:0] sample_data;
  logic        sample_valid;
  logic        sample_at_obs_edge;
  logic [7:0]  input_count;
  logic        input_searching;
  logic        input_filling;
  logic        input_take_first;
  logic        input_started;
  logic        input_complete;
  logic        input_gap;
  logic [31:0] even_sample;
  logic [63:0] pair_data;
  logic [5:0]  pair_index;
  logic        pair_ready;
  logic        buffer_wen;
  logic [6:0]  buffer_waddr;
  logic [63:0] buffer_wdata;

  // arming on clk_obs
  always_ff @(posedge clk_obs) begin
    if (!obs_rst_n)
      start_seen <= 1'b0;
    else
      start_seen <= capture_start;
  end

  assign arm = capture_start && !start_seen && !adapt_reset;

  assign reset_abandon = capture_active && (adapt_reset || act_reset);
  assign gap_abandon   = capture_active && (input_gap || feedback_gap);
  assign fill_done     = capture_active && feedback_complete && input_complete;
  assign capture_ended = reset_abandon || gap_abandon || fill_done;

  always_ff @(posedge clk_obs) begin
    if (!obs_rst_n || adapt_reset)
      capture_active <= 1'b0;
    else if (arm)
      capture_active <= 1'b1;
    else if (capture_ended)
      capture_active <= 1'b0;
  end

  always_ff @(posedge clk_obs) begin
    if (arm) begin
      update_requested <= capture_update;
      window_delay     <= loop_delay;
    end
  end

  always @(posedge clk_obs) begin
    if (obs_rst_n && arm)
      loop_delay_held: assert (loop_delay == $past(loop_delay) && loop_delay == $past(loop_delay, 2));
  end

  // the pass starts at the edge where the capture ends, so the ports never look free between them
  assign pass_start = fill_done && !reset_abandon && !gap_abandon && update_requested;

  // register outputs only: holds whenever pass_start can rise, for the LMS engine's clock gate
  assign pass_pending = capture_active && update_requested;

  always_ff @(posedge clk_obs) begin
    if (!obs_rst_n) begin
      done_event       <= 1'b0;
      done_event_held  <= 1'b0;
      reset_event      <= 1'b0;
      reset_event_held <= 1'b0;
      gap_event        <= 1'b0;
      gap_event_held   <= 1'b0;
    end else begin
      done_event       <= fill_done && !reset_abandon && !gap_abandon;
      done_event_held  <= done_event;
      reset_event      <= reset_abandon;
      reset_event_held <= reset_event;
      gap_event        <= gap_abandon && !reset_abandon;
      gap_event_held   <= gap_event;
    end
  end

  // held for two clk_obs cycles so that exactly one clk_cfg edge samples them
  assign capture_done  = done_event | done_event_held;
  assign abandon_reset = reset_event | reset_event_held;
  assign abandon_gap   = gap_event | gap_event_held;

  // feedback side on clk_obs
  always_ff @(posedge clk_obs) begin
    if (!obs_rst_n)
      capture_active_delayed <= 1'b0;
    else
      capture_active_delayed <= capture_active;
  end

  assign obs_clock_enable = capture_active | capture_active_delayed | !obs_rst_n | adapt_reset;

  clock_gate feedback_gate (
    .clk         (clk_obs),
    .enable      (obs_clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (obs_gated_clk)
  );

  always_ff @(posedge obs_gated_clk) begin
    if (!obs_rst_n || adapt_reset)
      feedback_valid <= 1'b0;
    else
      feedback_valid <= fb_valid;
  end

  always_ff @(posedge obs_gated_clk) begin
    feedback_word <= {fb_q1, fb_i1, fb_q0, fb_i0};
  end

  // the word at clk_obs edge E holds f[E-2] and f[E-1]. Position p counts the
  // words after x[0], so word p holds f[t0+2p-2] and f[t0+2p-1]. The start
  // flag crosses from clk_dpd one clk_obs edge after the word at p = 1 is taken.
  always_ff @(posedge obs_gated_clk) begin
    if (!obs_rst_n || !capture_active)
      started_seen <= 1'b0;
    else
      started_seen <= input_started;
  end

  assign start_event      = input_started && !started_seen;
  assign current_position = start_event ? 11'd1 : feedback_position;

  always_ff @(posedge obs_gated_clk) begin
    feedback_position <= current_position + 11'd1;
  end

  assign window_first  = ({1'b0, window_delay} + 11'd2) >> 1;
  assign window_offset = {1'b0, current_position} - {1'b0, window_first};
  assign in_window     = (start_event || started_seen) && !window_offset[11]
                      && window_offset[10:0] <= (window_delay[0] ? 11'd64 : 11'd63);
  assign window_index  = window_offset[6:0];
  assign window_last   = window_index == (window_delay[0] ? 7'd64 : 7'd63);

  assign feedback_gap = capture_active && in_window && !feedback_valid;

  always_ff @(posedge obs_gated_clk) begin
    if (!obs_rst_n || !capture_active)
      feedback_complete <= 1'b0;
    else if (in_window && feedback_valid && window_last)
      feedback_complete <= 1'b1;
  end

  // an odd loop delay starts the window in the later half of a word, so each
  // output word joins the held later half with the next word's earlier half.
  always_ff @(posedge obs_gated_clk) begin
    if (in_window)
      feedback_hold <= feedback_word[63:32];
  end

  always_ff @(posedge obs_gated_clk) begin
    if (!obs_rst_n || !capture_active)
      output_write <= 1'b0;
    else
      output_write <= in_window && feedback_valid && !(window_delay[0] && window_index == 7'd0);
  end

  always_ff @(posedge obs_gated_clk) begin
    if (window_delay[0]) begin
      output_word  <= {feedback_word[31:0], feedback_hold};
      output_index <= 6'(window_index - 7'd1);
    end else begin
      output_word  <= feedback_word;
      output_index <= window_index[5:0];
    end
  end

  // input side on clk_dpd
  always_ff @(posedge clk_dpd) begin
    if (!dpd_rst_n) begin
      armed         <= 1'b0;
      armed_delayed <= 1'b0;
      act_reset_dpd <= 1'b0;
    end else begin
      armed         <= capture_active;
      armed_delayed <= armed;
      act_reset_dpd <= cfg_act_srst;
    end
  end

  assign dpd_clock_enable = armed | armed_delayed | !dpd_rst_n;

  clock_gate packer_gate (
    .clk         (clk_dpd),
    .enable      (dpd_clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (dpd_gated_clk)
  );

  // a sample accepted at edge t is on capture_* until edge t + 1, so a sample
  // taken here at an edge where obs_phase is low was accepted at a clk_obs edge.
  always_ff @(posedge dpd_gated_clk) begin
    if (!dpd_rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= capture_valid;
  end

  always_ff @(posedge dpd_gated_clk) begin
    sample_data        <= {capture_q, capture_i};
    sample_at_obs_edge <= !obs_phase;
  end

  // searching waits one more cycle after arming, so that a sample taken before
  // the first edge at or after C + 8 can never become x[0].
  assign packer_run       = armed && armed_delayed && !act_reset_dpd;
  assign input_searching  = packer_run && input_count == 8'd0;
  assign input_filling    = packer_run && input_count != 8'd0 && !input_count[7] && !input_gap;
  assign input_take_first = input_searching && sample_valid && sample_at_obs_edge;

  always_ff @(posedge dpd_gated_clk) begin
    if (!dpd_rst_n || !packer_run) begin
      input_count    <= 8'd0;
      input_started  <= 1'b0;
      input_complete <= 1'b0;
      input_gap      <= 1'b0;
    end else if (input_take_first) begin
      input_count    <= 8'd1;
      input_started  <= 1'b1;
    end else if (input_filling) begin
      if (!sample_valid) begin
        input_gap      <= 1'b1;
      end else begin
        input_count    <= input_count + 8'd1;
        input_complete <= input_count == 8'd127;
      end
    end
  end

  always_ff @(posedge dpd_gated_clk) begin
    if (input_take_first || (input_filling && !input_count[0]))
      even_sample <= sample_data;
  end

  always_ff @(posedge dpd_gated_clk) begin
    if (!dpd_rst_n || !packer_run)
      pair_ready <= 1'b0;
    else
      pair_ready <= input_filling && sample_valid && input_count[0];
  end

  always_ff @(posedge dpd_gated_clk) begin
    pair_data  <= {sample_data, even_sample};
    pair_index <= input_count[6:1];
  end

  // input pairs are written at odd edges after a clk_obs edge and feedback
  // words at clk_obs edges, so the two windows share the one write port.
  always_ff @(posedge dpd_gated_clk) begin
    if (!dpd_rst_n || !armed)
      buffer_wen <= 1'b0;
    else if (obs_phase)
      buffer_wen <= pair_ready;
    else
      buffer_wen <= output_write;
  end

  always_ff @(posedge dpd_gated_clk) begin
    if (obs_phase) begin
      buffer_waddr <= {1'b0, pair_index};
      buffer_wdata <= pair_data;
    end else begin
      buffer_waddr <= {1'b1, output_index};
      buffer_wdata <= output_word;
    end
  end

  table_memory #(.USED_BITS(64)) capture_buffer (
    .rclk  (clk_obs),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data),
    .wclk  (clk_dpd),
    .wen   (buffer_wen),
    .waddr (buffer_waddr),
    .wdata (buffer_wdata)
  );

endmodule
