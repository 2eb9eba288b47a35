module row_compressor #(
  parameter int WIDTH    = 16,
  parameter int ROWS_IN  = 3,
  parameter int ROWS_OUT = 2
) (
  input  [ROWS_IN*WIDTH-1:0]  rows_in,
  output [ROWS_OUT*WIDTH-1:0] rows_out
);

  // 3:2 carry-save levels, modulo 2**WIDTH, until at most ROWS_OUT rows remain

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int levels_for(input int rows, input int target);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > target) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS   = levels_for(ROWS_IN, ROWS_OUT);
  localparam int ROWS_END = rows_after(ROWS_IN, LEVELS);

  wire [(LEVELS+1)*ROWS_IN*WIDTH-1:0] level_rows;

  assign level_rows[ROWS_IN*WIDTH-1:0] = rows_in;

  for (genvar level = 0; level < LEVELS; level++) begin : level_gen
    localparam int COUNT  = rows_after(ROWS_IN, level);
    localparam int GROUPS = COUNT / 3;
    localparam int BASE   = level * ROWS_IN;
    localparam int NEXT   = (level + 1) * ROWS_IN;

    for (genvar group = 0; group < GROUPS; group++) begin : group_gen
      wire [WIDTH-1:0] first  = level_rows[(BASE + 3*group)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] second = level_rows[(BASE + 3*group + 1)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] third  = level_rows[(BASE + 3*group + 2)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] carry  = (first & second) | (first & third) | (second & third);

      assign level_rows[(NEXT + 2*group)*WIDTH +: WIDTH]     = first ^ second ^ third;
      assign level_rows[(NEXT + 2*group + 1)*WIDTH +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3*GROUPS; row < COUNT; row++) begin : pass_gen
      assign level_rows[(NEXT + row - GROUPS)*WIDTH +: WIDTH] = level_rows[(BASE + row)*WIDTH +: WIDTH];
    end

    for (genvar row = COUNT - GROUPS; row < ROWS_IN; row++) begin : unused_gen
      assign level_rows[(NEXT + row)*WIDTH +: WIDTH] = '0;
    end
  end

  for (genvar row = 0; row < ROWS_OUT; row++) begin : out_gen
    if (row < ROWS_END) begin : used_gen
      assign rows_out[row*WIDTH +: WIDTH] = level_rows[(LEVELS*ROWS_IN + row)*WIDTH +: WIDTH];
    end else begin : zero_gen
      assign rows_out[row*WIDTH +: WIDTH] = '0;
    end
  end

endmodule
