module adapt_shadow #(
  parameter int TAPS = 3
) (
  input                     clk,
  input                     scan_enable,
  input                     rst_n,
  input                     apply,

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
  logic load;
  logic load_clk;

  // the apply pulse spans two clk_obs edges, so load at the second, which is the
  // clk_cfg edge where the clk_dpd shadows load too
  always_ff @(posedge clk) begin
    if (!rst_n)
      apply_seen <= 1'b0;
    else
      apply_seen <= apply;
  end

  assign load = apply && apply_seen;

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

  always @(posedge clk) begin
    if (rst_n && load)
      source_held: assert ({cfg_mu_shift, cfg_loop_gain, cfg_tap_delay, cfg_comp_brk, cfg_comp_slope, cfg_comp_base}
                           == $past({cfg_mu_shift, cfg_loop_gain, cfg_tap_delay, cfg_comp_brk, cfg_comp_slope,
                                     cfg_comp_base}));
  end

endmodule
