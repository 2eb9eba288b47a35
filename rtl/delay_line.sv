module delay_line #(
  parameter int WIDTH  = 46,
  parameter int STAGES = 8
) (
  input                           clk,
  input                           clear,
  input                           shift,
  input        [WIDTH-1:0]        current,
  output logic [STAGES*WIDTH-1:0] stages
);

  // stage 0 is the current sample itself, stage d the one accepted d samples earlier
  logic [(STAGES-1)*WIDTH-1:0] history;

  always_ff @(posedge clk) begin
    if (clear)
      history <= '0;
    else if (shift)
      history <= {history[(STAGES-2)*WIDTH-1:0], current};
  end

  assign stages = {history, current};

endmodule
