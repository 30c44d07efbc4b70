// ============================================================================
// fh_tx_mac.sv : copy start rule, header rewrite, FCS and framing
// ============================================================================

module fh_tx_mac
  import fh_pkg::*;
#(
  parameter int GATE_LEAD_NS = 48
) (
  input  logic                  clk,
  input  logic                  rst,

  // Port FIFO head, first-word fall-through, and the copy records beside it
  input  logic                  fifo_ready,
  input  logic [71:0]           fifo_word,
  input  logic                  fifo_empty,
  input  logic [9:0]            fifo_count,
  output logic                  fifo_pop,
  input  logic                  record_bad,
  input  logic                  record_empty,
  output logic                  record_take,

  input  logic [23:0]           now_ns,
  input  logic                  time_valid,
  input  logic                  time_step,
  input  logic                  hold,
  input  logic                  du_flush,
  input  logic [3:0]            flush_epoch,
  output logic                  idle,

  input  tx_port_cfg_t          cfg,
  output logic                  header_busy,
  input  logic [15:0]           guard_ns,
  input  logic                  remap_write,
  input  logic [EAXC_IDX_W-1:0] remap_index,
  input  logic [15:0]           remap_eaxc,

  /* verilator lint_off PROCASSINIT */
  output logic                  tx_en       = 1'b0,
  output logic [7:0]            txd         = 8'h00,

  output logic [TX_LINE_FLUSHED:0] count_event = '0,
  output logic [LEN_W-1:0]      count_bytes,
  output logic                  hist_write  = 1'b0,
  /* verilator lint_on PROCASSINIT */
  output logic [95:0]           hist_data
);

  // ==========================================================================
  // Egress history entry
  // ==========================================================================

  typedef struct packed {
    logic [15:0]      eaxc;
    logic [7:0]       seq_id;
    logic [7:0]       frame_id;
    logic [3:0]       subframe_id;
    logic [5:0]       slot_id;
    logic [5:0]       symbol_id;
    logic [11:0]      section_id;
    logic [9:0]       start_prb;
    logic [7:0]       num_prb;
    logic [LEN_W-1:0] length;
    logic [1:0]       tclass;
    logic             plane;
    logic             partial;
    logic             vlan;
    logic             inverted_fcs;
    logic             underrun;
  } tx_hist_t;

  localparam int MIN_DATA = 60;
  localparam int MAX_DATA = MAX_FRAME - 4;

  // Enabled lanes, counted by halves in gates so the count stays off the
  // carry chains
  function automatic logic [2:0] half_count(input logic [3:0] lanes);
    unique case (lanes)
      4'h0:                   return 3'd0;
      4'h1, 4'h2, 4'h4, 4'h8: return 3'd1;
      4'h7, 4'hB, 4'hD, 4'hE: return 3'd3;
      4'hF:                   return 3'd4;
      default:                return 3'd2;
    endcase
  endfunction

  function automatic logic [3:0] lane_count(input logic [7:0] enables);
    logic [2:0] low, high;
    logic       carry0, carry1;
    low    = half_count(enables[3:0]);
    high   = half_count(enables[7:4]);
    carry0 = low[0] & high[0];
    carry1 = (low[1] & high[1]) | ((low[1] ^ high[1]) & carry0);
    return {(low[2] & high[2]) | ((low[2] ^ high[2]) & carry1),
            low[2] ^ high[2] ^ carry1,
            low[1] ^ high[1] ^ carry0,
            low[0] ^ high[0]};
  endfunction

  // a > b in gates, so it stays off the carry chain of the byte count
  function automatic logic greater4(input logic [3:0] a, input logic [3:0] b);
    logic [3:1] equal;
    equal = ~(a[3:1] ^ b[3:1]);
    return (a[3] & ~b[3])
         | (equal[3] & a[2] & ~b[2])
         | (equal[3] & equal[2] & a[1] & ~b[1])
         | (equal[3] & equal[2] & equal[1] & a[0] & ~b[0]);
  endfunction

  // FIFO readiness, registered. The FIFO's own empty flag stops the pop in
  // the cycle a flush starts, so the extra cycle only delays the reaction.
  // The port is also held while the sequence IDs are cleared after a reset,
  // which ends before the FIFO's flush handshake does.
  logic ready;
  logic seq_clearing;
  logic ready_next;

  assign ready_next = fifo_ready && !rst && !seq_clearing;

  always_ff @(posedge clk)
    ready <= ready_next;

  // ==========================================================================
  // FIFO head
  // ==========================================================================

  // A popped word is written to a four-entry word store, and its control
  // bits are registered raw, then decoded into a three-entry queue beside
  // it. The pop depends only on occupancy, and nothing but the store and a
  // register loads from the RAM's unregistered output. A taken word is
  // replaced three cycles later, so two entries would run dry on two
  // adjacent one-byte words (the last byte of one extent in lane 0, the
  // first of the next in lane 7). At most three words are live, so the
  // store's write slot never reaches the one being read.
  logic        raw_valid;
  logic [7:0]  raw_enables;
  logic [1:0]  raw_kind;
  logic [1:0]  raw_status;
  logic [1:0]  head_count;
  logic        word_take;
  logic [10:0] words_buffered;

  typedef struct packed {
    logic        is_data;
    logic        is_header;
    logic        is_shape;
    logic        is_trailer;
    logic        good;
    logic [3:0]  bytes;
    logic [2:0]  first_lane;
  } head_t;

  head_t head [3];
  head_t raw_decoded;

  logic [71:0] word_store [4];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [71:0] head_word;

  // The views overlap, and each is read only for its own fields
  /* verilator lint_off UNUSEDSIGNAL */
  pf_header_t  fifo_header;
  pf_trailer_t fifo_trailer;
  pf_data_t    fifo_data;
  pf_header_t  head_header;
  pf_shape_t   head_shape;
  pf_data_t    head_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fifo_header  = pf_header_t'(fifo_word);
  assign fifo_trailer = pf_trailer_t'(fifo_word);
  assign fifo_data    = pf_data_t'(fifo_word);

  always_comb begin
    raw_decoded.is_data    = raw_enables != '0;
    raw_decoded.is_header  = raw_enables == '0 && raw_kind == PF_HEADER;
    raw_decoded.is_shape   = raw_enables == '0 && raw_kind == PF_SHAPE;
    raw_decoded.is_trailer = raw_enables == '0 && raw_kind == PF_TRAILER;
    raw_decoded.good       = raw_status == MS_GOOD;
    raw_decoded.bytes      = lane_count(raw_enables);
    raw_decoded.first_lane = '0;
    for (int lane = 7; lane >= 0; lane--)
      if (raw_enables[lane]) raw_decoded.first_lane = 3'(lane);
  end

  always_ff @(posedge clk)
    if (fifo_pop)
      word_store[write_slot] <= fifo_word;

  assign head_word = word_store[read_slot];

  // room_for_pop is the occupancy test for the next cycle, registered, so
  // the pop is one gate after the FIFO's empty flag
  logic       room_for_pop;
  logic [1:0] head_count_next;

  assign fifo_pop        = !fifo_empty && room_for_pop && ready;
  assign words_buffered  = {1'b0, fifo_count} + 11'(3'(head_count) + 3'(raw_valid));
  assign head_count_next = head_count + 2'(raw_valid) - 2'(word_take);

  // Head occupancy and the room test are prepared for both outcomes of the
  // take, so word_take selects between registered terms only
  logic head_available;
  logic room_if_take;
  logic room_if_keep;
  logic head_if_take;
  logic head_if_keep;

  assign room_if_take = 3'(head_count) + 3'(raw_valid) + 3'(fifo_pop) <= 3'd3;
  assign room_if_keep = 3'(head_count) + 3'(raw_valid) + 3'(fifo_pop) <= 3'd2;
  assign head_if_take = 3'(head_count) + 3'(raw_valid) >= 3'd2;
  assign head_if_keep = head_count != '0 || raw_valid;

  always_ff @(posedge clk) begin
    raw_valid      <= fifo_pop;
    raw_enables    <= fifo_data.enables;
    raw_kind       <= fifo_header.kind;
    raw_status     <= fifo_trailer.status;
    write_slot     <= write_slot + 2'(fifo_pop);
    read_slot      <= read_slot + 2'(word_take);
    room_for_pop   <= word_take ? room_if_take : room_if_keep;
    head_count     <= head_count_next;
    head_available <= ready_next && ready && (word_take ? head_if_take : head_if_keep);

    // A raw word enters the first free entry after the shift
    if (word_take)
      head[0] <= (raw_valid && head_count == 2'd1) ? raw_decoded : head[1];
    else if (raw_valid && head_count == 2'd0)
      head[0] <= raw_decoded;

    if (word_take)
      head[1] <= (raw_valid && head_count == 2'd2) ? raw_decoded : head[2];
    else if (raw_valid && head_count == 2'd1)
      head[1] <= raw_decoded;

    if (raw_valid && head_count == (word_take ? 2'd3 : 2'd2))
      head[2] <= raw_decoded;

    if (rst || !ready) begin
      raw_valid    <= 1'b0;
      head_count   <= '0;
      write_slot   <= '0;
      read_slot    <= '0;
      room_for_pop <= 1'b1;
    end
  end

  logic head_is_data;
  logic head_is_header;
  logic head_is_shape;
  logic head_is_trailer;

  assign head_header     = pf_header_t'(head_word);
  assign head_shape      = pf_shape_t'(head_word);
  assign head_data       = pf_data_t'(head_word);
  assign head_is_data    = head[0].is_data;
  assign head_is_header  = head[0].is_header;
  assign head_is_shape   = head[0].is_shape;
  assign head_is_trailer = head[0].is_trailer;

  // ==========================================================================
  // Copy header
  // ==========================================================================

  typedef enum logic [2:0] {C_IDLE, C_SHAPE, C_PREP, C_HOLD, C_COPY} copy_state_t;

  copy_state_t           copy_state;
  logic                  copy_waiting;     // header taken, not yet launched or discarded

  assign copy_waiting = copy_state == C_SHAPE || copy_state == C_PREP || copy_state == C_HOLD;

  logic [LEN_W-1:0]      copy_length;
  logic                  copy_vlan;
  logic                  copy_partial;
  logic [7:0]            copy_sections;
  logic [EAXC_IDX_W-1:0] copy_index;
  logic                  copy_plane;
  logic [1:0]            copy_tclass;
  logic [AIR_W-1:0]      copy_air;
  logic [7:0]            copy_extents;
  logic [3:0]            copy_epoch;
  logic                  copy_stale;       // written before a DU-loss sequence ended
  logic                  copy_final;
  logic                  copy_first;       // first piece, padded past its frame's status
  logic [LEN_W-1:0]      copy_wire_length;
  logic [LEN_W-1:0]      copy_floor;
  logic [LEN_W-1:0]      copy_waited;
  logic [LEN_W-1:0]      copy_startable_waited;
  logic [LEN_W-1:0]      copy_trimmed;
  logic                  copy_fits;
  logic [LEN_W-1:0]      launch_length;
  logic [LEN_W-1:0]      copy_gate_length;
  logic [10:0]           copy_threshold;
  logic [15:0]           copy_payload;

  // Length and tag hold still for the whole copy, so the payload length
  // needs no register of its own
  assign copy_payload = 16'(copy_length) - (copy_vlan ? 16'd22 : 16'd18);
  logic [15:0]           copy_eaxc;
  logic [7:0]            copy_seq_id;
  logic                  prep_start;

  // Remap table, written from ctl through the crossing in fh_txport
  logic [15:0] remap_table [EAXC_ENTRIES];

  initial
    for (int entry = 0; entry < EAXC_ENTRIES; entry++)
      remap_table[entry] = '0;

  always_ff @(posedge clk)
    if (remap_write)
      remap_table[remap_index] <= remap_eaxc;

  // Sequence IDs
  logic [7:0] seq_read;
  logic       launch;
  logic       discard;

  fh_seq_ids seq_ids (
    .clk            (clk),
    .rst            (rst),
    .clearing       (seq_clearing),
    .index          (copy_index),
    .plane          (copy_plane),
    .seq_id         (seq_read),
    .advance        (launch),
    .advance_index  (copy_index),
    .advance_plane  (copy_plane),
    .advance_seq_id (copy_seq_id)
  );

  // Launch gate
  logic gate_ready;
  logic gate_early;
  logic gate_late;

  fh_launch_gate #(.LEAD_NS(GATE_LEAD_NS)) gate (
    .clk         (clk),
    .load        (prep_start),
    .air_time    (copy_air),
    .tclass      (copy_tclass),
    .wire_length (copy_gate_length),
    .window      (cfg.window),
    .guard_ns    (guard_ns),
    .now_ns      (now_ns),
    .ready       (gate_ready),
    .early       (gate_early),
    .late        (gate_late)
  );

  // ==========================================================================
  // Start rule and discard
  // ==========================================================================

  // A copy is complete when its record has arrived, which happens once every
  // word of it, the trailer included, is in the FIFO. The record at the head
  // belongs to the held copy only when no finished copy still owes one.
  // The start inputs are registered, so the decision sees them one cycle
  // late. A record seen then is still at the head, because none is taken
  // while a copy is held.
  logic [4:0] records_owed;
  logic       record_here;
  logic       record_here_bad;
  logic       enough_data;
  logic       startable;
  logic       wire_free;
  logic       discard_flush;
  logic       discard_time;
  logic       discard_bad;
  logic       discard_late;
  logic       launch_ready;
  logic       discard_ready;
  logic       decided;
  logic [3:0] discard_reason;

  logic [10:0] words_seen;

  // A pending soft tx reset holds every decision, so the copy at the head
  // neither starts nor is counted before the reset flushes it.
  logic holding;

  always_ff @(posedge clk) begin
    holding         <= hold && !rst;
    record_here     <= !record_empty && records_owed == '0 && copy_state == C_HOLD;
    record_here_bad <= record_bad;
    words_seen      <= words_buffered;
    enough_data     <= (!copy_partial || copy_final || copy_first) && words_seen >= copy_threshold;
  end

  assign startable    = record_here ? !record_here_bad : enough_data;

  // While dp runs its DU-loss sequence every copy not yet launched is
  // dropped, the one waiting for its window included, and so is every copy
  // written before a sequence that has ended since.
  always_ff @(posedge clk)
    if (copy_state == C_IDLE && head_available && head_is_header)
      copy_stale <= head_header.epoch != flush_epoch;
    else
      copy_stale <= copy_epoch != flush_epoch;

  assign discard_flush = du_flush || copy_stale;
  assign discard_time  = !discard_flush && (!time_valid || time_step);
  assign discard_bad   = !discard_flush && !discard_time && record_here && record_here_bad;
  assign discard_late  = !discard_flush && !discard_time && !discard_bad && gate_late;
  assign discard_ready = copy_state == C_HOLD && ready && !decided && !holding
                         && (discard_flush || discard_time || discard_bad || discard_late);
  assign launch_ready  = copy_state == C_HOLD && ready && !decided && !holding && !discard_ready
                         && startable && !gate_early && wire_free
                         && (!copy_first || copy_fits);
  assign decided       = launch || discard;

  // The decision is registered and acted on in the next cycle. GATE_LEAD_NS
  // and the gap thresholds both count that cycle.
  always_ff @(posedge clk) begin
    launch         <= launch_ready;
    discard        <= discard_ready;
    discard_reason <= {discard_flush, discard_time, discard_bad, discard_late};
    if (rst || !ready) begin
      launch  <= 1'b0;
      discard <= 1'b0;
    end
  end

  // ==========================================================================
  // Wire sequencing
  // ==========================================================================

  // Frame cycle n loads wire byte n into the output register: 0 to 7 the
  // preamble, 8 to 8 + T - 1 the data and padding (T = max(length, 60)), then
  // four FCS bytes. Data byte i is taken from the FIFO word at frame cycle
  // 6 + i and passes the rewrite and CRC stages on the way out. The phase
  // flags are registered a cycle ahead of their edge. The preamble edges come
  // from lead_cycle, which counts the first cycles and stops at 7, and the
  // later edges from frame_left, set to T at launch and counted down, so it
  // reads T - n in frame cycle n and crosses the constants -4, -6 and -10.
  logic              frame_active;
  logic              frame_last;
  logic              extract_first;
  logic              extract_last;
  logic              data_first;
  logic              data_last;
  logic [2:0]        lead_cycle;
  logic [11:0]       frame_left;
  logic [LEN_W-1:0]  frame_total;
  logic              extracting;
  logic              extraction_done;
  logic              in_data;
  logic              in_fcs;
  logic [1:0]        fcs_lane;
  logic [3:0]        gap_count;
  logic              behind;
  logic              frame_copy_done;
  logic              frame_bad;
  logic              frame_underrun;
  logic              fcs_invert;
  logic              fcs_underrun;

  // Gap of 12 bytes, or 8 when the next header was already waiting as the
  // last FCS byte went out
  assign wire_free = !frame_active && gap_count >= (behind ? 4'd6 : 4'd10);

  // ==========================================================================
  // Byte feed from the FIFO
  // ==========================================================================

  logic [63:0]      feed_data;
  logic [2:0]       feed_lane;
  logic [3:0]       feed_count;
  logic [7:0]       feed_byte;
  logic             feed_need;
  logic             feed_take;
  logic [LEN_W-1:0] data_left;
  logic             data_remaining;
  logic             data_single;
  logic             feeding;
  logic             launched;
  logic             stopped;
  logic             stop_underrun;
  logic [LEN_W:0]   load_left;
  logic             load_pending;
  logic             tail_done;
  logic             trailer_good;
  logic             copy_done;
  logic             copy_flushed;
  logic             want_words;
  logic             discarding;
  logic             feed_room;

  // The feed word keeps its remaining byte count, so the test for room needs
  // no look at the lanes. The count tests and the copy's control flags are
  // registered from their next values, so word_take reads few registers.
  logic             feed_empty;
  logic             feed_single;
  logic             feed_open;
  logic             copy_loading;
  logic             trailer_wanted;

  assign feed_need  = feeding && !discarding;
  assign feed_take  = feeding && !feed_open;

  // Data words carry one run of enabled lanes, so the feed steps through
  // them from the lowest.
  assign feed_byte = feed_data[8*feed_lane +: 8];

  assign feed_room  = feed_open || (feed_single && feeding);
  assign want_words = copy_loading;
  assign copy_done  = copy_state == C_COPY && tail_done && (!launched || extraction_done);

  // ==========================================================================
  // Copy control
  // ==========================================================================

  // word_take: three terms of registers and the feed room
  logic take_control;
  logic take_trailer;
  logic take_ready;

  assign take_control = head_available && (copy_state == C_IDLE || (copy_state == C_SHAPE && head_is_shape));
  assign take_trailer = head_available && trailer_wanted && head_is_trailer;
  assign take_ready   = head_available && copy_loading && head_is_data;
  assign word_take    = take_control || take_trailer || (take_ready && feed_room);

  assign record_take = records_owed != '0 && !record_empty && ready;

  // First-piece padding
  // The wait from the header at the FIFO head to the launch is taken off the
  // longest length in the shape word. The header follows the closing
  // section's arrival, so the FCS still follows the frame's status. The
  // trimmed length lags the count by a cycle, which errs long.
  //
  // A first piece is held until it fits in the largest frame. Its status
  // part shrinks by the wait since its header reached the head. The 24
  // bytes behind its data are capped, and a piece of more than 1,494 data
  // bytes waits out the excess after its start condition holds, since a
  // later launch leaves its last data word as far ahead of the wire. Both
  // counts and the compare lag, which errs towards a longer hold.
  always_ff @(posedge clk) begin
    if (copy_state == C_IDLE)
      copy_waited <= '0;
    else if (copy_waited != '1)
      copy_waited <= copy_waited + LEN_W'(1);

    if (copy_state != C_HOLD || !startable)
      copy_startable_waited <= '0;
    else if (copy_startable_waited != '1)
      copy_startable_waited <= copy_startable_waited + LEN_W'(1);

    copy_floor   <= (copy_length + LEN_W'(24) < LEN_W'(MIN_DATA)) ? LEN_W'(MIN_DATA)
                  : (copy_length + LEN_W'(24) > LEN_W'(MAX_DATA)) ? LEN_W'(MAX_DATA)
                  : copy_length + LEN_W'(24);
    copy_trimmed <= ({1'b0, copy_wire_length} > {1'b0, copy_floor} + {1'b0, copy_waited})
                    ? copy_wire_length - copy_waited : copy_floor;
    copy_fits    <= {1'b0, copy_wire_length} <= (LEN_W+1)'(MAX_DATA) + {1'b0, copy_waited}
                    && {1'b0, copy_length} + (LEN_W+1)'(24)
                       <= (LEN_W+1)'(MAX_DATA) + {1'b0, copy_startable_waited};
  end

  assign launch_length = copy_first ? copy_trimmed : copy_wire_length;

  // Next state of the control bits that word_take and the feed tests read.
  // In every state but C_HOLD and C_COPY these bits hold their values.
  copy_state_t      state_next;
  logic             launched_next;
  logic             stopped_next;
  logic             load_pending_next;
  logic             tail_done_next;
  logic             copy_final_next;
  logic [3:0]       feed_count_next;
  logic [LEN_W:0]   load_left_next;
  logic             discarding_next;

  logic             head_word_ends;
  logic             take_data;
  logic             take_cut;
  logic             load_word;
  logic             load_more;
  logic             load_high;
  logic             underrun;
  logic             start;
  logic             in_copy;
  logic             running;
  logic             feed_kept;
  logic             flag_empty;
  logic             flag_single;
  logic             flag_open;
  logic             flag_loading;
  logic             flag_trailer;

  // load_left > bytes, with the high part of load_left kept as a flag
  assign head_word_ends = head_is_trailer || head_is_header;
  assign load_more      = load_high || greater4(load_left[3:0], head[0].bytes);
  assign take_data      = take_ready && feed_room;
  assign take_cut       = copy_loading && head_available && head_word_ends;
  assign load_word      = take_data && !discarding;
  assign underrun       = feed_need && feed_empty;
  assign start          = copy_state == C_HOLD && decided;
  assign in_copy        = copy_state == C_COPY;
  assign running        = !rst && ready;
  assign feed_kept      = feed_take ? feed_single : feed_empty;

  always_comb begin
    state_next = copy_state;
    unique case (copy_state)
      C_IDLE:  if (head_available && head_is_header)
                 state_next = head_header.partial ? C_SHAPE : C_PREP;
      C_SHAPE: if (head_available) state_next = C_PREP;
      C_PREP:  if (gate_ready) state_next = C_HOLD;
      C_HOLD:  if (decided) state_next = C_COPY;
      default: if (copy_done) state_next = C_IDLE;
    endcase

    // FIFO flushed behind the port: nothing more of this copy will come
    if (!ready && !in_copy) state_next = C_IDLE;
    if (rst)                state_next = C_IDLE;
  end

  assign copy_final_next = (copy_state == C_IDLE && head_available && head_is_header)
                           ? head_header.status_final : copy_final;

  assign launched_next = !rst && (start ? launch : launched);

  assign stopped_next = !rst && !start
                        && (stopped || (in_copy && (!ready || underrun || take_cut)));

  assign discarding_next = rst || (start ? !launch
                                         : discarding || (in_copy && (!ready || underrun || take_cut)));

  assign load_pending_next = !rst && (start || (in_copy ? ready && (take_data ? load_more : load_pending)
                                                        : load_pending));

  assign tail_done_next = !rst && !start
                          && (tail_done || (in_copy && (!ready || take_cut
                                                        || (!load_pending && (copy_final || head_available)))));

  always_comb begin
    feed_count_next = feed_count;
    if (in_copy) begin
      if (copy_done)      feed_count_next = '0;
      else if (load_word) feed_count_next = head[0].bytes;
      else if (feed_take) feed_count_next = feed_count - 4'd1;
    end
    if (start || rst) feed_count_next = '0;
  end

  logic [LEN_W:0] load_rest;
  logic           load_high_next;

  assign load_rest = load_left - {8'd0, head[0].bytes};

  always_comb begin
    load_left_next = load_left;
    load_high_next = load_high;
    if (start) begin
      load_left_next = {1'b0, copy_length};
      load_high_next = copy_length[LEN_W-1:4] != '0;
    end else if (take_data) begin
      load_left_next = load_rest;
      load_high_next = load_rest[LEN_W:4] != '0;
    end
  end

  // The flags equal tests of the next state above, written out from
  // registers so that each has few inputs
  logic start_run;
  logic copy_run;
  logic word_stops;
  logic trailer_stops;
  logic empty_copy;
  logic empty_reset;
  logic open_copy;
  logic single_keep;
  logic single_copy;

  assign start_run     = running && start;
  assign copy_run      = running && copy_loading;
  assign word_stops    = head_word_ends || (head_is_data && feed_room && !load_more);
  assign trailer_stops = !load_pending || head_word_ends
                         || (copy_final && head_is_data && feed_room && !load_more);

  assign flag_loading = start_run || (copy_run && !(head_available && word_stops));
  assign flag_trailer = start_run || (running && trailer_wanted && !(head_available && trailer_stops));

  assign empty_reset = rst || start;
  assign empty_copy  = copy_done || (!load_word && feed_kept);
  assign open_copy   = discarding || !ready || (feeding && feed_empty) || take_cut || empty_copy;
  assign single_keep = feed_take ? feed_count == 4'd2 : feed_single;
  assign single_copy = !copy_done && (load_word ? head[0].bytes == 4'd1 : single_keep);

  assign flag_empty  = empty_reset || (in_copy ? empty_copy : feed_empty);
  assign flag_single = !empty_reset && (in_copy ? single_copy : feed_single);
  assign flag_open   = empty_reset || (in_copy ? open_copy : discarding || feed_empty);

  always_ff @(posedge clk) begin
    copy_state     <= state_next;
    launched       <= launched_next;
    stopped        <= stopped_next;
    discarding     <= discarding_next;
    load_pending   <= load_pending_next;
    tail_done      <= tail_done_next;
    copy_final     <= copy_final_next;
    feed_count     <= feed_count_next;
    load_left      <= load_left_next;
    load_high      <= load_high_next;

    feed_empty     <= flag_empty;
    feed_single    <= flag_single;
    feed_open      <= flag_open;
    copy_loading   <= flag_loading;
    trailer_wanted <= flag_trailer;
  end

  always_ff @(posedge clk) begin
    records_owed <= records_owed + 5'(copy_done && !copy_flushed) - 5'(record_take);
    prep_start   <= 1'b0;

    unique case (copy_state)
      C_IDLE:
        if (head_available && head_is_header) begin
          copy_length   <= head_header.length;
          copy_vlan     <= head_header.vlan;
          copy_partial  <= head_header.partial;
          copy_sections <= head_header.sections;
          copy_index    <= head_header.eaxc_index;
          copy_plane    <= head_header.plane;
          copy_tclass   <= head_header.tclass;
          copy_air      <= head_header.air_time;
          copy_extents  <= head_header.extents;
          copy_epoch    <= head_header.epoch;
          copy_first    <= 1'b0;
          copy_wire_length <= (head_header.length < LEN_W'(MIN_DATA)) ? LEN_W'(MIN_DATA)
                                                                      : head_header.length;
          copy_gate_length <= (head_header.length < LEN_W'(MIN_DATA)) ? LEN_W'(MIN_DATA)
                                                                      : head_header.length;
          prep_start    <= !head_header.partial;
        end

      // A partial copy's shape word follows its header. A copy cut short
      // before it keeps the wire length taken from its header.
      C_SHAPE:
        if (head_available) begin
          // a held first piece never leaves longer than the largest frame
          if (head_is_shape) begin
            copy_wire_length <= head_shape.wire_length;
            copy_gate_length <= (head_shape.wire_length > LEN_W'(MAX_DATA)) ? LEN_W'(MAX_DATA)
                                                                           : head_shape.wire_length;
            copy_first       <= head_shape.first_piece;
          end
          prep_start <= 1'b1;
        end

      C_PREP: begin
        copy_eaxc      <= remap_table[copy_index];
        copy_seq_id    <= seq_read;
        copy_threshold <= (copy_partial ? {1'd0, copy_extents, 2'd0} : {2'd0, copy_extents, 1'b0})
                          + ({3'd0, copy_extents} + 11'd8);
      end

      C_HOLD:
        if (decided) begin
          copy_flushed  <= 1'b0;
          stop_underrun <= 1'b0;
          trailer_good  <= 1'b0;
        end

      default: begin
        if (feed_take)
          feed_lane <= feed_lane + 3'd1;

        if (feed_need && feed_empty)
          stop_underrun <= 1'b1;

        if (want_words && head_available) begin
          if (head_is_data && feed_room) begin
            if (!discarding) begin
              feed_data <= head_data.data;
              feed_lane <= head[0].first_lane;
            end
          end else if (head_is_trailer) begin
            trailer_good <= 1'b0;
          end else if (head_is_header) begin
            trailer_good  <= 1'b0;
            stop_underrun <= stop_underrun || launched;
          end
        end else if (!load_pending && !tail_done) begin
          if (copy_final)
            trailer_good <= 1'b1;
          else if (head_available)
            trailer_good <= head_is_trailer && head[0].good;
        end
      end
    endcase

    if (!ready) begin
      records_owed <= '0;
      if (copy_state == C_COPY) begin
        copy_flushed  <= 1'b1;
        stop_underrun <= stop_underrun || (launched && !extraction_done);
      end
    end

    if (rst) begin
      records_owed  <= '0;
      copy_flushed  <= 1'b0;
      stop_underrun <= 1'b0;
    end
  end

  // ==========================================================================
  // Rewrite values, chosen at the feed stage
  // ==========================================================================

  // count_ahead is the number of bytes extracted by the end of this cycle,
  // held at 63, and the rewrite of the next byte is chosen from it one cycle
  // early. Positions count from the EtherType as if the frame were untagged,
  // so a tagged frame's fields come 4 bytes later.
  localparam int SLOT_ADDRESS  = 0;
  localparam int SLOT_VLAN_HI  = 1;
  localparam int SLOT_VLAN_LO  = 2;
  localparam int SLOT_PAY_HI   = 3;
  localparam int SLOT_PAY_LO   = 4;
  localparam int SLOT_EAXC_HI  = 5;
  localparam int SLOT_EAXC_LO  = 6;
  localparam int SLOT_SEQ_ID   = 7;
  localparam int SLOT_SECTIONS = 8;

  logic [5:0] count_ahead;
  logic [5:0] extract_count;
  logic [5:0] tag_shift;
  logic       extract_next;
  logic [8:0] rewrite_slot;
  logic [7:0] address_byte;
  logic [7:0] rewrite_mask;
  logic [7:0] rewrite_value;

  assign tag_shift    = copy_vlan ? 6'd4 : 6'd0;
  assign extract_next = !extract_last && (extract_first || extracting);

  always_ff @(posedge clk) begin
    logic [95:0] addresses;
    addresses = {cfg.da, cfg.sa};

    if (launch)
      count_ahead <= '0;
    else if (frame_active && extract_next && count_ahead != 6'd63)
      count_ahead <= count_ahead + 6'd1;
    extract_count <= count_ahead;

    address_byte <= '0;
    for (int i = 0; i < 12; i++)
      if (count_ahead == 6'(i)) address_byte <= addresses[8 * (11 - i) +: 8];

    rewrite_slot                <= '0;
    rewrite_slot[SLOT_ADDRESS]  <= count_ahead < 6'd12;
    rewrite_slot[SLOT_VLAN_HI]  <= copy_vlan && count_ahead == 6'd14;
    rewrite_slot[SLOT_VLAN_LO]  <= copy_vlan && count_ahead == 6'd15;
    rewrite_slot[SLOT_PAY_HI]   <= count_ahead == 6'd16 + tag_shift;
    rewrite_slot[SLOT_PAY_LO]   <= count_ahead == 6'd17 + tag_shift;
    rewrite_slot[SLOT_EAXC_HI]  <= count_ahead == 6'd18 + tag_shift;
    rewrite_slot[SLOT_EAXC_LO]  <= count_ahead == 6'd19 + tag_shift;
    rewrite_slot[SLOT_SEQ_ID]   <= count_ahead == 6'd20 + tag_shift;
    rewrite_slot[SLOT_SECTIONS] <= count_ahead == 6'd26 + tag_shift;
  end

  // Address and VLAN reads
  // DA and SA are read from cfg at count_ahead 0 to 11 and the VLAN ID at 15
  // and 16. The flag holds off the port's register captures from the launch
  // decision until after those reads, so a copy carries each register whole.
  /* verilator lint_off PROCASSINIT */
  logic header_reading = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    header_reading <= launch_ready || launch || (frame_active && count_ahead <= 6'd16);

  assign header_busy = header_reading;

  // The slots are exclusive, so the masks and values are ORed
  always_comb begin
    rewrite_mask  = {8{rewrite_slot[SLOT_ADDRESS]}}
                  | {4'h0, {4{rewrite_slot[SLOT_VLAN_HI]}}}
                  | {8{rewrite_slot[SLOT_VLAN_LO]}}
                  | {8{copy_partial && (rewrite_slot[SLOT_PAY_HI] || rewrite_slot[SLOT_PAY_LO])}}
                  | {8{rewrite_slot[SLOT_EAXC_HI] || rewrite_slot[SLOT_EAXC_LO] || rewrite_slot[SLOT_SEQ_ID]}}
                  | {8{rewrite_slot[SLOT_SECTIONS] && copy_partial && copy_plane == PLANE_C}};
    rewrite_value = ({8{rewrite_slot[SLOT_ADDRESS]}}  & address_byte)
                  | ({8{rewrite_slot[SLOT_VLAN_HI]}}  & {4'd0, cfg.vlan_id[11:8]})
                  | ({8{rewrite_slot[SLOT_VLAN_LO]}}  & cfg.vlan_id[7:0])
                  | ({8{rewrite_slot[SLOT_PAY_HI]}}   & copy_payload[15:8])
                  | ({8{rewrite_slot[SLOT_PAY_LO]}}   & copy_payload[7:0])
                  | ({8{rewrite_slot[SLOT_EAXC_HI]}}  & copy_eaxc[15:8])
                  | ({8{rewrite_slot[SLOT_EAXC_LO]}}  & copy_eaxc[7:0])
                  | ({8{rewrite_slot[SLOT_SEQ_ID]}}   & copy_seq_id)
                  | ({8{rewrite_slot[SLOT_SECTIONS]}} & copy_sections);
  end

  // ==========================================================================
  // Byte pipeline: feed, rewrite, output
  // ==========================================================================

  logic [7:0]       stage_b_byte;
  logic [7:0]       stage_b_mask;
  logic [7:0]       stage_b_value;
  logic [5:0]       stage_b_count;
  logic [7:0]       stage_c_byte;
  logic [5:0]       stage_c_count;
  logic [31:0]      crc;
  logic [31:0]      fcs_value;

  // The CRC takes each byte as it leaves stage C. An inverted FCS is the
  // CRC register itself, since the FCS is its complement.
  /* verilator lint_off PINCONNECTEMPTY */
  fh_crc32 frame_check (
    .clk        (clk),
    .clear      (launch),
    .enable     (frame_active && in_data),
    .data       (stage_c_byte),
    .crc        (crc),
    .fcs        (fcs_value),
    .residue_ok ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    stage_b_byte     <= feed_take ? feed_byte : 8'h00;
    stage_b_mask     <= data_remaining ? rewrite_mask : 8'h00;
    stage_b_value    <= rewrite_value;
    stage_b_count    <= extract_count;

    stage_c_byte     <= (stage_b_byte & ~stage_b_mask) | (stage_b_value & stage_b_mask);
    stage_c_count    <= stage_b_count;
  end

  // ==========================================================================
  // Frame sequencing and output register
  // ==========================================================================

  logic fcs_bad_now;
  logic fcs_late_now;

  assign fcs_late_now = !frame_copy_done;
  assign fcs_bad_now  = frame_copy_done ? frame_bad : 1'b1;

  always_ff @(posedge clk) begin
    count_event <= '0;
    count_bytes <= '0;
    hist_write  <= 1'b0;

    // Copy status for the FCS, latched when the copy's words are all taken
    if (copy_done && launched) begin
      frame_copy_done <= 1'b1;
      frame_bad       <= stopped || !trailer_good;
      frame_underrun  <= stop_underrun;
    end

    // Phases and feed counters
    if (launch) begin
      frame_active       <= 1'b1;
      lead_cycle         <= '0;
      frame_left         <= 12'(launch_length);
      frame_total        <= launch_length;
      frame_last         <= 1'b0;
      extract_first      <= 1'b0;
      extract_last       <= 1'b0;
      data_first         <= 1'b0;
      data_last          <= 1'b0;
      extracting         <= 1'b0;
      extraction_done    <= 1'b0;
      in_data            <= 1'b0;
      in_fcs             <= 1'b0;
      fcs_lane           <= '0;
      frame_copy_done    <= 1'b0;
      data_left          <= copy_length;
      data_remaining     <= 1'b1;
      data_single        <= copy_length == LEN_W'(1);
      feeding            <= 1'b0;
    end else if (frame_active) begin
      feeding       <= extract_next && (feeding ? !data_single : data_remaining);
      if (lead_cycle != 3'd7) lead_cycle <= lead_cycle + 3'd1;
      frame_left    <= frame_left - 12'd1;
      frame_last    <= frame_left == -12'sd10;
      extract_first <= lead_cycle == 3'd4;
      extract_last  <= frame_left == -12'sd4;
      data_first    <= lead_cycle == 3'd6;
      data_last     <= frame_left == -12'sd6;
      if (extract_first) extracting <= 1'b1;
      if (extract_last) begin
        extracting      <= 1'b0;
        extraction_done <= 1'b1;
      end
      if (data_first) in_data <= 1'b1;
      if (data_last) begin
        in_data <= 1'b0;
        in_fcs  <= 1'b1;
      end
      if (in_fcs) fcs_lane <= fcs_lane + 2'd1;

      if (feeding) begin
        data_left      <= data_left - LEN_W'(1);
        data_remaining <= !data_single;
        data_single    <= data_left == LEN_W'(2);
      end
    end

    // Output byte
    tx_en <= 1'b0;
    txd   <= 8'h00;
    if (frame_active) begin
      tx_en <= 1'b1;
      if (in_fcs) begin
        if (fcs_lane == 2'd0) txd <= fcs_bad_now ? crc[7:0] : fcs_value[7:0];
        else                  txd <= fcs_invert ? crc[8*fcs_lane +: 8] : fcs_value[8*fcs_lane +: 8];
      end else if (in_data) begin
        txd <= stage_c_byte;
      end else begin
        txd <= data_first ? 8'hD5 : 8'h55;
      end
    end

    if (in_fcs && fcs_lane == 2'd0) begin
      fcs_invert   <= fcs_bad_now;
      fcs_underrun <= fcs_late_now || frame_underrun;
    end

    // Between frames once the last FCS byte has left the output register
    idle <= !frame_active && !launch && !tx_en;

    // Frame end: counters and history. frame_last is the registered test of
    // frame_left, so the flags below are not reset through a 12-bit compare.
    if (frame_last) begin
      frame_last      <= 1'b0;
      frame_active    <= 1'b0;
      in_fcs          <= 1'b0;
      extraction_done <= 1'b1;
      gap_count       <= '0;
      behind          <= copy_waiting
                         || (copy_state == C_IDLE && head_available && head_is_header);
      count_event[TXC_FRAMES]       <= 1'b1;
      count_event[TXC_BYTES]        <= 1'b1;
      count_event[TXC_INVERTED_FCS] <= fcs_invert;
      count_event[TXC_UNDERRUN]     <= fcs_underrun;
      count_bytes                   <= frame_total + LEN_W'(4);
      hist_write                    <= 1'b1;
    end else if (!frame_active && gap_count != 4'd15) begin
      gap_count <= gap_count + 4'd1;
    end

    count_event[TXC_LATE]        <= discard && discard_reason[0];
    count_event[TXC_BAD_FRAME]   <= (discard && discard_reason[1])
                                    || (!ready && copy_waiting && !discard_flush);
    count_event[TXC_TIME_STEP]   <= discard && discard_reason[2];
    count_event[TX_LINE_FLUSHED] <= (discard && discard_reason[3])
                                    || (!ready && copy_waiting && discard_flush);

    if (rst) begin
      frame_active    <= 1'b0;
      frame_last      <= 1'b0;
      lead_cycle      <= '0;
      extracting      <= 1'b0;
      feeding         <= 1'b0;
      extraction_done <= 1'b1;
      in_data         <= 1'b0;
      in_fcs          <= 1'b0;
      frame_copy_done <= 1'b0;
      gap_count       <= 4'd15;
      behind          <= 1'b0;
      tx_en           <= 1'b0;
      txd             <= 8'h00;
      count_event     <= '0;
      hist_write      <= 1'b0;
    end
  end

  // ==========================================================================
  // History capture from the outgoing bytes
  // ==========================================================================

  // Positions are counted as if untagged: frameId at 23, sectionType at 27,
  // and the first section at 26 (U-plane), 30 (type 1) or 34 (type 3).
  logic [15:0]      hist_eaxc;
  logic [7:0]       hist_seq_id;
  logic [LEN_W-1:0] hist_length;
  logic [1:0]       hist_tclass;
  logic             hist_plane;
  logic             hist_partial;
  logic             hist_vlan;
  logic             hist_type3;
  logic [7:0]       hist_bytes [8];
  logic [5:0]       hist_shift;
  logic [5:0]       section_start;
  tx_hist_t         hist_entry;

  assign hist_shift    = hist_vlan ? 6'd4 : 6'd0;
  assign section_start = ((hist_plane == PLANE_U) ? 6'd26 : hist_type3 ? 6'd34 : 6'd30) + hist_shift;

  always_ff @(posedge clk) begin
    if (launch) begin
      hist_eaxc    <= copy_eaxc;
      hist_seq_id  <= copy_seq_id;
      hist_length  <= copy_length;
      hist_tclass  <= copy_tclass;
      hist_plane   <= copy_plane;
      hist_partial <= copy_partial;
      hist_vlan    <= copy_vlan;
      hist_type3   <= 1'b0;
    end

    if (in_data) begin
      if (stage_c_count == 6'd23 + hist_shift) hist_bytes[0] <= stage_c_byte;
      if (stage_c_count == 6'd24 + hist_shift) hist_bytes[1] <= stage_c_byte;
      if (stage_c_count == 6'd25 + hist_shift) hist_bytes[2] <= stage_c_byte;
      if (stage_c_count == 6'd27 + hist_shift)
        hist_type3 <= hist_plane == PLANE_C && stage_c_byte == 8'd3;
      for (int i = 0; i < 4; i++)
        if (stage_c_count == section_start + 6'(i))
          hist_bytes[4 + i] <= stage_c_byte;
    end
  end

  always_comb begin
    hist_entry              = '0;
    hist_entry.eaxc         = hist_eaxc;
    hist_entry.seq_id       = hist_seq_id;
    hist_entry.frame_id     = hist_bytes[0];
    hist_entry.subframe_id  = hist_bytes[1][7:4];
    hist_entry.slot_id      = {hist_bytes[1][3:0], hist_bytes[2][7:6]};
    hist_entry.symbol_id    = hist_bytes[2][5:0];
    hist_entry.section_id   = {hist_bytes[4], hist_bytes[5][7:4]};
    hist_entry.start_prb    = {hist_bytes[5][1:0], hist_bytes[6]};
    hist_entry.num_prb      = hist_bytes[7];
    hist_entry.length       = hist_length;
    hist_entry.tclass       = hist_tclass;
    hist_entry.plane        = hist_plane;
    hist_entry.partial      = hist_partial;
    hist_entry.vlan         = hist_vlan;
    hist_entry.inverted_fcs = fcs_invert;
    hist_entry.underrun     = fcs_underrun;
  end

  assign hist_data = hist_entry;

endmodule
