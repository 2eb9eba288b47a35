module carry_save_multiplier #(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 16,
  parameter int OUT_WIDTH = 32,
  parameter int OFFSET    = 0
) (
  input  [A_WIDTH-1:0]   multiplicand,
  input  [B_WIDTH-1:0]   multiplier,
  output [OUT_WIDTH-1:0] sum,
  output [OUT_WIDTH-1:0] carry
);

  localparam int ROWS   = B_WIDTH + 1;
  localparam int LEVELS = level_count(ROWS);

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int level_count(input int rows);
    int remaining;
    int levels;
    remaining = rows;
    levels    = 0;
    for (int step = 0; step < 64; step++) begin
      if (remaining > 2) begin
        remaining = rows_after(remaining);
        levels    = levels + 1;
      end
    end
    return levels;
  endfunction

  function automatic int rows_at(input int level);
    int remaining;
    remaining = ROWS;
    for (int step = 0; step < 64; step++) begin
      if (step < level)
        remaining = rows_after(remaining);
    end
    return remaining;
  endfunction

  // the sign terms of both operands enter inverted (Baugh-Wooley), so the
  // constant row restores them and also sign-extends the product to OUT_WIDTH.
  function automatic logic [OUT_WIDTH-1:0] correction();
    logic [63:0]          offset;
    logic [OUT_WIDTH-1:0] value;
    logic [OUT_WIDTH-1:0] one;
    offset = 64'(OFFSET);
    one    = 1;
    value  = offset[OUT_WIDTH-1:0];
    value = value + (one << (A_WIDTH - 1));
    value = value + (one << (B_WIDTH - 1));
    value = value - (one << (A_WIDTH + B_WIDTH - 1));
    return value;
  endfunction

  wire [LEVELS:0][ROWS-1:0][OUT_WIDTH-1:0] tree;

  // partial products
  for (genvar j = 0; j < B_WIDTH; j++) begin : product_row
    for (genvar i = 0; i < OUT_WIDTH; i++) begin : product_bit
      if (i < j || i >= j + A_WIDTH) begin : empty
        assign tree[0][j][i] = 1'b0;
      end else if ((i - j == A_WIDTH - 1) != (j == B_WIDTH - 1)) begin : sign_term
        assign tree[0][j][i] = ~(multiplicand[i-j] & multiplier[j]);
      end else begin : plain_term
        assign tree[0][j][i] = multiplicand[i-j] & multiplier[j];
      end
    end
  end

  assign tree[0][ROWS-1] = correction();

  // 3:2 compression
  for (genvar level = 0; level < LEVELS; level++) begin : compress
    localparam int IN_ROWS  = rows_at(level);
    localparam int GROUPS   = IN_ROWS / 3;
    localparam int OUT_ROWS = rows_after(IN_ROWS);

    for (genvar g = 0; g < GROUPS; g++) begin : adder
      wire [OUT_WIDTH-1:0] first  = tree[level][3*g];
      wire [OUT_WIDTH-1:0] second = tree[level][3*g+1];
      wire [OUT_WIDTH-1:0] third  = tree[level][3*g+2];
      wire [OUT_WIDTH-2:0] majority = first[OUT_WIDTH-2:0] & second[OUT_WIDTH-2:0]
                                    | first[OUT_WIDTH-2:0] & third[OUT_WIDTH-2:0]
                                    | second[OUT_WIDTH-2:0] & third[OUT_WIDTH-2:0];

      assign tree[level+1][2*g]   = first ^ second ^ third;
      assign tree[level+1][2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < IN_ROWS % 3; r++) begin : pass_row
      assign tree[level+1][2*GROUPS+r] = tree[level][3*GROUPS+r];
    end

    for (genvar r = OUT_ROWS; r < ROWS; r++) begin : unused_row
      assign tree[level+1][r] = '0;
    end
  end

  assign sum   = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
