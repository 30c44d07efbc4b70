// ============================================================================
// tb_store.sv : payload store with its builder and port FIFO models
// ============================================================================

// Models update with blocking assignments inside clocked processes, stimulus
// is queued from the sequence, and decoded records are only partly inspected.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */

module tb_store;
  import fh_pkg::*;

  parameter int SLOT_LIMIT = SLOTS;

  localparam int PORTS    = NUM_PORTS;
  localparam int PF_DEPTH = 512;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle  = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ($test$plusargs("progress") && cycle % 20000 == 0)
      $display("cycle %0d rx %0d plans %0d copies %0d stored %0d freed %0d empty %b", cycle, rx_queue.size(),
               plan_queue.size(), open_count, frames_stored, slots_freed, store_empty);
  end

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 30) $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================

  rx_word_t                       rx_data;
  logic                           rx_empty;
  logic                           rx_ready = 1'b1;
  logic                           rx_read;
  logic                           fi_valid, fi_ready, fi_stored;
  logic [SLOT_W-1:0]              fi_slot;
  logic [ADDR_W-1:0]              fi_addr;
  logic                           cw_valid = 1'b0, cw_ready;
  logic [SLOT_W-1:0]              cw_slot = '0;
  logic [COUNT_W-1:0]             cw_count = '0;
  logic                           md_valid = 1'b0, md_ready, md_present = 1'b0, md_done;
  meta_word_t                     md_word = '0;
  logic [PORTS-1:0]               rel_valid = '0, rel_ready;
  logic [PORTS-1:0][SLOT_W-1:0]   rel_slot = '0;
  logic [PORTS-1:0]               cp_valid = '0, cp_ready;
  logic [PORTS-1:0]               engine_idle;
  logic [PORTS-1:0][35:0]         cp_entry = '0;
  logic [PORTS-1:0]               pf_write;
  logic [PORTS-1:0][71:0]         pf_data;
  logic [PORTS-1:0][9:0]          pf_free;
  logic [PORTS-1:0]               pf_ready = '1;
  logic [PORTS-1:0]               ev_bad_frame;
  logic [PORTS-1:0]               ev_flushed;
  logic                           store_empty;
  logic                           du_loss = 1'b0, tx_in_reset = 1'b0;
  logic                           flush_all, flush_tx, ingress_open;
  logic                           du_flush;
  logic [3:0]                     flush_epoch;
  logic                           portpath_flushed = 1'b0;

  // The builder model flushes within a few cycles
  always @(posedge clk) portpath_flushed <= flush_all && flush_seen >= 3;
  int flush_seen = 0;
  always @(posedge clk) flush_seen <= flush_all ? flush_seen + 1 : 0;

  fh_store #(.PORTS(PORTS), .SLOT_LIMIT(SLOT_LIMIT)) dut (.*);

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic logic [7:0] frame_byte(input int frame, input int index);
    logic [31:0] x;
    x = (frame * 32'h9E3779B1) ^ (index * 32'h85EBCA6B) ^ 32'h5bd1e995;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    return x[23:16] ^ x[7:0];
  endfunction

  // Data FIFO model, first-word fall-through
  rx_word_t rx_queue [$];
  int       rx_gap = 0;           // idle cycles between words, to pace a frame
  int       rx_gap_count = 0;
  bit       rx_hold = 1'b0;       // stop the FIFO output while set

  assign rx_empty = rx_queue.size() == 0 || rx_gap_count != 0 || rx_hold;
  assign rx_data  = (rx_queue.size() != 0) ? rx_queue[0] : '0;

  always @(posedge clk) begin
    if (rx_read) begin
      check(!rx_empty, "read from an empty data FIFO");
      if (rx_queue.size() != 0) void'(rx_queue.pop_front());
      rx_gap_count = rx_gap;
    end else if (rx_gap_count != 0) begin
      rx_gap_count--;
    end
  end

  task automatic queue_frame(input int frame, input int length, input logic [2:0] status,
                             input int cut = 0);
    int words;
    int sent;
    sent  = (cut != 0) ? cut : length;
    words = (sent + 7) / 8;
    for (int w = 0; w < words; w++) begin
      rx_word_t word;
      word          = '0;
      word.first    = w == 0;
      word.last     = w == words - 1;
      word.status   = (w == words - 1) ? status : ST_GOOD;
      word.count_m1 = (w == words - 1) ? 3'((sent - 1) % 8) : 3'd7;
      for (int b = 0; b < 8; b++) word.data[8*b +: 8] = frame_byte(frame, 8 * w + b);
      rx_queue.push_back(word);
    end
  endtask

  // ==========================================================================
  // Builder model
  // ==========================================================================

  // A plan says what the builder does with one frame, which ports take a
  // copy and which release at once, the copy shape and when copies are queued.
  typedef struct {
    int        frame;
    int        length;          // announced length, metadata word
    logic [2:0] status;
    int        cut;             // bytes actually sent, 0 for all
    bit        present;
    logic [PORTS-1:0] copies;
    logic [PORTS-1:0] drops;    // candidates that release at once
    bit        partial;
    int        extent_offset[4];
    int        extent_length[4];
    int        extents;
    int        enqueue_when;    // 0 at md_done, 1 after the frame ended, 2 held
    int        drop_expected;
    int        md_delay;        // cycles the builder waits before the metadata
    int        extra_refs;      // references the scenario releases itself
  } plan_t;

  localparam int AT_MD_DONE = 0;
  localparam int AFTER_END  = 1;
  localparam int HELD       = 2;

  plan_t plan_queue [$];
  plan_t md_wait    [$];        // metadata sent, waiting for md_done

  // Per allocation bookkeeping, indexed by slot
  int   slot_refs    [SLOTS];
  int   slot_frame   [SLOTS];
  bit   slot_live    [SLOTS];
  int   frames_stored  = 0;
  int   frames_dropped = 0;
  int   slots_freed    = 0;

  // Copies waiting to be queued, and the expected copy list per port
  typedef struct {
    int        serial;
    int        port;
    int        frame;
    int        slot;
    bit        partial;
    int        length;
    int        extents;
    int        extent_offset[4];
    int        extent_length[4];
    logic [2:0] status;
    int        cut;
    int        drop_expected;   // 0 either, 1 must be dropped, 2 must start
    bit        flushed;
  } copy_t;

  copy_t held_copies [$];
  // Per-port lists are ring buffers in fixed arrays, because arrays of
  // queues are not simulated correctly by the Verilator release in use.
  localparam int RING_SIZE = 8192;
  copy_t ready_mem  [PORTS][512];
  int    ready_head [PORTS];
  int    ready_tail [PORTS];
  // Copies by serial number. Associative arrays of records are avoided for
  // the same simulator reason as arrays of queues.
  localparam int MAX_COPIES = 65536;
  copy_t copy_table [MAX_COPIES];
  bit    copy_open  [MAX_COPIES];
  int    open_count = 0;
  int    serial_next = 1;

  function automatic bit is_open(input int serial);
    return serial > 0 && serial < MAX_COPIES && copy_open[serial];
  endfunction

  task automatic close_serial(input int serial);
    if (is_open(serial)) begin
      copy_open[serial] = 1'b0;
      open_count--;
    end
  endtask
  int    copies_done = 0;
  int    flushed_copies = 0;
  int    flushed_bad_trailers = 0;
  int    releases_at_clear = 0;
  int    loss_frame = -1;
  int    loss_words = 0;
  bit    closing_seen = 1'b0;

  // Words of the cut frame that arrived before DU loss. Beyond them the
  // writer pads with zero words.
  always @(posedge clk) begin
    if (dut.closing && !closing_seen) loss_words = int'(dut.u_writer.words);
    closing_seen = dut.closing;
  end

  // A release still queued when the clear comes is the hazard the flush
  // must cover, so the testbench counts that it happened.
  always @(posedge clk) if (dut.clear && !dut.releases_idle) releases_at_clear++;
  int    copies_dropped_bad = 0;
  int    copies_trailed = 0;
  int    bad_events = 0;

  typedef enum {B_IDLE, B_CW, B_WAIT, B_MD} builder_state_t;
  int md_countdown = 0;
  builder_state_t builder = B_IDLE;
  plan_t          current;
  int             current_slot;

  assign fi_ready = builder == B_IDLE && plan_queue.size() != 0;

  // Releases the builder posts, per port
  int release_mem  [PORTS][RING_SIZE];
  int release_head [PORTS];
  int release_tail [PORTS];

  task automatic make_copies(input plan_t plan, input int slot, output copy_t list[$]);
    list.delete();
    for (int p = 0; p < PORTS; p++) begin
      if (plan.copies[p]) begin
        copy_t c;
        c.serial  = serial_next++;
        c.port    = p;
        c.frame   = plan.frame;
        c.slot    = slot;
        c.partial = plan.partial;
        c.length  = plan.length;
        c.extents = plan.partial ? plan.extents : 1;
        for (int e = 0; e < 4; e++) begin
          c.extent_offset[e] = plan.extent_offset[e];
          c.extent_length[e] = plan.extent_length[e];
        end
        if (plan.partial) begin
          c.length = 0;
          for (int e = 0; e < plan.extents; e++) c.length += plan.extent_length[e];
        end
        c.status = plan.status;
        c.cut    = plan.cut;
        c.drop_expected = plan.drop_expected;
        c.flushed = 1'b0;
        list.push_back(c);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst || flush_all) begin
      builder  = B_IDLE;
      cw_valid <= 1'b0;
      md_valid <= 1'b0;
    end else begin
      case (builder)
        B_IDLE:
          if (fi_valid && fi_ready) begin
            current = plan_queue.pop_front();
            if (fi_stored) begin
              check(!slot_live[fi_slot], $sformatf("slot %0d allocated while live", fi_slot));
              current_slot            = fi_slot;
              slot_live[fi_slot]      = 1'b1;
              slot_frame[fi_slot]     = current.frame;
              slot_refs[fi_slot]      = $countones(current.copies) + $countones(current.drops)
                                      + current.extra_refs;
              frames_stored++;
              cw_valid <= 1'b1;
              cw_slot  <= fi_slot;
              cw_count <= COUNT_W'($countones(current.copies) + $countones(current.drops)
                                   + current.extra_refs);
              builder   = B_CW;
            end else begin
              frames_dropped++;
            end
          end
        B_CW:
          if (cw_valid && cw_ready) begin
            cw_valid <= 1'b0;
            md_countdown = current.md_delay;
            builder      = B_WAIT;
          end
        B_WAIT:
          if (md_countdown > 0) md_countdown--;
          else begin
            meta_word_t m;
            m            = '0;
            m.slot       = SLOT_W'(current_slot);
            m.length     = LEN_W'(current.length);
            m.eaxc_index = EAXC_IDX_W'(current.frame);
            m.plane      = current.frame[0];
            m.vlan       = current.frame[1];
            m.status     = MS_PENDING;
            md_valid   <= 1'b1;
            md_present <= current.present;
            md_word    <= m;
            builder     = B_MD;
          end
        B_MD:
          if (md_valid && md_ready) begin
            md_valid <= 1'b0;
            if (current.present) md_wait.push_back(current);
            builder = B_IDLE;
          end
      endcase
    end
  end

  // Copies are queued at md_done, after the frame ended, or held
  int held_when [int];

  always @(posedge clk) begin
    if (!rst && !flush_all && md_done) begin
      plan_t plan;
      copy_t list[$];
      int    slot;
      check(md_wait.size() != 0, "md_done without a metadata word");
      if (md_wait.size() != 0) begin
        plan = md_wait.pop_front();
        slot = -1;
        for (int s = 0; s < SLOTS; s++) if (slot_live[s] && slot_frame[s] == plan.frame) slot = s;
        make_copies(plan, slot, list);
        for (int p = 0; p < PORTS; p++) if (plan.drops[p]) push_release(p, slot);
        foreach (list[i]) begin
          copy_table[list[i].serial] = list[i];
          copy_open[list[i].serial]  = 1'b1;
          open_count++;
          if (plan.enqueue_when == AT_MD_DONE) push_ready(list[i]);
          else begin
            held_when[list[i].serial] = plan.enqueue_when;
            held_copies.push_back(list[i]);
          end
        end
      end
    end
  end

  // A copy held for the end of its frame is queued once the writer has
  // finished the frame's slot
  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < held_copies.size(); i++) begin
        copy_t c;
        c = held_copies[i];
        if (held_when[c.serial] == AFTER_END && !(dut.cur_valid && dut.cur_slot == SLOT_W'(c.slot))) begin
          push_ready(c);
          held_copies.delete(i);
          i--;
        end
      end
    end
  end

  task automatic push_ready(input copy_t c);
    ready_mem[c.port][ready_tail[c.port] % 512] = c;
    ready_tail[c.port]++;
  endtask

  task automatic push_release(input int p, input int slot);
    release_mem[p][release_tail[p] % RING_SIZE] = slot;
    release_tail[p]++;
  endtask

  task automatic release_held();
    foreach (held_copies[i]) push_ready(held_copies[i]);
    held_copies.delete();
  endtask

  // ==========================================================================
  // Descriptor and release ports
  // ==========================================================================

  int entry_stage [PORTS];      // 0 head, 1 shape, 2 + e extent e

  function automatic logic [35:0] entry_of(input copy_t c, input int stage);
    if (stage == 0) begin
      qe_head_t h;
      h          = '0;
      h.kind     = c.partial ? QE_PARTIAL : QE_WHOLE;
      h.tclass   = CLASS_U_DL;
      h.air_time = AIR_W'(c.serial);
      h.addr     = ADDR_W'(start_of[c.slot]);
      return h;
    end else if (stage == 1) begin
      qe_shape_t s;
      s          = '0;
      s.kind     = QE_SHAPE;
      s.length      = LEN_W'(c.length);
      s.sections    = 8'(c.extents - 1);
      s.extents     = 7'(c.extents);
      s.first_piece = 1'b1;
      return s;
    end else begin
      qe_extent_t x;
      x        = '0;
      x.kind   = QE_EXTENT;
      x.offset = LEN_W'(c.extent_offset[stage - 2]);
      x.length = LEN_W'(c.extent_length[stage - 2]);
      x.last   = stage - 2 == c.extents - 1;
      if (stage == 2)
        x.wire_length = LEN_W'(wire_length_of(c));
      return x;
    end
  endfunction

  // Every partial copy is a first piece, whose first extent carries a padded
  // wire length. The shape word repeats it, or gives the unpadded length when
  // the frame's status is final at the read.
  function automatic int wire_length_of(input copy_t c);
    return c.length + 40 < 60 ? 60 : c.length + 40;
  endfunction

  function automatic int unpadded_length_of(input copy_t c);
    return c.length < 60 ? 60 : c.length;
  endfunction

  int start_of [SLOTS];
  always @(posedge clk) if (fi_valid && fi_ready && fi_stored) start_of[fi_slot] = fi_addr;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      // descriptor entries
      // Entries taken while the store drains are discarded by the engine
      if (cp_valid[p] && cp_ready[p] && !flush_all && ready_head[p] != ready_tail[p]) begin
        copy_t c;
        c = ready_mem[p][ready_head[p] % 512];
        if (entry_stage[p] == 0) engine_copy[p] = c.serial;
        if (!c.partial || entry_stage[p] == c.extents + 1) begin
          ready_head[p]++;
          entry_stage[p] = 0;
          sent_mem[p][sent_tail[p] % RING_SIZE] = c.serial;
          sent_tail[p]++;
        end else begin
          entry_stage[p]++;
        end
      end
      if (rst || flush_all) begin
        cp_valid[p] <= 1'b0;
        entry_stage[p] = 0;
      end else if (ready_tail[p] != ready_head[p]) begin
        cp_valid[p] <= 1'b1;
        cp_entry[p] <= entry_of(ready_mem[p][ready_head[p] % 512], entry_stage[p]);
      end else begin
        cp_valid[p] <= 1'b0;
      end

      // releases from the builder
      if (rel_valid[p] && rel_ready[p] && release_head[p] != release_tail[p]) begin

        if (!flush_all) take_reference(int'(rel_slot[p]), "builder", p);
        release_head[p]++;
      end
      if (rst || flush_all) begin
        rel_valid[p] <= 1'b0;
      end else if (release_tail[p] != release_head[p] && release_go) begin
        rel_valid[p] <= 1'b1;
        rel_slot[p]  <= SLOT_W'(release_mem[p][release_head[p] % RING_SIZE]);
      end else begin
        rel_valid[p] <= 1'b0;
      end
    end
  end

  bit release_go = 1'b1;
  int sent_mem  [PORTS][RING_SIZE];
  int sent_head [PORTS];
  int sent_tail [PORTS];
  int engine_copy [PORTS];

  task automatic take_reference(input int slot, input string who, input int port);
    check(slot_live[slot], $sformatf("%s release on port %0d for free slot %0d", who, port, slot));
    check(slot_refs[slot] > 0, $sformatf("%s release on port %0d for slot %0d without a reference", who, port, slot));
    slot_refs[slot]--;
  endtask

  // Read engine releases
  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (dut.engine_rel_valid[p] && dut.engine_rel_ready[p] && !flush_all) begin
        take_reference(int'(dut.engine_rel_slot[p]), "engine", p);
      end
    end
  end

  // Every count engine pass must hit a live slot, and none may run between
  // the clear and the reopening of ingress
  always @(posedge clk) begin
    if (!rst && dut.u_count.picked) begin
      if (dut.u_control.state == 2'd3 || dut.clear)
        check(1'b0, $sformatf("count pass on slot %0d after the clear", dut.u_count.pick));
      else if (!flush_all)
        check(slot_live[int'(dut.u_count.pick)], $sformatf("count pass on free slot %0d", dut.u_count.pick));
    end
  end

  // Slot frees, seen at the reclaimer
  logic [SLOT_W:0] tail_seen = '0;
  always @(posedge clk) begin
    if (rst || dut.clear) tail_seen <= '0;
    else if (flush_all) tail_seen <= dut.slot_tail;
    else if (dut.slot_tail != tail_seen) begin
      int slot;
      slot = int'(tail_seen[SLOT_W-1:0]);
      check(slot_live[slot], $sformatf("slot %0d freed twice", slot));
      check(slot_refs[slot] == 0, $sformatf("slot %0d freed with %0d references", slot, slot_refs[slot]));
      slot_live[slot] = 1'b0;
      slots_freed++;
      tail_seen <= tail_seen + 1'b1;
    end
  end

  // ==========================================================================
  // Port FIFO models and the copy scoreboard
  // ==========================================================================

  logic [71:0] pf_mem  [PORTS][PF_DEPTH];
  int          pf_head [PORTS];
  int          pf_tail [PORTS];
  int          pf_drain_gap [PORTS];
  int          pf_drain_count [PORTS];
  bit          pf_stop = 1'b0;

  // pf_room caps the free entries that a port FIFO reports, so that the
  // room can be set to an exact figure however far the FIFO has drained.
  int          pf_room    [PORTS];
  int          pf_words   [PORTS];
  int          pf_headers [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_free
    assign pf_free[p] = 10'((PF_DEPTH - (pf_tail[p] - pf_head[p]) < pf_room[p])
                            ? PF_DEPTH - (pf_tail[p] - pf_head[p]) : pf_room[p]);
  end

  // Parse state per port
  int          parse_serial [PORTS];
  int          parse_bytes  [PORTS][2048];
  int          parse_count  [PORTS];
  bit          parse_final  [PORTS];
  bit          parse_active [PORTS];

  task automatic expect_bytes(input copy_t c, output int bytes[$]);
    bytes.delete();
    if (!c.partial) begin
      for (int i = 0; i < c.length; i++) bytes.push_back(i);
    end else begin
      for (int e = 0; e < c.extents; e++)
        for (int i = 0; i < c.extent_length[e]; i++) bytes.push_back(c.extent_offset[e] + i);
    end
  endtask

  task automatic close_copy(input int p, input logic [1:0] status, input bit trailer);
    copy_t c;
    int    offsets[$];
    int    received;
    c = copy_table[parse_serial[p]];
    expect_bytes(c, offsets);
    received = parse_count[p];
    if (c.status == ST_GOOD && c.cut == 0 && !c.flushed) begin
      check(received == offsets.size(), $sformatf("port %0d copy %0d: %0d bytes for %0d", p,
            c.serial, received, offsets.size()));
    end else begin
      check(received <= offsets.size(), $sformatf("port %0d copy %0d: %0d bytes for %0d", p,
            c.serial, received, offsets.size()));
    end
    for (int i = 0; i < received && i < offsets.size(); i++) begin
      int want;
      want = (c.cut != 0 && offsets[i] >= 8 * ((c.cut + 7) / 8)) ? 0 : int'(frame_byte(c.frame, offsets[i]));
      if (c.flushed && c.frame == loss_frame && offsets[i] >= 8 * loss_words) want = 0;
      if (parse_bytes[p][i] != want) begin
        check(1'b0, $sformatf("port %0d copy %0d byte %0d (offset %0d): %02x for %02x", p, c.serial,
              i, offsets[i], parse_bytes[p][i], want));
        break;
      end
    end
    // A copy still running at DU loss finishes. Its frame may have been cut
    // by the loss, so only a good trailer is checked against the plan.
    if (trailer && c.flushed) begin
      if (status == MS_BAD) flushed_bad_trailers++;
      if (status == MS_GOOD)
        check(c.status == ST_GOOD && c.cut == 0 && received == offsets.size(),
              $sformatf("port %0d flushed copy %0d good trailer on a cut frame", p, c.serial));
    end else if (trailer) begin
      copies_trailed++;
      check(status == ((c.status == ST_GOOD) ? MS_GOOD : MS_BAD),
            $sformatf("port %0d copy %0d trailer status %0d", p, c.serial, status));
    end else begin
      check(c.status == ST_GOOD, $sformatf("port %0d copy %0d of a bad frame closed as final", p, c.serial));
    end
    if (c.flushed) flushed_copies--;
    close_serial(c.serial);
    copies_done++;
    parse_active[p] = 1'b0;
  endtask

  // A port FIFO whose tx side enters reset is flushed. Every copy handed to
  // that port's engine is lost with it, except one the engine has not yet
  // announced, which it holds until the FIFO is back.
  logic [PORTS-1:0] pf_ready_seen = '1;
  logic [PORTS-1:0] engine_before_header;

  logic [PORTS-1:0] engine_in_room;

  for (genvar p = 0; p < PORTS; p++) begin : g_engine_state
    assign engine_before_header[p] = dut.g_engine[p].u_engine.state inside {1, 2, 3, 4, 5};
    assign engine_in_room[p]       = dut.g_engine[p].u_engine.state == 5;

    // The queue releases a dropped last piece or marker on the idle flag, so
    // the flag must never show an entry or a read still in the engine.
    always @(posedge clk)
      if (!rst && engine_idle[p] && (dut.g_engine[p].u_engine.state != 0
                                     || dut.g_engine[p].u_engine.outstanding
                                     || dut.g_engine[p].entry_valid))
        check(1'b0, $sformatf("engine %0d idle flag with an entry or a read in the engine", p));
  end
  int               port_resets = 0;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (pf_ready_seen[p] && !pf_ready[p]) begin
        int keep;
        port_resets++;
        keep = engine_before_header[p] ? engine_copy[p] : -1;
        pf_head[p]      = pf_tail[p];
        if (parse_active[p] && is_open(parse_serial[p])) close_serial(parse_serial[p]);
        if (keep < 0 && is_open(engine_copy[p])) close_serial(engine_copy[p]);
        parse_active[p] = 1'b0;
        for (int i = sent_head[p]; i < sent_tail[p]; i++) begin
          int serial;
          serial = sent_mem[p][i % RING_SIZE];
          if (serial != keep && is_open(serial)) begin
            if (copy_table[serial].flushed) flushed_copies--;
            close_serial(serial);
          end
        end
        sent_head[p] = sent_tail[p];
        if (keep > 0) begin
          sent_mem[p][sent_tail[p] % RING_SIZE] = keep;
          sent_tail[p]++;
        end
      end
    end
    pf_ready_seen = pf_ready;
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (pf_write[p] && pf_ready[p]) begin
        check(pf_tail[p] - pf_head[p] < PF_DEPTH, $sformatf("port %0d FIFO overrun", p));
        pf_words[p]++;
        if (pf_data[p][71:64] == 8'd0 && pf_data[p][63:62] == PF_HEADER) pf_headers[p]++;
        pf_mem[p][pf_tail[p] % PF_DEPTH] = pf_data[p];
        pf_tail[p]++;
      end
      if (ev_bad_frame[p] && flush_all) begin
        bad_events++;
      end else if (ev_bad_frame[p]) begin
        bad_events++;
        check(is_open(engine_copy[p]), $sformatf("port %0d bad-frame drop of an unknown copy", p));
        if (is_open(engine_copy[p])) begin
          check(copy_table[engine_copy[p]].status != ST_GOOD,
                $sformatf("port %0d copy %0d of a good frame dropped", p, engine_copy[p]));
          if (copy_table[engine_copy[p]].drop_expected == 2)
            check(1'b0, $sformatf("port %0d copy %0d started copy dropped", p, engine_copy[p]));
          if (copy_table[engine_copy[p]].flushed) flushed_copies--;
          close_serial(engine_copy[p]);
          copies_dropped_bad++;
        end
      end

      // Drain like a transmit MAC, one word every few cycles
      if (pf_drain_count[p] != 0) pf_drain_count[p]--;
      else if (!pf_stop && pf_tail[p] != pf_head[p]) begin
        logic [71:0] word;
        word = pf_mem[p][pf_head[p] % PF_DEPTH];
        pf_head[p]++;
        pf_drain_count[p] = pf_drain_gap[p];
        if (word[71:64] == 8'd0 && word[63:62] == PF_HEADER) begin
          pf_header_t h;
          h = pf_header_t'(word);
          check(!parse_active[p], $sformatf("port %0d header inside a copy", p));
          check(is_open(int'(h.air_time)), $sformatf("port %0d unknown copy %0d", p, h.air_time));
          parse_serial[p] = int'(h.air_time);
          parse_count[p] = 0;
          parse_final[p]  = h.status_final;
          parse_active[p] = 1'b1;
          if (is_open(int'(h.air_time))) begin
            copy_t c;
            c = copy_table[int'(h.air_time)];
            check(h.length == LEN_W'(c.length) && h.partial == c.partial
                  && h.extents == 8'(c.extents) && h.eaxc_index == EAXC_IDX_W'(c.frame),
                  $sformatf("port %0d copy %0d header fields", p, c.serial));
            check(order_ok(p, c.serial), $sformatf("port %0d copy %0d out of order", p, c.serial));
            check(c.drop_expected != 1, $sformatf("port %0d copy %0d of a bad frame not dropped", p, c.serial));
          end
        end else if (word[71:64] == 8'd0 && word[63:62] == PF_SHAPE) begin
          // follows the header of a partial copy, with its first extent's wire length
          pf_shape_t shape;
          shape = pf_shape_t'(word);
          check(parse_active[p] && parse_count[p] == 0
                && copy_table[parse_serial[p]].partial
                && int'(shape.wire_length) == (parse_final[p]
                                               ? unpadded_length_of(copy_table[parse_serial[p]])
                                               : wire_length_of(copy_table[parse_serial[p]]))
                && shape.first_piece == !parse_final[p],
                $sformatf("port %0d shape word of copy %0d", p, parse_serial[p]));
        end else if (word[71:64] == 8'd0 && word[63:62] == PF_TRAILER) begin
          check(parse_active[p] && (!parse_final[p] || copy_table[parse_serial[p]].flushed),
                $sformatf("port %0d unexpected trailer", p));
          if (parse_active[p]) close_copy(p, word[61:60], 1'b1);
        end else begin
          logic [7:0] enables;
          enables = word[71:64];
          check(parse_active[p], $sformatf("port %0d data outside a copy", p));
          check(contiguous(enables), $sformatf("port %0d enables %b", p, enables));
          for (int b = 0; b < 8; b++) if (enables[b] && parse_count[p] < 2048) begin
            parse_bytes[p][parse_count[p]] = int'(word[8*b +: 8]);
            parse_count[p]++;
          end
          if (parse_active[p] && parse_final[p]) begin
            copy_t c;
            c = copy_table[parse_serial[p]];
            if (parse_count[p] >= c.length) close_copy(p, MS_GOOD, 1'b0);
          end
        end
      end
    end
  end

  function automatic bit contiguous(input logic [7:0] enables);
    int first, last, count;
    first = -1; last = -1; count = 0;
    for (int b = 0; b < 8; b++) if (enables[b]) begin
      if (first < 0) first = b;
      last = b;
      count++;
    end
    return count != 0 && count == last - first + 1;
  endfunction

  // Copies leave each port in the order they were handed to its engine,
  // skipping copies dropped for a bad frame.
  function automatic bit order_ok(input int p, input int serial);
    while (sent_head[p] != sent_tail[p] && sent_mem[p][sent_head[p] % RING_SIZE] != serial) begin
      int skipped;
      skipped = sent_mem[p][sent_head[p] % RING_SIZE];
      if (is_open(skipped) && copy_table[skipped].status == ST_GOOD
          && copy_table[skipped].cut == 0 && !copy_table[skipped].flushed)
        return 1'b0;
      sent_head[p]++;
    end
    if (sent_head[p] != sent_tail[p]) sent_head[p]++;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Plans and waits
  // ==========================================================================

  int frame_next = 1;

  function automatic plan_t whole_plan(input int length, input logic [PORTS-1:0] copies,
                                       input logic [PORTS-1:0] drops = '0);
    plan_t p;
    p.frame        = frame_next++;
    p.length       = length;
    p.status       = ST_GOOD;
    p.cut          = 0;
    p.present      = 1'b1;
    p.copies       = copies;
    p.drops        = drops;
    p.partial      = 1'b0;
    p.extents      = 1;
    for (int e = 0; e < 4; e++) begin
      p.extent_offset[e] = 0;
      p.extent_length[e] = 0;
    end
    p.enqueue_when  = AT_MD_DONE;
    p.drop_expected = 0;
    p.md_delay      = 0;
    p.extra_refs    = 0;
    return p;
  endfunction

  // Header extent, then up to three sections spread over the frame
  function automatic plan_t partial_plan(input int length, input logic [PORTS-1:0] copies, input int seed);
    plan_t p;
    int    header, position, count;
    p         = whole_plan(length, copies);
    p.partial = 1'b1;
    header    = 26 + seed % 7;
    p.extent_offset[0] = 0;
    p.extent_length[0] = header;
    count    = 1;
    position = header + 3 + seed % 11;
    for (int e = 1; e < 4; e++) begin
      int size;
      size = 4 + (seed * (e + 3)) % 97;
      if (position + size > length) break;
      p.extent_offset[e] = position;
      p.extent_length[e] = size;
      count++;
      position = position + size + 1 + (seed * e) % 40;
    end
    p.extents = count;
    return p;
  endfunction

  task automatic send(input plan_t p);
    plan_queue.push_back(p);
    queue_frame(p.frame, p.length, p.status, p.cut);
  endtask

  task automatic wait_quiet(input int limit, input string name);
    int waited;
    waited = 0;
    while ((rx_queue.size() != 0 || plan_queue.size() != 0 || builder != B_IDLE || md_wait.size() != 0
            || held_copies.size() != 0 || unresolved() != 0 || !store_empty
            || any_pending()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("%s: quiet within %0d cycles (rx %0d plans %0d copies %0d empty %b)",
          name, limit, rx_queue.size(), plan_queue.size(), open_count, store_empty));
  endtask

  function automatic int unresolved();
    return open_count - flushed_copies;
  endfunction

  function automatic bit any_pending();
    for (int p = 0; p < PORTS; p++)
      if (ready_tail[p] != ready_head[p] || release_tail[p] != release_head[p] || pf_tail[p] != pf_head[p])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic finish_scenario(input string name);
    repeat (20) @(posedge clk);
    begin
      int keys[$];
      for (int k = 1; k < serial_next; k++) if (copy_open[k] && copy_table[k].flushed) keys.push_back(k);
      foreach (keys[i]) begin
        bit active;
        active = 1'b0;
        for (int p = 0; p < PORTS; p++) if (parse_active[p] && parse_serial[p] == keys[i]) active = 1'b1;
        if (!active) begin
          close_serial(keys[i]);
          flushed_copies--;
        end
      end
    end
    check(store_empty, $sformatf("%s: store_empty at the end", name));
    check(open_count == 0, $sformatf("%s: %0d copies not seen", name, open_count));
    // Open copies are listed to help find a scoreboard mismatch
    if (open_count != 0) begin
      int shown;
      shown = 0;
      for (int k = 1; k < serial_next; k++) if (copy_open[k] && shown < 4) begin
        $display("  open copy %0d on port %0d, frame %0d, length %0d", k, copy_table[k].port,
                 copy_table[k].frame, copy_table[k].length);
        shown++;
      end
    end
    for (int s = 0; s < SLOTS; s++) if (slot_live[s]) begin
      check(1'b0, $sformatf("%s: slot %0d still live", name, s));
      break;
    end
    $display("%s done at cycle %0d: %0d passed, %0d failed so far", name, cycle, passed, failed);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_live[s] = 1'b0;
      slot_refs[s] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      pf_drain_gap[p]   = 5 + p % 3;
      pf_room[p]        = PF_DEPTH;
      pf_words[p]       = 0;
      pf_headers[p]     = 0;
      pf_drain_count[p] = 0;
      entry_stage[p]    = 0;
      parse_active[p]   = 1'b0;
      ready_head[p]     = 0;
      ready_tail[p]     = 0;
      release_head[p]   = 0;
      release_tail[p]   = 0;
      sent_head[p]      = 0;
      sent_tail[p]      = 0;
      pf_head[p]        = 0;
      pf_tail[p]        = 0;
      parse_count[p]    = 0;
    end
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);

    if (SLOT_LIMIT < SLOTS) scenario_slots();
    else begin
      scenario_sizes();
      scenario_bad();
      scenario_merge();
      scenario_ring_full();
      scenario_race();
      scenario_ring_exact();
      scenario_port_reset();
      scenario_du_loss();
      scenario_room();
      scenario_dp_reset();
      scenario_du_loss_writer();
    end

    check(dut.u_writer.protocol_error_count == 0, "builder interface order");
    check(dut.u_count.underflows == 0, "count never negative");
    check(dut.u_banks.g_bank[0].collisions + dut.u_banks.g_bank[1].collisions
        + dut.u_banks.g_bank[2].collisions + dut.u_banks.g_bank[3].collisions == 0, "port collisions");
    check(dut.u_schedule.grant_errors == 0, "requests outside the owner's slot");

    $display("store: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "store failed");
    $finish;
  end

  initial begin
    #200ms;
    $display("store: %0d passed, %0d failed (time-out)", passed, failed + 1);
    $fatal(1, "time-out");
  end


  // ==========================================================================
  // Scenarios
  // ==========================================================================

  function automatic logic [PORTS-1:0] random_ports(input int percent);
    logic [PORTS-1:0] mask;
    for (int p = 0; p < PORTS; p++) mask[p] = ($urandom % 100) < percent;
    return mask;
  endfunction

  // Flush of everything the builder model holds, as the builder does on DU loss
  task automatic forget_all();
    rx_queue.delete();
    plan_queue.delete();
    md_wait.delete();
    held_copies.delete();
    for (int p = 0; p < PORTS; p++) begin
      ready_head[p]   = ready_tail[p];
      release_head[p] = release_tail[p];
    end
    for (int k = 1; k < serial_next; k++) if (copy_open[k] && !copy_table[k].flushed) begin
      copy_table[k].flushed = 1'b1;
      flushed_copies++;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_live[s] = 1'b0;
      slot_refs[s] = 0;
    end
  endtask

  // Frames of every size, whole and partial copies read behind the writer,
  // port FIFOs that stall, enough data to wrap the ring several times
  task automatic scenario_sizes();
    int lengths[$];
    int trailed_before;
    int stored_before;
    trailed_before = copies_trailed;
    stored_before  = frames_stored;
    for (int n = 60; n <= 140; n++) lengths.push_back(n);
    for (int n = 0; n < 320; n++) lengths.push_back(60 + $urandom % (1518 - 60 + 1));
    lengths.push_back(1514);
    lengths.push_back(1517);
    lengths.push_back(1518);
    foreach (lengths[i]) begin
      plan_t p;
      logic [PORTS-1:0] copies, drops;
      copies = random_ports(60);
      drops  = random_ports(20) & ~copies;
      if (i % 3 == 1) p = partial_plan(lengths[i], copies, i);
      else            p = whole_plan(lengths[i], copies, drops);
      if (i % 3 == 1) p.drops = drops;
      rx_gap = 4 + i % 3;
      send(p);
      if (i % 50 == 25) pf_stop = 1'b1;
      if (i % 50 == 35) pf_stop = 1'b0;
      while (rx_queue.size() > 400) @(posedge clk);
    end
    pf_stop = 1'b0;
    wait_quiet(2000000, "sizes");
    check(frames_dropped == 0, $sformatf("sizes: %0d frames dropped", frames_dropped));
    check(frames_stored - stored_before == lengths.size(), "sizes: every frame stored");
    check(copies_trailed > trailed_before, "sizes: copies started before their frame ended");
    check(dut.ring_head > 15'(NUM_BANKS * BANK_WORDS) || wrapped, "sizes: the ring wrapped");
    finish_scenario("sizes");
  endtask

  bit wrapped = 1'b0;
  always @(posedge clk) if (dut.ring_head[ADDR_W]) wrapped = 1'b1;

  // Copies of a bad frame queued after its end are dropped, copies started
  // before it end with a bad trailer, and a truncated frame is padded
  task automatic scenario_bad();
    int events_before;
    int trailed_before;
    events_before  = bad_events;
    trailed_before = copies_trailed;
    rx_gap = 0;

    for (int i = 0; i < 6; i++) begin
      plan_t p;
      p = (i % 2) ? partial_plan(200 + 150 * i, '1, i) : whole_plan(200 + 150 * i, '1);
      p.status        = (i < 3) ? ST_FCS : ST_MALFORMED;
      p.enqueue_when  = AFTER_END;
      p.drop_expected = 1;
      send(p);
    end
    wait_quiet(200000, "bad queued");
    check(bad_events - events_before == 6 * PORTS, $sformatf("bad queued: %0d drop events",
          bad_events - events_before));

    // The frame arrives slowly, so every copy is under way when the bad
    // status comes
    rx_gap = 12;
    for (int i = 0; i < 4; i++) begin
      plan_t p;
      p = (i % 2) ? partial_plan(1200, '1, 7 + i) : whole_plan(1200, '1);
      p.status        = ST_FCS;
      p.drop_expected = 2;
      send(p);
    end
    wait_quiet(400000, "bad started");
    check(copies_trailed - trailed_before >= 4 * PORTS, "bad started: every copy ended by a trailer");

    // A truncated frame announces 1000 bytes and sends 300. Early copies end
    // with a bad trailer, and late ones are dropped.
    rx_gap = 10;
    begin
      plan_t p;
      p = whole_plan(1000, 10'b0000011111);
      p.status = ST_TRUNCATED;
      p.cut    = 300;
      p.drop_expected = 2;
      send(p);
      p = whole_plan(1000, 10'b1111100000);
      p.status = ST_TRUNCATED;
      p.cut    = 300;
      p.enqueue_when  = AFTER_END;
      p.drop_expected = 1;
      send(p);
    end
    wait_quiet(400000, "truncated");

    // Metadata that comes after the frame ended
    rx_gap = 0;
    for (int i = 0; i < 4; i++) begin
      plan_t p;
      p = whole_plan(100 + 40 * i, '1);
      p.status   = (i % 2) ? ST_FCS : ST_GOOD;
      p.md_delay = 200;
      p.drop_expected = (i % 2) ? 1 : 0;
      send(p);
    end
    // Rejected messages and messages that no port takes
    for (int i = 0; i < 6; i++) begin
      plan_t p;
      p = whole_plan(64 + 20 * i, '0);
      p.present = i % 2;
      send(p);
    end
    wait_quiet(400000, "late metadata");
    finish_scenario("bad");
  endtask

  // Every port releases one slot in the same cycle, then ports release in
  // different orders
  task automatic scenario_merge();
    int merges_before;
    merges_before = dut.u_count.merged_passes;
    release_go = 1'b0;
    rx_gap = 0;
    for (int i = 0; i < 8; i++) send(whole_plan(80 + i, '0, '1));
    for (int i = 0; i < 4; i++) send(whole_plan(90 + i, 10'b0000011111, 10'b1111100000));
    wait (plan_queue.size() == 0 && builder == B_IDLE && md_wait.size() == 0);
    repeat (50) @(posedge clk);
    release_go = 1'b1;
    wait_quiet(200000, "merge");
    check(dut.u_count.merged_passes - merges_before == 8, $sformatf("merge: %0d passes merged ten releases",
          dut.u_count.merged_passes - merges_before));

    // One port releases two slots against allocation order. The younger
    // slot reaches zero first and is freed only after the older one.
    release_go = 1'b0;
    begin
      plan_t older, younger;
      int    slot_older, slot_younger;
      older   = whole_plan(100, '0);
      younger = whole_plan(100, '0);
      older.extra_refs   = 1;
      younger.extra_refs = 1;
      send(older);
      send(younger);
      wait (plan_queue.size() == 0 && builder == B_IDLE && md_wait.size() == 0);
      repeat (50) @(posedge clk);
      slot_older   = slot_of(older.frame);
      slot_younger = slot_of(younger.frame);
      push_release(3, slot_younger);
      release_go = 1'b1;
      repeat (60) @(posedge clk);
      check(slot_live[slot_younger] && slot_live[slot_older], "merge: younger slot held behind the older one");
      push_release(3, slot_older);
      wait_quiet(20000, "merge order");
    end
    finish_scenario("merge");
  endtask

  function automatic int slot_of(input int frame);
    for (int s = 0; s < SLOTS; s++) if (slot_live[s] && slot_frame[s] == frame) return s;
    return -1;
  endfunction

  // Held copies fill the ring, later frames are dropped whole, then the
  // ring drains and accepts frames again
  task automatic scenario_ring_full();
    int dropped_before;
    dropped_before = frames_dropped;
    rx_gap = 0;
    for (int i = 0; i < 100; i++) begin
      plan_t p;
      p = whole_plan(1400 + i, 10'b0000000001);
      p.enqueue_when = HELD;
      send(p);
      while (rx_queue.size() > 400) @(posedge clk);
    end
    wait (plan_queue.size() == 0 && builder == B_IDLE);
    repeat (100) @(posedge clk);
    check(frames_dropped - dropped_before > 0, "ring full: frames dropped");
    check(dut.ring_head - dut.ring_tail <= 15'(NUM_BANKS * BANK_WORDS), "ring full: no overrun");
    release_held();
    wait_quiet(2000000, "ring full drain");
    for (int i = 0; i < 5; i++) send(whole_plan(500, '1));
    wait_quiet(200000, "ring full after");
    finish_scenario("ring full");
  endtask

  // The tail frame has two references. The first release is placed so that
  // its count write falls at every offset around the reclaimer's tail reads,
  // and the slot must live until the second release.
  task automatic scenario_race();
    int discards_before;
    discards_before = dut.u_reclaimer.discarded_reads;
    release_go = 1'b1;
    rx_gap = 0;
    for (int offset = 0; offset < 16; offset++) begin
      plan_t p;
      int    slot;
      p = whole_plan(64 + offset, '0);
      p.extra_refs = 2;
      send(p);
      wait (plan_queue.size() == 0 && builder == B_IDLE && md_wait.size() == 0);
      slot = slot_of(p.frame);
      wait (dut.finished_head == dut.slot_head);
      repeat (offset) @(posedge clk);
      push_release(offset % PORTS, slot);
      repeat (40) @(posedge clk);
      check(slot_live[slot], $sformatf("race: slot %0d kept after the first release", slot));
      push_release((offset + 1) % PORTS, slot);
      wait_quiet(20000, "race");
    end
    check(dut.u_reclaimer.discarded_reads > discards_before,
          $sformatf("race: %0d reclaimer reads met a count write", dut.u_reclaimer.discarded_reads - discards_before));
    finish_scenario("race");
  endtask

  // DU loss with releases waiting in the release FIFOs and copies under way,
  // then new frames allocated right after the flush
  // The second round allocates from slot 0, so releases left over from the
  // first frames would land on the slots that the new frames reuse.
  task automatic scenario_du_loss();
    for (int round = 0; round < 2; round++) du_loss_round(round);
  endtask

  task automatic du_loss_round(input int round);
    int cut_frame;
    int at_clear_before;
    at_clear_before = releases_at_clear;
    if (round == 1) check(dut.slot_head < 12'd40, "du loss: second round starts near slot 0");
    release_go = 1'b0;
    rx_gap = 0;
    for (int i = 0; i < 16; i++) send(whole_plan(70 + i, '0, '1));

    // The frame cut by the loss is read by every port behind the writer
    rx_gap = 8;
    cut_frame  = frame_next;
    loss_frame = cut_frame;
    send(whole_plan(1400, '1));
    forever begin
      @(posedge clk);
      if (dut.holding && slot_of(cut_frame) >= 0 && dut.cur_words > 8'd60
          && dut.g_engine[0].u_engine.header_written) break;
    end
    release_go = 1'b1;
    repeat (6) @(posedge clk);
    check(!dut.releases_idle, "du loss: releases waiting when the flush starts");
    // A port refuses a copy in the cycle the DU link is lost
    push_release(4, slot_of(frame_next - 2));
    du_loss  = 1'b1;
    rx_ready = 1'b0;
    @(posedge clk);
    forget_all();
    for (int i = 0; i < 5000 && !store_empty; i++) @(posedge clk);
    check(store_empty, "du loss: store empty during the loss");
    check(!ingress_open, "du loss: ingress closed");
    du_loss = 1'b0;
    repeat (5) @(posedge clk);
    rx_ready = 1'b1;
    wait (ingress_open);
    for (int i = 0; i < 30; i++) begin
      plan_t p;
      p = whole_plan(64 + 10 * i, random_ports(50), 10'b1 << (i % PORTS));
      p.copies = p.copies & ~p.drops;
      send(p);
    end
    wait_quiet(400000, "du loss");
    check(releases_at_clear > at_clear_before, "du loss: releases were still queued at the clear");
    check(flushed_bad_trailers > 0, "du loss: a copy of the cut frame ended with a bad trailer");
    finish_scenario($sformatf("du loss %0d", round));
  endtask

  // The ring is brought to exactly the acceptance limit with held copies.
  // A frame finding the limit is taken, and one finding one word more is
  // dropped whole. The ring head does not start at word 0.
  localparam int SPACE_LIMIT = NUM_BANKS * BANK_WORDS - MAX_FRAME_WORDS - 1 - 4;

  function automatic int ring_used();
    return int'(15'(dut.ring_head - dut.ring_tail));
  endfunction

  task automatic fill_ring_to(input int target);
    forever begin
      int gap;
      wait (plan_queue.size() == 0 && builder == B_IDLE && md_wait.size() == 0 && !dut.holding);
      repeat (10) @(posedge clk);
      gap = target - ring_used();
      if (gap == 0) break;
      check(gap > 0, $sformatf("ring exact: overshoot by %0d", -gap));
      if (gap < 0) break;
      begin
        plan_t p;
        int    words;
        words = (gap > 200) ? MAX_FRAME_WORDS - 2 : (gap > 191) ? 100 : gap - 1;
        check(words >= 8, $sformatf("ring exact: gap of %0d words", gap));
        p = whole_plan(8 * words, 10'b0000000001);
        p.enqueue_when = HELD;
        send(p);
      end
    end
  endtask

  task automatic scenario_ring_exact();
    for (int extra = 0; extra < 2; extra++) begin
      int stored_before, dropped_before;
      plan_t probe;
      check(dut.ring_head[ADDR_W-1:0] != '0, "ring exact: head away from word 0");
      rx_gap = 0;
      fill_ring_to(SPACE_LIMIT + extra);
      check(ring_used() == SPACE_LIMIT + extra, $sformatf("ring exact: %0d words used", ring_used()));
      stored_before  = frames_stored;
      dropped_before = frames_dropped;
      probe = whole_plan(1518, 10'b0000000010);
      probe.enqueue_when = HELD;
      send(probe);
      wait (plan_queue.size() == 0 && builder == B_IDLE && md_wait.size() == 0 && !dut.holding);
      if (extra == 0) check(frames_stored == stored_before + 1, "ring exact: frame at the limit taken");
      else            check(frames_dropped == dropped_before + 1, "ring exact: frame one word over dropped");
      release_held();
      wait_quiet(400000, "ring exact");
      finish_scenario($sformatf("ring exact %0d", extra));
    end
  endtask

  // A tx reset of one port in mid-copy stops its engine with a release. The
  // other ports are unaffected, and the port resumes when its FIFO is back.
  task automatic scenario_port_reset();
    int resets_before;
    resets_before = port_resets;
    rx_gap = 3;
    for (int i = 0; i < 6; i++) send((i % 2) ? partial_plan(1300, '1, i) : whole_plan(1300, '1));
    wait (dut.g_engine[3].u_engine.header_written);
    repeat (30) @(posedge clk);
    pf_ready[3] = 1'b0;
    repeat (50) @(posedge clk);
    pf_ready[3] = 1'b1;
    repeat (400) @(posedge clk);
    pf_ready[3] = 1'b0;
    repeat (20) @(posedge clk);
    pf_ready[3] = 1'b1;
    wait_quiet(400000, "port reset");
    check(port_resets - resets_before == 2, "port reset: two resets seen");
    finish_scenario("port reset");
  endtask

  // A frame table of few slots runs out before the ring
  task automatic scenario_slots();
    int dropped_before;
    dropped_before = frames_dropped;
    rx_gap = 0;
    for (int i = 0; i < SLOT_LIMIT + 10; i++) begin
      plan_t p;
      p = whole_plan(64, 10'b0000000010);
      p.enqueue_when = HELD;
      send(p);
    end
    wait (plan_queue.size() == 0 && builder == B_IDLE);
    repeat (100) @(posedge clk);
    check(frames_stored == SLOT_LIMIT, $sformatf("slots: %0d frames stored", frames_stored));
    check(frames_dropped - dropped_before == 10, $sformatf("slots: %0d frames dropped", frames_dropped - dropped_before));
    release_held();
    wait_quiet(200000, "slots drain");
    for (int i = 0; i < 2 * SLOT_LIMIT; i++) send(whole_plan(64, '1));
    wait_quiet(400000, "slots reuse");
    finish_scenario("slots");
  endtask

  // ==========================================================================
  // Port FIFO room at the boundary
  // ==========================================================================

  // Entries that a whole copy can fill: header, data words and trailer
  function automatic int whole_room(input int length);
    return (length + 7) / 8 + 2;
  endfunction

  // Entries that a partial copy writes, each extent counted by the store
  // words it spans
  function automatic int partial_room(input plan_t p);
    int words;
    words = 3;                 // header, shape word and trailer
    for (int e = 0; e < p.extents; e++)
      words += (p.extent_offset[e] + p.extent_length[e] - 1) / 8 - p.extent_offset[e] / 8 + 1;
    return words;
  endfunction

  // Waits until the port writes a header or its engine has waited for room
  // for hold_cycles in a row, and says whether the header came
  task automatic wait_start(input int port, input int headers, input int hold_cycles, output bit started);
    int held;
    held = 0;
    for (int waited = 0; waited < 40000 && held < hold_cycles; waited++) begin
      @(negedge clk);
      if (pf_headers[port] != headers) break;
      held = engine_in_room[port] ? held + 1 : 0;
    end
    started = pf_headers[port] != headers;
  endtask

  // A copy finding one entry less than it can fill must wait, and must start
  // once the room grows to exactly its size. A copy finding exactly its size
  // at once must start.
  task automatic scenario_room();
    int lengths[$];
    lengths = '{64, 61, 65, 200, 1001, 1518};
    rx_gap  = 0;
    foreach (lengths[i]) begin
      int port, need, headers, words;
      bit started;
      port = (3 * i + 1) % PORTS;
      need = whole_room(lengths[i]);

      // One entry short, then grown by one
      @(negedge clk);
      pf_room[port] = need - 1;
      headers = pf_headers[port];
      words   = pf_words[port];
      send(whole_plan(lengths[i], 10'b1 << port));
      wait_start(port, headers, 300, started);
      check(!started, $sformatf("room: port %0d started %0d-byte copy with %0d of %0d entries",
            port, lengths[i], need - 1, need));
      check(engine_in_room[port], $sformatf("room: port %0d engine not waiting for room", port));
      @(negedge clk);
      pf_room[port] = need;
      wait_start(port, headers, 8, started);
      check(started, $sformatf("room: port %0d held %0d-byte copy with %0d entries, exactly its size",
            port, lengths[i], need));
      @(negedge clk);
      pf_room[port] = PF_DEPTH;
      wait_quiet(40000, "room grown");
      check(pf_words[port] - words == need || pf_words[port] - words == need - 1,
            $sformatf("room: port %0d wrote %0d words for %0d entries",
            port, pf_words[port] - words, need));

      // Exactly the size from the outset
      @(negedge clk);
      pf_room[port] = need;
      headers = pf_headers[port];
      send(whole_plan(lengths[i], 10'b1 << port));
      wait_start(port, headers, 300, started);
      check(started, $sformatf("room: port %0d held %0d-byte copy with exactly %0d entries free",
            port, lengths[i], need));
      @(negedge clk);
      pf_room[port] = PF_DEPTH;
      wait_quiet(40000, "room exact");
    end

    // A partial copy with one entry less than it writes must wait
    for (int i = 0; i < 3; i++) begin
      plan_t p;
      int    port, need, headers, words;
      bit    started;
      port = (7 * i + 2) % PORTS;
      p    = partial_plan(600 + 300 * i, 10'b1 << port, 11 + 4 * i);
      need = partial_room(p);
      @(negedge clk);
      pf_room[port] = need - 1;
      headers = pf_headers[port];
      words   = pf_words[port];
      send(p);
      wait_start(port, headers, 300, started);
      check(!started, $sformatf("room: port %0d started partial copy with %0d of %0d entries", port, need - 1, need));
      @(negedge clk);
      pf_room[port] = PF_DEPTH;
      wait_quiet(40000, "room partial");
      check(pf_words[port] - words == need, $sformatf("room: port %0d partial copy wrote %0d words, %0d expected",
            port, pf_words[port] - words, need));
    end
    finish_scenario("room");
  endtask

  // ==========================================================================
  // dp reset in mid-traffic
  // ==========================================================================

  int reset_edges = 0;
  int reset_noise = 0;
  always @(posedge clk) reset_edges <= rst ? reset_edges + 1 : 0;

  // The first cycle of a reset still shows the state from before it, since
  // every register is reset synchronously. From the second cycle on, the
  // store announces nothing and takes no count or metadata word.
  always @(negedge clk) begin
    if (rst && reset_edges != 0
        && (md_done || fi_valid || cw_ready || md_ready || pf_write != '0 || ev_bad_frame != '0)) begin
      reset_noise++;
      if (reset_noise <= 10)
        $display("cycle %0d, reset cycle %0d: md_done %b fi_valid %b cw_ready %b md_ready %b pf_write %b ev_bad_frame %b",
                 cycle, reset_edges + 1, md_done, fi_valid, cw_ready, md_ready, pf_write, ev_bad_frame);
    end
  end

  // First allocation after a reset or a DU loss
  bit first_watch = 1'b0;
  int first_slot, first_addr;
  bit first_stored;
  always @(negedge clk) begin
    if (first_watch && fi_valid && fi_ready) begin
      first_slot   = int'(fi_slot);
      first_addr   = int'(fi_addr);
      first_stored = fi_stored;
      first_watch  = 1'b0;
    end
  end

  task automatic arm_first();
    first_slot  = -1;
    first_addr  = -1;
    first_watch = 1'b1;
  endtask

  task automatic check_first(input string name);
    check(first_stored && first_slot == 0 && first_addr == 0,
          $sformatf("%s: first frame after it in slot %0d at word %0d (stored %b)", name, first_slot, first_addr,
                    first_stored));
  endtask

  // Everything the builder and the port FIFOs hold is lost with the dp
  // domain. Copies cut on the wire are completed by the MAC, which is not
  // modelled here, so every open copy is closed unchecked.
  task automatic forget_reset();
    forget_all();
    for (int k = 1; k < serial_next; k++) close_serial(k);
    flushed_copies = 0;
    rx_gap_count   = 0;
    held_when.delete();
    for (int p = 0; p < PORTS; p++) begin
      pf_head[p]      = pf_tail[p];
      parse_active[p] = 1'b0;
      sent_head[p]    = sent_tail[p];
    end
  endtask

  function automatic plan_t mixed_plan(input int index, input int length);
    logic [PORTS-1:0] copies;
    plan_t            p;
    copies = random_ports(70);
    if (index % 3 == 1) p = partial_plan(length, copies, 20 + index);
    else                p = whole_plan(length, copies, random_ports(20) & ~copies);
    return p;
  endfunction

  // A long frame is being written while copies of earlier frames are read.
  // Rounds 0 to 2 start the reset 1 to 3 cycles after the long frame's
  // metadata handshake, rounds 3 to 5 once its own copies are under way. Odd
  // rounds offer the next frame in the first cycle after the reset.
  task automatic scenario_dp_reset();
    for (int round = 0; round < 6; round++) dp_reset_round(round);
  endtask

  task automatic dp_reset_round(input int round);
    int lengths[6];
    int long_frame;
    int noise_before;
    string name;
    lengths      = '{3, 4, 3, 3, 5, 9};
    name         = $sformatf("dp reset %0d", round);
    noise_before = reset_noise;
    release_go   = 1'b1;

    rx_gap = 2;
    for (int i = 0; i < 12; i++) send(mixed_plan(i, 400 + 80 * i));
    rx_gap     = 8;
    long_frame = frame_next;
    send(whole_plan(1400, '1));

    if (round < 3) begin
      forever begin
        @(negedge clk);
        if (md_valid && md_ready && current.frame == long_frame) break;
      end
      repeat (round + 1) @(posedge clk);
    end else begin
      forever begin
        @(negedge clk);
        if (dut.holding && slot_of(long_frame) >= 0 && dut.cur_words > 8'(30 + 40 * (round - 3))
            && dut.g_engine[0].u_engine.header_written) break;
      end
    end

    // Reset, with the FIFOs on both sides held off as the crossings do
    @(negedge clk);
    check(dut.holding && dut.engine_busy != '0, $sformatf("%s: frame written and copies read at the reset", name));
    rst      = 1'b1;
    rx_ready = 1'b0;
    pf_ready = '0;
    repeat (lengths[round]) @(posedge clk);
    @(negedge clk);
    check(!ingress_open, $sformatf("%s: ingress closed in reset", name));
    forget_reset();
    arm_first();
    rx_gap = 2;

    if (round % 2 == 1) begin
      for (int i = 0; i < 40; i++) send(mixed_plan(i, 64 + 37 * i));
      rst      = 1'b0;
      rx_ready = 1'b1;
      pf_ready = '1;
    end else begin
      rst      = 1'b0;
      rx_ready = 1'b1;
      pf_ready = '1;
      repeat (10) @(posedge clk);
      check(store_empty, $sformatf("%s: store empty after the reset", name));
      check(ingress_open, $sformatf("%s: ingress open after the reset", name));
      for (int i = 0; i < 40; i++) send(mixed_plan(i, 64 + 37 * i));
    end

    wait_quiet(600000, name);
    check_first(name);
    check(reset_noise == noise_before, $sformatf("%s: %0d cycles of output activity in reset", name,
          reset_noise - noise_before));
    finish_scenario(name);
  endtask

  // ==========================================================================
  // DU loss while the writer holds an unfinished frame
  // ==========================================================================

  // Variant 0 cuts a frame whose metadata the builder still holds back,
  // variant 1 a frame that no port takes, so that the clear follows the
  // writer's padding at once, and variant 2 a frame in the cycle it is
  // allocated. Ingress reopens with the next frame waiting at the port.
  task automatic scenario_du_loss_writer();
    for (int variant = 0; variant < 3; variant++) du_loss_writer_round(variant);
  endtask

  task automatic du_loss_writer_round(input int variant);
    int    cut_frame;
    plan_t cut;
    string name;
    name       = $sformatf("du loss writer %0d", variant);
    release_go = 1'b1;

    rx_gap = 2;
    for (int i = 0; i < 8; i++) send(whole_plan(300 + 50 * i, (variant == 1) ? '0 : random_ports(60)));
    rx_gap     = 6;
    cut_frame  = frame_next;
    loss_frame = cut_frame;
    cut        = whole_plan(1400, (variant == 1) ? '0 : '1);
    if (variant == 0) cut.md_delay = 3000;
    send(cut);

    forever begin
      @(negedge clk);
      if (variant == 0 && dut.holding && builder == B_WAIT && current.frame == cut_frame
          && dut.cur_words > 8'd20) break;
      if (variant == 1 && dut.holding && slot_of(cut_frame) >= 0 && dut.cur_words > 8'd20) break;
      if (variant == 2 && rx_read && rx_data.first && rx_data.data[7:0] == frame_byte(cut_frame, 0)
          && rx_data.data[15:8] == frame_byte(cut_frame, 1)) break;
    end
    if (variant == 1) check(dut.engine_busy == '0, $sformatf("%s: read engines idle at the loss", name));

    // The data FIFO sees the du_rx reset a cycle later, so a first word
    // offered now is still taken
    du_loss = 1'b1;
    @(posedge clk);
    @(negedge clk);
    rx_ready = 1'b0;
    check(dut.holding && dut.closing, $sformatf("%s: writer holds a frame as the loss begins", name));
    forget_all();
    for (int i = 0; i < 5000 && !store_empty; i++) @(posedge clk);
    check(store_empty, $sformatf("%s: store empty during the loss", name));
    check(!ingress_open, $sformatf("%s: ingress closed", name));

    for (int i = 0; i < 30; i++) send(mixed_plan(i, 64 + 45 * i));
    arm_first();
    @(negedge clk);
    du_loss = 1'b0;
    forever begin
      @(negedge clk);
      if (ingress_open) break;
    end
    rx_ready = 1'b1;

    wait_quiet(600000, name);
    check_first(name);
    finish_scenario(name);
  endtask

endmodule
