module actuator_shadow #(
  parameter int TAPS           = 3,
  parameter int COMPANDER_LEAD = 4,
  parameter int TAP_LEAD       = 7
) (
  input                      clk,
  input                      rst_n,
  input                      cfg_phase,
  input                      cfg_apply,
  input                      cfg_bypass,
  input        [3*TAPS-1:0]  cfg_tap_delay,
  input        [127:0]       cfg_comp_brk,
  input        [95:0]        cfg_comp_slope,
  input        [111:0]       cfg_comp_base,
  output logic               bypass,
  output logic [3*TAPS-1:0]  tap_delay,
  output logic [127:0]       comp_brk,
  output logic [95:0]        comp_slope,
  output logic [111:0]       comp_base
);

  localparam int CONFIG_WIDTH = 1 + 3*TAPS + 128 + 96 + 112;

  function automatic [3*TAPS-1:0] default_delays();
    for (int tap = 0; tap < TAPS; tap++)
      default_delays[3*tap +: 3] = 3'(tap);
  endfunction

  localparam logic [3*TAPS-1:0] RESET_DELAYS = default_delays();
  localparam logic [127:0]      RESET_BRK    = {8{16'hffff}};
  localparam logic [95:0]       RESET_SLOPE  = {8{12'h05a}};
  localparam logic [111:0]      RESET_BASE   = '0;

  // apply edge and its delayed copies
  // The register file holds cfg_apply for the clk_cfg cycle that ends at the apply
  // edge, and cfg_phase marks that edge in clk_dpd.
  logic                load;
  logic [TAP_LEAD-1:0] load_delay;

  assign load = cfg_apply && cfg_phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_delay <= '0;
    else
      load_delay <= {load_delay[TAP_LEAD-2:0], load};
  end

  // transfer copy of bypass and tap delays, loaded at the apply edge
  // The clk_cfg sources are held for at least eight clk_dpd cycles before this
  // edge, so the path from them carries a multicycle exception.
  logic               held_bypass;
  logic [3*TAPS-1:0]  held_tap_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_bypass    <= 1'b0;
      held_tap_delay <= RESET_DELAYS;
    end else if (load) begin
      held_bypass    <= cfg_bypass;
      held_tap_delay <= cfg_tap_delay;
    end
  end

  // compander refresh
  // One segment a cycle reaches the staging copy beside the index unit, so that only 50 wires
  // cross from the register file. The eight writes before the switch edge carry the register
  // file's values of edges A - 5 to A + 2, and it is written in none of them.
  localparam int WORD_WIDTH = 42;

  logic [2:0]                  refresh_count;
  logic [WORD_WIDTH-1:0]       refresh_word;
  logic [7:0]                  refresh_select;
  logic [8*WORD_WIDTH-1:0]     staging;

  always_ff @(posedge clk) begin
    if (!rst_n)
      refresh_count <= '0;
    else
      refresh_count <= refresh_count + 3'd1;
  end

  always_ff @(posedge clk) begin
    refresh_word   <= {cfg_comp_brk[16*refresh_count +: 16], cfg_comp_slope[12*refresh_count +: 12],
                       cfg_comp_base[14*refresh_count +: 14]};
    refresh_select <= 8'd1 << refresh_count;
  end

  always_ff @(posedge clk) begin
    for (int segment = 0; segment < 8; segment++)
      if (refresh_select[segment])
        staging[WORD_WIDTH*segment +: WORD_WIDTH] <= refresh_word;
  end

  // active copies, each switched when the first sample accepted at the apply edge
  // reaches its consumer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comp_brk   <= RESET_BRK;
      comp_slope <= RESET_SLOPE;
      comp_base  <= RESET_BASE;
    end else if (load_delay[COMPANDER_LEAD-1]) begin
      for (int segment = 0; segment < 8; segment++)
        {comp_brk[16*segment +: 16], comp_slope[12*segment +: 12], comp_base[14*segment +: 14]}
          <= staging[WORD_WIDTH*segment +: WORD_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass    <= 1'b0;
      tap_delay <= RESET_DELAYS;
    end else if (load_delay[TAP_LEAD-1]) begin
      bypass    <= held_bypass;
      tap_delay <= held_tap_delay;
    end
  end

  // held sources
  logic [CONFIG_WIDTH-1:0] sources;

  assign sources = {cfg_bypass, cfg_tap_delay, cfg_comp_brk, cfg_comp_slope, cfg_comp_base};

  for (genvar depth = 1; depth < 8; depth++) begin : held_check
    always @(posedge clk)
      if (rst_n && load)
        assert (sources == $past(sources, depth));
  end

  // the refresh window reaches two edges past the apply edge
  logic [8*WORD_WIDTH-1:0] compander;

  for (genvar segment = 0; segment < 8; segment++) begin : compander_words
    assign compander[WORD_WIDTH*segment +: WORD_WIDTH] = {cfg_comp_brk[16*segment +: 16],
                                                          cfg_comp_slope[12*segment +: 12],
                                                          cfg_comp_base[14*segment +: 14]};
  end

  for (genvar depth = 1; depth < 3; depth++) begin : apply_edge_held
    always @(posedge clk)
      if (rst_n && load_delay[1])
        assert (compander == $past(compander, depth));
  end

  always @(posedge clk)
    if (rst_n && load_delay[COMPANDER_LEAD-1])
      staging_check: assert (staging == $past(compander, COMPANDER_LEAD));

  for (genvar depth = 1; depth < 4; depth++) begin : apply_check
    always @(posedge clk)
      if (rst_n && load)
        assert ($past(cfg_apply, depth));
  end

endmodule
