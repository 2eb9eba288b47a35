module carry_save_merge #(
  parameter int WIDTH = 32
) (
  input  [WIDTH-1:0] sum_a,
  input  [WIDTH-1:0] carry_a,
  input  [WIDTH-1:0] sum_b,
  input  [WIDTH-1:0] carry_b,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-2:0] partial_majority;
  logic [WIDTH-1:0] partial_carry;
  logic [WIDTH-2:0] final_majority;

  // two rows of 3:2 adders
  assign partial_sum      = sum_a ^ carry_a ^ sum_b;
  assign partial_majority = sum_a[WIDTH-2:0] & carry_a[WIDTH-2:0]
                          | sum_a[WIDTH-2:0] & sum_b[WIDTH-2:0]
                          | carry_a[WIDTH-2:0] & sum_b[WIDTH-2:0];
  assign partial_carry    = {partial_majority, 1'b0};

  assign sum            = partial_sum ^ partial_carry ^ carry_b;
  assign final_majority = partial_sum[WIDTH-2:0] & partial_carry[WIDTH-2:0]
                        | partial_sum[WIDTH-2:0] & carry_b[WIDTH-2:0]
                        | partial_carry[WIDTH-2:0] & carry_b[WIDTH-2:0];
  assign carry          = {final_majority, 1'b0};

endmodule
