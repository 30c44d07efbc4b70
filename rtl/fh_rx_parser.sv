// ============================================================================
// fh_rx_parser.sv : byte-wide eCPRI message and section parser
// ============================================================================

module fh_rx_parser
  import fh_pkg::*;
#(
  parameter int MAX_SECTIONS = 213      // most 7-byte sections in a 1,518-byte frame
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [8:0]       cfg_uplane_comp,
  input  logic             cfg_numerology,

  input  logic             in_valid,
  input  logic             in_first,
  input  logic [7:0]       in_data,
  input  logic [LEN_W-1:0] in_offset,
  input  logic             in_end,
  input  logic [2:0]       in_status,
  input  logic [LEN_W-1:0] in_length,

  output logic             rec_valid,
  output logic [71:0]      rec_data,

  output logic             done_valid,
  output logic [2:0]       done_status,
  output logic [2:0]       done_reason,
  output logic             done_plane,
  output logic [7:0]       done_sections,

  // A message accepted at its header, and the offset of the last byte its
  // frame may hold (the payload end or the 60-byte minimum, less one)
  output logic             cut_armed,
  output logic [LEN_W-1:0] cut_last,

  /* verilator lint_off PROCASSINIT */
  output logic             hist_write = 1'b0,
  /* verilator lint_on PROCASSINIT */
  output logic [71:0]      hist_data
);

  localparam logic [LEN_W-1:0] PAD_LENGTH = LEN_W'(MIN_FRAME - 4);

  // Cycles from frame_end to the END record. The section length pipeline
  // must have emitted its last record by then.
  localparam int END_DELAY = 4;

  typedef enum logic [2:0] {
    P_IDLE,
    P_ETH,
    P_ECPRI,
    P_APP,
    P_SECTION,
    P_DATA,
    P_DONE,
    P_DROP
  } parse_state_t;

  parse_state_t         state;
  logic [11:0]          pos;           // one-hot byte position in a field group
  logic [7:0]           previous;
  logic                 frame_open;
  logic [END_DELAY-1:0] end_pipe;

  // ==========================================================================
  // Byte decode
  // ==========================================================================

  // One register stage ahead of the parser turns each byte into the few
  // flags the parser tests, so no byte-cycle decision looks at eight bits.
  logic             byte_valid;
  logic             byte_first;
  logic [7:0]       byte_data;
  logic [LEN_W-1:0] byte_offset;
  logic             frame_end;
  logic [2:0]       frame_status;
  logic [LEN_W-1:0] frame_length;
  logic [7:0]       in_previous;

  logic at_type;          // offset 13, the EtherType or TPID
  logic at_tagged_type;   // offset 17, the EtherType behind a tag
  logic first_valid;      // byte_valid and byte_first
  logic tag_found;        // a valid byte at offset 13 ends 0x8100
  logic is_ecpri;         // previous and this byte are 0xAEFE
  logic is_zero;
  logic is_one;
  logic is_two;
  logic is_three;
  logic revision_bad;     // revision not 1, or C set
  logic fragment_bad;     // E clear or subsequence not 0
  logic version_bad;      // payloadVersion not 1
  logic range_high_bad;   // subframeId above 9 or slotId above 3
  logic range_low_bad;    // slotId bits 1:0 or symbolId out of range
  logic method_bad;       // udCompMeth not 0 or 1

  always_ff @(posedge clk) begin
    if (in_valid)
      in_previous <= in_data;

    if (rst) begin
      byte_valid <= 1'b0;
      frame_end  <= 1'b0;
    end else begin
      byte_valid <= in_valid;
      frame_end  <= in_end;
    end
    byte_first   <= in_first;
    byte_data    <= in_data;
    byte_offset  <= in_offset;
    frame_status <= in_status;
    frame_length <= in_length;

    first_valid    <= !rst && in_valid && in_first;
    tag_found      <= !rst && in_valid && !in_first && in_offset == LEN_W'(13)
                      && {in_previous, in_data} == 16'h8100;
    at_type        <= in_offset == LEN_W'(13);
    at_tagged_type <= in_offset == LEN_W'(17);
    is_ecpri       <= {in_previous, in_data} == 16'hAEFE;
    is_zero        <= in_data == 8'd0;
    is_one         <= in_data == 8'd1;
    is_two         <= in_data == 8'd2;
    is_three       <= in_data == 8'd3;
    revision_bad   <= in_data[7:4] != 4'd1 || in_data[0];
    fragment_bad   <= !in_data[7] || in_data[6:0] != 7'd0;
    version_bad    <= in_data[6:4] != 3'd1;
    range_high_bad <= in_data[7:4] > 4'd9 || in_data[3:0] != 4'd0;
    range_low_bad  <= in_data[7] || (in_data[6] && !cfg_numerology) || in_data[5] || in_data[4]
                      || (in_data[3] && in_data[2] && in_data[1]);
    method_bad     <= !(in_data[3:0] == 4'd0 || in_data[3:0] == 4'd1);
  end

  // ==========================================================================
  // Message fields
  // ==========================================================================

  /* verilator lint_off PROCASSINIT */
  logic             vlan         = 1'b0;
  logic             vlan_offsets = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic             plane;
  logic             direction;
  logic             type3;
  logic [15:0]      eaxc;
  logic [7:0]       seq_id;
  logic [7:0]       frame_id;
  logic [3:0]       subframe_id;
  logic [5:0]       slot_id;
  logic [5:0]       symbol_id;
  logic [7:0]       declared_sections;
  logic [11:0]      message_end;      // destination address to payload end
  logic             message_end_large;
  logic [2:0]       reason;
  logic             malformed;
  logic             range_bad;

  // Bounds derived from the payload size one byte after it is known, so that
  // each byte-cycle decision below is a single compare against a register.
  logic [11:0]      message_last;     // offset of the last payload byte
  logic [11:0]      last_header_start;// latest offset a section header may start
  logic             end_bad_u;        // no room for a U-plane section
  logic             end_bad_c1;
  logic             end_bad_c3;
  logic             message_sent;
  logic [7:0]       section_count;

  // ==========================================================================
  // Section fields
  // ==========================================================================

  logic [LEN_W-1:0] section_start;
  logic [11:0]      section_id;
  logic [9:0]       start_prb;
  logic [7:0]       num_prb;
  logic [LEN_W-1:0] section_length;
  logic             section_last;
  logic [5:0]       prb_size;
  logic [5:0]       prb_left;          // bytes left in the current PRB, less one
  logic [7:0]       prbs_left;         // PRBs left, including the current one

  // U-plane sections carry udCompHdr in their header when the static setting
  // says so. Their header is then six bytes, else four.
  logic             comp_in_section;
  logic [3:0]       header_bytes;

  assign comp_in_section = cfg_uplane_comp[8];
  assign header_bytes    = plane == PLANE_C ? (type3 ? 4'd12 : 4'd8)
                         : (comp_in_section ? 4'd6 : 4'd4);

  // PRB size from a udCompHdr byte: 3 x udIqWidth, plus the exponent byte
  // for block floating point. A width of 0 means 16 bits.
  function automatic logic [5:0] size_of_prb(input logic [7:0] comp_header);
    logic [4:0] width;
    width = comp_header[7:4] == 4'd0 ? 5'd16 : {1'b0, comp_header[7:4]};
    return 6'({width, 1'b0}) + 6'(width) + 6'(comp_header[3:0] == 4'd1);
  endfunction

  // ==========================================================================
  // U-plane section length pipeline
  // ==========================================================================

  // numPrb x PRB size is formed by shift and add over three cycles, with no
  // multiplier. The section boundary itself is found by counting PRBs, so
  // the pipeline only has to finish before the next section's record.
  logic             length_start;
  logic [7:0]       length_prbs;
  logic [5:0]       length_size;
  logic             length_stage1;
  logic             length_stage2;
  logic [10:0]      partial_low;
  logic [10:0]      partial_high;
  logic [13:0]      product;
  logic [11:0]      section_room;     // message_end - first data byte
  logic             section_emit;
  logic             message_emit;

  always_ff @(posedge clk) begin
    partial_low  <= (length_size[0] ? 11'(length_prbs)      : 11'd0)
                  + (length_size[1] ? 11'(length_prbs) << 1 : 11'd0)
                  + (length_size[2] ? 11'(length_prbs) << 2 : 11'd0);
    partial_high <= (length_size[3] ? 11'(length_prbs)      : 11'd0)
                  + (length_size[4] ? 11'(length_prbs) << 1 : 11'd0)
                  + (length_size[5] ? 11'(length_prbs) << 2 : 11'd0);
    product      <= 14'(partial_low) + (14'(partial_high) << 3);

    if (rst) begin
      length_stage1 <= 1'b0;
      length_stage2 <= 1'b0;
    end else begin
      length_stage1 <= length_start;
      length_stage2 <= length_stage1;
    end
  end

  // ==========================================================================
  // Bounds and sizes ahead of the parser
  // ==========================================================================

  logic [11:0] application_start;
  logic        at_last;
  logic        past_header_start;
  logic        past_end;
  logic [7:0]  section_comp;          // udCompHdr of the current section
  logic [5:0]  section_size;
  logic [5:0]  default_size;
  logic [5:0]  default_size_m1;
  logic        default_method_bad;

  // The application header starts at 22, or 26 behind a tag.
  assign application_start = vlan_offsets ? 12'd26 : 12'd22;

  // The tag flag is cleared and set from byte tests registered a cycle
  // early, so its enable and reset are one LUT of the parser's own flops.
  // Setting a flag that is already set changes nothing, so the flag is not
  // among its own inputs.
  (* keep *) always_ff @(posedge clk)
    if (!rst && first_valid)
      vlan <= 1'b0;
    else if (!rst && tag_found && state == P_ETH)
      vlan <= 1'b1;

  // A second tag flag, set and cleared exactly as vlan, feeds the header
  // offsets and the records, so the flip-flop that decides on the tag keeps
  // only local loads and can sit by its own logic. keep stops synthesis from
  // merging the two.
  (* keep *) always_ff @(posedge clk)
    if (!rst && first_valid)
      vlan_offsets <= 1'b0;
    else if (!rst && tag_found && state == P_ETH)
      vlan_offsets <= 1'b1;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    assert (vlan_offsets === vlan)
      else $error("fh_rx_parser: tag flags differ");
