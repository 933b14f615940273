// ------------------------------------------------------------------
// dpd_packet.sv  Configuration packet decoder, registers and readback
// ------------------------------------------------------------------

module dpd_packet #(
  parameter int SUBBANDS = 1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_core_n,
  input  logic                   run_next,
  input  logic                   cfg_beat,
  input  logic [31:0]            obs_data,
  input  logic                   obs_last,

  output logic [31:0]            m_sts_tdata,
  output logic                   m_sts_tlast,
  output logic                   m_sts_tvalid,
  input  logic                   m_sts_tready,

  output logic                   cfg_correct,
  output logic                   cfg_identify,
  output logic                   cfg_gain_track,
  output logic [5:0]             cfg_state,
  output logic [7:0]             cfg_align,
  output logic [24*SUBBANDS-1:0] cfg_nco_freq,
  output logic [3:0]             cfg_step,
  output logic [2:0]             cfg_iter,
  output logic [31:0]            cfg_gain,
  output logic                   soft_reset,
  output logic                   capture_request,

  output logic                   coef_req,
  output logic                   coef_we,
  output logic [5:0]             coef_addr,
  output logic [255:0]           coef_wdata,
  output logic [1:0]             writes_ahead,
  input  logic                   coef_ack,
  input  logic [255:0]           coef_rdata,

  input  logic                   pass_busy,
  input  logic [1:0]             bank_full,
  input  logic                   pass_done,
  input  logic                   pass_discard,
  input  logic                   capture_discard,
  input  logic [1:0]             clipped,
  input  logic [31:0]            gain_used
);

  // ------------------------------------------------------------------
  // Opcodes and register map
  // ------------------------------------------------------------------

  localparam logic [3:0] OP_WRITE_REG = 4'd1;
  localparam logic [3:0] OP_READ_REG  = 4'd2;
  localparam logic [3:0] OP_WRITE_SET = 4'd3;
  localparam logic [3:0] OP_READ_SET  = 4'd4;
  localparam logic [3:0] OP_COMMAND   = 4'd5;

  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CONTROL  = 8'h01;
  localparam logic [7:0] ADDR_STATE    = 8'h02;
  localparam logic [7:0] ADDR_ALIGN    = 8'h03;
  localparam logic [7:0] ADDR_NCO0     = 8'h04;
  localparam logic [7:0] ADDR_NCO1     = 8'h05;
  localparam logic [7:0] ADDR_LMS      = 8'h06;
  localparam logic [7:0] ADDR_GAIN     = 8'h07;
  localparam logic [7:0] ADDR_STATUS   = 8'h08;
  localparam logic [7:0] ADDR_PASSES   = 8'h09;
  localparam logic [7:0] ADDR_GAIN_EST = 8'h0a;

  localparam logic [31:0] ID_VALUE    = 32'h4450_0110 + 32'(SUBBANDS);
  localparam logic [6:0]  LMS_RESET   = 7'h74;
  localparam logic [31:0] GAIN_RESET  = 32'h0000_4000;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_REGISTER,
    PARSE_SET,
    PARSE_DISCARD
  } parse_state_t;

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  parse_state_t parse_state;
  parse_state_t parse_next;
  logic [7:0]   packet_address;
  logic [7:0]   packet_tag;
  logic [2:0]   set_word;
  logic [3:0]   opcode;

  logic         header_beat;
  logic         register_beat;
  logic         set_beat;
  logic         discard_beat;
  logic         read_register_header;
  logic         read_set_header;
  logic         read_register_request;
  logic         read_set_request;
  logic         read_register_accept;
  logic         read_set_accept;
  logic         command;
  logic         register_write;
  logic         state_write;
  logic         set_reject;
  logic         set_shift;
  logic         set_complete;
  logic         header_valid_single;
  logic         response_dropped_event;
  logic         packet_error_event;
  logic         clear_sticky;

  logic [2:0]   control;
  logic [5:0]   state;
  logic [7:0]   align;
  logic [23:0]  nco [SUBBANDS];
  logic [6:0]   lms;
  logic [31:0]  gain;
  logic         response_dropped;
  logic         packet_error;
  logic         capture_discarded;
  logic         output_clipped;
  logic [15:0]  passes_applied;
  logic [15:0]  passes_discarded;
  logic [31:0]  register_word;
  logic [31:0]  header_word;
  logic         room_register;
  logic         room_set;

  logic [255:0] set_buffer;
  logic         set_buffer_free;
  logic         write_assembled;
  logic [5:0]   assembled_state;
  logic         write_held;
  logic         write_unissued;
  logic         write_move;
  logic         write_direct;
  logic         write_acked;
  logic [5:0]   write_state;
  logic         read_waiting;
  logic [5:0]   read_state;
  logic [1:0]   read_ahead;
  logic         pick_read;
  logic         issue_read;
  logic         issue_write;
  logic         read_done;
  logic [255:0] read_buffer;
  logic [3:0]   fill_count;
  logic         fill_write;
  logic         set_clk;
  logic         wdata_clk;
  logic         read_clk;

  // ------------------------------------------------------------------
  // Packet parser
  // ------------------------------------------------------------------

  assign opcode        = obs_data[31:28];
  assign header_beat   = cfg_beat & (parse_state == PARSE_HEADER);
  assign register_beat = cfg_beat & (parse_state == PARSE_REGISTER);
  assign set_beat      = cfg_beat & (parse_state == PARSE_SET);
  assign discard_beat  = cfg_beat & (parse_state == PARSE_DISCARD);

  assign read_register_header = header_beat & obs_last & (opcode == OP_READ_REG);
  assign read_set_header      = header_beat & obs_last & (opcode == OP_READ_SET);
  assign command              = header_beat & obs_last & (opcode == OP_COMMAND);
  assign header_valid_single  = read_register_header | read_set_header | command;

  // A response is only accepted when all of its words fit behind those already queued
  assign read_register_accept = read_register_request & room_register;
  assign read_set_accept      = read_set_request & room_set;

  assign register_write = register_beat & obs_last;
  assign state_write    = register_write & (packet_address == ADDR_STATE);

  // A set write starts only when the assembly buffer is free or is handed
  // on in this cycle. Otherwise the whole packet is dropped as an error.
  assign set_reject   = set_beat & (set_word == 3'd0) & ~set_buffer_free;
  assign set_shift    = set_beat & ~set_reject;
  assign set_complete = set_shift & obs_last & (set_word == 3'd7);

  assign response_dropped_event = (read_register_request & ~read_register_accept) |
                                  (read_set_request & ~read_set_accept);
  assign packet_error_event     = (header_beat & obs_last & ~header_valid_single) |
                                  (set_beat & obs_last & ~set_complete) |
                                  (discard_beat & obs_last);

  always_comb begin
    parse_next = parse_state;
    if (cfg_beat) begin
      case (parse_state)
        PARSE_HEADER: begin
          if (!obs_last) begin
            if (opcode == OP_WRITE_REG) begin
              parse_next = PARSE_REGISTER;
            end else if (opcode == OP_WRITE_SET) begin
              parse_next = PARSE_SET;
            end else begin
              parse_next = PARSE_DISCARD;
            end
          end
        end
        PARSE_REGISTER: begin
          parse_next = obs_last ? PARSE_HEADER : PARSE_DISCARD;
        end
        PARSE_SET: begin
          if (obs_last) begin
            parse_next = PARSE_HEADER;
          end else if (set_reject || set_word == 3'd7) begin
            parse_next = PARSE_DISCARD;
          end
        end
        default: begin
          if (obs_last) begin
            parse_next = PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // Reads are served one cycle after their header. A soft reset in the
  // word before clears the identification units at the end of the
  // header's cycle, so a read taken there would see the old state.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      parse_state           <= PARSE_HEADER;
      packet_address        <= '0;
      packet_tag            <= '0;
      set_word              <= '0;
      read_register_request <= 1'b0;
      read_set_request      <= 1'b0;
    end else begin
      parse_state           <= parse_next;
      read_register_request <= read_register_header;
      read_set_request      <= read_set_header;
      if (header_beat) begin
        packet_address <= obs_data[7:0];
        packet_tag     <= obs_data[23:16];
        set_word       <= '0;
      end else if (set_shift) begin
        set_word <= set_word + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      control <= '0;
      state   <= '0;
      align   <= '0;
      lms     <= LMS_RESET;
      gain    <= GAIN_RESET;
      for (int s = 0; s < SUBBANDS; s++) begin
        nco[s] <= '0;
      end
    end else if (register_write) begin
      case (packet_address)
        ADDR_CONTROL: control <= obs_data[2:0];
        ADDR_STATE:   state   <= obs_data[5:0];
        ADDR_ALIGN:   align   <= obs_data[7:0];
        ADDR_NCO0:    nco[0]  <= obs_data[23:0];
        ADDR_NCO1: begin
          if (SUBBANDS == 2) begin
            nco[SUBBANDS-1] <= obs_data[23:0];
          end
        end
        ADDR_LMS:     lms     <= obs_data[6:0];
        ADDR_GAIN:    gain    <= obs_data;
        default: begin
        end
      endcase
    end
  end

  assign cfg_correct    = control[0];
  assign cfg_identify   = control[1];
  assign cfg_gain_track = control[2];
  assign cfg_state      = state;
  assign cfg_align      = align;
  assign cfg_step       = lms[3:0];
  assign cfg_iter       = lms[6:4];
  assign cfg_gain       = gain;

  for (genvar s = 0; s < SUBBANDS; s++) begin : g_nco
    assign cfg_nco_freq[24*s +: 24] = nco[s];
  end

  // ------------------------------------------------------------------
  // Commands, status flags and counters
  // ------------------------------------------------------------------

  // The sticky clear is registered like the other commands, so that it
  // stays in packet order with the flags that delayed reads raise.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      soft_reset        <= 1'b0;
      capture_request   <= 1'b0;
      clear_sticky      <= 1'b0;
      response_dropped  <= 1'b0;
      packet_error      <= 1'b0;
      capture_discarded <= 1'b0;
      passes_applied    <= '0;
      passes_discarded  <= '0;
    end else begin
      soft_reset        <= command & obs_data[0];
      capture_request   <= command & obs_data[1];
      clear_sticky      <= command & obs_data[2];
      response_dropped  <= response_dropped_event | (response_dropped & ~clear_sticky);
      packet_error      <= packet_error_event | (packet_error & ~clear_sticky);
      capture_discarded <= capture_discard | (capture_discarded & ~clear_sticky);
      passes_applied    <= passes_applied + {15'd0, pass_done};
      passes_discarded  <= passes_discarded + {15'd0, pass_discard} + {15'd0, capture_discard};
    end
  end

  // The clamp flag takes the sticky form in a block of its own, so that the
  // counters beside the other flags keep their clock gating.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      output_clipped <= 1'b0;
    end else begin
      output_clipped <= (|clipped) | (output_clipped & ~clear_sticky);
    end
  end

  // ------------------------------------------------------------------
  // Register readback
  // ------------------------------------------------------------------

  always_comb begin
    register_word = '0;
    case (packet_address)
      ADDR_ID:       register_word = ID_VALUE;
      ADDR_CONTROL:  register_word = {29'd0, control};
      ADDR_STATE:    register_word = {26'd0, state};
      ADDR_ALIGN:    register_word = {24'd0, align};
      ADDR_NCO0:     register_word = {8'd0, nco[0]};
      ADDR_NCO1:     register_word = (SUBBANDS == 2) ? {8'd0, nco[SUBBANDS-1]} : 32'd0;
      ADDR_LMS:      register_word = {25'd0, lms};
      ADDR_GAIN:     register_word = gain;
      ADDR_STATUS:   register_word = {20'd0, output_clipped, capture_discarded, packet_error, response_dropped, 5'd0,
                                      bank_full, pass_busy};
      ADDR_PASSES:   register_word = {passes_discarded, passes_applied};
      ADDR_GAIN_EST: register_word = gain_used;
      default:       register_word = '0;
    endcase
  end

  assign header_word = {read_set_request ? OP_READ_SET : OP_READ_REG, 4'd0, packet_tag, 8'd0, packet_address};

  // ------------------------------------------------------------------
  // Coefficient set access
  // ------------------------------------------------------------------

  // Set accesses go to the store in packet order. A complete write goes to
  // the write data register with its last word, or moves there from the
  // assembly buffer once the register is free. The register holds it until
  // its acknowledge, so a second write can be assembled behind it. One read
  // can wait for the read buffer, behind read_ahead writes.
  assign write_acked     = coef_req & coef_ack & coef_we;
  assign write_unissued  = write_held & ~(coef_req & coef_we);
  assign write_direct    = set_complete & (~write_held | write_acked);
  assign write_move      = write_assembled & (~write_held | write_acked);
  assign set_buffer_free = ~write_assembled | write_move;
  assign pick_read       = read_waiting & (read_ahead == 2'd0);
  assign issue_read      = ~coef_req & pick_read & (fill_count == 4'd0);
  assign issue_write     = ~coef_req & write_held & ~pick_read;
  assign read_done       = coef_req & coef_ack & ~coef_we;

  // A register response needs the second write port of the FIFO, so a fill
  // waits one cycle. It waits on the request, not on the acceptance, to keep
  // m_sts_tready out of this path.
  assign fill_write      = (fill_count != 4'd0) & ~read_register_request;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      coef_req        <= 1'b0;
      coef_we         <= 1'b0;
      coef_addr       <= '0;
      write_assembled <= 1'b0;
      assembled_state <= '0;
      write_held      <= 1'b0;
      write_state     <= '0;
      read_waiting    <= 1'b0;
      read_state      <= '0;
      read_ahead      <= '0;
      fill_count      <= '0;
    end else begin
      if (issue_write || issue_read) begin
        coef_req  <= 1'b1;
        coef_we   <= issue_write;
        coef_addr <= issue_write ? write_state : read_state;
      end else if (coef_ack) begin
        coef_req <= 1'b0;
      end

      if (set_complete && !write_direct) begin
        write_assembled <= 1'b1;
        assembled_state <= packet_address[5:0];
      end else if (write_move) begin
        write_assembled <= 1'b0;
      end

      if (write_direct) begin
        write_held  <= 1'b1;
        write_state <= packet_address[5:0];
      end else if (write_move) begin
        write_held  <= 1'b1;
        write_state <= assembled_state;
      end else if (write_acked) begin
        write_held <= 1'b0;
      end

      if (read_set_accept) begin
        read_waiting <= 1'b1;
        read_state   <= packet_address[5:0];
        read_ahead   <= {1'b0, write_unissued & ~issue_write} + {1'b0, write_assembled};
      end else if (issue_read) begin
        read_waiting <= 1'b0;
      end else if (issue_write && read_ahead != 2'd0) begin
        read_ahead <= read_ahead - 2'd1;
      end

      if (read_done) begin
        fill_count <= 4'd8;
      end else if (fill_write) begin
        fill_count <= fill_count - 4'd1;
      end
    end
  end

  // The store holds a state load back until the set writes queued ahead of
  // the STATE write have landed, so that the load reads the set as the
  // earlier packets left it. At most two writes can wait: one in the write
  // data register and one in the assembly buffer.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      writes_ahead <= '0;
    end else if (state_write) begin
      writes_ahead <= {1'b0, write_held & ~write_acked} + {1'b0, write_assembled};
    end else if (write_acked && writes_ahead != 2'd0) begin
      writes_ahead <= writes_ahead - 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Set data buffers
  // ------------------------------------------------------------------

  dpd_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (set_shift),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  dpd_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write_direct | write_move),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  dpd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done | fill_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Words arrive lowest first and shift down, so word i ends at bits 32i+31:32i
  always_ff @(posedge set_clk) begin
    set_buffer <= {obs_data, set_buffer[255:32]};
  end

  always_ff @(posedge wdata_clk) begin
    coef_wdata <= write_direct ? {obs_data, set_buffer[255:32]} : set_buffer;
  end

  always_ff @(posedge read_clk) begin
    read_buffer <= read_done ? coef_rdata : {32'd0, read_buffer[255:32]};
  end

  // ------------------------------------------------------------------
  // Status FIFO
  // ------------------------------------------------------------------

  dpd_status_fifo u_status_fifo (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_core_n    (rst_core_n),
    .run_next      (run_next),
    .header_write  (read_register_accept | read_set_accept),
    .header_word   (header_word),
    .header_set    (read_set_accept),
    .register_word (register_word),
    .fill_write    (fill_write),
    .fill_word     (read_buffer[31:0]),
    .fill_last     (fill_count == 4'd1),
    .room_register (room_register),
    .room_set      (room_set),
    .m_sts_tdata   (m_sts_tdata),
    .m_sts_tlast   (m_sts_tlast),
    .m_sts_tvalid  (m_sts_tvalid),
    .m_sts_tready  (m_sts_tready)
  );

endmodule
