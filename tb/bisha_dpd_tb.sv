`timescale 1ns / 1ps

module bisha_dpd_tb;

  import dpd_bench_pkg::*;

  real period_ns = 0.8138;
  logic clk_dpd = 1'b0;
  logic rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic [7:0] scan_out;

  dpd_bench_if port ();

  bisha_dpd dut (
    .clk_dpd(clk_dpd),
    .rst_n(rst_n),
    .in_i(port.in_i),
    .in_q(port.in_q),
    .in_valid(port.in_valid),
    .out_i(port.out_i),
    .out_q(port.out_q),
    .out_valid(port.out_valid),
    .fb_i0(port.fb_i0),
    .fb_q0(port.fb_q0),
    .fb_i1(port.fb_i1),
    .fb_q1(port.fb_q1),
    .fb_valid(port.fb_valid),
    .obs_phase(port.obs_phase),
    .cfg_phase(port.cfg_phase),
    .pkt_in_data(port.pkt_in_data),
    .pkt_in_valid(port.pkt_in_valid),
    .pkt_in_ready(port.pkt_in_ready),
    .pkt_out_data(port.pkt_out_data),
    .pkt_out_valid(port.pkt_out_valid),
    .pkt_out_ready(port.pkt_out_ready),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  assign port.clk_dpd = clk_dpd;

  always begin
    #(period_ns / 2.0);
    clk_dpd = ~clk_dpd;
  end

  always #5 scan_clk = ~scan_clk;

  dpd_bench bench;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    port.in_i = '0;
    port.in_q = '0;
    port.in_valid = 1'b0;
    port.fb_i0 = '0;
    port.fb_q0 = '0;
    port.fb_i1 = '0;
    port.fb_q1 = '0;
    port.fb_valid = 1'b0;
    port.pkt_in_data = '0;
    port.pkt_in_valid = 1'b0;
    port.pkt_out_ready = 1'b1;
    bench = new();
    bench.port = port;
    bench.run();
  end

  // rst_n is driven here rather than through the interface, because Verilator can miss the
  // asynchronous edge on reset nets derived from an interface signal that a class writes
  always @(negedge clk_dpd)
    if (bench != null) begin
      bench.step();
      rst_n = bench.reset_level;
    end

endmodule