`endif

  always_ff @(posedge clk) begin
    cut_armed <= message_sent && reason == RSN_OK && !message_end_large;
    cut_last  <= (message_end < 12'(PAD_LENGTH)) ? PAD_LENGTH - LEN_W'(1) : LEN_W'(message_last);
    message_last      <= message_end - 12'd1;
    last_header_start <= message_end - 12'(header_bytes);
    end_bad_u  <= message_end_large || message_end > 12'(MAX_FRAME - 4)
                  || message_end <= application_start + 12'd4;
    end_bad_c1 <= message_end_large || message_end > 12'(MAX_FRAME - 4)
                  || message_end <= application_start + 12'd8;
    end_bad_c3 <= message_end_large || message_end > 12'(MAX_FRAME - 4)
                  || message_end <= application_start + 12'd12;
  end

  // Bytes of a frame arrive on consecutive cycles, so each offset compare is
  // made one cycle early against the offset of the byte before.
  always_ff @(posedge clk) begin
    at_last           <= 12'(byte_offset) + 12'd1 == message_last;
    past_header_start <= 12'(byte_offset) >= last_header_start;
    past_end          <= 12'(byte_offset) >= message_last;
  end

  // The default PRB size follows a static register, so it is registered
  // twice rather than formed from the input in the byte cycle.
  always_ff @(posedge clk) begin
    default_size       <= size_of_prb(cfg_uplane_comp[7:0]);
    default_size_m1    <= default_size - 6'd1;
    default_method_bad <= !(cfg_uplane_comp[3:0] == 4'd0 || cfg_uplane_comp[3:0] == 4'd1);
  end

  assign section_size = size_of_prb(section_comp);

  // ==========================================================================
  // Parser
  // ==========================================================================

  logic [11:0] offset_next;
  logic        last_before_end;

  assign offset_next     = 12'(byte_offset) + 12'd1;
  assign last_before_end = at_last;

  always_ff @(posedge clk) begin
    message_emit <= 1'b0;
    section_emit <= 1'b0;
    length_start <= 1'b0;

    if (rst) begin
      state <= P_IDLE;
    end else begin
      if (byte_valid) begin
        previous <= byte_data;
        pos      <= {pos[10:0], 1'b0};

        if (byte_first) begin
          state             <= P_ETH;
          reason            <= RSN_OK;
          malformed         <= 1'b0;
          section_count     <= '0;
          message_end       <= '0;
          message_end_large <= 1'b0;
          plane             <= PLANE_U;
          type3             <= 1'b0;
          direction         <= 1'b0;
          eaxc              <= '0;
          seq_id            <= '0;
          frame_id          <= '0;
          subframe_id       <= '0;
          slot_id           <= '0;
          symbol_id         <= '0;
        end else begin
          case (state)

            // Ethernet header, with at most one tag
            P_ETH:
              if (vlan ? at_tagged_type : at_type) begin
                pos <= 12'd1;
                if (!vlan && tag_found) begin
                  // tagged, the type follows at offset 17
                end else if (is_ecpri) begin
                  state <= P_ECPRI;
                end else begin
                  reason       <= RSN_NOT_ECPRI;
                  message_emit <= 1'b1;
                  state        <= P_DROP;
                end
              end

            // eCPRI common header, eAxC ID and sequence field
            P_ECPRI: begin
              case (1'b1)
                pos[0]:
                  if (revision_bad) begin
                    reason       <= RSN_UNSUPPORTED;
                    message_emit <= 1'b1;
                    state        <= P_DROP;
                  end
                pos[1]:
                  if (is_zero) begin
                    plane <= PLANE_U;
                  end else if (is_two) begin
                    plane <= PLANE_C;
                  end else begin
                    reason       <= RSN_UNSUPPORTED;
                    message_emit <= 1'b1;
                    state        <= P_DROP;
                  end
                pos[3]: begin
                  // offset_next is E + 4, where the payload size starts counting
                  {message_end_large, message_end} <=
                      13'({previous, byte_data}) + 13'(offset_next);
                  if (previous[7:4] != 4'd0)
                    message_end_large <= 1'b1;
                end
                pos[4]: eaxc[15:8] <= byte_data;
                pos[5]: eaxc[7:0]  <= byte_data;
                pos[6]: seq_id     <= byte_data;
                pos[7]: begin
                  pos <= 12'd1;
                  if (fragment_bad) begin
                    reason       <= RSN_FRAGMENT;
                    message_emit <= 1'b1;
                    state        <= P_DROP;
                  end else begin
                    state <= P_APP;
                  end
                end
                default: ;
              endcase
            end

            // Application header, then the C-plane common header
            P_APP: begin
              case (1'b1)
                pos[0]: begin
                  direction <= byte_data[7];
                  if (version_bad || (plane == PLANE_U && !byte_data[7])) begin
                    reason       <= RSN_UNSUPPORTED;
                    message_emit <= 1'b1;
                    state        <= P_DROP;
                  end
                end
                pos[1]: frame_id <= byte_data;
                pos[2]: begin
                  subframe_id   <= byte_data[7:4];
                  slot_id[5:2]  <= byte_data[3:0];
                  range_bad     <= range_high_bad;
                end
                pos[3]: begin
                  slot_id[1:0] <= byte_data[7:6];
                  symbol_id    <= byte_data[5:0];
                  if (range_bad || range_low_bad) begin
                    reason       <= RSN_MALFORMED;
                    message_emit <= 1'b1;
                    state        <= P_DROP;
                  end else if (plane == PLANE_U) begin
                    message_emit <= 1'b1;
                    if (end_bad_u) begin
                      reason <= RSN_MALFORMED;
                      state  <= P_DROP;
                    end else begin
                      state <= P_SECTION;
                      pos   <= 12'd1;
                    end
                  end
                end
                pos[4]: begin
                  declared_sections <= byte_data;
                  if (is_zero) begin
                    reason       <= RSN_MALFORMED;
                    message_emit <= 1'b1;
                    state        <= P_DROP;
                  end
                end
                pos[5]: begin
                  type3        <= is_three;
                  message_emit <= 1'b1;
                  if (!is_one && !is_three) begin
                    reason <= RSN_UNSUPPORTED;
                    state  <= P_DROP;
                  end else if (is_three ? end_bad_c3 : end_bad_c1) begin
                    reason <= RSN_MALFORMED;
                    state  <= P_DROP;
                  end
                end
                default:
                  if (type3 ? pos[11] : pos[7]) begin
                    state <= P_SECTION;
                    pos   <= 12'd1;
                  end
              endcase
            end

            // Section header
            P_SECTION: begin
              case (1'b1)
                pos[0]: begin
                  section_start    <= byte_offset;
                  section_id[11:4] <= byte_data;
                  if (section_count == 8'(MAX_SECTIONS)
                      || (plane == PLANE_C && section_count == declared_sections)
                      || past_header_start) begin
                    malformed <= 1'b1;
                    state     <= P_DROP;
                  end
                end
                pos[1]: begin
                  section_id[3:0] <= byte_data[7:4];
                  start_prb[9:8]  <= byte_data[1:0];
                  section_room    <= last_header_start - 12'(section_start);
                end
                pos[2]: start_prb[7:0] <= byte_data;
                pos[3]: begin
                  num_prb <= byte_data;
                  if (is_zero || (plane == PLANE_U && !comp_in_section && default_method_bad)) begin
                    malformed <= 1'b1;
                    state     <= P_DROP;
                  end else if (plane == PLANE_U && !comp_in_section) begin
                    length_start <= 1'b1;
                    length_prbs  <= byte_data;
                    length_size  <= default_size;
                    prb_size     <= default_size;
                    prb_left     <= default_size_m1;
                    prbs_left    <= byte_data;
                    state        <= P_DATA;
                  end
                end
                pos[4]:
                  if (plane == PLANE_U) begin
                    section_comp <= byte_data;
                    if (method_bad) begin
                      malformed <= 1'b1;
                      state     <= P_DROP;
                    end
                  end
                // The PRB size from udCompHdr is taken one byte later, on
                // the reserved byte, to keep it out of the byte-cycle path.
                pos[5]:
                  if (plane == PLANE_U) begin
                    length_start <= 1'b1;
                    length_prbs  <= num_prb;
                    length_size  <= section_size;
                    prb_size     <= section_size;
                    prb_left     <= section_size - 6'd1;
                    prbs_left    <= num_prb;
                    state        <= P_DATA;
                  end
                pos[6]:
                  if (byte_data[7]) begin
                    malformed <= 1'b1;
                    state     <= P_DROP;
                  end
                default: ;
              endcase

              // C-plane section complete
              if (plane == PLANE_C && (type3 ? pos[11] : pos[7])) begin
                section_length <= LEN_W'(header_bytes);
                section_last   <= last_before_end;
                section_emit   <= 1'b1;
                section_count  <= section_count + 8'd1;
                pos            <= 12'd1;
                state          <= last_before_end ? P_DONE : P_SECTION;
              end
            end

            // U-plane PRB data, counted down to the section end
            P_DATA: begin
              if (past_end) begin
                malformed <= 1'b1;
                state     <= P_DROP;
              end else if (prb_left != '0) begin
                prb_left <= prb_left - 6'd1;
              end else if (prbs_left != 8'd1) begin
                prb_left  <= prb_size - 6'd1;
                prbs_left <= prbs_left - 8'd1;
              end else begin
                section_count <= section_count + 8'd1;
                pos           <= 12'd1;
                state         <= last_before_end ? P_DONE : P_SECTION;
              end
            end

            default: ;
          endcase
        end
      end

      // Section length result. It comes after the byte cases so that a
      // section found too long stops the parse whatever the byte did.
      if (length_stage2 && state != P_DROP) begin
        if (product > 14'(section_room)) begin
          malformed <= 1'b1;
          state     <= P_DROP;
        end else begin
          section_length <= LEN_W'(14'(header_bytes) + product);
          section_last   <= product == 14'(section_room);
          section_emit   <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  msg_rec_t message_record;
  msg_rec_t short_record;
  sec_rec_t section_record;
  end_rec_t end_record;

  always_comb begin
    message_record               = '0;
    message_record.kind          = REC_MSG;
    message_record.reason        = reason;
    message_record.plane         = plane;
    message_record.direction     = direction;
    message_record.section_type3 = type3;
    message_record.vlan          = vlan_offsets;
    message_record.eaxc          = eaxc;
    message_record.seq_id        = seq_id;
    message_record.frame_id      = frame_id;
    message_record.subframe_id   = subframe_id;
    message_record.slot_id       = slot_id;
    message_record.symbol_id     = symbol_id;
    message_record.length        = message_end_large ? '0 : LEN_W'(message_end);

    section_record            = '0;
    section_record.kind       = REC_SEC;
    section_record.section_id = section_id;
    section_record.start_prb  = start_prb;
    section_record.num_prb    = num_prb;
    section_record.offset     = section_start;
    section_record.length     = section_length;
    section_record.last       = section_last;

    short_record = message_record;
    if (reason == RSN_OK)
      short_record.reason = RSN_SHORT;
  end

  // ==========================================================================
  // Frame end
  // ==========================================================================

  logic [2:0]           mac_status;
  logic [LEN_W-1:0]     received_length;
  logic [2:0]           final_status;
  logic                 reached_end;

  // The payload end was reached with every section complete. A frame with
  // bytes past it is allowed only when it is exactly the padded minimum.
  assign reached_end = state == P_DONE;

  always_comb begin
    if (mac_status != ST_GOOD)
      final_status = mac_status;
    else if (reason == RSN_MALFORMED || malformed)
      final_status = ST_MALFORMED;
    else if (reason != RSN_OK)
      final_status = ST_GOOD;
    else if (12'(received_length) < message_end || !reached_end)
      final_status = ST_TRUNCATED;
    else if (plane == PLANE_C && section_count != declared_sections)
      final_status = ST_MALFORMED;
    else if (12'(received_length) > message_end
             && !(received_length == PAD_LENGTH && message_end < 12'(PAD_LENGTH)))
      final_status = ST_MALFORMED;
    else
      final_status = ST_GOOD;
  end

  always_comb begin
    end_record        = '0;
    end_record.kind   = REC_END;
    end_record.status = final_status;
    end_record.length = received_length;
  end

  // A burst without a single data byte is not a frame to the parser, and its
  // end must not overwrite the status of a frame still in the end pipeline.
  always_ff @(posedge clk) begin
    if (frame_end && frame_open) begin
      mac_status      <= frame_status;
      received_length <= frame_length;
    end

    if (rst) begin
      end_pipe   <= '0;
      frame_open <= 1'b0;
    end else begin
      end_pipe <= {end_pipe[END_DELAY-2:0], frame_end && frame_open};
      if (byte_valid && byte_first)
        frame_open <= 1'b1;
      else if (frame_end)
        frame_open <= 1'b0;
    end
  end

  // A frame that ended before its message record went out gets one now,
  // one cycle ahead of its END record.
  logic short_emit;

  assign short_emit = end_pipe[END_DELAY-2] && !message_sent;

  always_ff @(posedge clk) begin
    rec_valid  <= 1'b0;
    done_valid <= 1'b0;

    if (rst) begin
      message_sent <= 1'b0;
    end else if (byte_valid && byte_first) begin
      message_sent <= 1'b0;
    end else if (short_emit) begin
      rec_valid    <= 1'b1;
      rec_data     <= short_record;
      message_sent <= 1'b1;
    end else if (message_emit) begin
      rec_valid    <= 1'b1;
      rec_data     <= message_record;
      message_sent <= 1'b1;
    end else if (section_emit) begin
      rec_valid <= 1'b1;
      rec_data  <= section_record;
    end else if (end_pipe[END_DELAY-1]) begin
      rec_valid <= 1'b1;
      rec_data  <= end_record;
    end

    if (end_pipe[END_DELAY-1]) begin
      done_valid    <= 1'b1;
      done_status   <= final_status;
      done_reason   <= reason;
      done_plane    <= plane;
      done_sections <= section_count;
    end
  end

  // ==========================================================================
  // Ingress history, one entry per section record
  // ==========================================================================

  logic [7:0] history_number;

  always_ff @(posedge clk) begin
    hist_write <= 1'b0;
    if (rst) begin
      history_number <= '0;
    end else if (section_emit) begin
      hist_write     <= 1'b1;
      hist_data      <= {history_number, plane, eaxc, seq_id, subframe_id, slot_id[0],
                         symbol_id[3:0], section_id, start_prb, num_prb};
      history_number <= history_number + 8'd1;
    end
  end

endmodule
