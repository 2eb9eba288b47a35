// the tap count is a parameter of the top; a build configuration chooses it by the define
// BISHA_DPD_TAPS (2 when the define is absent)
`ifndef BISHA_DPD_TAPS
`define BISHA_DPD_TAPS 2
`endif

module bisha_dpd #(
  parameter int TAPS = `BISHA_DPD_TAPS
) (
  input         clk_dpd,
  input         scan_clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,

  input  [15:0] in_i,
  input  [15:0] in_q,
  input         in_valid,
  output [15:0] out_i,
  output [15:0] out_q,
  output        out_valid,

  input  [15:0] fb_i0,
  input  [15:0] fb_q0,
  input  [15:0] fb_i1,
  input  [15:0] fb_q1,
  input         fb_valid,

  output        obs_phase,
  output        cfg_phase,

  input  [31:0] pkt_in_data,
  input         pkt_in_valid,
  output        pkt_in_ready,
  output [31:0] pkt_out_data,
  output        pkt_out_valid,
  input         pkt_out_ready
);

  logic                clk_root;
  logic                clk_obs;
  logic                clk_cfg;
  logic                dpd_rst_n;
  logic                obs_rst_n;
  logic                cfg_rst_n;
  logic                dpd_arst_n;
  logic                obs_arst_n;
  logic                cfg_arst_n;

  logic [15:0]         capture_i;
  logic [15:0]         capture_q;
  logic                capture_valid;
  logic [TAPS-1:0]     parity_seen;

  logic                cfg_act_srst;
  logic                cfg_adapt_srst;
  logic                cfg_parity_inject;
  logic                cfg_apply;
  logic                cfg_capture_start;
  logic                cfg_capture_update;
  logic [TAPS-1:0]     cfg_parity_clear;
  logic [9:0]          cfg_loop_delay;
  logic [3*TAPS-1:0]   cfg_tap_delay;
  logic                cfg_bypass;
  logic [3:0]          cfg_mu_shift;
  logic [31:0]         cfg_loop_gain;
  logic [8*16-1:0]     cfg_comp_brk;
  logic [8*12-1:0]     cfg_comp_slope;
  logic [8*14-1:0]     cfg_comp_base;

  logic                shadow_load_pending;

  logic                adapt_reset;
  logic                act_reset;
  logic                parity_inject;
  logic [3:0]          mu_shift;
  logic [31:0]         loop_gain;
  logic [3*TAPS-1:0]   tap_delay;
  logic [8*16-1:0]     comp_brk;
  logic [8*12-1:0]     comp_slope;
  logic [8*14-1:0]     comp_base;

  logic                capture_active;
  logic                capture_done;
  logic                capture_abandon_reset;
  logic                capture_abandon_gap;
  logic                pass_start;
  logic                pass_pending;
  logic                pass_active;
  logic                pass_done;
  logic                pass_abandon;
  logic [15:0]         pass_cycles;

  logic                access_request;
  logic [1:0]          access_kind;
  logic [1:0]          access_tap;
  logic [6:0]          access_address;
  logic [39:0]         access_wdata;
  logic [63:0]         access_rdata;

  logic                table_write;
  logic                table_read;
  logic [1:0]          table_tap;
  logic [5:0]          table_entry;
  logic [39:0]         table_wdata;
  logic [39:0]         table_rdata;

  logic                lms_capture_ren;
  logic [6:0]          lms_capture_raddr;
  logic                capture_ren;
  logic [6:0]          capture_raddr;
  logic [63:0]         capture_rdata;

  logic [TAPS-1:0]     bank_wen_even;
  logic [TAPS-1:0]     bank_wen_odd;
  logic [5*TAPS-1:0]   bank_waddr_even;
  logic [5*TAPS-1:0]   bank_waddr_odd;
  logic [34*TAPS-1:0]  bank_wdata_even;
  logic [34*TAPS-1:0]  bank_wdata_odd;

  // scan chains are stitched after placement
  assign scan_out = '0;

  clock_reset clocks (
    .clk_dpd    (clk_dpd),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .clk_root   (clk_root),
    .clk_obs    (clk_obs),
    .clk_cfg    (clk_cfg),
    .dpd_rst_n  (dpd_rst_n),
    .obs_rst_n  (obs_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .dpd_arst_n (dpd_arst_n),
    .obs_arst_n (obs_arst_n),
    .cfg_arst_n (cfg_arst_n),
    .obs_phase  (obs_phase),
    .cfg_phase  (cfg_phase)
  );

  // the registered resets fall one edge after rst_n, so the valids are gated at once
  actuator #(.TAPS(TAPS)) dpd_path (
    .clk             (clk_root),
    .rst_n           (dpd_rst_n),
    .obs_phase       (obs_phase),
    .cfg_phase       (cfg_phase),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_valid        (in_valid & dpd_arst_n),
    .out_i           (out_i),
    .out_q           (out_q),
    .out_valid       (out_valid),
    .capture_i       (capture_i),
    .capture_q       (capture_q),
    .capture_valid   (capture_valid),
    .cfg_act_srst    (cfg_act_srst),
    .cfg_apply       (cfg_apply),
    .cfg_bypass      (cfg_bypass),
    .cfg_tap_delay   (cfg_tap_delay),
    .cfg_comp_brk    (cfg_comp_brk),
    .cfg_comp_slope  (cfg_comp_slope),
    .cfg_comp_base   (cfg_comp_base),
    .bank_wclk       (clk_obs),
    .bank_wen_even   (bank_wen_even),
    .bank_wen_odd    (bank_wen_odd),
    .bank_waddr_even (bank_waddr_even),
    .bank_waddr_odd  (bank_waddr_odd),
    .bank_wdata_even (bank_wdata_even),
    .bank_wdata_odd  (bank_wdata_odd),
    .parity_seen     (parity_seen),
    .parity_clear    (cfg_parity_clear)
  );

  packet_unit #(.TAPS(TAPS)) packets (
    .clk                (clk_cfg),
    .scan_enable        (scan_en),
    .rst_n              (cfg_rst_n),
    .arst_n             (cfg_arst_n),
    .pkt_in_data        (pkt_in_data),
    .pkt_in_valid       (pkt_in_valid),
    .pkt_in_ready       (pkt_in_ready),
    .pkt_out_data       (pkt_out_data),
    .pkt_out_valid      (pkt_out_valid),
    .pkt_out_ready      (pkt_out_ready),
    .capture_active     (capture_active),
    .pass_active        (pass_active),
    .shadow_load_pending (shadow_load_pending),
    .capture_done       (capture_done),
    .pass_done          (pass_done),
    .abandon_reset      (capture_abandon_reset | pass_abandon),
    .abandon_gap        (capture_abandon_gap),
    .pass_cycles        (pass_cycles),
    .parity_seen        (parity_seen),
    .cfg_act_srst       (cfg_act_srst),
    .cfg_adapt_srst     (cfg_adapt_srst),
    .cfg_parity_inject  (cfg_parity_inject),
    .cfg_apply          (cfg_apply),
    .cfg_capture_start  (cfg_capture_start),
    .cfg_capture_update (cfg_capture_update),
    .cfg_parity_clear   (cfg_parity_clear),
    .cfg_loop_delay     (cfg_loop_delay),
    .cfg_tap_delay      (cfg_tap_delay),
    .cfg_bypass         (cfg_bypass),
    .cfg_mu_shift       (cfg_mu_shift),
    .cfg_loop_gain      (cfg_loop_gain),
    .cfg_comp_brk       (cfg_comp_brk),
    .cfg_comp_slope     (cfg_comp_slope),
    .cfg_comp_base      (cfg_comp_base),
    .access_request     (access_request),
    .access_kind        (access_kind),
    .access_tap         (access_tap),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata)
  );

  adapt_shadow #(.TAPS(TAPS)) shadows (
    .clk            (clk_obs),
    .scan_enable    (scan_en),
    .rst_n          (obs_rst_n),
    .apply          (cfg_apply),
    .pass_active    (pass_active),
    .load_pending   (shadow_load_pending),
    .cfg_mu_shift   (cfg_mu_shift),
    .cfg_loop_gain  (cfg_loop_gain),
    .cfg_tap_delay  (cfg_tap_delay),
    .cfg_comp_brk   (cfg_comp_brk),
    .cfg_comp_slope (cfg_comp_slope),
    .cfg_comp_base  (cfg_comp_base),
    .mu_shift       (mu_shift),
    .loop_gain      (loop_gain),
    .tap_delay      (tap_delay),
    .comp_brk       (comp_brk),
    .comp_slope     (comp_slope),
    .comp_base      (comp_base)
  );

  port_arbiter ports (
    .clk               (clk_obs),
    .rst_n             (obs_rst_n),
    .cfg_adapt_srst    (cfg_adapt_srst),
    .cfg_act_srst      (cfg_act_srst),
    .cfg_parity_inject (cfg_parity_inject),
    .adapt_reset       (adapt_reset),
    .act_reset         (act_reset),
    .parity_inject     (parity_inject),
    .access_request    (access_request),
    .access_kind       (access_kind),
    .access_tap        (access_tap),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .table_write       (table_write),
    .table_read        (table_read),
    .table_tap         (table_tap),
    .table_entry       (table_entry),
    .table_wdata       (table_wdata),
    .table_rdata       (table_rdata),
    .lms_capture_ren   (lms_capture_ren),
    .lms_capture_raddr (lms_capture_raddr),
    .capture_ren       (capture_ren),
    .capture_raddr     (capture_raddr),
    .capture_rdata     (capture_rdata)
  );

  capture_unit capture (
    .clk_dpd        (clk_root),
    .clk_obs        (clk_obs),
    .scan_enable    (scan_en),
    .dpd_rst_n      (dpd_rst_n),
    .obs_rst_n      (obs_rst_n),
    .obs_phase      (obs_phase),
    .cfg_act_srst   (cfg_act_srst),
    .adapt_reset    (adapt_reset),
    .act_reset      (act_reset),
    .capture_i      (capture_i),
    .capture_q      (capture_q),
    .capture_valid  (capture_valid),
    .fb_i0          (fb_i0),
    .fb_q0          (fb_q0),
    .fb_i1          (fb_i1),
    .fb_q1          (fb_q1),
    .fb_valid       (fb_valid & obs_arst_n),
    .capture_start  (cfg_capture_start),
    .capture_update (cfg_capture_update),
    .loop_delay     (cfg_loop_delay),
    .capture_active (capture_active),
    .capture_done   (capture_done),
    .abandon_reset  (capture_abandon_reset),
    .abandon_gap    (capture_abandon_gap),
    .pass_start     (pass_start),
    .pass_pending   (pass_pending),
    .read_enable    (capture_ren),
    .read_address   (capture_raddr),
    .read_data      (capture_rdata)
  );

  lms_engine #(.TAPS(TAPS)) lms (
    .clk             (clk_obs),
    .scan_enable     (scan_en),
    .rst_n           (obs_rst_n),
    .adapt_reset     (adapt_reset),
    .parity_inject   (parity_inject),
    .mu_shift        (mu_shift),
    .loop_gain       (loop_gain),
    .tap_delay       (tap_delay),
    .comp_brk        (comp_brk),
    .comp_slope      (comp_slope),
    .comp_base       (comp_base),
    .pass_start      (pass_start),
    .pass_pending    (pass_pending),
    .pass_active     (pass_active),
    .pass_done       (pass_done),
    .pass_abandon    (pass_abandon),
    .pass_cycles     (pass_cycles),
    .capture_ren     (lms_capture_ren),
    .capture_raddr   (lms_capture_raddr),
    .capture_rdata   (capture_rdata),
    .access_request  (access_request),
    .table_write     (table_write),
    .table_read      (table_read),
    .table_tap       (table_tap),
    .table_entry     (table_entry),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .bank_wen_even   (bank_wen_even),
    .bank_wen_odd    (bank_wen_odd),
    .bank_waddr_even (bank_waddr_even),
    .bank_waddr_odd  (bank_waddr_odd),
    .bank_wdata_even (bank_wdata_even),
    .bank_wdata_odd  (bank_wdata_odd)
  );

endmodule
