`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int BITS = 128;
  localparam time PERIOD = 10;

  reg scan_clk;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire out_valid;
  wire obs_phase;
  wire cfg_phase;
  wire pkt_in_ready;
  wire [31:0] pkt_out_data;
  wire pkt_out_valid;

  bisha_dpd dut (
    .clk_dpd(1'b0),
    .rst_n(1'b1),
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
    .pkt_out_ready(1'b0),
    .scan_clk(scan_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer length [CHAINS];
  integer inversions [CHAINS];
  integer errors [CHAINS];
  integer compared [CHAINS];
  reg [CHAINS-1:0] applied [];
  integer longest = 0;
  integer total_errors = 0;
  integer flops = 0;
  integer seed = 1;
  integer edge_count;
  integer argument;
  reg [CHAINS-1:0] shifted_in;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), argument)) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", i);
        $finish;
      end
      length[i] = argument;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", i), argument)) begin
        $display("SCAN SHIFT FAIL: no inversion count for chain %0d", i);
        $finish;
      end
      inversions[i] = argument;
      errors[i] = 0;
      compared[i] = 0;
      flops = flops + length[i];
      if (length[i] > longest)
        longest = length[i];
    end

    scan_clk = 1'b0;
    scan_in = '0;
    applied = new[longest + BITS + 1];

    // each chain sees its own pseudo-random pattern, and after its length every bit must
    // come out of scan_out, inverted when the chain has an odd number of inversions
    for (edge_count = 1; edge_count <= longest + BITS; edge_count++) begin
      scan_in = $random(seed);
      applied[edge_count] = scan_in;
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        if (edge_count >= length[i] && compared[i] < BITS) begin
          shifted_in = applied[edge_count - length[i] + 1];
          if (scan_out[i] !== (shifted_in[i] ^ (inversions[i] % 2))) begin
            errors[i] = errors[i] + 1;
            if (errors[i] <= 4)
              $display("ERROR: chain %0d, shift %0d: scan_out %b", i, edge_count, scan_out[i]);
          end
          compared[i] = compared[i] + 1;
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops, %0d inversions, %0d of %0d bits wrong", i, length[i], inversions[i],
               errors[i], compared[i]);
      total_errors = total_errors + errors[i];
      if (compared[i] != BITS)
        total_errors = total_errors + 1;
    end
    if (total_errors == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits through each", CHAINS, flops, BITS);
    else
      $display("SCAN SHIFT FAIL: %0d bits wrong", total_errors);
    $finish;
  end

endmodule
