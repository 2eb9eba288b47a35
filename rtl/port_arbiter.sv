module port_arbiter (
  input               clk,
  input               rst_n,
  input               cfg_adapt_srst,
  input               cfg_act_srst,
  input               cfg_parity_inject,
  output logic        adapt_reset,
  output logic        act_reset,
  output logic        parity_inject,

  input               access_request,
  input        [1:0]  access_kind,
  input        [1:0]  access_tap,
  input        [6:0]  access_address,
  input        [39:0] access_wdata,
  output logic [63:0] access_rdata,

  output              table_write,
  output              table_read,
  output       [1:0]  table_tap,
  output       [5:0]  table_entry,
  output       [39:0] table_wdata,
  input        [39:0] table_rdata,

  input               lms_capture_ren,
  input        [6:0]  lms_capture_raddr,
  output              capture_ren,
  output       [6:0]  capture_raddr,
  input        [63:0] capture_rdata
);

  localparam logic [1:0] KIND_TABLE_WRITE   = 2'd0;
  localparam logic [1:0] KIND_TABLE_READ    = 2'd1;
  localparam logic [1:0] KIND_CAPTURE_READ  = 2'd2;

  logic       request_seen;
  logic       fire;
  logic       capture_read;
  logic [6:0] capture_read_address;
  logic [1:0] read_pending;
  logic [1:0] read_from_capture;

  // soft reset and parity control, kept beside the clk_obs consumers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt_reset   <= 1'b0;
      act_reset     <= 1'b0;
      parity_inject <= 1'b0;
    end else begin
      adapt_reset   <= cfg_adapt_srst;
      act_reset     <= cfg_act_srst;
      parity_inject <= cfg_parity_inject;
    end
  end

  // a request is one clk_cfg cycle long and so spans two clk_obs edges, so act on
  // the first. The packet unit never issues two requests in consecutive cycles.
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_seen <= 1'b0;
    else
      request_seen <= access_request;
  end

  assign fire = access_request && !request_seen && !adapt_reset;

  assign table_write = fire && access_kind == KIND_TABLE_WRITE;
  assign table_read  = fire && access_kind == KIND_TABLE_READ;
  assign table_tap   = access_tap;
  assign table_entry = access_address[5:0];
  assign table_wdata = access_wdata;

  // capture buffer read port, shared with the pass
  always_ff @(posedge clk) begin
    if (!rst_n || adapt_reset)
      capture_read <= 1'b0;
    else
      capture_read <= fire && access_kind == KIND_CAPTURE_READ;
  end

  always_ff @(posedge clk) begin
    if (fire)
      capture_read_address <= access_address;
  end

  assign capture_ren   = lms_capture_ren | capture_read;
  assign capture_raddr = capture_read ? capture_read_address : lms_capture_raddr;

  // read data returns two cycles after the request is taken
  always_ff @(posedge clk) begin
    if (!rst_n || adapt_reset) begin
      read_pending      <= '0;
      read_from_capture <= '0;
    end else begin
      read_pending      <= {read_pending[0], fire && access_kind != KIND_TABLE_WRITE};
      read_from_capture <= {read_from_capture[0], access_kind == KIND_CAPTURE_READ};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending[1])
      access_rdata <= read_from_capture[1] ? capture_rdata : {24'd0, table_rdata};
  end

endmodule
