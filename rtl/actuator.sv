module actuator #(
  parameter int TAPS = 3
) (
  input                 clk,
  input                 rst_n,
  input                 obs_phase,
  input                 cfg_phase,
  input  [15:0]         in_i,
  input  [15:0]         in_q,
  input                 in_valid,
  output [15:0]         out_i,
  output [15:0]         out_q,
  output                out_valid,
  output [15:0]         capture_i,
  output [15:0]         capture_q,
  output                capture_valid,
  input                 cfg_act_srst,
  input                 cfg_apply,
  input                 cfg_bypass,
  input  [3*TAPS-1:0]   cfg_tap_delay,
  input  [8*16-1:0]     cfg_comp_brk,
  input  [8*12-1:0]     cfg_comp_slope,
  input  [8*14-1:0]     cfg_comp_base,
  input                 bank_wclk,
  input  [TAPS-1:0]     bank_wen_even,
  input  [TAPS-1:0]     bank_wen_odd,
  input  [5*TAPS-1:0]   bank_waddr_even,
  input  [5*TAPS-1:0]   bank_waddr_odd,
  input  [34*TAPS-1:0]  bank_wdata_even,
  input  [34*TAPS-1:0]  bank_wdata_odd,
  output [TAPS-1:0]     parity_seen,
  input  [TAPS-1:0]     parity_clear
);

  localparam int INDEX_LATENCY = 7;
  localparam int LINE_WIDTH    = 46;
  localparam int LINE_STAGES   = 8;
  localparam int TAP_LATENCY   = 7;

  // soft reset
  logic soft_reset;
  logic clear;

  always_ff @(posedge clk) begin
    if (!rst_n)
      soft_reset <= 1'b0;
    else
      soft_reset <= cfg_act_srst;
  end

  assign clear = !rst_n || soft_reset;

  // shadow registers
  logic               bypass;
  logic [3*TAPS-1:0]  tap_delay;
  logic [127:0]       comp_brk;
  logic [95:0]        comp_slope;
  logic [111:0]       comp_base;

  actuator_shadow #(
    .TAPS (TAPS)
  ) shadow (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_phase      (cfg_phase),
    .cfg_apply      (cfg_apply),
    .cfg_bypass     (cfg_bypass),
    .cfg_tap_delay  (cfg_tap_delay),
    .cfg_comp_brk   (cfg_comp_brk),
    .cfg_comp_slope (cfg_comp_slope),
    .cfg_comp_base  (cfg_comp_base),
    .bypass         (bypass),
    .tap_delay      (tap_delay),
    .comp_brk       (comp_brk),
    .comp_slope     (comp_slope),
    .comp_base      (comp_base)
  );

  // input register
  logic [15:0] input_i;
  logic [15:0] input_q;
  logic        input_valid;

  always_ff @(posedge clk) begin
    if (clear)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    input_i <= in_i;
    input_q <= in_q;
  end

  assign capture_i     = input_i;
  assign capture_q     = input_q;
  assign capture_valid = input_valid;

  // index, with the sample and its valid beside it
  logic [15:0]                     magnitude;
  logic [5:0]                      entry;
  logic [7:0]                      fraction;
  logic [32*INDEX_LATENCY-1:0]     index_samples;
  logic [INDEX_LATENCY-1:0]        index_valid;

  index_unit index (
    .clk        (clk),
    .sample_i   (input_i),
    .sample_q   (input_q),
    .comp_brk   (comp_brk),
    .comp_slope (comp_slope),
    .comp_base  (comp_base),
    .magnitude  (magnitude),
    .entry      (entry),
    .fraction   (fraction)
  );

  always_ff @(posedge clk) begin
    if (clear)
      index_valid <= '0;
    else
      index_valid <= {index_valid[INDEX_LATENCY-2:0], input_valid};
  end

  always_ff @(posedge clk) begin
    index_samples <= {index_samples[32*(INDEX_LATENCY-1)-1:0], input_q, input_i};
  end

  // delay line of accepted samples
  logic                            line_valid;
  logic [LINE_WIDTH-1:0]           line_current;
  logic [LINE_STAGES*LINE_WIDTH-1:0] line;

  assign line_valid   = index_valid[INDEX_LATENCY-1];
  assign line_current = {index_samples[32*INDEX_LATENCY-1 -: 32], entry, fraction};

  delay_line #(
    .WIDTH  (LINE_WIDTH),
    .STAGES (LINE_STAGES)
  ) sample_line (
    .clk     (clk),
    .clear   (clear),
    .shift   (line_valid),
    .current (line_current),
    .stages  (line)
  );

  // taps
  logic [TAPS-1:0]    parity_error;
  logic [33*TAPS-1:0] product_i;
  logic [33*TAPS-1:0] product_q;

  for (genvar tap = 0; tap < TAPS; tap++) begin : tap_gen
    tap_actuator #(
      .UNITY_IN_BYPASS (tap == 0)
    ) unit (
      .clk             (clk),
      .clear           (clear),
      .obs_phase       (obs_phase),
      .sample_valid    (line_valid),
      .line            (line),
      .delay           (tap_delay[3*tap +: 3]),
      .bypass          (bypass),
      .bank_wclk       (bank_wclk),
      .bank_wen_even   (bank_wen_even[tap]),
      .bank_wen_odd    (bank_wen_odd[tap]),
      .bank_waddr_even (bank_waddr_even[5*tap +: 5]),
      .bank_waddr_odd  (bank_waddr_odd[5*tap +: 5]),
      .bank_wdata_even (bank_wdata_even[34*tap +: 34]),
      .bank_wdata_odd  (bank_wdata_odd[34*tap +: 34]),
      .parity_error    (parity_error[tap]),
      .product_i       (product_i[33*tap +: 33]),
      .product_q       (product_q[33*tap +: 33])
    );
  end

  // parity status, cleared at the clk_cfg edge that ends the clear pulse
  logic [TAPS-1:0] parity_flags;

  always_ff @(posedge clk) begin
    if (!rst_n)
      parity_flags <= '0;
    else
      parity_flags <= parity_error | (parity_flags & ~(parity_clear & {TAPS{cfg_phase}}));
  end

  assign parity_seen = parity_flags;

  // products are valid TAP_LATENCY cycles after the line
  logic [TAP_LATENCY-1:0] tap_valid;

  always_ff @(posedge clk) begin
    if (clear)
      tap_valid <= '0;
    else
      tap_valid <= {tap_valid[TAP_LATENCY-2:0], line_valid};
  end

  // sum, round, saturate and output register
  tap_sum #(
    .TAPS (TAPS)
  ) output_sum (
    .clk           (clk),
    .clear         (clear),
    .product_valid (tap_valid[TAP_LATENCY-1]),
    .product_i     (product_i),
    .product_q     (product_q),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_valid     (out_valid)
  );

endmodule
