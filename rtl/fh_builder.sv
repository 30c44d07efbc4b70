// ============================================================================
// fh_builder.sv : message acceptance, count and metadata writes
// ============================================================================

module fh_builder
  import fh_pkg::*;
  import fh_broadcast_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // The builder reads its own fields of the configuration struct and the
  // air-time bits of now_t64.
  /* verilator lint_off UNUSEDSIGNAL */
  input  dp_cfg_t                 cfg,
  input  logic [T64_W-1:0]        now_t64,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]              frame_number,
  input  logic [17:0]             frame_offset,
  input  logic                    time_valid,
  input  logic                    flush_all,

  // record FIFO, first word falls through
  input  logic                    rec_valid,
  output logic                    rec_ready,
  input  logic [71:0]             rec_data,

  // frame_info from the store writer
  input  logic                    fi_valid,
  output logic                    fi_ready,
  input  logic [SLOT_W-1:0]       fi_slot,
  input  logic [ADDR_W-1:0]       fi_addr,
  input  logic                    fi_stored,

  output logic                    cw_valid,
  input  logic                    cw_ready,
  output logic [SLOT_W-1:0]       cw_slot,
  output logic [COUNT_W-1:0]      cw_count,

  output logic                    md_valid,
  input  logic                    md_ready,
  output logic                    md_present,
  output meta_word_t              md_word,
  input  logic                    md_done,

  // port filters
  /* verilator lint_off PROCASSINIT */
  output bcast_t                  bcast      = '0,
  /* verilator lint_on PROCASSINIT */
  input  logic                    lookup_valid,
  input  logic [NUM_PORTS-1:0]    lookup_candidates,
  input  logic                    stall,
  output logic                    idle,

  // counter events
  /* verilator lint_off PROCASSINIT */
  output logic [RXC_COUNT-1:0]    rx_event   = '0,
  output logic [2:0]              eaxc_event = '0,
  /* verilator lint_on PROCASSINIT */
  output logic [EAXC_IDX_W-1:0]   eaxc_event_index
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_CHECK,
    S_LOOKUP,
    S_LOOKUP_WAIT,
    S_INFO,
    S_COUNT,
    S_META,
    S_META_DONE,
    S_OPEN,
    S_BODY,
    S_SKIP,
    S_ABORT
  } state_t;

  state_t state;

  // views of one record word
  /* verilator lint_off UNUSEDSIGNAL */
  msg_rec_t record_message;
  sec_rec_t record_section;
  end_rec_t record_end;
  /* verilator lint_on UNUSEDSIGNAL */

  assign record_message = msg_rec_t'(rec_data);
  assign record_section = sec_rec_t'(rec_data);
  assign record_end     = end_rec_t'(rec_data);

  // ==========================================================================
  // Message fields
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  msg_rec_t          message;         // kind and spare bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic              accepted;
  logic [1:0]        tclass;
  logic [SLOT_W-1:0] slot;
  logic [ADDR_W-1:0] meta_addr;
  logic [NUM_PORTS-1:0] candidates;
  logic [COUNT_W-1:0]   candidate_count;

  always_comb begin
    tclass = timing_class(message.plane, message.direction);
  end

  // ==========================================================================
  // eAxC match, first valid entry wins
  // ==========================================================================

  // Encoded in groups of eight and then across the groups, so no stage
  // holds a 32-deep priority chain.
  logic [EAXC_ENTRIES-1:0] match;
  logic [3:0]              group_hit;
  logic [3:0][2:0]         group_index;
  logic                    eaxc_hit;
  logic [EAXC_IDX_W-1:0]   eaxc_index;

  always_ff @(posedge clk) begin
    for (int i = 0; i < EAXC_ENTRIES; i++)
      match[i] <= cfg.eaxc_match[i].valid && cfg.eaxc_match[i].eaxc == message.eaxc;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_hit[g]   <= |match[8*g +: 8];
      group_index[g] <= '0;
      for (int i = 7; i >= 0; i--)
        if (match[8*g + i])
          group_index[g] <= 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    eaxc_hit <= |group_hit;
    if (group_hit[0])
      eaxc_index <= {2'd0, group_index[0]};
    else if (group_hit[1])
      eaxc_index <= {2'd1, group_index[1]};
    else if (group_hit[2])
      eaxc_index <= {2'd2, group_index[2]};
    else
      eaxc_index <= {2'd3, group_index[3]};
  end

  // ==========================================================================
  // Last accepted sequence ID per index and plane
  // ==========================================================================

  logic [7:0] last_sequence [2*EAXC_ENTRIES];
  logic [2*EAXC_ENTRIES-1:0] last_known;
  logic [EAXC_IDX_W:0] sequence_key;
  logic [7:0] last_value;
  logic       last_valid;

  assign sequence_key = {eaxc_index, message.plane};

  always_ff @(posedge clk) begin
    last_value <= last_sequence[sequence_key];
    last_valid <= last_known[sequence_key];
  end

  // ==========================================================================
  // Air time
  // ==========================================================================

  logic             airtime_start;
  logic             airtime_done;
  logic             range_error;
  logic             beyond_horizon;
  logic [AIR_W-1:0] air_time;
  logic             time_valid_sampled;

  // held in reset through a flush, so an aborted header leaves no result
  fh_airtime airtime (
    .clk            (clk),
    .rst            (rst || flush_all),
    .start          (airtime_start),
    .frame_id       (message.frame_id),
    .subframe_id    (message.subframe_id),
    .slot_id        (message.slot_id),
    .symbol_id      (message.symbol_id),
    .numerology     (cfg.numerology),
    .horizon        (cfg.horizon),
    .now            (now_t64[AIR_W-1:0]),
    .frame_number   (frame_number),
    .frame_offset   (frame_offset),
    .done           (airtime_done),
    .range_error    (range_error),
    .beyond_horizon (beyond_horizon),
    .air_time       (air_time)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic record_take;
  logic may_send;

  always_comb begin
    record_take = 1'b0;
    case (state)
      S_IDLE:  record_take = rec_valid && !flush_all;
      S_BODY:  record_take = rec_valid && !stall && !flush_all
                             && record_message.kind != REC_MSG;
      S_SKIP:  record_take = rec_valid && !flush_all
                             && record_message.kind != REC_MSG;
      default: record_take = 1'b0;
    endcase
  end

  assign rec_ready = record_take;
  assign fi_ready  = state == S_INFO && fi_valid && !flush_all;
  assign may_send  = !stall;
  assign idle      = state == S_IDLE;

  // popcount of the returned candidates, summed in pairs
  function automatic logic [COUNT_W-1:0] ones(input logic [NUM_PORTS-1:0] bits);
    logic [COUNT_W-1:0] pairs [(NUM_PORTS+1)/2];
    logic [COUNT_W-1:0] total;
    for (int k = 0; k < (NUM_PORTS + 1) / 2; k++)
      pairs[k] = COUNT_W'(bits[2*k]) + (2*k + 1 < NUM_PORTS ? COUNT_W'(bits[2*k + 1]) : '0);
    total = '0;
    for (int k = 0; k < (NUM_PORTS + 1) / 2; k++)
      total = total + pairs[k];
    return total;
  endfunction

  always_ff @(posedge clk) begin
    airtime_start    <= 1'b0;
    bcast.kind       <= EV_NONE;
    rx_event         <= '0;
    eaxc_event       <= '0;

    if (rst) begin
      state    <= S_IDLE;
      accepted <= 1'b0;
      cw_valid <= 1'b0;
      md_valid <= 1'b0;
      last_known <= '0;
    end else if (flush_all && state != S_IDLE && state != S_ABORT) begin
      // Ports hold a copy in build only after OPEN, so only then is an END
      // owed to them.
      cw_valid <= 1'b0;
      md_valid <= 1'b0;
      state    <= state == S_BODY ? S_ABORT : S_IDLE;
    end else begin
      case (state)

        // ------------------------------------------------------------------
        S_IDLE: begin
          if (record_take && record_message.kind == REC_MSG) begin
            message            <= record_message;
            airtime_start      <= 1'b1;
            time_valid_sampled <= time_valid;
            state              <= S_CHECK;
          end
        end

        // ------------------------------------------------------------------
        // Match, sequence and air time have all settled at airtime_done.
        S_CHECK: begin
          if (airtime_done) begin
            accepted         <= 1'b0;
            eaxc_event_index <= eaxc_index;
            state            <= S_INFO;
            if (message.reason != RSN_OK) begin
              // counted by the parser
            end else if (range_error) begin
              rx_event[RXC_MALFORMED]  <= 1'b1;
              eaxc_event[EXC_DROPS]    <= eaxc_hit;
            end else if (!eaxc_hit) begin
              rx_event[RXC_UNKNOWN_EAXC] <= 1'b1;
            end else if (last_valid && last_value == message.seq_id) begin
              rx_event[RXC_DUPLICATE]  <= 1'b1;
              eaxc_event[EXC_DROPS]    <= 1'b1;
            end else if (!time_valid_sampled) begin
              rx_event[RXC_TIME_INVALID] <= 1'b1;
              eaxc_event[EXC_DROPS]      <= 1'b1;
            end else if (beyond_horizon) begin
              rx_event[RXC_HORIZON]    <= 1'b1;
              eaxc_event[EXC_DROPS]    <= 1'b1;
            end else begin
              accepted <= 1'b1;
              state    <= S_LOOKUP;
            end
          end
        end

        // ------------------------------------------------------------------
        S_LOOKUP: begin
          if (may_send) begin
            bcast.kind    <= EV_LOOKUP;
            bcast.payload <= EV_PAYLOAD_W'(ev_lookup_t'{
                               index: eaxc_index, plane: message.plane, spare: '0});
            state         <= S_LOOKUP_WAIT;
          end
        end

        S_LOOKUP_WAIT: begin
          if (lookup_valid) begin
            candidates      <= lookup_candidates;
            candidate_count <= ones(lookup_candidates);
            state           <= S_INFO;
          end
        end

        // ------------------------------------------------------------------
        S_INFO: begin
          if (fi_valid) begin
            slot      <= fi_slot;
            meta_addr <= fi_addr;
            if (accepted && !fi_stored) begin
              accepted                    <= 1'b0;
              rx_event[RXC_STORE_FULL]    <= 1'b1;
              eaxc_event[EXC_DROPS]       <= 1'b1;
            end
            if (fi_stored) begin
              cw_valid <= 1'b1;
              state    <= S_COUNT;
            end else begin
              state    <= S_SKIP;
            end
          end
        end

        S_COUNT: begin
          if (cw_ready) begin
            cw_valid <= 1'b0;
            md_valid <= 1'b1;
            state    <= S_META;
          end
        end

        S_META: begin
          if (md_ready) begin
            md_valid <= 1'b0;
            state    <= accepted ? S_META_DONE : S_SKIP;
          end
        end

        S_META_DONE: begin
          if (md_done)
            state <= S_OPEN;
        end

        // ------------------------------------------------------------------
        S_OPEN: begin
          if (may_send) begin
            bcast.kind       <= EV_OPEN;
            bcast.candidates <= candidates;
            bcast.payload    <= EV_PAYLOAD_W'(ev_open_t'{
                                  tclass: tclass, air_time: air_time,
                                  addr: meta_addr, slot: slot,
                                  frame_length: md_word.length});
            eaxc_event[EXC_MESSAGES] <= 1'b1;
            rx_event[RXC_SEQ_GAP]    <= last_valid && message.seq_id != last_value + 8'd1;
            state            <= S_BODY;
          end
        end

        S_BODY: begin
          if (rec_valid && may_send) begin
            if (record_message.kind == REC_SEC) begin
              bcast.kind    <= EV_SECTION;
              bcast.payload <= EV_PAYLOAD_W'(ev_section_t'{
                                 section_id: record_section.section_id,
                                 start_prb:  record_section.start_prb,
                                 num_prb:    record_section.num_prb,
                                 offset:     record_section.offset,
                                 length:     record_section.length,
                                 last:       record_section.last,
                                 spare:      '0});
              eaxc_event[EXC_SECTIONS] <= 1'b1;
            end else begin
              // END, or a MSG with its END lost, which is left in the FIFO
              bcast.kind    <= EV_END;
              bcast.payload <= EV_PAYLOAD_W'(ev_end_t'{
                                 good:  record_message.kind == REC_END
                                        && record_end.status == ST_GOOD,
                                 cut_short: record_message.kind == REC_MSG,
                                 spare: '0});
              state         <= S_IDLE;
              if (record_message.kind == REC_END && record_end.status == ST_GOOD) begin
                last_sequence[sequence_key] <= message.seq_id;
                last_known[sequence_key]    <= 1'b1;
              end
            end
          end
        end

        S_SKIP: begin
          if (rec_valid && record_message.kind != REC_SEC)
            state <= S_IDLE;
        end

        S_ABORT: begin
          if (may_send) begin
            bcast.kind    <= EV_END;
            bcast.payload <= EV_PAYLOAD_W'(ev_end_t'{good: 1'b0, cut_short: 1'b1, spare: '0});
            state         <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end

    // The DU-loss sequence forgets the last accepted IDs, as a dp reset does,
    // so the first message of each index and plane after it is no gap.
    if (flush_all)
      last_known <= '0;
  end

  // ==========================================================================
  // Store writes
  // ==========================================================================

  assign cw_slot    = slot;
  assign cw_count   = accepted ? candidate_count : '0;
  assign md_present = accepted;

  always_comb begin
    md_word               = '0;
    md_word.air_time      = air_time;
    md_word.slot          = slot;
    // A message under 60 bytes came in a padded frame, and a whole copy carries
    // the received padding (the store holds it), so its length is the frame's.
    md_word.length        = message.length < LEN_W'(60) ? LEN_W'(60) : message.length;
    md_word.eaxc_index    = eaxc_index;
    md_word.vlan          = message.vlan;
    md_word.section_type3 = message.section_type3;
    md_word.direction     = message.direction;
    md_word.plane         = message.plane;
    md_word.status        = MS_PENDING;
  end

endmodule
