module reset_sync (
  input  clk,
  input  arst_n,
  input  test_mode,
  output rst_n_sync
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign rst_n_sync = stage_second | test_mode;

endmodule
