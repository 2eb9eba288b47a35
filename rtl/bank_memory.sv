module bank_memory (
  input         rclk,
  input         ren,
  input  [4:0]  raddr,
  output [33:0] rdata,
  input         wclk,
  input         wen,
  input  [4:0]  waddr,
  input  [33:0] wdata
);

  logic [45:0] macro_rdata;

  // upper 12 macro bits unused
  fakeregfile_32x46 storage (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  ({12'd0, wdata}),
    .wmask_in  ({12'd0, {34{1'b1}}})
  );

  assign rdata = macro_rdata[33:0];

endmodule
