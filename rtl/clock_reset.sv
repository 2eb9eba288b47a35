module clock_reset #(
  parameter int RUN_ON_CYCLES = 16
) (
  input  clk_dpd,
  input  scan_clk,
  input  test_mode,
  input  scan_en,
  input  rst_n,
  output clk_root,
  output clk_obs,
  output clk_cfg,
  output dpd_rst_n,
  output obs_rst_n,
  output cfg_rst_n,
  output dpd_arst_n,
  output obs_arst_n,
  output cfg_arst_n,
  output obs_phase,
  output cfg_phase
);

  logic muxed_clk;

  logic dpd_sync_n;
  logic obs_sync_n;
  logic cfg_sync_n;

  logic [RUN_ON_CYCLES-1:0] run_delay;
  logic                     divider_run;
  logic [1:0]               divider_count;
  logic                     cfg_enable;

  logic dpd_reset_reg_n;
  logic obs_reset_reg_n;
  logic cfg_reset_reg_n;

  // root
  clock_mux root_mux (
    .clk_functional (clk_dpd),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (muxed_clk)
  );

  BUFx12f_ASAP7_75t_L root_buffer (
    .A (muxed_clk),
    .Y (clk_root)
  );

  // clk_dpd synchronizer and divider hold-off
  reset_sync dpd_sync (
    .clk        (clk_root),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (dpd_sync_n)
  );

  // The divider stops RUN_ON_CYCLES edges after rst_n falls, so that every divided
  // register sees its reset on a clock edge first. The shift register has no reset
  // of its own and fills with zeros while rst_n is held, which also clears it in
  // four-state simulation.
  always_ff @(posedge clk_root) begin
    if (dpd_sync_n)
      run_delay <= '1;
    else
      run_delay <= {run_delay[RUN_ON_CYCLES-2:0], 1'b0};
  end

  // The divider also runs until both divided-domain reset registers hold reset.
  // They have no reset of their own, and one that powers up released would
  // otherwise let the clk_dpd logic out of reset before the register file.
  assign divider_run = run_delay[RUN_ON_CYCLES-1] | obs_reset_reg_n | cfg_reset_reg_n;

  // divider
  always_ff @(posedge clk_root) begin
    if (!divider_run) begin
      divider_count <= 2'd0;
      cfg_enable    <= 1'b0;
    end else begin
      divider_count <= divider_count + 2'd1;
      cfg_enable    <= divider_count == 2'd2;
    end
  end

  assign obs_phase = divider_count[0];
  assign cfg_phase = cfg_enable;

  clock_gate obs_gate (
    .clk         (clk_root),
    .enable      (divider_count[0]),
    .test_enable (test_mode),
    .gated_clk   (clk_obs)
  );

  clock_gate cfg_gate (
    .clk         (clk_root),
    .enable      (cfg_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_cfg)
  );

  // divided domain synchronizers
  reset_sync obs_sync (
    .clk        (clk_obs),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (obs_sync_n)
  );

  reset_sync cfg_sync (
    .clk        (clk_cfg),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_sync_n)
  );

  // logic resets
  // clk_dpd and clk_obs leave reset only after the clk_cfg registers have been
  // reset, because they read register file values from their first cycle.
  always_ff @(posedge clk_cfg) begin
    cfg_reset_reg_n <= cfg_sync_n;
  end

  always_ff @(posedge clk_root) begin
    dpd_reset_reg_n <= dpd_sync_n & cfg_reset_reg_n;
  end

  always_ff @(posedge clk_obs) begin
    obs_reset_reg_n <= obs_sync_n & cfg_reset_reg_n;
  end

  assign dpd_rst_n = dpd_reset_reg_n;
  assign obs_rst_n = obs_reset_reg_n;
  assign cfg_rst_n = cfg_reset_reg_n;

  // port gating
  assign dpd_arst_n = dpd_sync_n & dpd_reset_reg_n;
  assign obs_arst_n = obs_sync_n & obs_reset_reg_n;
  assign cfg_arst_n = cfg_sync_n & cfg_reset_reg_n;

endmodule
