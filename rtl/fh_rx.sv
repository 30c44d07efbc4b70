// ============================================================================
// fh_rx.sv : DU MAC and section parser
// ============================================================================

module fh_rx
  import fh_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rx_rst,
  input  logic [3:0]           rgmii_rxd,
  input  logic                 rgmii_rx_ctl,
  input  logic [8:0]           cfg_uplane_comp,
  input  logic                 cfg_numerology,
  input  logic                 ingress_open,

  /* verilator lint_off PROCASSINIT */
  output logic [RXC_COUNT-1:0] count_event = '0,
  /* verilator lint_on PROCASSINIT */
  output logic [13:0]          count_bytes,
  output logic [7:0]           count_sections,

  output logic                 hist_write,
  output logic [71:0]          hist_data,

  input  logic                 dp_clk,
  input  logic                 dp_rst,
  input  logic                 data_rd_en,
  output rx_word_t             data_rd_word,
  output logic                 data_rd_empty,
  output logic [9:0]           data_rd_count,
  output logic                 data_rd_ready,
  input  logic                 rec_rd_en,
  output logic [71:0]          rec_rd_data,
  output logic                 rec_rd_empty,
  output logic [9:0]           rec_rd_count,
  output logic                 rec_rd_ready
);

  // A frame writes at most MAX_SECTIONS section records, its message record
  // and its end record. The room check asks for two more, because the last
  // two records of the previous frame may not yet show in the free count
  // when the next frame follows after a one-byte gap without a preamble.
  localparam int         MAX_SECTIONS = 213;
  localparam logic [9:0] DATA_ROOM    = 10'(MAX_FRAME_WORDS);
  localparam logic [9:0] RECORD_ROOM  = 10'(MAX_SECTIONS + 4);

  // A clock that has stopped changes nothing with either reset, since every
  // use of the copy is synchronous
  logic unit_rst;
  logic parser_rst;

  fh_reset_copy reset_copy (.clk(rx_clk), .rst(rx_rst), .local_rst(unit_rst));

  // The parser takes its own copy, placed beside it, because one copy for the
  // whole unit crossed the die into the parser's state logic
  fh_reset_copy parser_reset_copy (.clk(rx_clk), .rst(rx_rst), .local_rst(parser_rst));

  // ==========================================================================
  // RGMII and MAC
  // ==========================================================================

  logic [7:0]       rxd;
  logic             rx_dv;
  logic             rx_er;
  logic             byte_valid;
  logic             byte_first;
  logic [7:0]       byte_data;
  logic [LEN_W-1:0] byte_offset;
  logic             frame_end;
  logic [2:0]       frame_status;
  logic [LEN_W-1:0] frame_length;
  logic [13:0]      frame_bytes;

  fh_rgmii_rx rgmii (
    .clk          (rx_clk),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rxd          (rxd),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er)
  );

  fh_rx_mac mac (
    .clk          (rx_clk),
    .rst          (unit_rst),
    .rxd          (rxd),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er),
    .byte_valid   (byte_valid),
    .byte_first   (byte_first),
    .byte_data    (byte_data),
    .byte_offset  (byte_offset),
    .frame_end    (frame_end),
    .frame_status (frame_status),
    .frame_length (frame_length),
    .frame_bytes  (frame_bytes)
  );

  // ==========================================================================
  // Parser
  // ==========================================================================

  logic             rec_valid;
  logic [71:0]      rec_data;
  logic             done_valid;
  logic [2:0]       done_status;
  logic [2:0]       done_reason;
  logic             done_plane;
  logic [7:0]       done_sections;
  logic             cut_armed;
  logic [LEN_W-1:0] cut_last;

  // Frame cut at its message's end
  // A frame with bytes past its message, beyond the 60-byte minimum, is
  // malformed. It is ended for the parser and the store at its first such
  // byte, in the cycle its frame end would have come, so its bad status
  // reaches the ports no later than that of a frame of its message's
  // length. Its counts wait for its real end.
  logic             at_cut;
  logic             cut_now;
  logic             cut_taken;
  logic             parse_valid;
  logic             parse_end;
  logic [2:0]       parse_status;
  logic [LEN_W-1:0] parse_length;

  always_ff @(posedge rx_clk) begin
    at_cut <= byte_valid && byte_offset == cut_last;
    if (unit_rst || (byte_valid && byte_first))
      cut_taken <= 1'b0;
    else if (cut_now)
      cut_taken <= 1'b1;
  end

  assign cut_now      = byte_valid && at_cut && cut_armed && !cut_taken;
  assign parse_valid  = byte_valid && (byte_first || (!cut_now && !cut_taken));
  assign parse_end    = (frame_end && !cut_taken) || cut_now;
  assign parse_status = cut_now ? ST_MALFORMED : frame_status;
  assign parse_length = cut_now ? cut_last + LEN_W'(1) : frame_length;

  fh_rx_parser #(.MAX_SECTIONS(MAX_SECTIONS)) parser (
    .clk             (rx_clk),
    .rst             (parser_rst),
    .cfg_uplane_comp (cfg_uplane_comp),
    .cfg_numerology  (cfg_numerology),
    .in_valid        (parse_valid),
    .in_first        (byte_first),
    .in_data         (byte_data),
    .in_offset       (byte_offset),
    .in_end          (parse_end),
    .in_status       (parse_status),
    .in_length       (parse_length),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .done_valid      (done_valid),
    .done_status     (done_status),
    .done_reason     (done_reason),
    .done_plane      (done_plane),
    .done_sections   (done_sections),
    .cut_armed       (cut_armed),
    .cut_last        (cut_last),
    .hist_write      (hist_write),
    .hist_data       (hist_data)
  );

  // ==========================================================================
  // Ingress gate and room check
  // ==========================================================================

  logic        data_wr_en;
  rx_word_t    data_wr_word;
  logic [9:0]  data_wr_free;
  logic        data_wr_ready;
  logic        rec_wr_en;
  logic [71:0] rec_wr_data;
  logic [9:0]  rec_wr_free;
  logic        rec_wr_ready;

  // Room for a whole frame is reserved at its start, so full is never
  // looked at while the frame is written.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        data_wr_full;
  logic        rec_wr_full;
  /* verilator lint_on UNUSEDSIGNAL */

  logic admitted;
  logic refused_closed;
  logic refused_room;
  logic gate_dropped;
  logic aborted;
  logic in_frame;
  logic writing;
  logic has_bytes;

  // A frame is taken whole or not at all, decided at its first byte. After
  // that only a flush of either FIFO stops it, and then the rest of the
  // frame is not written because the flush discards its start anyway.
  always_ff @(posedge rx_clk) begin
    if (unit_rst) begin
      in_frame <= 1'b0;
      admitted <= 1'b0;
    end else if (byte_valid && byte_first) begin
      in_frame       <= 1'b1;
      admitted       <= ingress_open && data_wr_ready && rec_wr_ready
                        && data_wr_free >= DATA_ROOM && rec_wr_free >= RECORD_ROOM;
      refused_closed <= !(ingress_open && data_wr_ready && rec_wr_ready);
      refused_room   <= ingress_open && data_wr_ready && rec_wr_ready
                        && !(data_wr_free >= DATA_ROOM && rec_wr_free >= RECORD_ROOM);
      gate_dropped   <= 1'b0;
      aborted        <= 1'b0;
    end else begin
      if (done_valid) begin
        in_frame <= 1'b0;
        admitted <= 1'b0;
      end
      if (has_bytes && admitted && !ingress_open)
        gate_dropped <= 1'b1;
      if (in_frame && admitted && !(data_wr_ready && rec_wr_ready))
        aborted <= 1'b1;
    end
  end

  assign writing = admitted && !aborted;

  // ==========================================================================
  // Data words
  // ==========================================================================

  logic [63:0] build;
  logic [2:0]  lane;
  logic [2:0]  byte_lane;
  logic        build_first;
  logic [63:0] held;
  logic        held_valid;
  logic        held_first;
  logic        word_write;
  rx_word_t    word;
  logic        tail_first;
  logic [2:0]  tail_count_m1;
  logic [63:0] tail_data;
  logic [2:0]  final_status;

  // A gate closing under an admitted frame lets it finish, marked as a
  // receive error, so the store sees a complete frame that no port sends.
  assign final_status = gate_dropped ? ST_RX_ERROR : done_status;

  assign byte_lane = byte_first ? 3'd0 : lane;

  // A full word is held until the next byte shows it is not the last one.
  always_ff @(posedge rx_clk) begin
    word_write <= 1'b0;

    if (unit_rst) begin
      lane       <= '0;
      held_valid <= 1'b0;
    end else if (parse_valid) begin
      if (byte_first) begin
        lane        <= 3'd1;
        build_first <= 1'b1;
      end else begin
        lane <= lane + 3'd1;
      end
      // Lanes past the last byte of a frame read as zero
      if (byte_lane == 3'd0)
        build <= {56'd0, byte_data};
      else
        build[{byte_lane, 3'd0} +: 8] <= byte_data;

      if (lane == 3'd7 && !byte_first) begin
        held       <= {byte_data, build[55:0]};
        held_valid <= 1'b1;
        held_first <= build_first;
        build_first <= 1'b0;
      end

      if (held_valid) begin
        word_write     <= 1'b1;
        word.first     <= held_first;
        word.last      <= 1'b0;
        word.status    <= ST_GOOD;
        word.count_m1  <= 3'd7;
        word.data      <= held;
        held_valid     <= 1'b0;
      end
    end else if (parse_end && has_bytes) begin
      held_valid <= 1'b0;
      if (held_valid) begin
        tail_first    <= held_first;
        tail_count_m1 <= 3'd7;
        tail_data     <= held;
      end else begin
        tail_first    <= build_first;
        tail_count_m1 <= lane - 3'd1;
        tail_data     <= build;
      end
    end
  end

  // The last word waits for the frame status and is written in the cycle the
  // parser reports the frame done. The next frame may start in that cycle.
  always_comb begin
    if (done_valid) begin
      data_wr_word          = '0;
      data_wr_word.first    = tail_first;
      data_wr_word.status   = final_status;
      data_wr_word.last     = 1'b1;
      data_wr_word.count_m1 = tail_count_m1;
      data_wr_word.data     = tail_data;
    end else begin
      data_wr_word = word;
    end
  end

  assign data_wr_en = (word_write || done_valid) && writing;

  // ==========================================================================
  // Records
  // ==========================================================================

  end_rec_t end_record;

  always_comb begin
    end_record        = end_rec_t'(rec_data);
    end_record.status = final_status;
  end

  assign rec_wr_en   = rec_valid && writing;
  assign rec_wr_data = rec_data[71:70] == REC_END ? end_record : rec_data;

  // ==========================================================================
  // FIFOs to dp
  // ==========================================================================

  logic [71:0] data_rd_bits;

  /* verilator lint_off PINCONNECTEMPTY */
  fh_async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) data_fifo (
    .wr_clk   (rx_clk),
    .wr_rst   (unit_rst),
    .wr_en    (data_wr_en),
    .wr_data  (data_wr_word),
    .wr_full  (data_wr_full),
    .wr_free  (data_wr_free),
    .wr_space (),
    .wr_ready (data_wr_ready),
    .rd_clk   (dp_clk),
    .rd_rst   (dp_rst),
    .rd_en    (data_rd_en),
    .rd_data  (data_rd_bits),
    .rd_empty (data_rd_empty),
    .rd_count (data_rd_count),
    .rd_ready (data_rd_ready)
  );

  assign data_rd_word = rx_word_t'(data_rd_bits);

  fh_async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) record_fifo (
    .wr_clk   (rx_clk),
    .wr_rst   (unit_rst),
    .wr_en    (rec_wr_en),
    .wr_data  (rec_wr_data),
    .wr_full  (rec_wr_full),
    .wr_free  (rec_wr_free),
    .wr_space (),
    .wr_ready (rec_wr_ready),
    .rd_clk   (dp_clk),
    .rd_rst   (dp_rst),
    .rd_en    (rec_rd_en),
    .rd_data  (rec_rd_data),
    .rd_empty (rec_rd_empty),
    .rd_count (rec_rd_count),
    .rd_ready (rec_rd_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Counter events
  // ==========================================================================

  // Every frame gives rx_frames, rx_bytes and at most one disposition. A
  // burst that ends before its first data byte never reaches the parser. Its
  // events go through a delay equal to the parser's, so that events stay in
  // frame order and never meet a frame's events in one cycle.
  localparam int BURST_DELAY = 6;

  logic [13:0] bytes_held;
  logic [BURST_DELAY-1:0] burst_valid;
  logic [BURST_DELAY-1:0] cut_valid;
  logic [2:0]             burst_status [BURST_DELAY];
  logic [13:0]            burst_bytes  [BURST_DELAY];

  // A cut frame's verdict from the parser, kept for its real end, which
  // takes the same delay as a burst
  logic       owed_plane;
  logic [7:0] owed_sections;

  always_ff @(posedge rx_clk) begin
    if (done_valid && cut_taken) begin
      owed_plane    <= done_plane;
      owed_sections <= done_sections;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (unit_rst) begin
      burst_valid <= '0;
      cut_valid   <= '0;
    end else begin
      burst_valid <= {burst_valid[BURST_DELAY-2:0], frame_end && !has_bytes};
      cut_valid   <= {cut_valid[BURST_DELAY-2:0], frame_end && has_bytes && cut_taken};
    end
    burst_status[0] <= frame_status;
    burst_bytes[0]  <= frame_bytes;
    for (int i = 1; i < BURST_DELAY; i++) begin
      burst_status[i] <= burst_status[i-1];
      burst_bytes[i]  <= burst_bytes[i-1];
    end
  end

  function automatic logic [RXC_COUNT-1:0] status_event(input logic [2:0] status);
    logic [RXC_COUNT-1:0] event_bits;
    event_bits = '0;
    case (status)
      ST_FCS, ST_RX_ERROR: event_bits[RXC_FCS_ERROR] = 1'b1;
      ST_RUNT:             event_bits[RXC_RUNT]      = 1'b1;
      ST_OVERSIZE:         event_bits[RXC_OVERSIZE]  = 1'b1;
      ST_TRUNCATED:        event_bits[RXC_TRUNCATED] = 1'b1;
      ST_MALFORMED:        event_bits[RXC_MALFORMED] = 1'b1;
      default: ;
    endcase
    return event_bits;
  endfunction

  always_ff @(posedge rx_clk) begin
    count_event <= '0;

    if (unit_rst) begin
      has_bytes <= 1'b0;
    end else begin
      if (byte_valid && byte_first)
        has_bytes <= 1'b1;
      if (frame_end) begin
        has_bytes <= 1'b0;
        if (has_bytes)
          bytes_held <= frame_bytes;
      end

      if (done_valid && !cut_taken) begin
        count_event[RXC_FRAMES] <= 1'b1;
        count_event[RXC_BYTES]  <= 1'b1;
        count_bytes             <= bytes_held;
        count_sections          <= done_sections;
        // A frame error at the MAC and the parser's verdict on the headers
        // are counted side by side, so a message whose headers passed is
        // counted in its plane even when its frame ends bad.
        if (refused_closed || aborted || gate_dropped)
          count_event[RXC_CLOSED] <= 1'b1;
        else if (refused_room)
          count_event[RXC_OVERFLOW] <= 1'b1;
        else begin
          if (done_status inside {ST_FCS, ST_RX_ERROR, ST_RUNT, ST_OVERSIZE})
            count_event <= status_event(done_status)
                         | (RXC_COUNT'(1) << RXC_FRAMES) | (RXC_COUNT'(1) << RXC_BYTES);
          unique case (done_reason)
            RSN_NOT_ECPRI:   count_event[RXC_NOT_ECPRI]   <= 1'b1;
            RSN_UNSUPPORTED: count_event[RXC_UNSUPPORTED] <= 1'b1;
            RSN_FRAGMENT:    count_event[RXC_FRAGMENT]    <= 1'b1;
            RSN_MALFORMED:   count_event[RXC_MALFORMED]   <= 1'b1;
            RSN_OK: begin
              count_event[done_plane == PLANE_C ? RXC_CPLANE : RXC_UPLANE] <= 1'b1;
              count_event[RXC_SECTIONS] <= 1'b1;
              if (done_status == ST_TRUNCATED) count_event[RXC_TRUNCATED] <= 1'b1;
              if (done_status == ST_MALFORMED) count_event[RXC_MALFORMED] <= 1'b1;
            end
            default: ;
          endcase
        end
      end else if (cut_valid[BURST_DELAY-1]) begin
        // counted as the parser would at the real end: a MAC fault, or else
        // the bytes past the message
        count_event[RXC_FRAMES] <= 1'b1;
        count_event[RXC_BYTES]  <= 1'b1;
        count_bytes             <= burst_bytes[BURST_DELAY-1];
        count_sections          <= owed_sections;
        if (refused_closed || aborted || gate_dropped)
          count_event[RXC_CLOSED] <= 1'b1;
        else if (refused_room)
          count_event[RXC_OVERFLOW] <= 1'b1;
        else begin
          if (burst_status[BURST_DELAY-1] inside {ST_FCS, ST_RX_ERROR, ST_RUNT, ST_OVERSIZE})
            count_event <= status_event(burst_status[BURST_DELAY-1])
                         | (RXC_COUNT'(1) << RXC_FRAMES) | (RXC_COUNT'(1) << RXC_BYTES);
          else
            count_event[RXC_MALFORMED] <= 1'b1;
          count_event[owed_plane == PLANE_C ? RXC_CPLANE : RXC_UPLANE] <= 1'b1;
          count_event[RXC_SECTIONS] <= 1'b1;
        end
      end else if (burst_valid[BURST_DELAY-1]) begin
        count_event <= status_event(burst_status[BURST_DELAY-1])
                     | (RXC_COUNT'(1) << RXC_FRAMES) | (RXC_COUNT'(1) << RXC_BYTES);
        count_bytes <= burst_bytes[BURST_DELAY-1];
      end
    end
  end

`ifndef SYNTHESIS
  // The parser's verdict on a cut frame comes before its real end's count
  logic verdict_owed;
  always_ff @(posedge rx_clk) begin
    if (unit_rst)
      verdict_owed <= 1'b0;
    else if (done_valid && cut_taken)
      verdict_owed <= 1'b1;
    else if (cut_valid[BURST_DELAY-1])
      verdict_owed <= 1'b0;
    if (!unit_rst && cut_valid[BURST_DELAY-1])
      assert (verdict_owed) else $error("fh_rx: cut frame counted before its verdict");
  end
`endif

endmodule
