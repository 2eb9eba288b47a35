module register_file #(
  parameter int TAPS = 3
) (
  input                     clk,
  input                     scan_enable,
  input                     rst_n,

  input                     write_enable,
  input        [7:0]        write_address,
  input        [31:0]       write_data,
  input        [7:0]        read_address,
  output logic [31:0]       read_data,
  output logic              read_mapped,
  output logic              write_mapped,

  input                     capture_active,
  input                     pass_active,
  input                     capture_done,
  input                     pass_done,
  input                     abandon_reset,
  input                     abandon_gap,
  input        [15:0]       pass_cycles,
  input        [TAPS-1:0]   parity_seen,

  output                    act_srst,
  output                    adapt_srst,
  output                    parity_inject,
  output logic              apply,
  output logic              capture_start,
  output logic              capture_update,
  output logic [TAPS-1:0]   parity_clear,
  output       [9:0]        loop_delay,
  output       [3*TAPS-1:0] tap_delay,
  output                    bypass,
  output       [3:0]        mu_shift,
  output       [31:0]       loop_gain,
  output       [8*16-1:0]   comp_brk,
  output       [8*12-1:0]   comp_slope,
  output       [8*14-1:0]   comp_base
);

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL        = 8'h01;
  localparam logic [7:0] ADDRESS_APPLY       = 8'h02;
  localparam logic [7:0] ADDRESS_CAPTURE     = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h04;
  localparam logic [7:0] ADDRESS_LOOP_DELAY  = 8'h05;
  localparam logic [7:0] ADDRESS_TAP_DELAY   = 8'h06;
  localparam logic [7:0] ADDRESS_CONFIG      = 8'h07;
  localparam logic [7:0] ADDRESS_LOOP_GAIN   = 8'h08;
  localparam logic [7:0] ADDRESS_PASS_CYCLES = 8'h09;

  localparam int STICKY_CAPTURE_DONE  = 0;
  localparam int STICKY_PASS_DONE     = 1;
  localparam int STICKY_ABANDON_RESET = 2;
  localparam int STICKY_ABANDON_GAP   = 3;
  localparam int STICKY_START_IGNORED = 4;

  function automatic logic [3*TAPS-1:0] tap_delay_reset();
    logic [3*TAPS-1:0] value;
    for (int k = 0; k < TAPS; k++)
      value[3*k +: 3] = 3'(k);
    return value;
  endfunction

  logic                write_clk;
  logic                control_write;

  logic [2:0]          control;
  logic [9:0]          loop_delay_value;
  logic [3*TAPS-1:0]   tap_delay_value;
  logic                bypass_value;
  logic [3:0]          mu_shift_value;
  logic [31:0]         loop_gain_value;
  logic [8*16-1:0]     brk_value;
  logic [8*12-1:0]     slope_value;
  logic [8*14-1:0]     base_value;

  logic [4:0]          sticky;
  logic [4:0]          sticky_set;
  logic [4:0]          sticky_clear;
  logic [TAPS-1:0]     parity_status;
  logic                start_write;
  logic                start_refused;
  logic [31:0]         status_value;
  logic [2:0]          segment;

  assign segment = write_address[2:0];

  // configuration registers, clocked only on writes
  assign control_write = write_enable | !rst_n;

  clock_gate register_gate (
    .clk         (clk),
    .enable      (control_write),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      control          <= '0;
      loop_delay_value <= '0;
      tap_delay_value  <= tap_delay_reset();
      bypass_value     <= 1'b0;
      mu_shift_value   <= 4'd4;
      loop_gain_value  <= 32'h0000_4000;
      brk_value        <= {8{16'hffff}};
      slope_value      <= {8{12'd90}};
      base_value       <= '0;
    end else begin
      if (write_address == ADDRESS_CTRL)
        control <= write_data[2:0];
      if (write_address == ADDRESS_LOOP_DELAY)
        loop_delay_value <= write_data[9:0];
      if (write_address == ADDRESS_TAP_DELAY)
        tap_delay_value <= write_data[3*TAPS-1:0];
      if (write_address == ADDRESS_CONFIG) begin
        bypass_value   <= write_data[0];
        mu_shift_value <= write_data[7:4];
      end
      if (write_address == ADDRESS_LOOP_GAIN)
        loop_gain_value <= write_data;
      for (int index = 0; index < 8; index++) begin
        if (write_address[7:3] == 5'b00010 && segment == 3'(index)) begin
          brk_value[16*index +: 16]   <= write_data[15:0];
          slope_value[12*index +: 12] <= write_data[27:16];
        end
        if (write_address[7:3] == 5'b00011 && segment == 3'(index))
          base_value[14*index +: 14] <= write_data[13:0];
      end
    end
  end

  assign act_srst      = control[0];
  assign adapt_srst    = control[1];
  assign parity_inject = control[2];
  assign loop_delay    = loop_delay_value;
  assign tap_delay     = tap_delay_value;
  assign bypass        = bypass_value;
  assign mu_shift      = mu_shift_value;
  assign loop_gain     = loop_gain_value;
  assign comp_brk      = brk_value;
  assign comp_slope    = slope_value;
  assign comp_base     = base_value;

  // command pulses, one clk_cfg cycle each
  assign start_write   = write_enable && write_address == ADDRESS_CAPTURE && write_data[0];
  assign start_refused = capture_active || pass_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply         <= 1'b0;
      capture_start <= 1'b0;
      parity_clear  <= '0;
    end else begin
      apply         <= write_enable && write_address == ADDRESS_APPLY && write_data[0];
      capture_start <= start_write && !start_refused && !adapt_srst;
      parity_clear  <= write_enable && write_address == ADDRESS_STATUS ? write_data[8 +: TAPS] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_write)
      capture_update <= write_data[1];
  end

  // status
  // a start under ADAPT_SRST is accepted and abandoned at once, since the
  // capture control is held in reset and cannot arm.
  assign sticky_set[STICKY_CAPTURE_DONE]  = capture_done;
  assign sticky_set[STICKY_PASS_DONE]     = pass_done;
  assign sticky_set[STICKY_ABANDON_RESET] = abandon_reset || (start_write && !start_refused && adapt_srst);
  assign sticky_set[STICKY_ABANDON_GAP]   = abandon_gap;
  assign sticky_set[STICKY_START_IGNORED] = start_write && start_refused;

  assign sticky_clear = write_enable && write_address == ADDRESS_STATUS ? write_data[6:2] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sticky <= '0;
    else
      sticky <= sticky_set | (sticky & ~sticky_clear);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      parity_status <= '0;
    else
      parity_status <= parity_seen;
  end

  // an ACTIVE bit falls at the clk_obs edge where its outcome pulse rises, one clk_cfg edge
  // before the sticky bit is set, so the pulse is read directly in that window
  always_comb begin
    status_value                = '0;
    status_value[0]             = capture_active;
    status_value[1]             = pass_active;
    status_value[6:2]           = sticky | sticky_set;
    status_value[8 +: TAPS]     = parity_status;
  end

  // read and address map
  always_comb begin
    read_data    = '0;
    read_mapped  = 1'b1;
    write_mapped = 1'b1;
    case (read_address)
      ADDRESS_ID: begin
        read_data    = 32'hb15d_0000 | 32'(TAPS);
        write_mapped = 1'b0;
      end
      ADDRESS_CTRL:
        read_data = {29'd0, control};
      ADDRESS_APPLY, ADDRESS_CAPTURE:
        read_data = '0;
      ADDRESS_STATUS:
        read_data = status_value;
      ADDRESS_LOOP_DELAY:
        read_data = {22'd0, loop_delay_value};
      ADDRESS_TAP_DELAY:
        read_data = 32'(tap_delay_value);
      ADDRESS_CONFIG:
        read_data = {24'd0, mu_shift_value, 3'd0, bypass_value};
      ADDRESS_LOOP_GAIN:
        read_data = loop_gain_value;
      ADDRESS_PASS_CYCLES: begin
        read_data    = {16'd0, pass_cycles};
        write_mapped = 1'b0;
      end
      default: begin
        if (read_address[7:3] == 5'b00010) begin
          read_data = {4'd0, slope_value[12*read_address[2:0] +: 12], brk_value[16*read_address[2:0] +: 16]};
        end else if (read_address[7:3] == 5'b00011) begin
          read_data = {18'd0, base_value[14*read_address[2:0] +: 14]};
        end else begin
          read_mapped  = 1'b0;
          write_mapped = 1'b0;
        end
      end
    endcase
  end

  // apply hold, relied on by the multicycle paths into the shadow registers
  always @(posedge clk) begin
    if (rst_n && apply)
      configuration_held: assert ({tap_delay_value, bypass_value, mu_shift_value, loop_gain_value,
                                   brk_value, slope_value, base_value}
                                  == $past({tap_delay_value, bypass_value, mu_shift_value, loop_gain_value,
                                            brk_value, slope_value, base_value}));
  end

endmodule
