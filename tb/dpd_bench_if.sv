`timescale 1ns / 1ps

interface dpd_bench_if;
  logic clk_dpd;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic in_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic out_valid;
  logic [15:0] fb_i0;
  logic [15:0] fb_q0;
  logic [15:0] fb_i1;
  logic [15:0] fb_q1;
  logic fb_valid;
  logic obs_phase;
  logic cfg_phase;
  logic [31:0] pkt_in_data;
  logic pkt_in_valid;
  logic pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic pkt_out_valid;
  logic pkt_out_ready;
endinterface
