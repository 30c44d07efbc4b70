// ============================================================================
// fh_read_engine.sv : copies one port's descriptors into its FIFO
// ============================================================================

module fh_read_engine
  import fh_pkg::*;
#(
  parameter int READ_LATENCY = 6,
  parameter int PF_FREE_W    = 10
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             drain,
  input  logic                             clear,

  input  logic                             cp_valid,
  output logic                             cp_ready,
  input  logic [35:0]                      cp_entry,

  input  logic                             offer,
  input  logic                             offer_soon,
  input  logic [1:0]                       bank_soon,
  output logic                             req_en,
  output logic [ADDR_W-3:0]                req_row,
  output logic [1:0]                       req_bank,      // checks only, zero in synthesis
  input  logic [63:0]                      ret_data,      // a cycle before the return

  input  logic                             cur_valid,
  input  logic [SLOT_W-1:0]                cur_slot,
  input  logic [7:0]                       cur_words,
  input  logic                             meta_lock,

  /* verilator lint_off PROCASSINIT */
  output logic                             pf_write     = 1'b0,
  /* verilator lint_on PROCASSINIT */
  output logic [71:0]                      pf_data,
  input  logic [PF_FREE_W-1:0]             pf_free,
  input  logic                             pf_ready,

  output logic                             rel_valid,
  input  logic                             rel_ready,
  output logic [SLOT_W-1:0]                rel_slot,

  input  logic [3:0]                       epoch,

  /* verilator lint_off PROCASSINIT */
  output logic                             ev_bad_frame = 1'b0,
  output logic                             ev_flushed   = 1'b0,
  /* verilator lint_on PROCASSINIT */
  output logic                             busy,
  output logic                             idle_next
);

  localparam int LAST_WORD = MAX_FRAME_WORDS - 2;   // highest data word index

  typedef enum logic [3:0] {
    IDLE, SHAPE, META_ISSUE, META_WAIT, BOUND, ROOM, EXTENT, DATA,
    FINISH_WAIT, REMETA_ISSUE, REMETA_WAIT, RETURN_WAIT, DRAIN, RELEASE, TRAILER
  } state_t;

  /* verilator lint_off PROCASSINIT */
  state_t      state = IDLE;
  /* verilator lint_on PROCASSINIT */

  qe_head_t    head;
  qe_head_t    head_in;

  // Decoded views of an entry and of the metadata word. Their spare and
  // ingress-only fields are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  qe_shape_t   shape_in;
  qe_extent_t  extent_in;
  meta_word_t  meta_in;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [LEN_W-1:0]      shape_length;
  logic [LEN_W-1:0]      shape_unpadded;
  logic [7:0]            shape_sections, shape_extents;
  logic                  shape_first;
  logic                  keep_share;       // an earlier piece, the last one releases
  logic                  marker;           // releases the share, nothing else
  logic                  shape_written;

  logic [SLOT_W-1:0]     meta_slot;
  logic [LEN_W-1:0]      meta_length;
  logic [EAXC_IDX_W-1:0] meta_eaxc_index;
  logic                  meta_vlan, meta_plane;
  logic [1:0]            meta_status;
  logic                  pending;
  logic                  header_written;
  logic                  extents_done;
  logic                  abandon;
  logic                  starved;
  logic [PF_FREE_W:0]    bound;            // port FIFO words the copy may need
  logic                  room_ok;

  // ==========================================================================
  // Look-ahead sizes
  // ==========================================================================

  // WINDOW words may be between generation and the port FIFO, and each bank
  // queue holds the generated words of one bank that wait for its slot.
  localparam int WINDOW     = 16;
  localparam int TAG_W      = $clog2(WINDOW);
  localparam int BANK_DEPTH = 4;
  localparam int DEPTH_W    = $clog2(BANK_DEPTH);
  localparam int ROW_W      = ADDR_W - 2;

  // ==========================================================================
  // Run of words being generated
  // ==========================================================================

  logic [7:0]        word_index, run_last;
  logic [7:0]        first_mask, last_mask;
  logic              run_first, at_last;
  logic              run_is_last;
  logic [ADDR_W-1:0] read_addr;
  logic              finished;
  logic [7:0]        words_written;

  // A run is loaded from the metadata length at the header word of a whole
  // copy, or from an extent entry of a partial copy. Both use one adder.
  logic              load_whole, load_extent, load;
  logic [LEN_W-1:0]  load_offset, load_length;
  logic [LEN_W:0]    end_byte;
  logic [7:0]        first_word, last_word;

  assign room_ok     = pf_ready && (PF_FREE_W+1)'(pf_free) >= bound;
  assign load_whole  = state == ROOM && room_ok && head.kind != QE_PARTIAL && meta_length != '0;
  assign load_extent = state == EXTENT && cp_valid && extent_in.length != '0;
  assign load        = load_whole || load_extent;
  assign load_offset = (state == EXTENT) ? extent_in.offset : '0;
  assign load_length = (state == EXTENT) ? extent_in.length : meta_length;

  always_comb begin
    end_byte   = {1'b0, load_offset} + {1'b0, load_length} - 1'b1;
    first_word = 8'(load_offset >> 3);
    last_word  = 8'(end_byte >> 3);
    if (last_word > 8'(LAST_WORD)) last_word = 8'(LAST_WORD);
  end

  // The next data word, or the run's first one, first_word + 1 words after
  // the metadata word
  logic [ADDR_W-1:0] addr_base, addr_step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADDR_W:0]   addr_sum;          // carry-in bit below the sum
  /* verilator lint_on UNUSEDSIGNAL */

  assign addr_base = load ? head.addr : read_addr;
  assign addr_step = load ? ADDR_W'(first_word) : '0;
  assign addr_sum  = {addr_base, 1'b1} + {addr_step, 1'b1};

  // ==========================================================================
  // Generation into the bank queues and the reorder buffer
  // ==========================================================================

  logic [7:0]            lanes;
  logic [1:0]            gen_bank;
  logic                  generate_word;
  logic                  flush;

  logic [NUM_BANKS-1:0][DEPTH_W-1:0] bank_head, bank_tail;
  logic [NUM_BANKS-1:0][DEPTH_W:0]   bank_count;
  logic [NUM_BANKS-1:0]              bank_full;
  logic                              queues_empty;

  logic [TAG_W-1:0]      alloc_tag, retire_tag;
  logic [TAG_W:0]        rob_count;
  logic                  rob_empty;

  // Bank queue entry: store row and reorder tag
  logic [ROW_W+TAG_W-1:0] queue_ram [NUM_BANKS * BANK_DEPTH];
  logic [7:0]             lanes_ram [WINDOW];
  logic [63:0]            data_ram  [WINDOW];

  assign lanes    = (run_first ? first_mask : 8'hFF) & (at_last ? last_mask : 8'hFF);
  assign at_last  = word_index == run_last;
  assign gen_bank = read_addr[1:0];

  always_comb
    for (int b = 0; b < NUM_BANKS; b++) bank_full[b] = bank_count[b][DEPTH_W];

  // A word is generated only once the writer has passed it, so every queued
  // word may be issued at its slot without a further check.
  assign generate_word = state == DATA && (finished || word_index < words_written)
                      && !rob_count[TAG_W] && !bank_full[gen_bank];

  always_ff @(posedge clk) begin
    if (generate_word) begin
      queue_ram[{gen_bank, bank_tail[gen_bank]}] <= {read_addr[ADDR_W-1:2], alloc_tag};
      lanes_ram[alloc_tag]                       <= lanes;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // The request is decided a cycle before the offer from registered counts.
  // One engine is offered a bank only every third cycle, so no issue falls
  // between the decision and its offer, and a word queued since then is
  // simply left for a later slot. The head of the bank queue is therefore
  // the same in both cycles, and it is read in the offer's cycle.
  logic                  meta_soon, data_soon;
  logic                  issue_meta, issue_data;
  logic                  meta_phase, data_phase;
  logic [1:0]            meta_bank;
  logic [1:0]            soon_bank;
  logic [ROW_W-1:0]      soon_row;
  logic [TAG_W-1:0]      soon_tag;

  assign {soon_row, soon_tag} = queue_ram[{soon_bank, bank_head[soon_bank]}];

  // The decision is also taken in the cycle a head or shape entry is taken,
  // so a copy's metadata read can meet the first offer after it. A partial
  // head decides for nothing, because SHAPE issues no read.
  assign meta_phase = ((state == META_ISSUE || (cp_valid && state inside {IDLE, SHAPE})) && !meta_lock)
                   || state == REMETA_ISSUE;
  assign meta_bank  = (state == IDLE) ? head_in.addr[1:0] : head.addr[1:0];
  assign data_phase = state inside {EXTENT, DATA, FINISH_WAIT, RETURN_WAIT};
  assign issue_meta = meta_soon && offer && state inside {META_ISSUE, REMETA_ISSUE};
  assign issue_data = data_soon && offer && data_phase;

  always_ff @(posedge clk) begin
    meta_soon <= meta_phase && offer_soon && bank_soon == meta_bank;
    data_soon <= data_phase && offer_soon && bank_count[bank_soon] != '0;
    soon_bank <= bank_soon;
  end

  // Outstanding reads, one stage per cycle of read latency
  typedef enum logic [1:0] {RET_NONE, RET_META, RET_DATA, RET_REMETA} ret_kind_t;

  ret_kind_t [READ_LATENCY:0]             pipe_kind;
  logic      [READ_LATENCY:0][TAG_W-1:0]  pipe_tag;
  logic      outstanding;
  logic      ret_meta, ret_data_word, ret_remeta;
  ret_kind_t landing;

  always_comb begin
    outstanding = 1'b0;
    for (int i = 0; i <= READ_LATENCY; i++) outstanding |= (pipe_kind[i] != RET_NONE);
  end

  // The bank of a request is the one offered in its slot, so only the row
  // goes out. The row stays zero between requests, because the schedule ORs
  // the rows of a group.
  always_ff @(posedge clk) begin
    req_en  <= issue_meta || issue_data;
    req_row <= '0;
    if (issue_meta) req_row <= head.addr[ADDR_W-1:2];
    if (issue_data) req_row <= soon_row;
    if (rst) req_en <= 1'b0;
  end

  // The bank the engine means, which the schedule's check compares with the
  // bank of the slot
