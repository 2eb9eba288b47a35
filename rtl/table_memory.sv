module table_memory #(
  parameter int USED_BITS = 64
) (
  input         rclk,
  input         ren,
  input  [6:0]  raddr,
  output [63:0] rdata,
  input         wclk,
  input         wen,
  input  [6:0]  waddr,
  input  [63:0] wdata
);

  localparam logic [63:0] USED_MASK = {64{1'b1}} >> (64 - USED_BITS);

  logic [63:0] macro_rdata;

  fakeregfile_128x64 storage (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata & USED_MASK),
    .wmask_in  (USED_MASK)
  );

  assign rdata = macro_rdata & USED_MASK;

endmodule
