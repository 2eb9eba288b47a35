module complex_multiplier (
  input                clk,
  input        [15:0]  sample_i,
  input        [15:0]  sample_q,
  input        [15:0]  gain_i,
  input        [15:0]  gain_q,
  output logic [32:0]  product_i,
  output logic [32:0]  product_q
);

  localparam int WIDTH = 33;
  localparam int ROWS  = 18;

  // radix-4 Booth digits of the sample
  wire [16:0] padded_i = {sample_i, 1'b0};
  wire [16:0] padded_q = {sample_q, 1'b0};
  wire [7:0]  digit_one_i;
  wire [7:0]  digit_two_i;
  wire [7:0]  digit_negative_i;
  wire [7:0]  digit_one_q;
  wire [7:0]  digit_two_q;
  wire [7:0]  digit_negative_q;

  for (genvar digit = 0; digit < 8; digit++) begin : digit_gen
    wire [2:0] group_i = padded_i[2*digit +: 3];
    wire [2:0] group_q = padded_q[2*digit +: 3];

    assign digit_one_i[digit]      = group_i[1] ^ group_i[0];
    assign digit_two_i[digit]      = group_i == 3'b100 || group_i == 3'b011;
    assign digit_negative_i[digit] = group_i[2];
    assign digit_one_q[digit]      = group_q[1] ^ group_q[0];
    assign digit_two_q[digit]      = group_q == 3'b100 || group_q == 3'b011;
    assign digit_negative_q[digit] = group_q[2];
  end

  // A negative partial product is inverted here, and the +1 that completes it goes
  // into a correction row.
  function automatic [WIDTH-1:0] partial(input one, input two, input negative, input [15:0] gain, input int digit);
    logic [WIDTH-1:0] extended;
    logic [WIDTH-1:0] magnitude;
    extended  = WIDTH'(signed'(gain));
    magnitude = one ? extended : (two ? extended << 1 : '0);
    return (negative ? ~magnitude : magnitude) << (2 * digit);
  endfunction

  // stage 1: partial products and carry-save reduction to four rows
  // The real part subtracts u_q g_q by negating the digits of u_q.
  logic [ROWS*WIDTH-1:0] rows_i;
  logic [ROWS*WIDTH-1:0] rows_q;
  logic [WIDTH-1:0]      correction_i_first;
  logic [WIDTH-1:0]      correction_i_second;
  logic [WIDTH-1:0]      correction_q_first;
  logic [WIDTH-1:0]      correction_q_second;
  logic [4*WIDTH-1:0]    four_i;
  logic [4*WIDTH-1:0]    four_q;
  logic [4*WIDTH-1:0]    four_i_q;
  logic [4*WIDTH-1:0]    four_q_q;

  always_comb begin
    correction_i_first  = '0;
    correction_i_second = '0;
    correction_q_first  = '0;
    correction_q_second = '0;
    for (int digit = 0; digit < 8; digit++) begin
      rows_i[digit*WIDTH +: WIDTH]       = partial(digit_one_i[digit], digit_two_i[digit], digit_negative_i[digit], gain_i, digit);
      rows_i[(digit + 8)*WIDTH +: WIDTH] = partial(digit_one_q[digit], digit_two_q[digit], !digit_negative_q[digit], gain_q, digit);
      rows_q[digit*WIDTH +: WIDTH]       = partial(digit_one_i[digit], digit_two_i[digit], digit_negative_i[digit], gain_q, digit);
      rows_q[(digit + 8)*WIDTH +: WIDTH] = partial(digit_one_q[digit], digit_two_q[digit], digit_negative_q[digit], gain_i, digit);
      correction_i_first[2*digit]  = digit_negative_i[digit];
      correction_i_second[2*digit] = !digit_negative_q[digit];
      correction_q_first[2*digit]  = digit_negative_i[digit];
      correction_q_second[2*digit] = digit_negative_q[digit];
    end
    rows_i[16*WIDTH +: WIDTH] = correction_i_first;
    rows_i[17*WIDTH +: WIDTH] = correction_i_second;
    rows_q[16*WIDTH +: WIDTH] = correction_q_first;
    rows_q[17*WIDTH +: WIDTH] = correction_q_second;
  end

  row_compressor #(
    .WIDTH    (WIDTH),
    .ROWS_IN  (ROWS),
    .ROWS_OUT (4)
  ) tree_i (
    .rows_in  (rows_i),
    .rows_out (four_i)
  );

  row_compressor #(
    .WIDTH    (WIDTH),
    .ROWS_IN  (ROWS),
    .ROWS_OUT (4)
  ) tree_q (
    .rows_in  (rows_q),
    .rows_out (four_q)
  );

  always_ff @(posedge clk) begin
    four_i_q <= four_i;
    four_q_q <= four_q;
  end

  // stage 2: last carry-save levels and final add
  logic [2*WIDTH-1:0] pair_i;
  logic [2*WIDTH-1:0] pair_q;

  row_compressor #(
    .WIDTH    (WIDTH),
    .ROWS_IN  (4),
    .ROWS_OUT (2)
  ) final_tree_i (
    .rows_in  (four_i_q),
    .rows_out (pair_i)
  );

  row_compressor #(
    .WIDTH    (WIDTH),
    .ROWS_IN  (4),
    .ROWS_OUT (2)
  ) final_tree_q (
    .rows_in  (four_q_q),
    .rows_out (pair_q)
  );

  always_ff @(posedge clk) begin
    product_i <= pair_i[0 +: WIDTH] + pair_i[WIDTH +: WIDTH];
    product_q <= pair_q[0 +: WIDTH] + pair_q[WIDTH +: WIDTH];
  end

endmodule
