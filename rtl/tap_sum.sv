module tap_sum #(
  parameter int TAPS = 3
) (
  input                   clk,
  input                   clear,
  input                   product_valid,
  input  [33*TAPS-1:0]    product_i,
  input  [33*TAPS-1:0]    product_q,
  output logic [15:0]     out_i,
  output logic [15:0]     out_q,
  output logic            out_valid
);

  localparam int WIDTH = 34 + $clog2(TAPS);
  localparam int ROWS  = TAPS + 1;
  localparam logic [WIDTH-1:0] ROUNDING = WIDTH'(8192);

  // sum of the taps with the rounding constant, carry-save
  logic [ROWS*WIDTH-1:0] rows_i;
  logic [ROWS*WIDTH-1:0] rows_q;
  logic [2*WIDTH-1:0]    pair_i;
  logic [2*WIDTH-1:0]    pair_q;
  logic [2*WIDTH-1:0]    pair_i_q;
  logic [2*WIDTH-1:0]    pair_q_q;
  logic                  pair_valid;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      rows_i[tap*WIDTH +: WIDTH] = WIDTH'(signed'(product_i[33*tap +: 33]));
      rows_q[tap*WIDTH +: WIDTH] = WIDTH'(signed'(product_q[33*tap +: 33]));
    end
    rows_i[TAPS*WIDTH +: WIDTH] = ROUNDING;
    rows_q[TAPS*WIDTH +: WIDTH] = ROUNDING;
  end

  row_compressor #(
    .WIDTH    (WIDTH),
    .ROWS_IN  (ROWS),
    .ROWS_OUT (2)
  ) tree_i (
    .rows_in  (rows_i),
    .rows_out (pair_i)
  );

  row_compressor #(
    .WIDTH    (WIDTH),
    .ROWS_IN  (ROWS),
    .ROWS_OUT (2)
  ) tree_q (
    .rows_in  (rows_q),
    .rows_out (pair_q)
  );

  always_ff @(posedge clk) begin
    if (clear)
      pair_valid <= 1'b0;
    else
      pair_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    pair_i_q <= pair_i;
    pair_q_q <= pair_q;
  end

  // final add, shift and saturate
  logic [WIDTH-1:0] sum_i;
  logic [WIDTH-1:0] sum_q;
  logic [15:0]      clipped_i;
  logic [15:0]      clipped_q;
  logic [15:0]      result_i;
  logic [15:0]      result_q;
  logic             result_valid;

  function automatic [15:0] saturate(input [WIDTH-1:0] sum);
    logic [WIDTH-15:0] upper;
    upper = sum[WIDTH-1:14];
    if (upper[WIDTH-15:15] == '0 || upper[WIDTH-15:15] == '1)
      return upper[15:0];
    else if (upper[WIDTH-15])
      return 16'h8000;
    else
      return 16'h7fff;
  endfunction

  always_comb begin
    sum_i     = pair_i_q[0 +: WIDTH] + pair_i_q[WIDTH +: WIDTH];
    sum_q     = pair_q_q[0 +: WIDTH] + pair_q_q[WIDTH +: WIDTH];
    clipped_i = saturate(sum_i);
    clipped_q = saturate(sum_q);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      result_valid <= 1'b0;
      result_i     <= '0;
      result_q     <= '0;
    end else begin
      result_valid <= pair_valid;
      result_i     <= pair_valid ? clipped_i : '0;
      result_q     <= pair_valid ? clipped_q : '0;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= result_valid;
      out_i     <= result_i;
      out_q     <= result_q;
    end
  end

endmodule
