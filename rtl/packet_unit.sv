module packet_unit #(
  parameter int TAPS = 3
) (
  input                     clk,
  input                     scan_enable,
  input                     rst_n,
  input                     arst_n,

  input        [31:0]       pkt_in_data,
  input                     pkt_in_valid,
  output                    pkt_in_ready,
  output       [31:0]       pkt_out_data,
  output                    pkt_out_valid,
  input                     pkt_out_ready,

  input                     capture_active,
  input                     pass_active,
  input                     shadow_load_pending,
  input                     capture_done,
  input                     pass_done,
  input                     abandon_reset,
  input                     abandon_gap,
  input        [15:0]       pass_cycles,
  input        [TAPS-1:0]   parity_seen,

  output                    cfg_act_srst,
  output                    cfg_adapt_srst,
  output                    cfg_parity_inject,
  output                    cfg_apply,
  output                    cfg_capture_start,
  output                    cfg_capture_update,
  output       [TAPS-1:0]   cfg_parity_clear,
  output       [9:0]        cfg_loop_delay,
  output       [3*TAPS-1:0] cfg_tap_delay,
  output                    cfg_bypass,
  output       [3:0]        cfg_mu_shift,
  output       [31:0]       cfg_loop_gain,
  output       [8*16-1:0]   cfg_comp_brk,
  output       [8*12-1:0]   cfg_comp_slope,
  output       [8*14-1:0]   cfg_comp_base,

  output logic              access_request,
  output logic [1:0]        access_kind,
  output       [1:0]        access_tap,
  output logic [6:0]        access_address,
  output       [39:0]       access_wdata,
  input        [63:0]       access_rdata
);

  localparam logic [3:0] OPCODE_REG_WRITE    = 4'd1;
  localparam logic [3:0] OPCODE_REG_READ     = 4'd2;
  localparam logic [3:0] OPCODE_TABLE_WRITE  = 4'd3;
  localparam logic [3:0] OPCODE_TABLE_READ   = 4'd4;
  localparam logic [3:0] OPCODE_CAPTURE_READ = 4'd5;

  localparam logic [2:0] STATUS_OK        = 3'd0;
  localparam logic [2:0] STATUS_BUSY      = 3'd1;
  localparam logic [2:0] STATUS_RESET     = 3'd2;
  localparam logic [2:0] STATUS_BAD_ARG   = 3'd3;
  localparam logic [2:0] STATUS_MALFORMED = 3'd4;

  localparam logic [1:0] KIND_TABLE_WRITE  = 2'd0;
  localparam logic [1:0] KIND_TABLE_READ   = 2'd1;
  localparam logic [1:0] KIND_CAPTURE_READ = 2'd2;

  localparam logic [3:0] STATE_HEADER        = 4'd0;
  localparam logic [3:0] STATE_PAYLOAD       = 4'd1;
  localparam logic [3:0] STATE_PASS_WAIT     = 4'd2;
  localparam logic [3:0] STATE_WRITE_DRAIN   = 4'd3;
  localparam logic [3:0] STATE_RESPOND       = 4'd4;
  localparam logic [3:0] STATE_SEND_REGISTER = 4'd5;
  localparam logic [3:0] STATE_READ_REQUEST  = 4'd6;
  localparam logic [3:0] STATE_READ_WAIT     = 4'd7;
  localparam logic [3:0] STATE_SEND_FIRST    = 4'd8;
  localparam logic [3:0] STATE_SEND_SECOND   = 4'd9;
  localparam logic [3:0] STATE_FINISH        = 4'd10;

  logic [3:0]  state;
  logic        in_ready;
  logic        accepted;
  logic [31:0] word;
  logic        word_valid;
  logic        out_valid;
  logic [31:0] out_data;
  logic        taken;
  logic        out_free;

  logic [3:0]  request_opcode;
  logic [2:0]  request_status;
  logic [23:0] request_header;
  logic [6:0]  element_address;
  logic [8:0]  elements_left;
  logic        second_word;
  logic [19:0] table_i;
  logic        wait_second;
  logic [31:0] register_data;
  logic [63:0] read_words;
  logic        request_ok;

  logic [3:0]  header_opcode;
  logic [8:0]  header_count;
  logic [9:0]  header_span;
  logic        header_malformed;
  logic        header_bad_argument;
  logic        header_needs_ports;
  logic [2:0]  header_status;
  logic        header_lms_register;
  logic        header_waits;

  logic        register_write;
  logic [31:0] register_read_data;
  logic        register_read_mapped;
  logic        register_write_mapped;
  logic        first_is_table;

  // port handshakes, forced low by the asynchronous reset because clk_cfg stops during rst_n
  assign pkt_in_ready  = in_ready & arst_n;
  assign pkt_out_valid = out_valid & arst_n;
  assign pkt_out_data  = out_data;

  assign accepted = pkt_in_valid && pkt_in_ready;
  assign taken    = pkt_out_valid && pkt_out_ready;
  assign out_free = !out_valid || taken;

  always_ff @(posedge clk) begin
    if (accepted)
      word <= pkt_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= accepted;
  end

  // header decode
  assign header_opcode = word[31:28];
  assign header_count  = {1'b0, word[23:16]} + 9'd1;
  assign header_span   = {2'd0, word[7:0]} + {1'b0, header_count};

  always_comb begin
    header_malformed    = 1'b0;
    header_bad_argument = 1'b0;
    header_needs_ports  = 1'b0;
    case (header_opcode)
      OPCODE_REG_WRITE:
        header_bad_argument = !register_write_mapped;
      OPCODE_REG_READ:
        header_bad_argument = !register_read_mapped;
      OPCODE_TABLE_WRITE, OPCODE_TABLE_READ: begin
        header_bad_argument = word[15:8] >= 8'(TAPS) || header_span > 10'd64;
        header_needs_ports  = 1'b1;
      end
      OPCODE_CAPTURE_READ: begin
        header_bad_argument = header_span > 10'd128;
        header_needs_ports  = 1'b1;
      end
      default:
        header_malformed = 1'b1;
    endcase
  end

  always_comb begin
    if (header_malformed)
      header_status = STATUS_MALFORMED;
    else if (header_bad_argument)
      header_status = STATUS_BAD_ARG;
    else if (header_needs_ports && cfg_adapt_srst)
      header_status = STATUS_RESET;
    else if (header_needs_ports && capture_active)
      header_status = STATUS_BUSY;
    else
      header_status = STATUS_OK;
  end

  // a write to a register that the LMS shadows take waits while an apply is held back for them
  assign header_lms_register = word[7:0] == 8'h06 || word[7:0] == 8'h07 || word[7:0] == 8'h08
                            || word[7:4] == 4'h1;

  assign header_waits = header_status == STATUS_OK
                     && (header_needs_ports && pass_active
                         || header_opcode == OPCODE_REG_WRITE && header_lms_register && shadow_load_pending);
  assign request_ok   = request_status == STATUS_OK;

  // request sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= STATE_HEADER;
      in_ready       <= 1'b1;
      out_valid      <= 1'b0;
      access_request <= 1'b0;
    end else begin
      access_request <= 1'b0;
      if (accepted)
        in_ready <= 1'b0;
      if (taken)
        out_valid <= 1'b0;

      case (state)
        STATE_HEADER: begin
          if (word_valid) begin
            if (header_malformed)
              state <= STATE_RESPOND;
            else if (header_waits)
              state <= STATE_PASS_WAIT;
            else if (header_opcode == OPCODE_REG_WRITE || header_opcode == OPCODE_TABLE_WRITE) begin
              state    <= STATE_PAYLOAD;
              in_ready <= 1'b1;
            end else
              state <= STATE_RESPOND;
          end
        end

        STATE_PASS_WAIT: begin
          if (request_opcode == OPCODE_REG_WRITE ? !shadow_load_pending : !pass_active) begin
            if (request_opcode == OPCODE_TABLE_WRITE || request_opcode == OPCODE_REG_WRITE) begin
              state    <= STATE_PAYLOAD;
              in_ready <= 1'b1;
            end else
              state <= STATE_RESPOND;
          end
        end

        STATE_PAYLOAD: begin
          if (word_valid) begin
            if (request_opcode == OPCODE_REG_WRITE)
              state <= STATE_RESPOND;
            else if (!second_word)
              in_ready <= 1'b1;
            else begin
              access_request <= request_ok;
              if (elements_left != 9'd1)
                in_ready <= 1'b1;
              else if (request_ok)
                state <= STATE_WRITE_DRAIN;
              else
                state <= STATE_RESPOND;
            end
          end
        end

        // the last table write reaches the banks before its response leaves
        STATE_WRITE_DRAIN: begin
          if (wait_second)
            state <= STATE_RESPOND;
        end

        STATE_RESPOND: begin
          if (out_free) begin
            out_valid <= 1'b1;
            if (!request_ok)
              state <= STATE_FINISH;
            else if (request_opcode == OPCODE_REG_READ)
              state <= STATE_SEND_REGISTER;
            else if (request_opcode == OPCODE_TABLE_READ || request_opcode == OPCODE_CAPTURE_READ)
              state <= STATE_READ_REQUEST;
            else
              state <= STATE_FINISH;
          end
        end

        STATE_SEND_REGISTER: begin
          if (out_free) begin
            out_valid <= 1'b1;
            state     <= STATE_FINISH;
          end
        end

        STATE_READ_REQUEST: begin
          access_request <= 1'b1;
          state          <= STATE_READ_WAIT;
        end

        // the port arbiter returns the word two clk_cfg edges after the request
        STATE_READ_WAIT: begin
          if (wait_second)
            state <= STATE_SEND_FIRST;
        end

        STATE_SEND_FIRST: begin
          if (out_free) begin
            out_valid <= 1'b1;
            state     <= STATE_SEND_SECOND;
          end
        end

        STATE_SEND_SECOND: begin
          if (out_free) begin
            out_valid <= 1'b1;
            if (elements_left == 9'd1)
              state <= STATE_FINISH;
            else
              state <= STATE_READ_REQUEST;
          end
        end

        STATE_FINISH: begin
          if (out_free) begin
            state    <= STATE_HEADER;
            in_ready <= 1'b1;
          end
        end

        default: begin
          state <= STATE_HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_WRITE_DRAIN || state == STATE_READ_WAIT)
      wait_second <= !wait_second;
    else
      wait_second <= 1'b0;
  end

  // request fields
  assign first_is_table = header_opcode == OPCODE_TABLE_WRITE || header_opcode == OPCODE_TABLE_READ;

  always_ff @(posedge clk) begin
    if (state == STATE_HEADER && word_valid) begin
      request_opcode  <= header_opcode;
      request_status  <= header_status;
      request_header  <= word[23:0];
      register_data   <= register_read_data;
      element_address <= first_is_table ? {1'b0, word[5:0]} : word[6:0];
      elements_left   <= header_count;
      second_word     <= 1'b0;
    end else if (state == STATE_PAYLOAD && word_valid && request_opcode == OPCODE_TABLE_WRITE) begin
      second_word <= !second_word;
      if (!second_word) begin
        table_i <= word[19:0];
      end else begin
        element_address <= element_address + 7'd1;
        elements_left   <= elements_left - 9'd1;
      end
    end else if (state == STATE_SEND_SECOND && out_free) begin
      element_address <= element_address + 7'd1;
      elements_left   <= elements_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_READ_REQUEST) begin
      access_kind    <= request_opcode == OPCODE_CAPTURE_READ ? KIND_CAPTURE_READ : KIND_TABLE_READ;
      access_address <= element_address;
    end else if (state == STATE_PAYLOAD && word_valid && second_word) begin
      access_kind    <= KIND_TABLE_WRITE;
      access_address <= element_address;
    end
  end

  assign access_tap     = request_header[9:8];
  assign access_wdata   = {word[19:0], table_i};

  always_ff @(posedge clk) begin
    if (state == STATE_READ_WAIT && wait_second)
      read_words <= access_rdata;
  end

  // response words
  always_ff @(posedge clk) begin
    if (out_free) begin
      case (state)
        STATE_RESPOND:
          out_data <= {request_opcode, 1'b0, request_status, request_header};
        STATE_SEND_REGISTER:
          out_data <= register_data;
        STATE_SEND_FIRST:
          out_data <= request_opcode == OPCODE_CAPTURE_READ ? read_words[31:0]
                                                            : {{12{read_words[19]}}, read_words[19:0]};
        STATE_SEND_SECOND:
          out_data <= request_opcode == OPCODE_CAPTURE_READ ? read_words[63:32]
                                                            : {{12{read_words[39]}}, read_words[39:20]};
        default: begin
        end
      endcase
    end
  end

  // registers
  assign register_write = state == STATE_PAYLOAD && word_valid && request_opcode == OPCODE_REG_WRITE && request_ok;

  register_file #(.TAPS(TAPS)) registers (
    .clk            (clk),
    .scan_enable    (scan_enable),
    .rst_n          (rst_n),
    .write_enable   (register_write),
    .write_address  (request_header[7:0]),
    .write_data     (word),
    .read_address   (word[7:0]),
    .read_data      (register_read_data),
    .read_mapped    (register_read_mapped),
    .write_mapped   (register_write_mapped),
    .capture_active (capture_active),
    .pass_active    (pass_active),
    .capture_done   (capture_done),
    .pass_done      (pass_done),
    .abandon_reset  (abandon_reset),
    .abandon_gap    (abandon_gap),
    .pass_cycles    (pass_cycles),
    .parity_seen    (parity_seen),
    .act_srst       (cfg_act_srst),
    .adapt_srst     (cfg_adapt_srst),
    .parity_inject  (cfg_parity_inject),
    .apply          (cfg_apply),
    .capture_start  (cfg_capture_start),
    .capture_update (cfg_capture_update),
    .parity_clear   (cfg_parity_clear),
    .loop_delay     (cfg_loop_delay),
    .tap_delay      (cfg_tap_delay),
    .bypass         (cfg_bypass),
    .mu_shift       (cfg_mu_shift),
    .loop_gain      (cfg_loop_gain),
    .comp_brk       (cfg_comp_brk),
    .comp_slope     (cfg_comp_slope),
    .comp_base      (cfg_comp_base)
  );

endmodule