`ifdef SIM
  always_ff @(posedge clk) req_bank <= issue_meta ? head.addr[1:0] : soon_bank;
`else
  assign req_bank = '0;
`endif

  always_ff @(posedge clk) begin
    for (int i = READ_LATENCY; i > 0; i--) begin
      pipe_kind[i] <= pipe_kind[i-1];
      pipe_tag[i]  <= pipe_tag[i-1];
    end
    pipe_kind[0] <= RET_NONE;
    pipe_tag[0]  <= soon_tag;
    if (issue_meta) pipe_kind[0] <= (state == REMETA_ISSUE) ? RET_REMETA : RET_META;
    if (issue_data) pipe_kind[0] <= RET_DATA;
    if (rst || clear || abandon || starved) pipe_kind <= '{default: RET_NONE};
  end

  // ==========================================================================
  // Bank queue and reorder buffer pointers
  // ==========================================================================

  logic [WINDOW-1:0]    rob_done;
  logic                 retire;
  logic [71:0]          retire_word;
  logic [NUM_BANKS-1:0] push, pop;

  assign rob_empty   = rob_count == '0;
  assign retire      = rob_done[retire_tag];
  assign retire_word = {lanes_ram[retire_tag], data_ram[retire_tag]};

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      push[b] = generate_word && gen_bank == 2'(b);
      pop[b]  = issue_data && soon_bank == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (push[b]) bank_tail[b] <= bank_tail[b] + 1'b1;
      if (pop[b])  bank_head[b] <= bank_head[b] + 1'b1;
      bank_count[b] <= bank_count[b] + (DEPTH_W+1)'(push[b]) - (DEPTH_W+1)'(pop[b]);
    end
    queues_empty <= bank_count == '0 && !generate_word;

    if (generate_word) alloc_tag  <= alloc_tag + 1'b1;
    if (retire)        retire_tag <= retire_tag + 1'b1;
    rob_count <= rob_count + (TAG_W+1)'(generate_word) - (TAG_W+1)'(retire);

    if (ret_data_word) rob_done[pipe_tag[READ_LATENCY]] <= 1'b1;
    if (retire)        rob_done[retire_tag] <= 1'b0;

    if (flush) begin
      bank_head    <= '0;
      bank_tail    <= '0;
      bank_count   <= '0;
      queues_empty <= 1'b1;
      alloc_tag    <= '0;
      retire_tag   <= '0;
      rob_count    <= '0;
      rob_done     <= '0;
    end
  end

  always_ff @(posedge clk)
    if (landing == RET_DATA) data_ram[pipe_tag[READ_LATENCY-1]] <= ret_data;

  // ==========================================================================
  // Progress checks against the writer
  // ==========================================================================

  // The writer holds at most one unfinished frame, so a frame is finished
  // unless it is that one, and inside it only cur_words data words exist.
  always_ff @(posedge clk) begin
    finished      <= !(cur_valid && cur_slot == meta_slot);
    words_written <= cur_words;
  end

  // ==========================================================================
  // Room in the port FIFO
  // ==========================================================================

  // Header, trailer and every word spanned. Each extent spans at most two
  // words more than its share of the copy's length in words. No copy needs
  // more than the whole FIFO (191 data words plus one per extent), so a
  // larger bound is cut to the FIFO size.
  localparam int PF_DEPTH = 1 << (PF_FREE_W - 1);

  logic [PF_FREE_W:0] need;
  logic [LEN_W-1:0]   copy_length;
  logic [8:0]         copy_words;
  logic [8:0]         control_words;

  assign copy_length   = (head.kind == QE_PARTIAL) ? shape_length : meta_length;
  assign copy_words    = 9'((copy_length + 11'd7) >> 3);
  assign control_words = (head.kind == QE_PARTIAL) ? {shape_extents, 1'b1} : 9'd0;
  assign need          = (PF_FREE_W+1)'(copy_words) + (PF_FREE_W+1)'(control_words) + (PF_FREE_W+1)'(2);

  // The largest need is 255 + 255 + 2 words, so a FIFO of 512 words or more
  // never cuts it.
  localparam int NEED_MAX = 255 + 255 + 2;

  if (NEED_MAX > PF_DEPTH) begin : g_cut
    always_ff @(posedge clk)
      bound <= (need > (PF_FREE_W+1)'(PF_DEPTH)) ? (PF_FREE_W+1)'(PF_DEPTH) : need;
  end else begin : g_uncut
    always_ff @(posedge clk) bound <= need;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  assign meta_in       = meta_word_t'(ret_data);
  assign head_in       = qe_head_t'(cp_entry);
  assign shape_in      = qe_shape_t'(cp_entry);
  assign extent_in     = qe_extent_t'(cp_entry);
  assign landing       = pipe_kind[READ_LATENCY-1];
  assign ret_meta      = pipe_kind[READ_LATENCY] == RET_META;
  assign ret_data_word = pipe_kind[READ_LATENCY] == RET_DATA;
  assign ret_remeta    = pipe_kind[READ_LATENCY] == RET_REMETA;

  // A port FIFO that stops accepting (its tx side in reset) ends the copy at
  // once. The FIFO is flushed behind it, so no trailer is written.
  assign abandon = !pf_ready && header_written && !(state inside {IDLE, RELEASE, DRAIN});
  assign starved = drain && (state == SHAPE || state == EXTENT || state == DRAIN);
  assign flush   = rst || clear || abandon || starved;

  // A drained copy ends at its last extent or where the next head begins.
  // While the store drains for DU loss, new heads are taken and discarded.
  assign cp_ready = drain || clear
                 || (state == IDLE && pf_ready)
                 || state == SHAPE || state == EXTENT
                 || (state == DRAIN && !extents_done && extent_in.kind == QE_EXTENT);

  always_ff @(posedge clk) busy <= (state != IDLE) || outstanding;

  // Leaves RELEASE or stays in IDLE, for the hand-over's registered ready
  assign idle_next = state == IDLE || (state == RELEASE && (rel_ready || keep_share));

  pf_header_t  header_word;
  pf_trailer_t trailer_word;
  pf_shape_t   shape_word;
  logic        trailer_good;
  logic        starved_trailer;

  // A first piece whose status is final at the read needs no padding past
  // its frame, so it leaves as a later piece does, padded to 60 bytes only
  always_comb begin
    shape_word             = '0;
    shape_word.kind        = PF_SHAPE;
    shape_word.wire_length = extent_in.wire_length;
    shape_word.first_piece = shape_first && pending;
    if (!pending)
      shape_word.wire_length = shape_unpadded;
  end

  always_comb begin
    trailer_word        = '0;
    trailer_word.kind   = PF_TRAILER;
    trailer_word.status = trailer_good ? MS_GOOD : MS_BAD;
  end

  always_comb begin
    header_word              = '0;
    header_word.kind         = PF_HEADER;
    header_word.length       = (head.kind == QE_PARTIAL) ? shape_length : meta_length;
    header_word.eaxc_index   = meta_eaxc_index;
    header_word.plane        = meta_plane;
    header_word.tclass       = head.tclass;
    header_word.sections     = (head.kind == QE_PARTIAL) ? shape_sections : 8'd0;
    header_word.partial      = head.kind == QE_PARTIAL;
    header_word.vlan         = meta_vlan;
    header_word.air_time     = head.air_time;
    header_word.extents      = (head.kind == QE_PARTIAL) ? shape_extents : 8'd1;
    header_word.status_final = meta_status == MS_GOOD;
    header_word.epoch        = epoch;
  end

  // Only one source writes in any cycle: the reorder buffer is empty while
  // a header, shape or trailer word is written.
  logic        write_header, write_shape, write_trailer;
  logic [71:0] port_word;

  assign write_header  = state == ROOM && room_ok;
  assign write_shape   = state == EXTENT && cp_valid && !shape_written;
  assign write_trailer = (state == TRAILER && rob_empty) || (starved_trailer && pf_ready);
  assign port_word     = (retire        ? retire_word  : '0)
                       | (write_header  ? header_word  : '0)
                       | (write_shape   ? shape_word   : '0)
                       | (write_trailer ? trailer_word : '0);

  // Copies dropped at a drain
  // A whole copy's head or a piece's shape taken and thrown away here
  // carries the copy's flush count, because the queue saw it taken.
  logic entry_counted;
  logic entry_dropped;

  assign entry_counted = head_in.kind == QE_WHOLE
                         || (shape_in.kind == QE_SHAPE && shape_in.extents != '0);
  assign entry_dropped = cp_valid && (drain || clear) && (state == IDLE || state == SHAPE);

  always_ff @(posedge clk) begin
    pf_write     <= 1'b0;
    ev_bad_frame <= 1'b0;
    ev_flushed   <= entry_dropped && entry_counted;

    // A returned word lands a cycle before its return is acted on. A data
    // word goes into the reorder buffer, and the metadata fields into these
    // registers, which nothing reads while the engine waits for them.
    if (landing == RET_META) begin
      meta_slot       <= meta_in.slot;
      meta_length     <= meta_in.length;
      meta_eaxc_index <= meta_in.eaxc_index;
      meta_vlan       <= meta_in.vlan;
      meta_plane      <= meta_in.plane;
      meta_status     <= meta_in.status;
      pending         <= meta_in.status == MS_PENDING;
    end
    if (landing == RET_REMETA) trailer_good <= meta_in.status == MS_GOOD;

    if (generate_word) begin
      word_index <= word_index + 1'b1;
      run_first  <= 1'b0;
    end

    if (load || generate_word) read_addr <= addr_sum[ADDR_W:1];

    if (load) begin
      word_index  <= first_word;
      run_last    <= last_word;
      first_mask  <= 8'hFF << load_offset[2:0];
      last_mask   <= 8'hFF >> (3'd7 - end_byte[2:0]);
      run_first   <= 1'b1;
      run_is_last <= state != EXTENT || extent_in.last;
    end

    // Words leave the reorder buffer in address order
    if (retire) pf_write <= 1'b1;
    if (retire || write_header || write_shape || write_trailer) pf_data <= port_word;

    case (state)
      IDLE: begin
        header_written <= 1'b0;
        extents_done   <= 1'b0;
        trailer_good   <= 1'b0;
        keep_share     <= 1'b0;
        marker         <= 1'b0;
        shape_written  <= 1'b0;
        if (cp_valid && pf_ready && !drain && !clear) begin
          head        <= head_in;
          state       <= (head_in.kind == QE_PARTIAL) ? SHAPE : META_ISSUE;
        end
      end

      SHAPE:
        if (cp_valid) begin
          shape_length   <= shape_in.length;
          shape_unpadded <= (shape_in.length < LEN_W'(60)) ? LEN_W'(60) : shape_in.length;
          shape_sections <= shape_in.sections;
          shape_extents  <= 8'(shape_in.extents);
          shape_first    <= shape_in.first_piece;
          keep_share     <= shape_in.keep_share;
          marker         <= shape_in.extents == '0;
          extents_done   <= shape_in.extents == '0;
          state          <= META_ISSUE;
        end

      META_ISSUE:
        if (issue_meta) state <= META_WAIT;

      META_WAIT:
        if (ret_meta) begin
          if (marker) begin
            state <= RELEASE;
          end else if (meta_status == MS_BAD) begin
            ev_bad_frame <= 1'b1;
            extents_done <= head.kind != QE_PARTIAL;
            state        <= (head.kind == QE_PARTIAL) ? DRAIN : RELEASE;
          end else begin
            state <= BOUND;
          end
        end

      BOUND:
        state <= ROOM;

      ROOM:
        if (room_ok) begin
          pf_write       <= 1'b1;
          header_written <= 1'b1;
          if (head.kind == QE_PARTIAL) begin
            state <= EXTENT;
          end else if (meta_length == '0) begin
            state <= RETURN_WAIT;
          end else begin
            state <= DATA;
          end
        end

      EXTENT:
        if (cp_valid) begin
          extents_done <= extent_in.last;
          // the shape word follows the header, ahead of every data word
          if (!shape_written) begin
            pf_write      <= 1'b1;
            shape_written <= 1'b1;
          end
          if (extent_in.length != '0) begin
            state <= DATA;
          end else if (extent_in.last) begin
            state <= pending ? FINISH_WAIT : RETURN_WAIT;
          end
        end

      DATA:
        if (generate_word && at_last) begin
          if (run_is_last) state <= pending ? FINISH_WAIT : RETURN_WAIT;
          else             state <= EXTENT;
        end

      // The metadata word is read again only after every data word of the
      // copy has been issued
      FINISH_WAIT:
        if (finished && queues_empty) state <= REMETA_ISSUE;

      REMETA_ISSUE:
        if (issue_meta) state <= REMETA_WAIT;

      REMETA_WAIT:
        if (ret_remeta) state <= TRAILER;

      TRAILER:
        if (rob_empty) begin
          pf_write <= 1'b1;
          state    <= RELEASE;
        end

      RETURN_WAIT:
        if (!outstanding && rob_empty) state <= RELEASE;

      DRAIN:
        if (extents_done) state <= RELEASE;
        else if (cp_valid && (extent_in.kind != QE_EXTENT || extent_in.last)) begin
          extents_done <= 1'b1;
          state        <= RELEASE;
        end

      RELEASE:
        if (rel_ready || keep_share) state <= IDLE;

      default:
        state <= IDLE;
    endcase

    // A lost port FIFO ends the copy with a release, after draining any
    // extents not yet taken
    if (abandon) begin
      pf_write       <= 1'b0;
      header_written <= 1'b0;
      state          <= (head.kind == QE_PARTIAL && !extents_done) ? DRAIN : RELEASE;
    end

    // On DU loss a copy that still waits for descriptor entries gets none,
    // because the queues are flushed. It is closed with a bad trailer and
    // not released, since the store is cleared once every engine is idle.
    // Every other copy runs to its end. The trailer is written a cycle later
    // to keep the flush off the path into pf_data, and nothing else writes
    // in that cycle because the engine is idle and its buffer empty.
    starved_trailer <= starved && header_written && pf_ready;
    if (starved_trailer && pf_ready) pf_write <= 1'b1;

    if (starved) begin
      state          <= IDLE;
      header_written <= 1'b0;
    end

    if (clear) begin
      state          <= IDLE;
      header_written <= 1'b0;
      pf_write       <= 1'b0;
    end

    if (rst) begin
      state           <= IDLE;
      pf_write        <= 1'b0;
      header_written  <= 1'b0;
      starved_trailer <= 1'b0;
      ev_bad_frame    <= 1'b0;
      ev_flushed      <= 1'b0;
    end
  end

  assign rel_valid = state == RELEASE && !keep_share;
  assign rel_slot  = meta_slot;

endmodule
