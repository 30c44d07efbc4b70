// ============================================================================
// tb_portpath.sv : builder, filter, queue and retimer unit testbench
// ============================================================================

`timescale 1ps/1ps

module tb_portpath;

  import fh_pkg::*;
  import fh_broadcast_pkg::*;

  // ==========================================================================
  // Clocks, reset and time
  // ==========================================================================

  localparam time DP_HALF  = 5556;    // 90 MHz
  localparam longint UNIT_PS = 64000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(DP_HALF) clk = ~clk;

  // Units of 64 ns since an epoch. The offset is moved by each test to put
  // the frame number where the test wants it.
  longint unsigned time_offset = 64'd0;

  function automatic longint unsigned units_now();
    return time_offset + longint'($time) / UNIT_PS;
  endfunction

  // ==========================================================================
  // DUT
  // ==========================================================================

  dp_cfg_t                     cfg;
  logic [T64_W-1:0]            now_t64;
  logic [7:0]                  frame_number;
  logic [17:0]                 frame_offset;
  logic                        time_valid;
  logic                        flush_all;
  logic                        flush_tx;
  logic                        flush_done;
  logic                        rec_valid;
  logic                        rec_ready;
  logic [71:0]                 rec_data;
  logic                        fi_valid;
  logic                        fi_ready;
  logic [SLOT_W-1:0]           fi_slot;
  logic [ADDR_W-1:0]           fi_addr;
  logic                        fi_stored;
  logic                        cw_valid;
  logic                        cw_ready;
  logic [SLOT_W-1:0]           cw_slot;
  logic [COUNT_W-1:0]          cw_count;
  logic                        md_valid;
  logic                        md_ready;
  logic                        md_present;
  meta_word_t                  md_word;
  logic                        md_done;
  logic [NUM_PORTS-1:0]        rel_valid;
  logic [NUM_PORTS-1:0]        rel_ready;
  logic [NUM_PORTS-1:0][SLOT_W-1:0] rel_slot;
  logic [NUM_PORTS-1:0]        cp_valid;
  logic [NUM_PORTS-1:0]        cp_ready;
  logic [NUM_PORTS-1:0][35:0]  cp_entry;
  logic [NUM_PORTS-1:0]        engine_idle;
  table_write_t                table_write;
  logic [RXC_COUNT-1:0]        rx_event;
  logic [NUM_PORTS-1:0][TXC_COUNT-1:0] port_event;
  logic [2:0]                  eaxc_event;
  logic [EAXC_IDX_W-1:0]       eaxc_event_index;

  fh_portpath dut (.*);

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  string test_name = "";

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL [%s] %s at %0t", test_name, what, $time);
    end
  endfunction

  // ==========================================================================
  // Reference rules, written from the specification
  // ==========================================================================

  // Symbol start inside_prb the subframe from the numerology, in 64 ns units:
  // floor(Tc count x 3125 / 393216), Tc = 1/(480000 x 4096) s.
  function automatic longint symbol_units(int mu, int slot, int symbol);
    longint tc = 0;
    int     l  = slot * 14 + symbol;
    for (int k = 0; k < l; k++) begin
      tc += (2048 * 64) >> mu;
      tc += (144 * 64) >> mu;
      if (k == 0 || k == 7 * (1 << mu))
        tc += 16 * 64;
    end
    return (tc * 3125) / 393216;
  endfunction

  // Absolute air time: the frame whose low 8 bits are frameId, nearest the
  // local frame number.
  function automatic longint air_units(int frame_id, int subframe, int slot, int symbol,
                                       int mu, longint unsigned local_units);
    longint local_frame = local_units / UNITS_PER_FRAME;
    int     difference  = (frame_id - int'(local_frame % 256) + 256) % 256;
    longint frame;
    if (difference >= 128)
      difference -= 256;
    frame = local_frame + difference;
    return frame * UNITS_PER_FRAME + subframe * UNITS_PER_SUBFRAME
           + symbol_units(mu, slot, symbol);
  endfunction

  // Fields of the latest symbol start at or before an absolute time
  function automatic void fields_for(longint target, int mu, output int frame_id,
                                     output int subframe, output int slot,
                                     output int symbol);
    longint frame = target / UNITS_PER_FRAME;
    longint rest  = target % UNITS_PER_FRAME;
    frame_id = int'(frame % 256);
    subframe = int'(rest / UNITS_PER_SUBFRAME);
    rest     = rest % UNITS_PER_SUBFRAME;
    slot     = 0;
    symbol   = 0;
    for (int s = 0; s < (1 << mu); s++)
      for (int y = 0; y < 14; y++)
        if (symbol_units(mu, s, y) <= rest) begin
          slot   = s;
          symbol = y;
        end
  endfunction

  // ==========================================================================
  // Test configuration, mirrored in the DUT
  // ==========================================================================

  typedef struct {
    bit enable_c;
    bit enable_u;
    int section_lo;
    int section_hi;
    int prb_lo;
    int prb_hi;
  } filter_t;

  filter_t filters [NUM_PORTS][EAXC_ENTRIES];

  int open_units  [NUM_PORTS][NUM_CLASSES];
  int close_units [NUM_PORTS][NUM_CLASSES];

  // Words arrive as the crossing from ctl delivers them, one dp cycle each
  // and at least nine cycles apart.
  task automatic write_table(int port, int index, filter_t entry);
    @(negedge clk);
    table_write.valid        = 1'b1;
    table_write.table_select = TW_FILTER_A;
    table_write.port         = PORT_W'(port);
    table_write.index        = EAXC_IDX_W'(index);
    table_write.data         = {entry.enable_c, entry.enable_u, 2'b00, 12'(entry.section_hi),
                                4'b0000, 12'(entry.section_lo)};
    @(negedge clk);
    table_write.valid        = 1'b0;
    repeat (8) @(negedge clk);
    table_write.valid        = 1'b1;
    table_write.table_select = TW_FILTER_B;
    table_write.data         = {6'd0, 10'(entry.prb_hi), 6'd0, 10'(entry.prb_lo)};
    @(negedge clk);
    table_write.valid        = 1'b0;
    repeat (8) @(negedge clk);
    filters[port][index] = entry;
  endtask

  function automatic filter_t full_entry(bit c, bit u);
    filter_t entry;
    entry.enable_c   = c;
    entry.enable_u   = u;
    entry.section_lo = 0;
    entry.section_hi = 4095;
    entry.prb_lo     = 0;
    entry.prb_hi     = 1023;
    return entry;
  endfunction

  task automatic set_window(int port, int tclass, int open, int close);
    open_units[port][tclass]  = open;
    close_units[port][tclass] = close;
    cfg.window[port][tclass].open_units  = 16'(open);
    cfg.window[port][tclass].close_units = 16'(close);
  endtask

  task automatic set_eaxc(int index, bit valid, int eaxc);
    cfg.eaxc_match[index].valid = valid;
    cfg.eaxc_match[index].eaxc  = 16'(eaxc);
  endtask

  // ==========================================================================
  // Messages
  // ==========================================================================

  class Section;
    int id;
    int start_prb;
    int num_prb;
    int length;
    int offset;
  endclass

  class Message;
    bit      plane;          // PLANE_C or PLANE_U
    bit      direction = 1'b1;
    bit      type3;
    bit      vlan;
    int      eaxc;
    int      seq;
    int      frame_id;
    int      subframe;
    int      slot;
    int      symbol;
    int      reason = 0;
    int      end_status = 0;
    bit      stored = 1'b1;
    bit      no_last;        // leave the last flag off every section
    Section  sections [$];
  endclass

  function automatic int header_bytes(Message m);
    int bytes = 14 + (m.vlan ? 4 : 0) + 8;
    if (m.plane == PLANE_U)
      bytes += 4;
    else
      bytes += m.type3 ? 12 : 8;
    return bytes;
  endfunction

  function automatic Section new_section(int id, int start_prb, int num_prb, int length);
    Section s;
    s = new;
    s.id        = id;
    s.start_prb = start_prb;
    s.num_prb   = num_prb;
    s.length    = length;
    return s;
  endfunction

  function automatic int timing_class_of(Message m);
    if (m.plane == PLANE_U)
      return 2;
    return m.direction ? 0 : 1;
  endfunction

  // ==========================================================================
  // Record and frame_info sources
  // ==========================================================================

  logic [71:0] record_queue [$];
  bit          info_stored  [$];
  int          info_slot    [$];
  int          info_addr    [$];
  int          frame_counter = 0;
  bit          record_gaps = 1'b1;

  always @(negedge clk) begin
    rec_valid = record_queue.size() != 0 && (!record_gaps || $urandom_range(0, 3) != 0);
    rec_data  = record_queue.size() != 0 ? record_queue[0] : '0;
    fi_valid  = info_stored.size() != 0;
    fi_stored = info_stored.size() != 0 ? info_stored[0] : 1'b0;
    fi_slot   = info_slot.size() != 0 ? SLOT_W'(info_slot[0]) : '0;
    fi_addr   = info_addr.size() != 0 ? ADDR_W'(info_addr[0]) : '0;
  end

  always @(posedge clk) begin
    if (rec_valid && rec_ready)
      void'(record_queue.pop_front());
    if (fi_valid && fi_ready) begin
      void'(info_stored.pop_front());
      void'(info_slot.pop_front());
      void'(info_addr.pop_front());
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  localparam int OUT_CP    = 0;
  localparam int OUT_QFULL = 1;
  localparam int OUT_EMPTY = 2;
  localparam int OUT_LATE  = 3;
  localparam int OUT_FLUSH = 4;
  localparam int OUT_DROP  = 5;

  class Share;
    int          port;
    int          slot;
    int          addr;
    int          tclass;
    int          outcome;
    int          entries_used;
    bit          resolved;
    longint      air;            // absolute units
    logic [35:0] expected [$];
    int          order;          // enqueue order in its class
    // A split copy queues its pieces, and perhaps a release marker, one
    // after another in its class. Each is handed over on its own.
    int          piece_size [$];     // entries handed over per piece
    int          piece_entries [$];  // queue entries per piece
    int          counted;            // queued pieces that are not markers
    int          handed;
  endclass

  localparam int SPLIT_SPAN  = 680;
  localparam int STATUS_LEAD = 80;
  localparam int TRAIL_LEAD  = 24;

  Share shares_by_slot [NUM_PORTS][int];
  Share shares_by_addr [NUM_PORTS][int];
  // A queue per class is held in an object and reached through a local
  // handle, because Verilator 5.046 loses a push_back on an indexed queue
  // inside a function.
  class ShareList;
    Share items [$];
  endclass

  ShareList class_order [NUM_PORTS][NUM_CLASSES];
  int   entries_in_use [NUM_PORTS];
  bit   skip_window_check [NUM_PORTS];

  // expected and observed counter totals
  int expect_rx   [RXC_COUNT];
  int seen_rx     [RXC_COUNT];
  int expect_port [NUM_PORTS][TXC_COUNT];
  int seen_port   [NUM_PORTS][TXC_COUNT];
  int expect_eaxc [EAXC_ENTRIES][3];
  int seen_eaxc   [EAXC_ENTRIES][3];

  // sequence state per index and plane
  bit last_known [EAXC_ENTRIES][2];
  int last_seq   [EAXC_ENTRIES][2];

  // expected count and metadata writes
  int          expect_cw_slot    [$];
  int          expect_cw_count   [$];
  bit          expect_md_present [$];
  meta_word_t  expect_md_word    [$];
  bit          expect_md_air     [$];   // air time comparable, not clamped

  int horizon_units = 65535;
  int numerology    = 0;

  function automatic void clear_scoreboard();
    for (int p = 0; p < NUM_PORTS; p++) begin
      shares_by_slot[p].delete();
      shares_by_addr[p].delete();
      for (int c = 0; c < NUM_CLASSES; c++)
        class_order[p][c] = new;
      entries_in_use[p]    = 0;
      skip_window_check[p] = 1'b0;
      for (int k = 0; k < TXC_COUNT; k++) begin
        expect_port[p][k] = 0;
        seen_port[p][k]   = 0;
      end
    end
    for (int k = 0; k < RXC_COUNT; k++) begin
      expect_rx[k] = 0;
      seen_rx[k]   = 0;
    end
    for (int i = 0; i < EAXC_ENTRIES; i++)
      for (int k = 0; k < 3; k++) begin
        expect_eaxc[i][k] = 0;
        seen_eaxc[i][k]   = 0;
      end
    for (int i = 0; i < EAXC_ENTRIES; i++) begin
      last_known[i][0] = 1'b0;
      last_known[i][1] = 1'b0;
    end
    expect_cw_slot.delete();
    expect_cw_count.delete();
    expect_md_present.delete();
    expect_md_word.delete();
    expect_md_air.delete();
  endfunction

  // Decide one message from the rules and record what every port must do.
  function automatic void predict(Message m, int slot, int addr, longint unsigned at_units);
    int     index = -1;
    bit     hit;
    bit     accepted = 1'b0;
    bit     range_bad;
    int     plane_key = m.plane == PLANE_C ? 1 : 0;
    longint air;
    longint delta;
    int     tclass = timing_class_of(m);
    int     candidates = 0;
    bit     good_end = m.end_status == ST_GOOD;
    meta_word_t word;

    for (int i = EAXC_ENTRIES - 1; i >= 0; i--)
      if (cfg.eaxc_match[i].valid && cfg.eaxc_match[i].eaxc == 16'(m.eaxc))
        index = i;
    hit = index >= 0;

    range_bad = m.symbol > 13 || m.subframe > 9 || m.slot >= (1 << numerology);
    air   = range_bad ? 0 : air_units(m.frame_id, m.subframe, m.slot, m.symbol, numerology,
                                      at_units);
    delta = air - longint'(at_units);

    if (m.reason != RSN_OK) begin
      // counted by the parser
    end else if (range_bad) begin
      expect_rx[RXC_MALFORMED]++;
      if (hit) expect_eaxc[index][EXC_DROPS]++;
    end else if (!hit) begin
      expect_rx[RXC_UNKNOWN_EAXC]++;
    end else if (last_known[index][plane_key] && last_seq[index][plane_key] == m.seq) begin
      expect_rx[RXC_DUPLICATE]++;
      expect_eaxc[index][EXC_DROPS]++;
    end else if (!time_valid) begin
      expect_rx[RXC_TIME_INVALID]++;
      expect_eaxc[index][EXC_DROPS]++;
    end else if (delta > horizon_units) begin
      expect_rx[RXC_HORIZON]++;
      expect_eaxc[index][EXC_DROPS]++;
    end else if (!m.stored) begin
      expect_rx[RXC_STORE_FULL]++;
      expect_eaxc[index][EXC_DROPS]++;
    end else begin
      accepted = 1'b1;
    end

    if (accepted) begin
      expect_eaxc[index][EXC_MESSAGES]++;
      expect_eaxc[index][EXC_SECTIONS] += m.sections.size();
      // a gap is counted at acceptance, the last ID moves only at a good end
      if (last_known[index][plane_key] && m.seq != ((last_seq[index][plane_key] + 1) % 256))
        expect_rx[RXC_SEQ_GAP]++;
      if (good_end) begin
        last_known[index][plane_key] = 1'b1;
        last_seq[index][plane_key]   = m.seq;
      end

      for (int p = 0; p < NUM_PORTS; p++) begin
        filter_t f = filters[p][index];
        if (cfg.port_enable[p] && (m.plane == PLANE_C ? f.enable_c : f.enable_u)) begin
          candidates++;
          predict_port(p, m, f, slot, addr, tclass, air, delta);
        end
      end
    end

    if (m.stored) begin
      expect_cw_slot.push_back(slot);
      expect_cw_count.push_back(accepted ? candidates : 0);
      expect_md_present.push_back(accepted);
      word = '0;
      word.air_time      = AIR_W'(air < 0 ? 0 : air);
      word.slot          = SLOT_W'(slot);
      // a whole copy of a padded frame carries its 60 bytes; the record's
      // length field is LEN_W wide, so the synthetic long messages wrap
      word.length        = lenw(message_length(m)) < 60 ? LEN_W'(60)
                                                         : LEN_W'(lenw(message_length(m)));
      word.eaxc_index    = EAXC_IDX_W'(index < 0 ? 0 : index);
      word.vlan          = m.vlan;
      word.section_type3 = m.type3;
      word.direction     = m.direction;
      word.plane         = m.plane;
      word.status        = MS_PENDING;
      expect_md_word.push_back(word);
      expect_md_air.push_back(delta >= -65536);
    end
  endfunction

  function automatic int message_length(Message m);
    int length = header_bytes(m);
    foreach (m.sections[i])
      length += m.sections[i].length;
    return length;
  endfunction

  // a byte count or offset as the 11-bit fields hold it
  function automatic int lenw(int value);
    return value & ((1 << LEN_W) - 1);
  endfunction

  // Queue a piece's entries behind the share's earlier ones
  function automatic void queue_piece(Share share, logic [35:0] entries [$], bit counted);
    foreach (entries[i])
      share.expected.push_back(entries[i]);
    share.piece_size.push_back(entries.size());
    share.piece_entries.push_back(entries.size());
    share.entries_used += entries.size();
    share.counted += int'(counted);
  endfunction

  // A piece's entries: its head, its shape and one extent per run
  function automatic void piece_entries(Share share, ref int run_start [$], ref int run_end [$],
                                        input int sections, input bit first, input bit last,
                                        input int closing, input int frame_length,
                                        ref logic [35:0] entries [$]);
    int copy_length = 0;
    int wire_bytes;
    int lead_end = frame_length + STATUS_LEAD;
    foreach (run_start[i])
      copy_length += lenw(run_end[i] - run_start[i]);
    copy_length = lenw(copy_length);
    wire_bytes = copy_length < 60 ? 60 : copy_length;
    if (first && copy_length + TRAIL_LEAD > wire_bytes)
      wire_bytes = lenw(copy_length + TRAIL_LEAD);
    if (first && lead_end > closing && lead_end - closing > wire_bytes)
      wire_bytes = lenw(lead_end - closing);
    entries.delete();
    entries.push_back(36'(qe_head_t'{kind: QE_PARTIAL, tclass: 2'(share.tclass),
                                      air_time: AIR_W'(share.air), addr: ADDR_W'(share.addr)}));
    entries.push_back(36'(qe_shape_t'{
      kind: QE_SHAPE, length: LEN_W'(copy_length), sections: 8'(sections),
      extents: 7'(run_start.size()), first_piece: first, keep_share: !last, spare: '0}));
    foreach (run_start[i])
      entries.push_back(36'(qe_extent_t'{
        kind: QE_EXTENT, offset: LEN_W'(run_start[i]), length: LEN_W'(run_end[i] - run_start[i]),
        last: i == run_start.size() - 1, wire_length: i == 0 ? LEN_W'(wire_bytes) : '0}));
  endfunction

  function automatic void marker_entries(Share share, ref logic [35:0] entries [$]);
    entries.delete();
    entries.push_back(36'(qe_head_t'{kind: QE_PARTIAL, tclass: 2'(share.tclass),
                                      air_time: AIR_W'(share.air), addr: ADDR_W'(share.addr)}));
    entries.push_back(36'(qe_shape_t'{kind: QE_SHAPE, default: '0}));
  endfunction

  function automatic void predict_port(int p, Message m, filter_t f, int slot, int addr,
                                       int tclass, longint air, longint delta);
    Share     share;
    ShareList list;
    bit   whole_config = f.section_lo == 0 && f.section_hi == 4095
                         && f.prb_lo == 0 && f.prb_hi == 1023;
    int   passing = 0;
    bit   pass [$];
    int   header = header_bytes(m);
    int   frame_length = lenw(message_length(m));
    bit   split_queued = 1'b0;
    bit   released = 1'b0;      // the share went back without a queued piece
    int   release_outcome = OUT_CP;
    logic [35:0] entries [$];

    share = new;
    share.port     = p;
    share.slot     = slot;
    share.addr     = addr;
    share.tclass   = tclass;
    share.air      = air;
    share.resolved = 1'b0;
    share.entries_used = 0;
    share.counted  = 0;
    share.handed   = 0;
    if (frame_length < 60)
      frame_length = 60;

    if (!whole_config)
      foreach (m.sections[i]) begin
        Section s   = m.sections[i];
        int     e   = s.start_prb + s.num_prb - 1;
        bit     in_id  = s.id >= f.section_lo && s.id <= f.section_hi;
        bit     inside_prb = s.start_prb >= f.prb_lo && e <= f.prb_hi;
        bit     overlap = s.start_prb <= f.prb_hi && e >= f.prb_lo;
        pass.push_back(in_id && inside_prb);
        if (in_id && inside_prb)
          passing++;
        else if (in_id && overlap)
          expect_port[p][TXC_SEC_STRADDLE]++;
        else
          expect_port[p][TXC_SEC_FILTERED]++;
      end

    if (whole_config) begin
      entries.delete();
      entries.push_back(36'(qe_head_t'{kind: QE_WHOLE, tclass: 2'(tclass),
                                        air_time: AIR_W'(air), addr: ADDR_W'(addr)}));
      if (entries_in_use[p] + 1 > QUEUE_ENTRIES) begin
        expect_port[p][TXC_Q_FULL]++;
        released = 1'b1;
        release_outcome = OUT_QFULL;
      end else begin
        queue_piece(share, entries, 1'b1);
        entries_in_use[p] += 1;
      end
    end else begin
      // the filter's walk, in its 11-bit offsets
      int   run_start [$];
      int   run_end [$];
      int   sections = 0;
      bit   first = 1'b1;
      bit   any_failed = 1'b0;
      int   start = 0;
      bit   closed_last = 1'b0;
      run_start.push_back(0);
      run_end.push_back(header);
      foreach (m.sections[i]) begin
        int o = lenw(m.sections[i].offset);
        int n = lenw(m.sections[i].length);
        int e = lenw(o + n);
        bit is_last = i == m.sections.size() - 1 && !m.no_last;
        bit split;
        if (pass[i]) begin
          if (sections == 0)
            start = o;
          sections++;
          if (run_end[run_end.size()-1] == o)
            run_end[run_end.size()-1] = o + n;
          else begin
            run_start.push_back(o);
            run_end.push_back(o + n);
          end
        end else begin
          any_failed = 1'b1;
        end
        split = sections != 0 && lenw(e - start) >= SPLIT_SPAN && !is_last;
        if (is_last || split) begin
          closed_last = is_last;
          if (sections == 0) begin
            // nothing passed since the copy began or since its last split
            if (first) begin
              expect_port[p][TXC_MSG_EMPTY]++;
              released = 1'b1;
              release_outcome = OUT_EMPTY;
            end else if (split_queued) begin
              marker_entries(share, entries);
              queue_piece(share, entries, 1'b0);
              entries_in_use[p] += 2;
            end else begin
              released = 1'b1;
              release_outcome = OUT_EMPTY;
            end
          end else if (first && !any_failed && is_last) begin
            entries.delete();
            entries.push_back(36'(qe_head_t'{kind: QE_WHOLE, tclass: 2'(tclass),
                                              air_time: AIR_W'(air), addr: ADDR_W'(addr)}));
            if (entries_in_use[p] + 1 > QUEUE_ENTRIES) begin
              expect_port[p][TXC_Q_FULL]++;
              released = 1'b1;
              release_outcome = OUT_QFULL;
            end else begin
              queue_piece(share, entries, 1'b1);
              entries_in_use[p] += 1;
            end
          end else begin
            int need = 2 + run_start.size();
            piece_entries(share, run_start, run_end, sections, first, is_last, o, frame_length,
                          entries);
            if (!is_last) begin
              // a piece that keeps the share leaves 2 entries for the last one
              if (entries_in_use[p] + need + 2 > QUEUE_ENTRIES) begin
                expect_port[p][TXC_Q_FULL]++;
              end else begin
                queue_piece(share, entries, 1'b1);
                entries_in_use[p] += need;
                split_queued = 1'b1;
              end
            end else if (entries_in_use[p] + need > QUEUE_ENTRIES) begin
              expect_port[p][TXC_Q_FULL]++;
              if (split_queued) begin
                marker_entries(share, entries);
                queue_piece(share, entries, 1'b0);
                entries_in_use[p] += 2;
              end else begin
                released = 1'b1;
                release_outcome = OUT_QFULL;
              end
            end else begin
              queue_piece(share, entries, 1'b1);
              entries_in_use[p] += need;
            end
          end
          if (split) begin
            first    = 1'b0;
            sections = 0;
            run_start.delete();
            run_end.delete();
            run_start.push_back(0);
            run_end.push_back(header);
          end
        end
      end

      if (!closed_last) begin
        // the frame ended bad before the last section: the open piece counts
        // unless it is an empty remainder
        if (first || sections != 0)
          expect_port[p][TXC_BAD_FRAME]++;
        if (split_queued) begin
          marker_entries(share, entries);
          queue_piece(share, entries, 1'b0);
          entries_in_use[p] += 2;
        end else begin
          released = 1'b1;
          release_outcome = OUT_DROP;
        end
      end
    end

    if (share.piece_size.size() == 0) begin
      share.outcome = released ? release_outcome : OUT_DROP;
    end else begin
      // Out of order: opens before the copy still queued ahead of it in
      // its class.
      list = class_order[p][tclass];
      for (int k = list.items.size() - 1; k >= 0; k--)
        if (!list.items[k].resolved) begin
          if (air < list.items[k].air)
            expect_port[p][TXC_OUT_OF_ORDER]++;
          break;
        end
      share.order = list.items.size();
      list.items.push_back(share);
      if (delta < close_units[p][tclass]) begin
        share.outcome = OUT_LATE;
        expect_port[p][TXC_LATE_QUEUE] += share.counted;
      end else begin
        share.outcome = OUT_CP;
      end
    end

    shares_by_slot[p][slot] = share;
    shares_by_addr[p][addr] = share;
  endfunction

  // ==========================================================================
  // Sending
  // ==========================================================================

  logic [71:0] held_records [$];

  // hold_after >= 0 keeps the records after that many sections back until
  // release_held is called
  task automatic send(Message m, int hold_after = -1);
    msg_rec_t record;
    sec_rec_t section;
    end_rec_t finish;
    int       offset = header_bytes(m);
    int       slot   = frame_counter % SLOTS;
    int       addr   = (frame_counter * 7) % (1 << ADDR_W);

    // one message in flight, so the builder sees the time the model uses
    while (record_queue.size() != 0 || info_stored.size() != 0)
      @(posedge clk);
    @(negedge clk);
    frame_counter++;

    foreach (m.sections[i]) begin
      m.sections[i].offset = offset;
      offset += m.sections[i].length;
    end

    predict(m, slot, addr, units_now());

    record               = '0;
    record.kind          = REC_MSG;
    record.reason        = 3'(m.reason);
    record.plane         = m.plane;
    record.direction     = m.direction;
    record.section_type3 = m.type3;
    record.vlan          = m.vlan;
    record.eaxc          = 16'(m.eaxc);
    record.seq_id        = 8'(m.seq);
    record.frame_id      = 8'(m.frame_id);
    record.subframe_id   = 4'(m.subframe);
    record.slot_id       = 6'(m.slot);
    record.symbol_id     = 6'(m.symbol);
    record.length        = LEN_W'(message_length(m));
    record_queue.push_back(72'(record));

    foreach (m.sections[i]) begin
      section            = '0;
      section.kind       = REC_SEC;
      section.section_id = 12'(m.sections[i].id);
      section.start_prb  = 10'(m.sections[i].start_prb);
      section.num_prb    = 8'(m.sections[i].num_prb);
      section.offset     = LEN_W'(m.sections[i].offset);
      section.length     = LEN_W'(m.sections[i].length);
      section.last       = i == m.sections.size() - 1 && !m.no_last;
      if (hold_after >= 0 && i >= hold_after)
        held_records.push_back(72'(section));
      else
        record_queue.push_back(72'(section));
    end

    finish        = '0;
    finish.kind   = REC_END;
    finish.status = 3'(m.end_status);
    finish.length = LEN_W'(message_length(m));
    if (hold_after >= 0)
      held_records.push_back(72'(finish));
    else
      record_queue.push_back(72'(finish));

    info_stored.push_back(m.stored);
    info_slot.push_back(slot);
    info_addr.push_back(addr);
  endtask

  // A message aimed at an absolute air time
  function automatic Message message_at(bit plane, bit direction, int eaxc, int seq,
                                        longint target);
    Message m;
    m = new;
    m.plane     = plane;
    m.direction = direction;
    m.eaxc      = eaxc;
    m.seq       = seq;
    fields_for(target, numerology, m.frame_id, m.subframe, m.slot, m.symbol);
    return m;
  endfunction

  // ==========================================================================
  // Store side model
  // ==========================================================================

  bit     cp_hold   [NUM_PORTS];
  bit     engine_hold [NUM_PORTS];   // the engine keeps reading the last copy handed over
  int     cp_busy   [NUM_PORTS];
  int     cp_left   [NUM_PORTS];     // entries still due for the copy in flight
  int     cp_next   [NUM_PORTS];     // index of the next one in its share's entries
  Share   cp_share  [NUM_PORTS];
  bit     random_ready = 1'b1;
  int     md_done_delay = -1;

  always @(negedge clk) begin
    cw_ready  = !random_ready || $urandom_range(0, 2) != 0;
    md_ready  = !random_ready || $urandom_range(0, 2) != 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      rel_ready[p] = !random_ready || $urandom_range(0, 3) != 0;
      cp_ready[p]  = !cp_hold[p] && !engine_hold[p] && cp_busy[p] == 0;
      engine_idle[p] = !engine_hold[p] && cp_busy[p] == 0 && cp_left[p] == 0;
    end
  end

  always @(posedge clk) begin
    md_done <= md_done_delay == 0;
    if (md_done_delay >= 0)
      md_done_delay <= md_done_delay - 1;

    // count writes
    if (cw_valid && cw_ready) begin
      if (expect_cw_slot.size() == 0) begin
        check(0, "count write with none expected");
      end else begin
        check(cw_slot == SLOT_W'(expect_cw_slot[0]), $sformatf("cw slot %0d, expected %0d",
              cw_slot, expect_cw_slot[0]));
        check(cw_count == COUNT_W'(expect_cw_count[0]), $sformatf("cw count %0d, expected %0d",
              cw_count, expect_cw_count[0]));
        void'(expect_cw_slot.pop_front());
        void'(expect_cw_count.pop_front());
      end
    end

    // metadata
    if (md_valid && md_ready) begin
      if (expect_md_present.size() == 0) begin
        check(0, "metadata with none expected");
      end else begin
        check(expect_cw_slot.size() < expect_md_present.size(), "metadata before its count");
        check(md_present == expect_md_present[0], "md_present");
        if (expect_md_present[0]) begin
          meta_word_t seen;
          seen = md_word;
          if (!expect_md_air[0])
            seen.air_time = expect_md_word[0].air_time;
          check(seen == expect_md_word[0], $sformatf("md_word %h, expected %h",
                md_word, expect_md_word[0]));
        end
        void'(expect_md_present.pop_front());
        void'(expect_md_word.pop_front());
        void'(expect_md_air.pop_front());
      end
      if (md_present)
        md_done_delay <= 3;
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (cp_busy[p] > 0)
        cp_busy[p] = cp_busy[p] - 1;

      // copy descriptors
      if (cp_valid[p] && cp_ready[p])
        take_entry(p, cp_entry[p]);

      // releases
      if (rel_valid[p] && rel_ready[p])
        take_release(p, int'(rel_slot[p]));

      // counter events
      for (int k = 0; k < TXC_COUNT; k++)
        if (port_event[p][k])
          seen_port[p][k]++;
    end

    for (int k = 0; k < RXC_COUNT; k++)
      if (rx_event[k])
        seen_rx[k]++;
    for (int k = 0; k < 3; k++)
      if (eaxc_event[k])
        seen_eaxc[eaxc_event_index][k]++;
  end

  function automatic void take_entry(int p, logic [35:0] entry);
    qe_head_t head = qe_head_t'(entry);
    longint   now  = longint'(units_now());
    if (cp_left[p] == 0) begin
      Share share;
      check(head.kind == QE_WHOLE || head.kind == QE_PARTIAL, "copy starts with a head entry");
      if (!shares_by_addr[p].exists(int'(head.addr))) begin
        check(0, $sformatf("port %0d: copy of an unknown frame at %0d", p, head.addr));
        return;
      end
      share = shares_by_addr[p][int'(head.addr)];
      check(!share.resolved, $sformatf("port %0d: second copy of slot %0d", p, share.slot));
      check(share.outcome == OUT_CP, $sformatf("port %0d: slot %0d handed over, outcome %0d expected",
            p, share.slot, share.outcome));
      if (share.outcome != OUT_CP || share.handed >= share.piece_size.size())
        return;
      cp_next[p] = 0;
      for (int k = 0; k < share.handed; k++)
        cp_next[p] += share.piece_size[k];
      check(entry == share.expected[cp_next[p]], $sformatf("port %0d head %h, expected %h", p,
            entry, share.expected[cp_next[p]]));

      // window open, and the class served in order
      if (!skip_window_check[p]) begin
        check(now >= share.air - open_units[p][share.tclass],
              $sformatf("port %0d: slot %0d handed %0d units before its window", p, share.slot,
                        share.air - open_units[p][share.tclass] - now));
        check(now <= share.air - close_units[p][share.tclass] + 2,
              $sformatf("port %0d: slot %0d handed after its window closed", p, share.slot));
      end
      for (int k = 0; k < share.order; k++)
        check(class_order[p][share.tclass].items[k].resolved,
              $sformatf("port %0d: class %0d slot %0d served before slot %0d", p,
                        share.tclass, share.slot, class_order[p][share.tclass].items[k].slot));

      cp_share[p] = share;
      cp_left[p]  = share.piece_size[share.handed] - 1;
      cp_next[p]++;
      if (head.kind == QE_PARTIAL)
        partial_copies++;
      else
        whole_copies++;
      if (cp_left[p] == 0)
        finish_copy(p);
    end else begin
      Share share = cp_share[p];
      int   index = cp_next[p];
      check(entry == share.expected[index], $sformatf("port %0d entry %0d %h, expected %h", p,
            index, entry, share.expected[index]));
      cp_next[p]++;
      cp_left[p]--;
      if (cp_left[p] == 0)
        finish_copy(p);
    end
  endfunction

  function automatic void finish_copy(int p);
    Share share = cp_share[p];
    entries_in_use[p] -= share.piece_entries[share.handed];
    share.entries_used -= share.piece_entries[share.handed];
    share.handed++;
    if (share.handed == share.piece_size.size())
      share.resolved = 1'b1;
    cp_busy[p] = $urandom_range(0, 12);
  endfunction

  function automatic void take_release(int p, int slot);
    Share   share;
    longint now = longint'(units_now());
    if (!shares_by_slot[p].exists(slot)) begin
      check(0, $sformatf("port %0d: release of slot %0d it never held", p, slot));
      return;
    end
    share = shares_by_slot[p][slot];
    check(!share.resolved, $sformatf("port %0d: second release of slot %0d", p, slot));
    check(share != cp_share[p] || engine_idle[p],
          $sformatf("port %0d: slot %0d released while its piece is in the read engine", p, slot));
    check(share.outcome != OUT_CP, $sformatf("port %0d: slot %0d released, copy expected", p, slot));
    if (share.outcome == OUT_LATE) begin
      check(now > share.air - close_units[p][share.tclass],
            $sformatf("port %0d: slot %0d dropped before its window closed", p, slot));
      for (int k = 0; k < share.order; k++)
        check(class_order[p][share.tclass].items[k].resolved,
              $sformatf("port %0d: late drop of a copy that was not its class head", p));
    end
    if (share.outcome == OUT_LATE || share.outcome == OUT_FLUSH)
      entries_in_use[p] -= share.entries_used;
    share.resolved = 1'b1;
  endfunction

  // Every queued copy of the port is now expected back as a flushed release
  function automatic void expect_flush(int p, bit with_release);
    int slot;
    if (shares_by_slot[p].first(slot))
      do begin
        Share share = shares_by_slot[p][slot];
        if (!share.resolved && (share.outcome == OUT_CP || share.outcome == OUT_LATE)) begin
          if (share.outcome == OUT_LATE)
            expect_port[p][TXC_LATE_QUEUE] -= share.counted;
          share.outcome = OUT_FLUSH;
          expect_port[p][TXC_FLUSHED] += share.counted;
          if (!with_release) begin
            share.resolved = 1'b1;
            entries_in_use[p] -= share.entries_used;
          end
        end
      end while (shares_by_slot[p].next(slot));
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================

  function automatic int outstanding();
    int total = 0;
    int slot;
    for (int p = 0; p < NUM_PORTS; p++)
      if (shares_by_slot[p].first(slot))
        do
          if (!shares_by_slot[p][slot].resolved)
            total++;
        while (shares_by_slot[p].next(slot));
    return total;
  endfunction

  // records and store writes finished, copies may still be queued
  task automatic settle_input();
    int cycles = 0;
    while ((record_queue.size() != 0 || info_stored.size() != 0
            || expect_cw_slot.size() != 0 || expect_md_present.size() != 0)
           && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (60) @(posedge clk);
    check(cycles < 20000, "input consumed");
  endtask

  task automatic wait_resolved(Share share, int limit_cycles);
    int cycles = 0;
    while (!share.resolved && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    check(share.resolved, $sformatf("slot %0d resolved in time", share.slot));
  endtask

  // The DU-loss flush clears the last accepted sequence IDs.
  task automatic forget_sequences();
    for (int i = 0; i < EAXC_ENTRIES; i++) begin
      last_known[i][0] = 1'b0;
      last_known[i][1] = 1'b0;
    end
  endtask

  task automatic wait_flush_done();
    int cycles = 0;
    while (!flush_done && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    check(flush_done, "flush_done asserted");
  endtask

  task automatic drain(int limit_cycles);
    int cycles = 0;
    while ((record_queue.size() != 0 || info_stored.size() != 0 || outstanding() != 0
            || expect_cw_slot.size() != 0 || expect_md_present.size() != 0)
           && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    repeat (40) @(posedge clk);
    check(record_queue.size() == 0, "records consumed");
    check(info_stored.size() == 0, "frame_info consumed");
    check(expect_cw_slot.size() == 0, "every expected count write seen");
    check(expect_md_present.size() == 0, "every expected metadata write seen");
    for (int p = 0; p < NUM_PORTS; p++) begin
      int slot;
      if (shares_by_slot[p].first(slot))
        do
          if (!shares_by_slot[p][slot].resolved)
            check(0, $sformatf("port %0d: slot %0d never resolved (outcome %0d)", p, slot,
                               shares_by_slot[p][slot].outcome));
        while (shares_by_slot[p].next(slot));
    end
  endtask

  // counters, and every pool entry back on the free list
  task automatic compare_counters();
    for (int k = 0; k < RXC_COUNT; k++)
      check(seen_rx[k] == expect_rx[k], $sformatf("rx counter %0d: %0d, expected %0d", k,
            seen_rx[k], expect_rx[k]));
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < TXC_COUNT; k++)
        check(seen_port[p][k] == expect_port[p][k], $sformatf(
              "port %0d counter %0d: %0d, expected %0d", p, k, seen_port[p][k],
              expect_port[p][k]));
    for (int i = 0; i < EAXC_ENTRIES; i++)
      for (int k = 0; k < 3; k++)
        check(seen_eaxc[i][k] == expect_eaxc[i][k], $sformatf(
              "eAxC %0d counter %0d: %0d, expected %0d", i, k, seen_eaxc[i][k],
              expect_eaxc[i][k]));
  endtask

  task automatic check_pools();
    check(dut.port[0].queue.class_count == '0, "port 0 class lists empty");
    check(int'(dut.port[0].queue.free_count) == int'(dut.port[0].queue.fresh),
          $sformatf("port 0 entries leaked: %0d used, %0d free", dut.port[0].queue.fresh,
                    dut.port[0].queue.free_count));
    check(dut.port[3].queue.class_count == '0, "port 3 class lists empty");
    check(int'(dut.port[3].queue.free_count) == int'(dut.port[3].queue.fresh),
          $sformatf("port 3 entries leaked: %0d used, %0d free", dut.port[3].queue.fresh,
                    dut.port[3].queue.free_count));
  endtask

  int partial_copies = 0;
  int whole_copies   = 0;

  // what the test exercised, so a case that stops reaching its event shows
  task automatic summary();
    string line = "";
    int    total;
    for (int k = 0; k < RXC_COUNT; k++)
      if (expect_rx[k] != 0)
        line = {line, $sformatf(" rx%0d=%0d", k, expect_rx[k])};
    for (int k = 0; k < TXC_COUNT; k++) begin
      total = 0;
      for (int p = 0; p < NUM_PORTS; p++)
        total += expect_port[p][k];
      if (total != 0)
        line = {line, $sformatf(" port%0d=%0d", k, total)};
    end
    $display("    events:%s whole=%0d partial=%0d", line, whole_copies, partial_copies);
    whole_copies   = 0;
    partial_copies = 0;
  endtask

  task automatic finish_test();
    drain(400000);
    compare_counters();
    check_pools();
    summary();
  endtask

  task automatic start_test(string name, longint unsigned offset_units);
    test_name = name;
    $display("--- %s", name);
    rst       = 1'b1;
    flush_all = 1'b0;
    flush_tx  = 1'b0;
    time_valid = 1'b1;
    record_queue.delete();
    info_stored.delete();
    info_slot.delete();
    info_addr.delete();
    for (int p = 0; p < NUM_PORTS; p++) begin
      cp_hold[p]  = 1'b0;
      cp_left[p]  = 0;
      cp_busy[p]  = 0;
      cp_share[p] = null;
      engine_hold[p] = 1'b0;
    end
    clear_scoreboard();
    time_offset = offset_units - longint'($time) / UNIT_PS;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // time inputs follow the model clock
  always @(negedge clk) begin
    now_t64      = T64_W'(units_now());
    frame_number = 8'(units_now() / UNITS_PER_FRAME);
    frame_offset = 18'(units_now() % UNITS_PER_FRAME);
  end

  // base configuration: eAxC 0x100 + i at index i, every port takes every
  // section of index 0 to 3, windows open 200 us before air, close at 10 us
  task automatic base_config();
    cfg = '0;
    cfg.numerology = 1'b0;
    numerology     = 0;
    cfg.horizon    = 16'd65535;
    horizon_units  = 65535;
    cfg.ingress_enable = 1'b1;
    for (int i = 0; i < 8; i++)
      set_eaxc(i, 1'b1, 'h100 + i);
    cfg.port_enable = '1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = 0; c < NUM_CLASSES; c++)
        set_window(p, c, 3125, 156);
      for (int i = 0; i < 4; i++)
        write_table(p, i, full_entry(1'b1, 1'b1));
      for (int i = 4; i < 8; i++)
        write_table(p, i, full_entry(1'b0, 1'b0));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // an on-time target: the window opened a little while ago
  function automatic longint on_time(longint ahead);
    return longint'(units_now()) + ahead;
  endfunction

  function automatic Message c_plane(int eaxc, int seq, longint target, int sections);
    Message m = message_at(PLANE_C, 1'b1, eaxc, seq, target);
    for (int i = 0; i < sections; i++)
      m.sections.push_back(new_section(i, i * 12, 12, 8));
    return m;
  endfunction

  function automatic Message u_plane(int eaxc, int seq, longint target, int sections);
    Message m = message_at(PLANE_U, 1'b1, eaxc, seq, target);
    for (int i = 0; i < sections; i++)
      m.sections.push_back(new_section(i, i * 12, 12, 4 + 12 * 28));
    return m;
  endfunction

  task automatic test_whole_copies();
    start_test("whole copies on every port", 64'd40_000_000);
    base_config();
    for (int k = 0; k < 6; k++) begin
      send(c_plane('h100 + (k % 4), k, on_time(1500), 3));
      send(u_plane('h100 + (k % 4), k, on_time(1500), 2));
    end
    finish_test();
  endtask

  task automatic test_partial_copies();
    filter_t f;
    Message  m;
    start_test("partial copies, straddle, sectionId range, empty", 64'd41_000_000);
    base_config();
    // port 1: sectionId 2 to 5
    f = full_entry(1'b1, 1'b1); f.section_lo = 2; f.section_hi = 5;
    write_table(1, 0, f);
    // port 2: PRB window 24 to 59, sections of 12 PRBs from 0 step 12, so
    // section 2 to 4 pass, and a straddling one is added
    f = full_entry(1'b1, 1'b1); f.prb_lo = 24; f.prb_hi = 59;
    write_table(2, 0, f);
    // port 3: nothing inside_prb
    f = full_entry(1'b1, 1'b1); f.prb_lo = 900; f.prb_hi = 1000;
    write_table(3, 0, f);
    // port 4: alternate sections by id 1 to 1, 3 to 3 impossible, so PRB
    // window that takes section 0 and the tail
    f = full_entry(1'b1, 1'b1); f.section_lo = 0; f.section_hi = 4094;
    write_table(4, 0, f);
    // port 5: every second section, by id range on the C-plane index 1
    f = full_entry(1'b1, 1'b1); f.section_lo = 4; f.section_hi = 4;
    write_table(5, 0, f);

    for (int k = 0; k < 4; k++) begin
      m = c_plane('h100, k, on_time(1500), 8);
      m.sections[5].start_prb = 55;        // straddles 59 at port 2
      m.sections[7].id = 4095;             // outside 0 to 4094 at port 4
      send(m);
      m = u_plane('h100, k, on_time(1500), 6);
      m.vlan = 1'b1;
      send(m);
    end
    // type 3 C-plane
    m = c_plane('h100, 9, on_time(1500), 5);
    m.type3 = 1'b1;
    foreach (m.sections[i]) m.sections[i].length = 12;
    send(m);
    finish_test();
  endtask

  task automatic test_queue_full();
    Message m;
    filter_t f;
    longint target;
    start_test("queue full", 64'd42_000_000);
    base_config();
    // port 0 only and held, so nothing leaves during the fill
    cfg.port_enable = 10'b0000000001;
    for (int c = 0; c < NUM_CLASSES; c++)
      set_window(0, c, 6000, 0);
    cp_hold[0]  = 1'b1;
    record_gaps = 1'b0;
    target = on_time(30000);
    for (int k = 0; k < 1023; k++)
      send(c_plane('h100, k % 256, target, 1));
    // a partial copy needs three entries, one is free
    f = full_entry(1'b1, 1'b1); f.section_lo = 0; f.section_hi = 0;
    write_table(0, 1, f);
    send(c_plane('h101, 0, target, 2));
    // one whole copy fits, the next ones do not
    send(c_plane('h100, 200, target, 1));
    send(c_plane('h100, 201, target, 1));
    send(u_plane('h102, 5, target, 1));
    settle_input();
    check(dut.port[0].queue.fresh == 11'd1024, "pool used to the last entry");
    // the port drains once the windows open
    cp_hold[0]  = 1'b0;
    record_gaps = 1'b1;
    drain(1000000);
    // recycled entries serve again, whole and partial
    send(c_plane('h100, 50, on_time(1500), 1));
    send(c_plane('h101, 1, on_time(1500), 2));
    send(c_plane('h101, 2, on_time(1500), 2));
    finish_test();
  endtask

  task automatic test_duplicates();
    Message m;
    start_test("duplicates, corrupted sequence ID, gaps", 64'd43_000_000);
    base_config();
    send(c_plane('h100, 4, on_time(1500), 1));
    send(c_plane('h100, 4, on_time(1500), 1));          // duplicate
    send(u_plane('h100, 4, on_time(1500), 1));          // other plane, accepted
    // ID 5 in a frame that ends bad, then the good 5: the bad frame's ID
    // must not make the good one a duplicate
    m = c_plane('h100, 5, on_time(1500), 1);
    m.end_status = ST_FCS;
    send(m);
    send(c_plane('h100, 5, on_time(1500), 1));          // not a duplicate
    send(c_plane('h100, 5, on_time(1500), 1));          // duplicate
    // a corrupted ID that ends bad leaves no gap behind it
    m = c_plane('h100, 77, on_time(1500), 1);
    m.end_status = ST_MALFORMED;
    send(m);
    send(c_plane('h100, 6, on_time(1500), 1));
    send(c_plane('h100, 9, on_time(1500), 1));          // gap
    send(c_plane('h101, 255, on_time(1500), 1));
    send(c_plane('h101, 0, on_time(1500), 1));          // wraps, no gap
    finish_test();
  endtask

  function automatic longint air_of(Message m);
    return air_units(m.frame_id, m.subframe, m.slot, m.symbol, numerology, units_now());
  endfunction

  task automatic wait_until(longint units);
    while (longint'(units_now()) < units)
      @(negedge clk);
  endtask

  task automatic test_horizon();
    Message m;
    start_test("horizon", 64'd44_000_000);
    base_config();
    cfg.horizon   = 16'd4000;
    horizon_units = 4000;
    for (int c = 0; c < NUM_CLASSES; c++)
      set_window(0, c, 4500, 156);
    cfg.port_enable = 10'b0000000001;
    // 40 units beyond the horizon, then 50 inside_prb it
    m = c_plane('h100, 1, on_time(9000), 1);
    wait_until(air_of(m) - 4040);
    send(m);
    m = c_plane('h100, 2, on_time(9000), 1);
    wait_until(air_of(m) - 3950);
    send(m);
    send(c_plane('h100, 3, on_time(156250 * 3), 1));    // frames ahead
    send(c_plane('h100, 4, on_time(-156250 * 3), 1));   // frames behind, late
    send(c_plane('h100, 5, on_time(60), 1));            // closed window, late
    finish_test();
  endtask

  // Air time for every symbol of both numerologies, across the frameId wrap
  task automatic test_air_time(int mu);
    Message m;
    start_test($sformatf("air time, numerology %0d, frameId wrap", mu),
               64'd156250 * 1024 - 64'd40000);
    base_config();
    cfg.numerology = 1'(mu);
    numerology     = mu;
    cfg.port_enable = 10'b0000001000;
    for (int c = 0; c < NUM_CLASSES; c++)
      set_window(3, c, 65535, 0);
    cp_hold[3] = 1'b1;
    for (int s = 0; s < (1 << mu); s++)
      for (int y = 0; y < 14; y++) begin
        // every symbol of frame 0 after the wrap, subframe 0, and of frame
        // 255 before it, subframe 9
        m = c_plane('h100, (s * 14 + y) % 256, 0, 1);
        m.frame_id = 0; m.subframe = 0; m.slot = s; m.symbol = y;
        send(m);
        m = u_plane('h101, (s * 14 + y) % 256, 0, 1);
        m.frame_id = 255; m.subframe = 9; m.slot = s; m.symbol = y;
        send(m);
      end
    // fields out of range
    m = c_plane('h100, 100, 0, 1);
    m.frame_id = 0; m.subframe = 0; m.slot = 1 << mu; m.symbol = 0;
    send(m);
    m = c_plane('h100, 101, 0, 1);
    m.frame_id = 0; m.subframe = 0; m.slot = 0; m.symbol = 14;
    send(m);
    m = c_plane('h100, 102, 0, 1);
    m.frame_id = 0; m.subframe = 10; m.slot = 0; m.symbol = 0;
    send(m);
    settle_input();
    cp_hold[3] = 1'b0;
    finish_test();
  endtask

  // Early head in one class, on-time message in another
  task automatic test_early_head();
    Message early_message;
    Message on_time_message;
    Share   early;
    Share   late_comer;
    longint start;
    start_test("early head with an on-time message in another class", 64'd45_000_000);
    base_config();
    cfg.port_enable = 10'b0000000100;
    for (int c = 0; c < NUM_CLASSES; c++)
      set_window(2, c, 1000, 50);
    // U-plane whose window opens 300 us (4688 units) after it arrives
    early_message = u_plane('h100, 1, on_time(8000), 1);
    wait_until(air_of(early_message) - 1000 - 4688);
    send(early_message);
    early = shares_by_slot[2][(frame_counter - 1) % SLOTS];
    // 5 us later a C-plane message whose window opened 500 units ago
    repeat (450) @(posedge clk);
    on_time_message = c_plane('h100, 1, on_time(3000), 1);
    wait_until(air_of(on_time_message) - 1000 + 500);
    start = longint'($time);
    send(on_time_message);
    late_comer = shares_by_slot[2][(frame_counter - 1) % SLOTS];
    check(early.outcome == OUT_CP && late_comer.outcome == OUT_CP, "both copies due on time");
    wait_resolved(late_comer, 2000);
    check(longint'($time) - start < 10_000_000,
          $sformatf("on-time copy waited %0d ns", (longint'($time) - start) / 1000));
    check(!early.resolved, "early copy still held");
    wait_resolved(early, 100000);
    check(longint'(units_now()) - (early.air - 1000) < 16,
          $sformatf("early copy left %0d units after its opening",
                    longint'(units_now()) - (early.air - 1000)));
    finish_test();
  endtask

  task automatic test_out_of_order();
    Message first;
    Message second;
    Message third;
    longint base;
    start_test("message opening before its class predecessor", 64'd46_000_000);
    base_config();
    cfg.port_enable = 10'b0000010000;
    for (int c = 0; c < NUM_CLASSES; c++)
      set_window(4, c, 3000, 50);
    first  = c_plane('h100, 1, on_time(5000), 1);
    base   = air_of(first);
    second = c_plane('h100, 2, base - 1200, 1);         // opens first, queued behind
    third  = c_plane('h100, 3, base + 2300, 1);
    check(air_of(second) < base && air_of(third) > base, "test air times ordered");
    send(first);
    send(second);
    send(third);
    send(u_plane('h100, 1, base - 1200, 1));            // other class, not counted
    finish_test();
  endtask

  task automatic test_unknown_and_store_full();
    Message m;
    start_test("unknown eAxC, first match, store full, parser drops", 64'd47_000_000);
    base_config();
    set_eaxc(9, 1'b1, 'h100);                           // index 0 wins
    send(c_plane('h555, 1, on_time(1500), 1));
    send(c_plane('h100, 1, on_time(1500), 1));
    m = c_plane('h101, 1, on_time(1500), 1);
    m.stored = 1'b0;
    send(m);
    m = c_plane('h101, 1, on_time(1500), 1);            // the first was not accepted
    send(m);
    m = c_plane('h102, 1, on_time(1500), 1);
    m.reason = RSN_UNSUPPORTED;
    send(m);
    // port 6 takes sections 0 and 1 only, and the message loses its last flag
    write_table(6, 2, filter_t'{1'b1, 1'b1, 0, 1, 0, 1023});
    m = c_plane('h102, 1, on_time(1500), 3);
    m.no_last    = 1'b1;
    m.end_status = ST_MALFORMED;
    send(m);
    finish_test();
  endtask

  task automatic test_time_invalid_and_flush();
    start_test("time invalid, tx flush, DU-loss flush", 64'd48_000_000);
    base_config();
    cfg.port_enable = 10'b0000001111;
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < NUM_CLASSES; c++)
        set_window(p, c, 1000, 50);

    // queued early copies, then the time becomes invalid
    for (int k = 0; k < 3; k++)
      send(c_plane('h100, k, on_time(3000), 2));
    settle_input();
    for (int p = 0; p < 4; p++)
      expect_flush(p, 1'b1);
    @(negedge clk);
    time_valid = 1'b0;
    send(c_plane('h100, 7, on_time(1500), 1));          // rx_time_invalid
    drain(20000);
    @(negedge clk);
    time_valid = 1'b1;

    // tx reset flush
    for (int k = 0; k < 3; k++)
      send(c_plane('h101, k, on_time(3000), 2));
    settle_input();
    for (int p = 0; p < 4; p++)
      expect_flush(p, 1'b1);
    @(negedge clk);
    flush_tx = 1'b1;
    wait_flush_done();
    repeat (20) @(posedge clk);
    @(negedge clk);
    flush_tx = 1'b0;
    drain(20000);

    // DU loss: no release may reach the store
    for (int k = 0; k < 3; k++)
      send(c_plane('h102, k, on_time(3000), 2));
    settle_input();
    for (int p = 0; p < 4; p++)
      expect_flush(p, 1'b0);
    @(negedge clk);
    flush_all = 1'b1;
    forget_sequences();
    wait_flush_done();
    repeat (20) @(posedge clk);
    @(negedge clk);
    flush_all = 1'b0;
    send(c_plane('h103, 1, on_time(1500), 1));
    finish_test();
  endtask

  task automatic release_held();
    while (held_records.size() != 0)
      record_queue.push_back(held_records.pop_front());
  endtask

  // every copy of the slot comes back flushed, with or without a release
  function automatic void expect_slot_flushed(int slot, bit with_release);
    for (int p = 0; p < NUM_PORTS; p++)
      if (shares_by_slot[p].exists(slot)) begin
        Share share = shares_by_slot[p][slot];
        if (share.outcome == OUT_LATE)
          expect_port[p][TXC_LATE_QUEUE]--;
        if (share.outcome == OUT_CP || share.outcome == OUT_LATE)
          entries_in_use[p] -= share.entries_used;
        share.outcome = OUT_FLUSH;
        expect_port[p][TXC_FLUSHED]++;
        if (!with_release)
          share.resolved = 1'b1;
      end
  endfunction

  // A flush that meets a partial copy still being built
  task automatic test_flush_mid_message();
    Message  m;
    filter_t f;
    int      slot;
    start_test("flushes in the middle of a message", 64'd50_000_000);
    base_config();
    cfg.port_enable = 10'b0000000111;
    for (int p = 0; p < 3; p++)
      for (int c = 0; c < NUM_CLASSES; c++)
        set_window(p, c, 1000, 50);
    // port 2 takes sections 0 to 2 of 4, so its shape waits for the last
    f = full_entry(1'b1, 1'b1); f.section_hi = 2;
    write_table(2, 0, f);

    // tx reset while the sections arrive: every copy released and counted
    m = c_plane('h100, 1, on_time(3000), 4);
    send(m, 2);
    slot = (frame_counter - 1) % SLOTS;
    settle_input();
    expect_slot_flushed(slot, 1'b1);
    @(negedge clk);
    flush_tx = 1'b1;
    repeat (200) @(posedge clk);
    release_held();
    wait_flush_done();
    @(negedge clk);
    flush_tx = 1'b0;
    drain(20000);

    // DU loss cuts the message short: the builder ends it, nothing released
    m = c_plane('h100, 2, on_time(3000), 4);
    m.end_status = ST_RX_ERROR;        // its END never reaches the builder
    send(m, 2);
    slot = (frame_counter - 1) % SLOTS;
    settle_input();
    expect_slot_flushed(slot, 1'b0);
    // the sections the builder never sees are not counted
    expect_eaxc[0][EXC_SECTIONS] -= 2;
    expect_port[2][TXC_SEC_FILTERED] -= 1;
    @(negedge clk);
    flush_all = 1'b1;
    forget_sequences();
    wait_flush_done();
    repeat (20) @(posedge clk);
    held_records.delete();
    @(negedge clk);
    flush_all = 1'b0;
    send(c_plane('h100, 3, on_time(1500), 1));
    finish_test();
  endtask

  // Pieces and markers dropped late by the retimer and flushed by a tx reset:
  // one release per share, and only the pieces counted
  task automatic test_late_and_flushed_pieces();
    filter_t f;
    start_test("late and flushed pieces and markers", 64'd51_000_000);
    base_config();
    cfg.port_enable = 10'b0000000111;
    for (int p = 0; p < 3; p++)
      for (int c = 0; c < NUM_CLASSES; c++)
        set_window(p, c, 1000, 50);
    // sections of 340 bytes from byte 26: port 1 takes the first three, which
    // close a piece at section 2, and a marker follows; port 2 takes all four
    // in two pieces
    f = full_entry(1'b1, 1'b1); f.prb_hi = 35;
    write_table(1, 0, f);
    f = full_entry(1'b1, 1'b1); f.section_hi = 4094;
    write_table(2, 0, f);

    for (int k = 0; k < 3; k++)
      send(u_plane('h100, k, on_time(30), 4));           // closed window, late
    settle_input();
    drain(20000);

    for (int k = 3; k < 6; k++)
      send(u_plane('h100, k, on_time(3000), 4));
    settle_input();
    for (int p = 0; p < 3; p++)
      expect_flush(p, 1'b1);
    @(negedge clk);
    flush_tx = 1'b1;
    wait_flush_done();
    repeat (20) @(posedge clk);
    @(negedge clk);
    flush_tx = 1'b0;
    drain(20000);
    finish_test();
  endtask

  // The first piece of a split copy is still in the read engine when the
  // copy's marker or last piece is dropped: late, while the time is invalid
  // and in a tx reset. Port 0 ends the copy with an empty remainder and port
  // 3 with a last piece, which a flush replaces by a marker. No release may
  // come until the engine is idle.
  task automatic test_piece_in_engine();
    filter_t f;
    Message  m;
    Share    empty_end;
    Share    piece_end;
    int      slot;
    int      cycles;
    start_test("dropped marker behind a piece in the read engine", 64'd52_000_000);
    base_config();
    cfg.port_enable = 10'b0000001001;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      set_window(0, c, 3000, 50);
      set_window(3, c, 3000, 50);
    end
    // sections of 340 bytes split after section 1
    f = full_entry(1'b1, 1'b1); f.prb_hi = 23;
    write_table(0, 0, f);
    f = full_entry(1'b1, 1'b1); f.prb_hi = 35;
    write_table(3, 0, f);

    for (int drop = 0; drop < 3; drop++) begin
      m = u_plane('h100, drop, on_time(1500), 4);
      send(m, 2);
      slot      = (frame_counter - 1) % SLOTS;
      empty_end = shares_by_slot[0][slot];
      piece_end = shares_by_slot[3][slot];

      // first pieces handed over, then held in the engine
      cycles = 0;
      while ((empty_end.handed == 0 || piece_end.handed == 0 || cp_left[0] != 0
              || cp_left[3] != 0) && cycles < 20000) begin
        @(posedge clk);
        cycles++;
      end
      check(empty_end.handed == 1 && piece_end.handed == 1, $sformatf("first pieces handed over (%0d, %0d), drop %0d", empty_end.handed, piece_end.handed, drop));
      @(negedge clk);
      engine_hold[0] = 1'b1;
      engine_hold[3] = 1'b1;

      if (drop == 0) begin
        while (units_now() < empty_end.air - 40)
          @(posedge clk);
        empty_end.outcome = OUT_LATE;
        piece_end.outcome = OUT_LATE;
        expect_port[3][TXC_LATE_QUEUE]++;
      end else begin
        @(negedge clk);
        if (drop == 1)
          time_valid = 1'b0;
        else
          flush_tx = 1'b1;
        empty_end.outcome = OUT_FLUSH;
        piece_end.outcome = OUT_FLUSH;
        expect_port[3][TXC_FLUSHED]++;
      end
      release_held();
      settle_input();
      repeat (400) @(posedge clk);
      check(!empty_end.resolved && !piece_end.resolved, "releases held for the engine");

      @(negedge clk);
      engine_hold[0] = 1'b0;
      engine_hold[3] = 1'b0;
      wait_resolved(empty_end, 2000);
      wait_resolved(piece_end, 2000);
      @(negedge clk);
      time_valid = 1'b1;
      flush_tx   = 1'b0;
    end
    finish_test();
  endtask

  // DU loss with every pool full: ports 0 to 4 hold whole copies of one
  // section, ports 5 to 9 pieces of many extents and their markers. Every
  // copy is counted once in tx_flushed, nothing is released, and the flush
  // ends within DU_FLUSH_CYCLES of the request.
  //   walker's copy       129 entries (127 extents) x 3 cycles + 10    397
  //   rest of the pool    1,024 - 129 copies, one a cycle             895
  //   commands resolved   16 in the FIFO, 7 in the filter, 1 closing    24
  //   request, count and result registers                               3
  localparam int DU_FLUSH_CYCLES = 1319;

  // 100 sections of 8 bytes, every other one inside PRBs 0 to 100
  function automatic Message alternate_sections(int seq, longint target);
    Message m = c_plane('h101, seq, target, 100);
    foreach (m.sections[i])
      m.sections[i].start_prb = i % 2 == 0 ? 0 : 500;
    return m;
  endfunction

  task automatic test_du_loss_full_pools();
    filter_t f;
    longint  target;
    int      cycles;
    int      sent;
    start_test("DU loss with every pool full", 64'd53_000_000);
    base_config();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = 0; c < NUM_CLASSES; c++)
        set_window(p, c, 6000, 0);
      cp_hold[p] = 1'b1;
    end
    record_gaps = 1'b0;

    // eAxC index 0 whole at ports 0 to 4, index 1 every other section at 5 to 9
    f = full_entry(1'b1, 1'b1); f.prb_hi = 100;
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_table(p, p < 5 ? 1 : 0, full_entry(1'b0, 1'b0));
      if (p >= 5)
        write_table(p, 1, f);
    end
    target = on_time(30000);

    // pieces until the pools refuse them
    sent = 0;
    while (sent < 40 && (sent < 4 || expect_port[5][TXC_Q_FULL] < 3)) begin
      send(alternate_sections(sent, target));
      sent++;
    end
    check(entries_in_use[5] > QUEUE_ENTRIES - 60,
          $sformatf("port 5 pool nearly full, %0d entries", entries_in_use[5]));

    for (int k = 0; k < QUEUE_ENTRIES + 2; k++)
      send(c_plane('h100, k % 256, target, 1));
    settle_input();
    for (int p = 0; p < 5; p++)
      check(entries_in_use[p] == QUEUE_ENTRIES && expect_port[p][TXC_Q_FULL] == 2,
            $sformatf("port %0d pool full", p));
    check(dut.port[0].queue.fresh == 11'(QUEUE_ENTRIES), "port 0 pool used to the last entry");

    for (int p = 0; p < NUM_PORTS; p++)
      expect_flush(p, 1'b0);
    @(negedge clk);
    flush_all = 1'b1;
    forget_sequences();
    cycles = 0;
    while (!flush_done && cycles < 20 * DU_FLUSH_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    check(flush_done && cycles <= DU_FLUSH_CYCLES,
          $sformatf("DU-loss flush of full pools took %0d cycles, bound %0d", cycles,
                    DU_FLUSH_CYCLES));
    $display("    DU-loss flush: %0d cycles", cycles);
    repeat (20) @(posedge clk);
    @(negedge clk);
    flush_all = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++)
      cp_hold[p] = 1'b0;
    record_gaps = 1'b1;
    send(c_plane('h100, 1, on_time(1500), 1));
    send(alternate_sections(1, on_time(1500)));
    finish_test();
  endtask

  // ==========================================================================
  // Table writes against look-ups
  // ==========================================================================

  // A read that a look-up uses must never meet a write of the same word, as
  // the RAM returns undefined data then. Writes that had to wait are counted.
  int table_waits = 0;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : table_watch
    always @(posedge clk) begin
      if (dut.port[p].filter.write_now && dut.port[p].filter.lookup_step[1:0] != 0
          && dut.port[p].filter.table_address == dut.port[p].filter.table_read_address)
        check(1'b0, $sformatf("port %0d table word %0d written as a look-up reads it",
                              p, dut.port[p].filter.table_address));
      if (dut.port[p].filter.write_waiting)
        table_waits++;
    end
  end

  // Both words of index 1 of port 3 are written at each cycle offset from a
  // C-plane message of that index. Only enable_u changes, so the copies are
  // the same whichever word the look-up reads, and every write must land.
  task automatic test_table_race();
    filter_t entry;
    logic [26:0] word;
    start_test("table writes around look-ups", 64'd53_000_000);
    base_config();
    table_waits = 0;
    for (int k = 0; k < 48; k++) begin
      entry = full_entry(1'b1, k % 2 == 0);
      fork
        send(c_plane('h101, k, on_time(1500), 2));
        begin
          repeat (k) @(negedge clk);
          write_table(3, 1, entry);
        end
      join
      word = dut.port[3].filter.table_memory[1];
      check(word == {1'b1, 1'b1, k % 2 == 0, 12'd4095, 12'd0},
            $sformatf("FILTER_A word %07x after the write at offset %0d", word, k));
    end
    check(table_waits != 0, "no table write met a look-up");
    $display("    table writes that waited for a look-up: %0d cycles", table_waits);
    finish_test();
  endtask

  // Random traffic over random filters, with recycled pool entries
  task automatic test_random();
    Message  m;
    filter_t f;
    longint  target = 0;
    start_test("random sections and filters", 64'd49_000_000);
    base_config();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int i = 0; i < 4; i++) begin
        f.enable_c   = $urandom_range(0, 3) != 0;
        f.enable_u   = $urandom_range(0, 3) != 0;
        f.section_lo = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 6);
        f.section_hi = $urandom_range(0, 3) == 0 ? 4095 : f.section_lo + $urandom_range(0, 8);
        f.prb_lo     = $urandom_range(0, 2) == 0 ? 0 : $urandom_range(0, 100);
        f.prb_hi     = $urandom_range(0, 2) == 0 ? 1023 : f.prb_lo + $urandom_range(0, 150);
        write_table(p, i, f);
      end
    for (int k = 0; k < 400; k++) begin
      int count = $urandom_range(1, 12);
      // air times never fall, so no copy opens before its predecessor
      longint next = on_time($urandom_range(1400, 2500));
      target = next > target ? next : target;
      if ($urandom_range(0, 1) == 0) begin
        m = message_at(PLANE_C, $urandom_range(0, 1) == 0, 'h100 + $urandom_range(0, 3),
                       k % 256, target);
        for (int i = 0; i < count; i++)
          m.sections.push_back(new_section($urandom_range(0, 12), $urandom_range(0, 200),
                                           $urandom_range(1, 40), 8));
      end else begin
        m = message_at(PLANE_U, 1'b1, 'h100 + $urandom_range(0, 3), k % 256, target);
        for (int i = 0; i < count; i++)
          m.sections.push_back(new_section($urandom_range(0, 12), $urandom_range(0, 200),
                                           $urandom_range(1, 40),
                                           4 + $urandom_range(1, 3) * 28));
      end
      if ($urandom_range(0, 15) == 0)
        m.end_status = ST_FCS;
      send(m);
    end
    finish_test();
  endtask

  // ==========================================================================
  // Port queue alone
  // ==========================================================================

  // A second queue is driven command by command, so that a commit, a flush
  // or an engine stall falls in a chosen cycle of the walker's hand-over.

  logic                      queue_rst           = 1'b1;
  logic                      queue_cmd_valid     = 1'b0;
  qcmd_t                     queue_cmd           = '0;
  logic                      queue_busy;
  logic                      queue_flush_all     = 1'b0;
  logic                      queue_flush_release = 1'b0;
  logic                      queue_flushed;
  window_t [NUM_CLASSES-1:0] queue_window;
  logic [AIR_W-1:0]          queue_now;
  logic                      queue_cp_valid;
  logic                      queue_cp_ready      = 1'b0;
  logic [35:0]               queue_cp_entry;
  logic                      queue_engine_idle   = 1'b1;
  logic                      queue_rel_valid;
  logic [SLOT_W-1:0]         queue_rel_slot;
  logic                      queue_q_full;
  logic                      queue_out_of_order;
  logic                      queue_msg_empty;
  logic                      queue_flush_event;
  logic                      queue_bad_frame;
  logic                      queue_late_queue;

  // every head open, none closed
  assign queue_now = AIR_W'(1000);
  always_comb
    for (int c = 0; c < NUM_CLASSES; c++)
      queue_window[c] = '{open_units: 16'd60000, close_units: 16'd0};

  fh_port_queue queue (
    .clk             (clk),
    .rst             (queue_rst),
    .cmd_valid       (queue_cmd_valid),
    .cmd             (queue_cmd),
    .busy            (queue_busy),
    .flush_all       (queue_flush_all),
    .flush_release   (queue_flush_release),
    .flushed         (queue_flushed),
    .window          (queue_window),
    .now             (queue_now),
    .cp_valid        (queue_cp_valid),
    .cp_ready        (queue_cp_ready),
    .cp_entry        (queue_cp_entry),
    .engine_idle     (queue_engine_idle),
    .rel_valid       (queue_rel_valid),
    .rel_ready       (1'b1),
    .rel_slot        (queue_rel_slot),
    .ev_q_full       (queue_q_full),
    .ev_out_of_order (queue_out_of_order),
    .ev_msg_empty    (queue_msg_empty),
    .ev_flushed      (queue_flush_event),
    .ev_bad_frame    (queue_bad_frame),
    .ev_late_queue   (queue_late_queue)
  );

  // --------------------------------------------------------------------------
  // Undefined reads of the two block RAMs
  // --------------------------------------------------------------------------

  // A read in the cycle of a write of the same word on the other port
  // returns undefined data on the device. The simulation returns the old
  // word instead, so the word read is inverted here before it is used.
  bit link_read_spoilt = 1'b0;
  bit pool_read_spoilt = 1'b0;

  always @(posedge clk) begin
    link_read_spoilt = !queue_rst && queue.link_write
                       && queue.link_address_a == queue.link_address_b
                       && (queue.walk_read || queue.pop_read);
    pool_read_spoilt = !queue_rst && queue.pool_write
                       && queue.pool_write_address == queue.walk_address && queue.walk_read;
    if (link_read_spoilt)
      $display("    link RAM word %0d read as it is written (%s)", queue.link_address_b,
               queue_case);
    if (pool_read_spoilt)
      $display("    pool RAM word %0d read as it is written (%s)", queue.walk_address,
               queue_case);
  end

  always @(negedge clk) begin
    if (link_read_spoilt)
      queue.link_read_b = ~queue.link_read_b;
    if (pool_read_spoilt)
      queue.pool_read_b = ~queue.pool_read_b;
  end

  // --------------------------------------------------------------------------
  // Copies and the engine side
  // --------------------------------------------------------------------------

  class QueueCopy;
    bit          piece;
    int          tclass;
    int          slot;
    int          addr;
    int          air;
    qcmd_t       commands [$];
    logic [35:0] entries [$];
    int          handed;           // entries the engine has taken
  endclass

  // A whole copy is taken with its head and a piece with its shape. Only
  // one class is used at a time, so the class order is the order sent.
  QueueCopy queue_copies [$];
  QueueCopy queue_in_flight;
  int       queue_next_copy;
  int       queue_taken;
  int       queue_walker_takes;
  int       queue_flush_count;
  int       queue_other_events;
  int       queue_releases [$];
  bit       queue_refill_seen = 1'b0;
  int       queue_refill_class;
  string    queue_case = "";

  // engine behaviour, counted in cycles from the origin
  localparam int ENGINE_COPIES    = 0;   // ready until queue_ready_limit copies have started
  localparam int ENGINE_HEAD_ONLY = 1;   // ready in cycle 0 alone
  localparam int ENGINE_FIRST     = 2;   // ready until a head is taken
  localparam int ENGINE_ALTERNATE = 3;   // ready in even cycles

  int queue_engine      = ENGINE_COPIES;
  int queue_ready_limit = 0;
  int queue_clock       = 0;
  int queue_origin      = 1_000_000_000;
  int queue_origin_copy = 0;

  always @(negedge clk) begin
    int cycle;
    queue_clock++;
    cycle = queue_clock - queue_origin;
    case (queue_engine)
      ENGINE_HEAD_ONLY: queue_cp_ready = cycle == 0;
      ENGINE_FIRST:     queue_cp_ready = cycle >= 0 && queue_next_copy == queue_origin_copy;
      ENGINE_ALTERNATE: queue_cp_ready = cycle >= 0 && cycle % 2 == 0;
      default:          queue_cp_ready = cycle >= 0 && (queue_in_flight != null
                                                        || queue_next_copy < queue_ready_limit);
    endcase
    queue_engine_idle = queue_in_flight == null;
  end

  function automatic void queue_take_entry(logic [35:0] entry);
    QueueCopy copy;
    if (queue_in_flight == null) begin
      if (queue_next_copy >= queue_copies.size()) begin
        check(1'b0, $sformatf("entry %h handed over with no copy queued (%s)", entry,
                              queue_case));
        return;
      end
      queue_in_flight = queue_copies[queue_next_copy];
      queue_next_copy++;
    end
    copy = queue_in_flight;
    check(entry == copy.entries[copy.handed],
          $sformatf("copy %0d entry %0d %h, expected %h (%s)", queue_next_copy - 1,
                    copy.handed, entry, copy.entries[copy.handed], queue_case));
    copy.handed++;
    if (copy.handed == (copy.piece ? 2 : 1))
      queue_taken++;
    if (copy.handed == copy.entries.size())
      queue_in_flight = null;
  endfunction

  always @(posedge clk) begin
    queue_refill_seen = 1'b0;
    if (!queue_rst) begin
      if (queue_cp_valid && queue_cp_ready)
        queue_take_entry(queue_cp_entry);
      if (queue_rel_valid)
        queue_releases.push_back(int'(queue_rel_slot));
      if (queue_flush_event)
        queue_flush_count++;
      if (queue_q_full || queue_out_of_order || queue_msg_empty || queue_bad_frame
          || queue_late_queue)
        queue_other_events++;
      if (|queue.class_remove)
        queue_walker_takes++;
      queue_refill_seen  = queue.head_refill_write;
      queue_refill_class = int'(queue.taken_class);
    end
  end

  // The head the walker refills is the copy behind the one it took last
  always @(negedge clk)
    if (queue_refill_seen) begin
      if (queue_walker_takes >= queue_copies.size()) begin
        check(1'b0, $sformatf("head refilled behind the last copy (%s)", queue_case));
      end else begin
        QueueCopy copy;
        int       c;
        copy = queue_copies[queue_walker_takes];
        c    = queue_refill_class;
        check(queue.head_refilled[c].partial == copy.piece
              && int'(queue.head_refilled[c].slot) == copy.slot
              && int'(queue.head_refilled[c].addr) == copy.addr
              && int'(queue.head_air[c]) == copy.air,
              {$sformatf("refilled head of copy %0d: slot %0d addr %0d air %0d, ",
                         queue_walker_takes, queue.head_refilled[c].slot,
                         queue.head_refilled[c].addr, queue.head_air[c]),
               $sformatf("expected %0d %0d %0d (%s)", copy.slot, copy.addr, copy.air,
                         queue_case)});
      end
    end

  // Slots differ above bit 2, where a head keeps them in its link word
  function automatic QueueCopy queue_copy(bit piece, int tclass, int number);
    QueueCopy    copy = new;
    qc_open_t    open;
    qc_extent_t  extent;
    qc_partial_t shape;
    copy.piece  = piece;
    copy.tclass = tclass;
    copy.slot   = (299 * number + 45) % SLOTS;
    copy.addr   = (1013 * number + 77) % (1 << ADDR_W);
    copy.air    = 5000 + 8 * number;
    copy.handed = 0;
    open          = '0;
    open.tclass   = 2'(tclass);
    open.air_time = AIR_W'(copy.air);
    open.addr     = ADDR_W'(copy.addr);
    open.slot     = SLOT_W'(copy.slot);

    if (!piece) begin
      copy.commands.push_back(qcmd_t'{op: QC_OPEN_WHOLE, payload: QC_PAYLOAD_W'(open)});
      copy.entries.push_back(36'(qe_head_t'{kind: QE_WHOLE, tclass: 2'(tclass),
                                            air_time: AIR_W'(copy.air),
                                            addr: ADDR_W'(copy.addr)}));
      return copy;
    end

    // header extent, then one run of 100 bytes closed with the shape
    extent        = '0;
    extent.length = LEN_W'(26);
    shape              = '0;
    shape.offset       = LEN_W'(40 + number);
    shape.length       = LEN_W'(100);
    shape.extent_valid = 1'b1;
    shape.copy_length  = LEN_W'(126);
    shape.sections     = 8'd1;
    shape.extents      = 7'd2;
    shape.wire_length  = LEN_W'(150);
    shape.first_piece  = 1'b1;
    shape.last_piece   = 1'b1;
    copy.commands.push_back(qcmd_t'{op: QC_OPEN, payload: QC_PAYLOAD_W'(open)});
    copy.commands.push_back(qcmd_t'{op: QC_EXTENT, payload: QC_PAYLOAD_W'(extent)});
    copy.commands.push_back(qcmd_t'{op: QC_PARTIAL, payload: QC_PAYLOAD_W'(shape)});
    copy.entries.push_back(36'(qe_head_t'{kind: QE_PARTIAL, tclass: 2'(tclass),
                                          air_time: AIR_W'(copy.air),
                                          addr: ADDR_W'(copy.addr)}));
    copy.entries.push_back(36'(qe_shape_t'{kind: QE_SHAPE, length: LEN_W'(126), sections: 8'd1,
                                           extents: 7'd2, first_piece: 1'b1,
                                           keep_share: 1'b0, spare: '0}));
    copy.entries.push_back(36'(qe_extent_t'{kind: QE_EXTENT, offset: '0, length: LEN_W'(26),
                                            last: 1'b0, wire_length: LEN_W'(150)}));
    copy.entries.push_back(36'(qe_extent_t'{kind: QE_EXTENT, offset: LEN_W'(40 + number),
                                            length: LEN_W'(100), last: 1'b1,
                                            wire_length: '0}));
    return copy;
  endfunction

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  task automatic queue_start(string description);
    queue_case = description;
    @(negedge clk);
    queue_rst           = 1'b1;
    queue_cmd_valid     = 1'b0;
    queue_flush_all     = 1'b0;
    queue_flush_release = 1'b0;
    queue_engine        = ENGINE_COPIES;
    queue_ready_limit   = 0;
    queue_origin        = queue_clock + 1_000_000;
    queue_copies.delete();
    queue_releases.delete();
    queue_in_flight     = null;
    queue_next_copy     = 0;
    queue_taken         = 0;
    queue_walker_takes  = 0;
    queue_flush_count   = 0;
    queue_other_events  = 0;
    repeat (2) @(negedge clk);
    queue_rst = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // Called at a falling edge, one command a cycle from there
  task automatic queue_send(QueueCopy copy);
    queue_copies.push_back(copy);
    foreach (copy.commands[i]) begin
      if (i != 0)
        @(negedge clk);
      queue_cmd_valid = 1'b1;
      queue_cmd       = copy.commands[i];
    end
    @(negedge clk);
    queue_cmd_valid = 1'b0;
  endtask

  // The task returns at the engine's cycle -lead, the first falling edge
  // after the next rising one.
  task automatic queue_set_origin(int engine, int lead);
    @(posedge clk);
    queue_engine      = engine;
    queue_origin      = queue_clock + 1 + lead;
    queue_origin_copy = queue_next_copy;
    @(negedge clk);
  endtask

  task automatic queue_hold_engine();
    @(posedge clk);
    queue_origin = queue_clock + 1_000_000;
    @(negedge clk);
  endtask

  task automatic queue_wait_served(int copies, int limit_cycles);
    int cycles = 0;
    while ((queue_next_copy < copies || queue_in_flight != null) && cycles < limit_cycles) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic queue_wait_flushed(int limit_cycles);
    int cycles = 0;
    while (!queue_flushed && cycles < limit_cycles) begin
      @(negedge clk);
      cycles++;
    end
    check(queue_flushed, $sformatf("queue flushed within %0d cycles (%s)", limit_cycles,
                                   queue_case));
  endtask

  // nothing queued and no entry lost
  task automatic queue_check_empty();
    check(queue.class_count == '0 && int'(queue.free_count) == int'(queue.fresh)
          && !queue_cp_valid,
          $sformatf("queue empty at the end, %0d entries used, %0d free (%s)", queue.fresh,
                    queue.free_count, queue_case));
    check(queue_other_events == 0, $sformatf("%0d unexpected counter events (%s)",
                                             queue_other_events, queue_case));
  endtask

  function automatic string slot_list(int slots [$]);
    string line = "";
    foreach (slots[i])
      line = {line, $sformatf(" %0d", slots[i])};
    return line.len() == 0 ? "none" : line.substr(1, line.len() - 1);
  endfunction

  function automatic string kind_name(bit piece);
    string name = "whole";
    if (piece)
      name = "piece";
    return name;
  endfunction

  // --------------------------------------------------------------------------
  // Refill read against a commit to the same class
  // --------------------------------------------------------------------------

  // Two copies wait in class 2 and the walker takes the head one in cycle 0.
  // A third copy for the class is sent at the offset, so that in one offset
  // its commit links the class tail while the walker reads that tail to
  // refill the head. A recycled pool first serves three copies, so the
  // entries come from the free list. The run ends by serving every copy, or
  // by a tx flush that must release the two copies left, each by its slot.
  task automatic queue_refill_trial(int offset, bit head_piece, bit tail_piece, bit new_piece,
                                    bit recycled, bit flush_end);
    QueueCopy head_copy;
    QueueCopy tail_copy;
    QueueCopy new_copy;
    int       first;
    int       expected_releases [$];
    string    pool   = "fresh";
    string    ending = "served";

    if (recycled)
      pool = "recycled";
    if (flush_end)
      ending = "tx flush";
    queue_start($sformatf("offset %0d, %s head, %s tail, %s new copy, %s pool, %s", offset,
                          kind_name(head_piece), kind_name(tail_piece), kind_name(new_piece),
                          pool, ending));

    if (recycled) begin
      queue_ready_limit = 3;
      queue_set_origin(ENGINE_COPIES, 0);
      for (int k = 0; k < 3; k++)
        queue_send(queue_copy(k == 1, 2, 10 + k));
      queue_wait_served(3, 400);
      repeat (20) @(negedge clk);
      queue_hold_engine();
    end

    first     = queue_copies.size();
    head_copy = queue_copy(head_piece, 2, 1);
    tail_copy = queue_copy(tail_piece, 2, 2);
    new_copy  = queue_copy(new_piece, 2, 3);
    queue_send(head_copy);
    queue_send(tail_copy);
    repeat (30) @(negedge clk);
    check(queue.class_count[2] == 2 && queue_next_copy == first,
          $sformatf("two copies wait in class 2 (%s)", queue_case));

    queue_ready_limit = flush_end ? first + 1 : first + 3;
    queue_set_origin(ENGINE_COPIES, offset < 0 ? -offset : 0);
    repeat (offset < 0 ? 0 : offset) @(negedge clk);
    queue_send(new_copy);

    if (!flush_end) begin
      queue_wait_served(first + 3, 600);
      check(queue_next_copy == first + 3 && queue_in_flight == null,
            $sformatf("every copy handed over, %0d of %0d (%s)", queue_next_copy, first + 3,
                      queue_case));
      repeat (20) @(negedge clk);
    end else begin
      queue_wait_served(first + 1, 400);
      repeat (60) @(negedge clk);
      check(queue_next_copy == first + 1 && queue.class_count[2] == 2,
            $sformatf("%0d copies handed over before the tx flush, expected 1 (%s)",
                      queue_next_copy - first, queue_case));
      queue_flush_release = 1'b1;
      queue_wait_flushed(400);
      repeat (4) @(negedge clk);
      queue_flush_release = 1'b0;
      expected_releases = '{tail_copy.slot, new_copy.slot};
      check(queue_releases == expected_releases,
            $sformatf("tx flush released slots %s, expected %s (%s)", slot_list(queue_releases),
                      slot_list(expected_releases), queue_case));
      check(queue_flush_count == 2, $sformatf("tx flush counted %0d copies, expected 2 (%s)",
                                              queue_flush_count, queue_case));
      repeat (10) @(negedge clk);
    end
    queue_check_empty();
  endtask

  task automatic test_queue_refill_against_commit();
    int trials = 0;
    test_name = "port queue: refill read against a commit";
    $display("--- %s", test_name);
    for (int variant = 0; variant < 32; variant++)
      for (int offset = -12; offset <= 30; offset++) begin
        queue_refill_trial(offset, variant[0], variant[1], variant[2], variant[3], variant[4]);
        trials++;
      end
    $display("    trials: %0d", trials);
  endtask

  // --------------------------------------------------------------------------
  // DU-loss flush against the hand-over
  // --------------------------------------------------------------------------

  // Three copies wait in class 0, the engine starts in cycle 0 and the
  // DU-loss flush rises at the offset. Every copy the engine did not take
  // must be counted once in ev_flushed, and nothing is released.
  task automatic queue_flush_trial(int offset, bit first_piece, bit second_piece, int engine);
    int untaken;
    string engine_name;
    case (engine)
      ENGINE_HEAD_ONLY: engine_name = "engine ready for the take alone";
      ENGINE_FIRST:     engine_name = "engine ready until a head is taken";
      ENGINE_ALTERNATE: engine_name = "engine ready every other cycle";
      default:          engine_name = "engine always ready";
    endcase
    queue_start($sformatf("flush at %0d, %s then %s, %s", offset, kind_name(first_piece),
                          kind_name(second_piece), engine_name));

    queue_send(queue_copy(first_piece, 0, 1));
    queue_send(queue_copy(second_piece, 0, 2));
    queue_send(queue_copy(1'b0, 0, 3));
    repeat (30) @(negedge clk);
    check(queue.class_count[0] == 3, $sformatf("three copies wait in class 0 (%s)", queue_case));

    queue_ready_limit = 3;
    queue_set_origin(engine, 0);
    repeat (offset) @(negedge clk);
    queue_flush_all = 1'b1;
    queue_wait_flushed(300);
    repeat (4) @(negedge clk);
    untaken = queue_copies.size() - queue_taken;
    check(queue_flush_count == untaken,
          $sformatf("DU-loss flush counted %0d copies, %0d were not taken (%s)",
                    queue_flush_count, untaken, queue_case));
    check(queue_releases.size() == 0, $sformatf("%0d releases in a DU-loss flush (%s)",
                                                queue_releases.size(), queue_case));
    queue_flush_all = 1'b0;
    queue_hold_engine();
    repeat (6) @(negedge clk);
    queue_check_empty();
  endtask

  task automatic test_queue_flush_at_hand_over();
    int trials = 0;
    test_name = "port queue: DU-loss flush at the hand-over";
    $display("--- %s", test_name);
    for (int engine = ENGINE_COPIES; engine <= ENGINE_ALTERNATE; engine++)
      for (int variant = 0; variant < 4; variant++)
        for (int offset = 0; offset <= 32; offset++) begin
          queue_flush_trial(offset, variant[0], variant[1], engine);
          trials++;
        end
    $display("    trials: %0d", trials);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    cfg         = '0;
    time_valid  = 1'b1;
    flush_all   = 1'b0;
    flush_tx    = 1'b0;
    table_write = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      cp_hold[p]     = 1'b0;
      engine_hold[p] = 1'b0;
    end
    repeat (4) @(posedge clk);

    test_whole_copies();
    test_partial_copies();
    test_duplicates();
    test_horizon();
    test_air_time(0);
    test_air_time(1);
    test_early_head();
    test_out_of_order();
    test_unknown_and_store_full();
    test_time_invalid_and_flush();
    test_flush_mid_message();
    test_late_and_flushed_pieces();
    test_piece_in_engine();
    test_queue_full();
    test_du_loss_full_pools();
    test_table_race();
    test_random();
    test_queue_flush_at_hand_over();
    test_queue_refill_against_commit();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "portpath unit test failed");
    $finish;
  end

  initial begin
    #(64'd2_000_000_000_000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "portpath unit test timed out");
  end

endmodule
