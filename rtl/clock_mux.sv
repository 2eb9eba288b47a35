module clock_mux (
  input  clk_functional,
  input  clk_test,
  input  select_test,
  output clk_out
);

  // select_test is static in every mode, so the mux needs no glitch protection
  assign clk_out = select_test ? clk_test : clk_functional;

endmodule
