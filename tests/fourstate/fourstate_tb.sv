`timescale 1ns / 1ps

`ifndef DIVIDER
`define DIVIDER dut.clocks
`endif

module fourstate_tb;

  parameter int OBS_FIRST = 5;
  parameter int CFG_FIRST = 7;
  parameter int RESET_CYCLES = 24;
  parameter int SETTLE_CYCLES = 18;
  parameter int RUN_CYCLES = 160;
  localparam time PERIOD = 10;

  reg clk_dpd;
  reg scan_clk;
  reg rst_n;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire out_valid;
  wire obs_phase;
  wire cfg_phase;
  wire pkt_in_ready;
  wire [31:0] pkt_out_data;
  wire pkt_out_valid;
  wire [7:0] scan_out;

  bisha_dpd dut (
    .clk_dpd(clk_dpd),
    .rst_n(rst_n),
    .in_i(16'h0),
    .in_q(16'h0),
    .in_valid(1'b0),
    .out_i(out_i),
    .out_q(out_q),
    .out_valid(out_valid),
    .fb_i0(16'h0),
    .fb_q0(16'h0),
    .fb_i1(16'h0),
    .fb_q1(16'h0),
    .fb_valid(1'b0),
    .obs_phase(obs_phase),
    .cfg_phase(cfg_phase),
    .pkt_in_data(32'h0),
    .pkt_in_valid(1'b0),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(1'b1),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // tap count
  // taken from the register file, whose TAPS the identification register returns; a netlist run
  // leaves CONFIG_TAPS undefined, because a netlist keeps no parameter
`ifdef CONFIG_TAPS
  initial begin
    if (dut.packets.registers.TAPS != `CONFIG_TAPS) begin
      $display("FOURSTATE FAIL: the RTL elaborated TAPS %0d, the configuration has TAPS %0d",
               dut.packets.registers.TAPS, `CONFIG_TAPS);
      $finish;
    end
    $display("TAPS %0d elaborated, as configured", dut.packets.registers.TAPS);
  end
`endif

  integer errors = 0;
  integer edge_count = 0;
  integer release_edge = -1;
  integer obs_rises = 0;
  integer cfg_rises = 0;
  integer last_obs = -1;
  integer last_cfg = -1;
  time release_time;
  bit checking = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  initial begin
    clk_dpd = 1'b0;
    forever #(PERIOD / 2) clk_dpd = ~clk_dpd;
  end

  initial begin
    scan_clk = 1'b0;
    forever #50 scan_clk = ~scan_clk;
  end

  // the dividers run on for 16 cycles after rst_n falls, so from power-up they are unknown until then
  always @(posedge clk_dpd) begin
    edge_count = edge_count + 1;
    if (edge_count == SETTLE_CYCLES)
      checking = 1;
  end

  function automatic integer edge_at(input time t);
    if (release_edge < 0 || t < release_time)
      return -1;
    if ((t - release_time) % PERIOD != 0)
      return -2;
    return (t - release_time) / PERIOD + 1;
  endfunction

  always @(posedge `DIVIDER.clk_obs) begin
    integer e;
    e = edge_at($time);
    if (release_edge >= 0) begin
      if (e < 0)
        fail($sformatf("clk_obs rises off a clk_dpd rising edge (edge %0d)", e));
      else if (obs_rises == 0 && e != OBS_FIRST)
        fail($sformatf("first clk_obs rising edge at clk_dpd edge %0d, expected %0d", e, OBS_FIRST));
      else if (obs_rises > 0 && e != last_obs + 2)
        fail($sformatf("clk_obs rising edge at clk_dpd edge %0d after %0d", e, last_obs));
      obs_rises = obs_rises + 1;
      last_obs = e;
    end
  end

  always @(posedge `DIVIDER.clk_cfg) begin
    integer e;
    e = edge_at($time);
    if (release_edge >= 0) begin
      if (e < 0)
        fail($sformatf("clk_cfg rises off a clk_dpd rising edge (edge %0d)", e));
      else if (cfg_rises == 0 && e != CFG_FIRST)
        fail($sformatf("first clk_cfg rising edge at clk_dpd edge %0d, expected %0d", e, CFG_FIRST));
      else if (cfg_rises > 0 && e != last_cfg + 4)
        fail($sformatf("clk_cfg rising edge at clk_dpd edge %0d after %0d", e, last_cfg));
      else if (e < OBS_FIRST || (e - OBS_FIRST) % 4 != 2)
        fail($sformatf("clk_cfg rising edge at clk_dpd edge %0d is not every second clk_obs edge", e));
      cfg_rises = cfg_rises + 1;
      last_cfg = e;
    end
  end

  // outputs are sampled between rising edges, once reset has reached every register
  always @(negedge clk_dpd) begin
    if (checking) begin
      if ((^{out_valid, pkt_in_ready, pkt_out_valid, obs_phase, cfg_phase}) === 1'bx)
        fail($sformatf("unknown control output: out_valid %b pkt_in_ready %b pkt_out_valid %b obs_phase %b cfg_phase %b",
                       out_valid, pkt_in_ready, pkt_out_valid, obs_phase, cfg_phase));
      if ((^{`DIVIDER.clk_obs, `DIVIDER.clk_cfg}) === 1'bx)
        fail("unknown divided clock");
      if (release_edge >= 0) begin
        integer next_edge;
        next_edge = edge_count - release_edge + 2;
        if (obs_phase !== (next_edge >= OBS_FIRST && (next_edge - OBS_FIRST) % 2 == 0))
          fail($sformatf("obs_phase %b in the cycle ending at edge %0d", obs_phase, next_edge));
        if (cfg_phase !== (next_edge >= CFG_FIRST && (next_edge - CFG_FIRST) % 4 == 0))
          fail($sformatf("cfg_phase %b in the cycle ending at edge %0d", cfg_phase, next_edge));
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_dpd);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    release_time = $time + PERIOD / 2;
    repeat (RUN_CYCLES) @(posedge clk_dpd);

    if (obs_rises < RUN_CYCLES / 2 - OBS_FIRST || cfg_rises < RUN_CYCLES / 4 - CFG_FIRST)
      fail($sformatf("only %0d clk_obs and %0d clk_cfg rising edges in %0d cycles", obs_rises, cfg_rises, RUN_CYCLES));
    if (errors == 0)
      $display("FOURSTATE PASS: clk_obs first at edge %0d, clk_cfg first at edge %0d, %0d and %0d rising edges",
               OBS_FIRST, CFG_FIRST, obs_rises, cfg_rises);
    else
      $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
