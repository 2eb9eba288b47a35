module adapt_shadow #(
  parameter int TAPS = 3
) (
  input                     clk,
  input                     scan_enable,
  input                     rst_n,
  input                     apply,
  input                     pass_active,

  input        [3:0]        cfg_mu_shift,
  input        [31:0]       cfg_loop_gain,
  input        [3*TAPS-1:0] applied_tap_delay,
  input        [8*16-1:0]   applied_comp_brk,
  input        [8*12-1:0]   applied_comp_slope,
  input        [8*14-1:0]   applied_comp_base,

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

  logic       apply_seen;
  logic       load;
  logic       load_clk;
  logic [3:0] applied_mu_shift;
  logic [31:0] applied_loop_gain;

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
      applied_mu_shift  <= 4'd4;
      applied_loop_gain <= 32'h0000_4000;
    end else begin
      applied_mu_shift  <= cfg_mu_shift;
      applied_loop_gain <= cfg_loop_gain;
    end
  end

  always @(posedge clk) begin
    if (rst_n && load)
      source_held: assert ({cfg_mu_shift, cfg_loop_gain} == $past({cfg_mu_shift, cfg_loop_gain}));
  end

  // engine copy
  // A pass must see one set of values from its first slot to its last, so an apply is copied
  // only while no pass runs, and only from eight clk_dpd edges after its apply edge, once the
  // actuator's copies of the compander (A + 4) and the tap delays (A + 7) have switched. A new
  // apply at the copy edge itself does not stop the copy, which still takes the old shadows.
  logic       copy_pending;
  logic [2:0] load_age;
  logic       copy;
  logic       copy_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_age <= '0;
    else
      load_age <= {load_age[1:0], load};
  end

  assign copy = copy_pending && load_age == '0 && !pass_active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      copy_pending <= 1'b0;
    else if (load)
      copy_pending <= 1'b1;
    else if (copy)
      copy_pending <= 1'b0;
  end

  clock_gate copy_gate (
    .clk         (clk),
    .enable      (copy | !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      mu_shift   <= 4'd4;
      loop_gain  <= 32'h0000_4000;
      tap_delay  <= tap_delay_reset();
      comp_brk   <= {8{16'hffff}};
      comp_slope <= {8{12'd90}};
      comp_base  <= '0;
    end else begin
      mu_shift   <= applied_mu_shift;
      loop_gain  <= applied_loop_gain;
      tap_delay  <= applied_tap_delay;
      comp_brk   <= applied_comp_brk;
      comp_slope <= applied_comp_slope;
      comp_base  <= applied_comp_base;
    end
  end

  always @(posedge clk) begin
    if (rst_n && pass_active)
      copy_held: assert (!copy);
  end

endmodule
