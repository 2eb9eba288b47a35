module tap_actuator #(
  parameter bit UNITY_IN_BYPASS = 1'b0
) (
  input                clk,
  input                clear,
  input                obs_phase,
  input                sample_valid,
  input        [367:0] line,
  input        [2:0]   delay,
  input                bypass,
  input                bank_wclk,
  input                bank_wen_even,
  input                bank_wen_odd,
  input        [4:0]   bank_waddr_even,
  input        [4:0]   bank_waddr_odd,
  input        [33:0]  bank_wdata_even,
  input        [33:0]  bank_wdata_odd,
  output logic         parity_error,
  output       [32:0]  product_i,
  output       [32:0]  product_q
);

  localparam int LINE_WIDTH = 46;
  localparam int ROW_WIDTH  = 24;
  localparam logic [31:0] UNITY_GAIN = UNITY_IN_BYPASS ? 32'h0000_4000 : 32'h0000_0000;

  // line stage fields, low to high: fraction, entry, I, Q
  logic [LINE_WIDTH-1:0] tapped;
  logic [LINE_WIDTH-1:0] current;

  assign tapped  = line[delay*LINE_WIDTH +: LINE_WIDTH];
  assign current = line[0 +: LINE_WIDTH];

  // tap select and bank addresses
  // entries e and e+1 sit in the even bank at (e+1)/2 and the odd bank at e/2
  logic [31:0] select_sample;
  logic [7:0]  select_fraction;
  logic        select_odd;
  logic [4:0]  select_address_even;
  logic [4:0]  select_address_odd;
  logic        select_valid;
  logic        select_bypass;

  always_ff @(posedge clk) begin
    if (clear)
      select_valid <= 1'b0;
    else
      select_valid <= sample_valid;
  end

  always_ff @(posedge clk) begin
    select_sample       <= bypass ? current[45:14] : tapped[45:14];
    select_fraction     <= tapped[7:0];
    select_odd          <= tapped[8];
    select_address_even <= tapped[13:9] + 5'(tapped[8]);
    select_address_odd  <= tapped[13:9];
    select_bypass       <= bypass;
  end

  // bank read, with copies of the write that meets it at the same edge
  logic [33:0] bank_rdata_even;
  logic [33:0] bank_rdata_odd;
  logic [31:0] read_sample;
  logic [7:0]  read_fraction;
  logic        read_odd;
  logic        read_valid;
  logic        read_bypass;
  logic        collide_even;
  logic        collide_odd;
  logic [33:0] written_even;
  logic [33:0] written_odd;

  bank_memory even_bank (
    .rclk  (clk),
    .ren   (select_valid),
    .raddr (select_address_even),
    .rdata (bank_rdata_even),
    .wclk  (bank_wclk),
    .wen   (bank_wen_even),
    .waddr (bank_waddr_even),
    .wdata (bank_wdata_even)
  );

  bank_memory odd_bank (
    .rclk  (clk),
    .ren   (select_valid),
    .raddr (select_address_odd),
    .rdata (bank_rdata_odd),
    .wclk  (bank_wclk),
    .wen   (bank_wen_odd),
    .waddr (bank_waddr_odd),
    .wdata (bank_wdata_odd)
  );

  // a bank write lands at a clk_obs edge, which ends a cycle with obs_phase high
  always_ff @(posedge clk) begin
    if (clear)
      read_valid <= 1'b0;
    else
      read_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    read_sample   <= select_sample;
    read_fraction <= select_fraction;
    read_odd      <= select_odd;
    read_bypass   <= select_bypass;
    collide_even  <= obs_phase && bank_wen_even && bank_waddr_even == select_address_even;
    collide_odd   <= obs_phase && bank_wen_odd && bank_waddr_odd == select_address_odd;
    written_even  <= bank_wdata_even;
    written_odd   <= bank_wdata_odd;
  end

  // read register: collision bypass and parity
  logic [33:0] word_even;
  logic [33:0] word_odd;
  logic        good_even;
  logic        good_odd;
  logic [31:0] gain_even;
  logic [31:0] gain_odd;
  logic [31:0] gain_sample;
  logic [7:0]  gain_fraction;
  logic        gain_odd_entry;

  always_comb begin
    word_even = collide_even ? written_even : bank_rdata_even;
    word_odd  = collide_odd ? written_odd : bank_rdata_odd;
    good_even = !(^word_even[16:0]) && !(^word_even[33:17]);
    good_odd  = !(^word_odd[16:0]) && !(^word_odd[33:17]);
  end

  always_ff @(posedge clk) begin
    if (clear)
      parity_error <= 1'b0;
    else
      parity_error <= read_valid && !(good_even && good_odd);
  end

  always_ff @(posedge clk) begin
    if (read_bypass)
      gain_even <= UNITY_GAIN;
    else if (good_even)
      gain_even <= {word_even[32:17], word_even[15:0]};
    else
      gain_even <= '0;
    if (read_bypass)
      gain_odd <= UNITY_GAIN;
    else if (good_odd)
      gain_odd <= {word_odd[32:17], word_odd[15:0]};
    else
      gain_odd <= '0;
    gain_sample    <= read_sample;
    gain_fraction  <= read_fraction;
    gain_odd_entry <= read_odd;
  end

  // interpolation, stage 1
  // lo * (256 - f) + hi * f is written as lo plus one row 2**j * (f[j] ? hi : lo) for
  // each fraction bit j. Because lo is the even word for an even entry, row j takes
  // the odd word when f[j] differs from e[0].
  logic [9*ROW_WIDTH-1:0] rows_i;
  logic [9*ROW_WIDTH-1:0] rows_q;
  logic [2*ROW_WIDTH-1:0] pair_i;
  logic [2*ROW_WIDTH-1:0] pair_q;
  logic [2*ROW_WIDTH-1:0] pair_i_q;
  logic [2*ROW_WIDTH-1:0] pair_q_q;
  logic [31:0]            pair_sample;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (gain_fraction[bit_index] != gain_odd_entry) begin
        rows_i[bit_index*ROW_WIDTH +: ROW_WIDTH] = ROW_WIDTH'(signed'(gain_odd[15:0])) << bit_index;
        rows_q[bit_index*ROW_WIDTH +: ROW_WIDTH] = ROW_WIDTH'(signed'(gain_odd[31:16])) << bit_index;
      end else begin
        rows_i[bit_index*ROW_WIDTH +: ROW_WIDTH] = ROW_WIDTH'(signed'(gain_even[15:0])) << bit_index;
        rows_q[bit_index*ROW_WIDTH +: ROW_WIDTH] = ROW_WIDTH'(signed'(gain_even[31:16])) << bit_index;
      end
    end
    if (gain_odd_entry) begin
      rows_i[8*ROW_WIDTH +: ROW_WIDTH] = ROW_WIDTH'(signed'(gain_odd[15:0]));
      rows_q[8*ROW_WIDTH +: ROW_WIDTH] = ROW_WIDTH'(signed'(gain_odd[31:16]));
    end else begin
      rows_i[8*ROW_WIDTH +: ROW_WIDTH] = ROW_WIDTH'(signed'(gain_even[15:0]));
      rows_q[8*ROW_WIDTH +: ROW_WIDTH] = ROW_WIDTH'(signed'(gain_even[31:16]));
    end
  end

  row_compressor #(
    .WIDTH    (ROW_WIDTH),
    .ROWS_IN  (9),
    .ROWS_OUT (2)
  ) interpolation_tree_i (
    .rows_in  (rows_i),
    .rows_out (pair_i)
  );

  row_compressor #(
    .WIDTH    (ROW_WIDTH),
    .ROWS_IN  (9),
    .ROWS_OUT (2)
  ) interpolation_tree_q (
    .rows_in  (rows_q),
    .rows_out (pair_q)
  );

  always_ff @(posedge clk) begin
    pair_i_q    <= pair_i;
    pair_q_q    <= pair_q;
    pair_sample <= gain_sample;
  end

  // interpolation, stage 2
  logic [ROW_WIDTH-1:0] sum_i;
  logic [ROW_WIDTH-1:0] sum_q;
  logic [15:0]          gain_i;
  logic [15:0]          gain_q;
  logic [31:0]          multiply_sample;

  assign sum_i = pair_i_q[0 +: ROW_WIDTH] + pair_i_q[ROW_WIDTH +: ROW_WIDTH];
  assign sum_q = pair_q_q[0 +: ROW_WIDTH] + pair_q_q[ROW_WIDTH +: ROW_WIDTH];

  always_ff @(posedge clk) begin
    gain_i          <= sum_i[23:8];
    gain_q          <= sum_q[23:8];
    multiply_sample <= pair_sample;
  end

  // complex multiply
  complex_multiplier multiplier (
    .clk       (clk),
    .sample_i  (multiply_sample[15:0]),
    .sample_q  (multiply_sample[31:16]),
    .gain_i    (gain_i),
    .gain_q    (gain_q),
    .product_i (product_i),
    .product_q (product_q)
  );

endmodule
