module index_unit (
  input                clk,
  input        [15:0]  sample_i,
  input        [15:0]  sample_q,
  input        [127:0] comp_brk,
  input        [95:0]  comp_slope,
  input        [111:0] comp_base,
  output logic [15:0]  magnitude,
  output logic [5:0]   entry,
  output logic [7:0]   fraction
);

  localparam int SUM_WIDTH     = 22;
  localparam int PRODUCT_WIDTH = 29;
  localparam logic [13:0] POSITION_LIMIT = 14'd16127;

  // stage 1: absolute values
  logic [15:0] abs_i;
  logic [15:0] abs_q;

  always_ff @(posedge clk) begin
    abs_i <= sample_i[15] ? 16'(-sample_i) : sample_i;
    abs_q <= sample_q[15] ? 16'(-sample_q) : sample_q;
  end

  // stage 2: max, min and angular interval
  logic        i_larger;
  logic [19:0] nine_i;
  logic [19:0] nine_q;
  logic        first_i;
  logic        first_q;
  logic        second_i;
  logic        second_q;
  logic [15:0] larger;
  logic [15:0] smaller;
  logic        interval_first;
  logic        interval_second;

  always_comb begin
    i_larger = abs_i >= abs_q;
    nine_i   = {abs_i, 3'd0} + 20'(abs_i);
    nine_q   = {abs_q, 3'd0} + 20'(abs_q);
    first_i  = {abs_q, 2'd0} < 18'(abs_i);
    first_q  = {abs_i, 2'd0} < 18'(abs_q);
    second_i = {abs_q, 4'd0} < nine_i;
    second_q = {abs_i, 4'd0} < nine_q;
  end

  always_ff @(posedge clk) begin
    larger           <= i_larger ? abs_i : abs_q;
    smaller           <= i_larger ? abs_q : abs_i;
    interval_first  <= i_larger ? first_i : first_q;
    interval_second <= i_larger ? second_i : second_q;
  end

  // stage 3: a * larger + b * smaller as carry-save rows
  // The second interval takes 60 as 64 - 4, with -4 * larger written as its inverse
  // plus the constant row.
  logic                    use_third;
  logic                    use_second;
  logic [SUM_WIDTH-1:0]    wide_larger;
  logic [SUM_WIDTH-1:0]    wide_smaller;
  logic [8*SUM_WIDTH-1:0]  magnitude_rows;
  logic [2*SUM_WIDTH-1:0]  magnitude_pair;
  logic [2*SUM_WIDTH-1:0]  magnitude_pair_q;

  always_comb begin
    use_third  = !interval_first && !interval_second;
    use_second = !interval_first && interval_second;
    wide_larger = SUM_WIDTH'(larger);
    wide_smaller = SUM_WIDTH'(smaller);
    magnitude_rows[0*SUM_WIDTH +: SUM_WIDTH] = use_third ? wide_larger << 5 : wide_larger << 6;
    magnitude_rows[1*SUM_WIDTH +: SUM_WIDTH] = use_third ? wide_larger << 4 : (use_second ? ~(wide_larger << 2) : '0);
    magnitude_rows[2*SUM_WIDTH +: SUM_WIDTH] = wide_smaller << 2;
    magnitude_rows[3*SUM_WIDTH +: SUM_WIDTH] = wide_smaller << 1;
    magnitude_rows[4*SUM_WIDTH +: SUM_WIDTH] = interval_first ? '0 : wide_smaller;
    magnitude_rows[5*SUM_WIDTH +: SUM_WIDTH] = use_third ? wide_smaller << 5 : (use_second ? wide_smaller << 4 : '0);
    magnitude_rows[6*SUM_WIDTH +: SUM_WIDTH] = use_third ? wide_larger << 1 : SUM_WIDTH'(use_second);
    magnitude_rows[7*SUM_WIDTH +: SUM_WIDTH] = use_third ? wide_larger : '0;
  end

  row_compressor #(
    .WIDTH    (SUM_WIDTH),
    .ROWS_IN  (8),
    .ROWS_OUT (2)
  ) magnitude_tree (
    .rows_in  (magnitude_rows),
    .rows_out (magnitude_pair)
  );

  always_ff @(posedge clk) begin
    magnitude_pair_q <= magnitude_pair;
  end

  // stage 4: magnitude
  logic [SUM_WIDTH-1:0] magnitude_sum;
  logic [15:0]          radius;

  assign magnitude_sum = magnitude_pair_q[0 +: SUM_WIDTH] + magnitude_pair_q[SUM_WIDTH +: SUM_WIDTH];

  always_ff @(posedge clk) begin
    radius <= magnitude_sum[21:6];
  end

  // stage 5: compander segment
  // This is the only stage that reads the compander, so a new setting must reach it
  // four cycles after the sample that it first applies to. BRK[0] is taken as 0.
  logic [8*17-1:0] segment_offset;
  logic [2:0]  segment;
  logic [15:0] offset;
  logic [11:0] slope;
  logic [13:0] base;
  logic [15:0] radius_segment;

  always_comb begin
    segment = 3'd0;
    for (int segment_index = 0; segment_index < 8; segment_index++) begin
      segment_offset[17*segment_index +: 17] = {1'b0, radius} - (segment_index == 0 ? 17'd0 : {1'b0, comp_brk[16*segment_index +: 16]});
      if (!segment_offset[17*segment_index + 16])
        segment = 3'(segment_index);
    end
  end

  always_ff @(posedge clk) begin
    offset         <= segment_offset[17*segment +: 16];
    slope          <= comp_slope[12*segment +: 12];
    base           <= comp_base[14*segment +: 14];
    radius_segment <= radius;
  end

  // stage 6: offset * slope + base * 256 as carry-save rows
  logic [13*PRODUCT_WIDTH-1:0] position_rows;
  logic [2*PRODUCT_WIDTH-1:0]  position_pair;
  logic [2*PRODUCT_WIDTH-1:0]  position_pair_q;
  logic [15:0]                 radius_product;

  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++)
      position_rows[bit_index*PRODUCT_WIDTH +: PRODUCT_WIDTH] = slope[bit_index] ? PRODUCT_WIDTH'(offset) << bit_index : '0;
    position_rows[12*PRODUCT_WIDTH +: PRODUCT_WIDTH] = PRODUCT_WIDTH'(base) << 8;
  end

  row_compressor #(
    .WIDTH    (PRODUCT_WIDTH),
    .ROWS_IN  (13),
    .ROWS_OUT (2)
  ) position_tree (
    .rows_in  (position_rows),
    .rows_out (position_pair)
  );

  always_ff @(posedge clk) begin
    position_pair_q <= position_pair;
    radius_product  <= radius_segment;
  end

  // stage 7: table position, saturated at entry 62 and fraction 255
  logic [PRODUCT_WIDTH-1:0] position_sum;
  logic [13:0]              position;

  always_comb begin
    position_sum = position_pair_q[0 +: PRODUCT_WIDTH] + position_pair_q[PRODUCT_WIDTH +: PRODUCT_WIDTH];
    if (position_sum[PRODUCT_WIDTH-1:8] > (PRODUCT_WIDTH-8)'(POSITION_LIMIT))
      position = POSITION_LIMIT;
    else
      position = position_sum[21:8];
  end

  always_ff @(posedge clk) begin
    magnitude <= radius_product;
    entry     <= position[13:8];
    fraction  <= position[7:0];
  end

endmodule
