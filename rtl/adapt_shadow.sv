module adapt_shadow #(
  parameter int TAPS = 3
) (
  input                     clk,
  input                     scan_enable,
  input                     rst_n,
  input                     apply,
  input                     pass_active,
  output logic              load_pending,

  input        [3:0]        cfg_mu_shift,
  input        [31:0]       cfg_loop_gain,
  input        [3*TAPS-1:0] cfg_tap_delay,
  input        [8*16-1:0]   cfg_comp_brk,
  input        [8*12-1:0]   cfg_comp_slope,
  input        [8*14-1:0]   cfg_comp_base,

  output logic [3:0]        mu_shift,
  output logic [31:0]       loop_gain,
  output logic [3*TAPS-1:0] tap_delay,
  output logic [8*16-1:0]   comp_brk,
  output logic [8*12-1:0]   comp_slope,
  output logic [8*14-1:0]   comp_base
);

  function automatic logic [3*TAPS-1:0] tap_delay_reset();
    logic [3*TAPS-1:0] value;
    for (int k = 0; k < TAPS; k++)
      value[3*k +: 3] = 3'(k);
    return value;
  endfunction

  logic apply_seen;
  logic apply_edge;
  logic load;
  logic load_clk;

  // the apply pulse spans two clk_obs edges, so take the second, which is the clk_cfg edge
  // where the clk_dpd shadows load too
  always_ff @(posedge clk) begin
    if (!rst_n)
      apply_seen <= 1'b0;
    else
      apply_seen <= apply;
  end

  assign apply_edge = apply && apply_seen;

  // An apply during a pass is held back until the pass ends, so that every slot of a pass
  // uses one set of values. The packet unit holds writes to these registers meanwhile.
  assign load = (apply_edge || load_pending) && !pass_active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_pending <= 1'b0;
    else if (apply_edge && pass_active)
      load_pending <= 1'b1;
    else if (load)
      load_pending <= 1'b0;
  end

  clock_gate shadow_gate (
    .clk         (clk),
    .enable      (load | !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      mu_shift   <= 4'd4;
      loop_gain  <= 32'h0000_4000;
      tap_delay  <= tap_delay_reset();
      comp_brk   <= {8{16'hffff}};
      comp_slope <= {8{12'd90}};
      comp_base  <= '0;
    end else begin
      mu_shift   <= cfg_mu_shift;
      loop_gain  <= cfg_loop_gain;
      tap_delay  <= cfg_tap_delay;
      comp_brk   <= cfg_comp_brk;
      comp_slope <= cfg_comp_slope;
      comp_base  <= cfg_comp_base;
    end
  end

  // sources held for the four clk_obs cycles that the multicycle path allows
  logic [4+32+3*TAPS+8*16+8*12+8*14-1:0] sources;

  assign sources = {cfg_mu_shift, cfg_loop_gain, cfg_tap_delay, cfg_comp_brk, cfg_comp_slope, cfg_comp_base};

  for (genvar depth = 1; depth < 4; depth++) begin : held_check
    always @(posedge clk)
      if (rst_n && load)
        source_held: assert (sources == $past(sources, depth));
  end

endmodule
