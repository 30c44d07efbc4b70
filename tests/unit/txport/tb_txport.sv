// ============================================================================
// tb_txport.sv : transmit port testbench
// ============================================================================

module tb_txport;
  import fh_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic tx_clk = 1'b0, tx90_clk = 1'b0, dp_clk = 1'b0, ctl_clk = 1'b0;
  logic tx_rst = 1'b1, dp_rst = 1'b1, ctl_rst = 1'b1;

  always #4.0 tx_clk = !tx_clk;
  always @(tx_clk) tx90_clk <= #2.0 tx_clk;
  initial begin #1.3; forever #5.5556 dp_clk = !dp_clk; end
  initial begin #3.7; forever #10.0 ctl_clk = !ctl_clk; end

  // ==========================================================================
  // Time of day at the tx clock: 8 ns per cycle, shown one cycle late on
  // now_ns as the time base does
  // ==========================================================================

  logic [23:0] tod = 24'h10_0000;
  logic [23:0] now_ns;
  logic        time_valid = 1'b1;
  logic        time_step = 1'b0;

  always @(posedge tx_clk) begin
    now_ns <= tod;
    tod    <= tod + 24'd8;
  end

  // ==========================================================================
  // DUT
  // ==========================================================================

  localparam int GUARD = 256;

  logic               pf_write = 1'b0;
  logic [71:0]        pf_data = '0;
  logic [9:0]         pf_free;
  logic               pf_ready;
  table_write_t       table_write = '0;
  tx_port_cfg_t       cfg;
  logic [3:0]         rgmii_txd;
  logic               rgmii_tx_ctl, rgmii_txc;
  logic [TX_LINE_FLUSHED:0] count_event;
  logic               du_flush = 1'b0;
  logic               header_busy;
  logic [LEN_W-1:0]   count_bytes;
  logic               hist_write;
  logic [95:0]        hist_data;

  localparam logic [47:0] PORT_DA = 48'h02_AA_BB_CC_DD_01;
  localparam logic [47:0] PORT_SA = 48'h02_11_22_33_44_55;
  localparam logic [11:0] PORT_VLAN = 12'hA5C;

  initial begin
    cfg = '0;
    cfg.da      = PORT_DA;
    cfg.sa      = PORT_SA;
    cfg.vlan_id = PORT_VLAN;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      cfg.window[c].open_units  = 16'd1000;   // 64 us before the air time
      cfg.window[c].close_units = 16'd100;    // 6.4 us before the air time
    end
  end

  fh_txport #(.PORT(3)) dut (
    .dp_clk, .dp_rst, .du_flush, .flush_epoch (4'd0), .pf_write, .pf_data, .pf_free, .pf_ready,
    .ctl_clk, .ctl_rst, .table_write,
    .clk (tx_clk), .rst (tx_rst), .clk90 (tx90_clk), .now_ns, .time_valid, .time_step,
    .hold (1'b0), .idle (),
    .cfg, .header_busy, .guard_ns (16'(GUARD)),
    .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc,
    .count_event, .count_bytes, .hist_write, .hist_data
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] value = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      value ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    end
    return ~value;
  endfunction

  // ==========================================================================
  // Copies
  // ==========================================================================

  // OUT_LOST is cut on the wire by a tx reset, OUT_NONE is flushed unseen,
  // OUT_FLUSHED is dropped and counted during a DU loss
  typedef enum int {OUT_LAUNCH, OUT_LATE, OUT_BAD, OUT_TIME, OUT_INVERTED, OUT_UNDERRUN, OUT_LOST,
                    OUT_NONE, OUT_FLUSHED} outcome_t;

  class Copy;
    byte unsigned bytes[$];        // copy as the read engine delivers it
    int           lanes_start[$];  // byte lane of the first byte of each extent
    int           extent_length[$];
    bit           vlan, plane, partial, type3;
    int           index, tclass, sections;
    logic [17:0]  air_time;
    bit           status_final = 1'b1;
    bit           first_piece = 1'b0;    // padded past its frame, starts on its threshold
    int           wire_length = 0;       // with padding, 0 for the data length
    logic [23:0]  header_tod;            // header written to the port FIFO
    bit           late_trailer = 1'b0;   // every byte sent, the trailer missed the FCS
    bit           trailer_bad = 1'b0;
    int           trailer_delay = 0;     // dp cycles before the trailer
    int           stall_after = -1;      // data word after which the writer stalls
    int           stall_cycles = 0;
    bit           cut_short = 1'b0;      // trailer after stall_after words, as a flush
    int           header_delay = 0;      // dp cycles before the header
    outcome_t     outcome = OUT_LAUNCH;
    bit           prompt = 1'b0;         // must leave in the first cycle its window allows
    bit           either_address = 1'b0; // addresses and VLAN of the first or the second set
    int           seq_id;
    logic [15:0]  egress_eaxc;
  endclass

  Copy to_write[$];
  Copy to_see[$];
  int  expected_events[TX_LINE_FLUSHED+1];
  int  seen_events[TX_LINE_FLUSHED+1];
  longint seen_bytes = 0;
  longint expected_bytes = 0;

  logic [15:0] remap_model [32];
  int          seq_model [32][2];

  // Source frame: Ethernet, eCPRI and application header, then sections
  function automatic void build(Copy c, bit vlan, bit plane, bit type3, int sections,
                                int prb, int index);
    byte unsigned frame[$];
    int payload_at;
    c.vlan = vlan;
    c.plane = plane;
    c.type3 = type3;
    c.index = index;
    c.sections = sections;
    for (int i = 0; i < 12; i++) frame.push_back(8'($urandom));
    if (vlan) begin
      frame.push_back(8'h81); frame.push_back(8'h00);
      frame.push_back(8'hE0 | 8'($urandom_range(0, 15))); frame.push_back(8'($urandom));
    end
    frame.push_back(8'hAE); frame.push_back(8'hFE);
    frame.push_back(8'h10);
    frame.push_back(plane ? 8'd2 : 8'd0);
    payload_at = frame.size();
    frame.push_back(8'h00); frame.push_back(8'h00);
    frame.push_back(8'($urandom)); frame.push_back(8'($urandom));       // ingress eAxC
    frame.push_back(8'($urandom)); frame.push_back(8'h80);              // sequence, E bit
    frame.push_back(8'h90); frame.push_back(8'($urandom));              // dir, version, frameId
    frame.push_back(8'($urandom_range(0, 9)) << 4); frame.push_back(8'($urandom_range(0, 13)));
    if (plane) begin
      frame.push_back(8'(sections));
      frame.push_back(type3 ? 8'd3 : 8'd1);
      if (type3) begin
        frame.push_back(8'($urandom)); frame.push_back(8'($urandom));
        frame.push_back(8'($urandom)); frame.push_back(8'($urandom)); frame.push_back(8'($urandom));
        frame.push_back(8'($urandom));
      end else begin
        frame.push_back(8'($urandom)); frame.push_back(8'h00);
      end
    end
    for (int s = 0; s < sections; s++) begin
      int body;
      frame.push_back(8'(s >> 4)); frame.push_back(8'((s & 15) << 4) | 8'(prb >> 8));
      frame.push_back(8'(prb)); frame.push_back(8'd2);
      body = plane ? (type3 ? 8 : 4) : 96;
      for (int i = 0; i < body; i++) frame.push_back(8'($urandom));
    end
    frame[payload_at]     = 8'((frame.size() - payload_at - 2) >> 8);
    frame[payload_at + 1] = 8'(frame.size() - payload_at - 2);
    c.bytes = frame;
  endfunction

  function automatic int section_start(Copy c);
    return (c.vlan ? 4 : 0) + (c.plane ? (c.type3 ? 34 : 30) : 26);
  endfunction

  function automatic int section_size(Copy c);
    return c.plane ? (c.type3 ? 12 : 8) : 100;
  endfunction

  // Keep the header extent and the sections whose bit is set in keep
  function automatic void make_partial(Copy c, bit [255:0] keep);
    byte unsigned source[$];
    int start, size, run_start, run_length, kept;
    source = c.bytes;
    c.bytes = {};
    c.lanes_start = {};
    c.extent_length = {};
    start = section_start(c);
    size = section_size(c);
    run_start = 0;
    run_length = start;
    kept = 0;
    for (int s = 0; s < c.sections; s++) begin
      if (keep[s]) begin
        kept++;
        if (run_start + run_length == start + s * size) run_length += size;
        else begin
          c.lanes_start.push_back(run_start);
          c.extent_length.push_back(run_length);
          run_start = start + s * size;
          run_length = size;
        end
      end
    end
    c.lanes_start.push_back(run_start);
    c.extent_length.push_back(run_length);
    foreach (c.lanes_start[e])
      for (int i = 0; i < c.extent_length[e]; i++) c.bytes.push_back(source[c.lanes_start[e] + i]);
    c.partial = 1'b1;
    c.sections = kept;
  endfunction

  // Second address set, written while copies leave
  localparam logic [47:0] OTHER_DA   = 48'h02_5A_C3_0F_96_E1;
  localparam logic [47:0] OTHER_SA   = 48'h02_E7_18_6B_D4_2C;
  localparam logic [11:0] OTHER_VLAN = 12'h3B6;

  // Expected wire bytes, FCS excluded
  function automatic void expected_frame(Copy c, output byte unsigned frame[$], input bit other = 1'b0);
    int v;
    int payload;
    logic [47:0] da, sa;
    logic [11:0] vlan_id;
    da      = other ? OTHER_DA : PORT_DA;
    sa      = other ? OTHER_SA : PORT_SA;
    vlan_id = other ? OTHER_VLAN : PORT_VLAN;
    frame = c.bytes;
    v = c.vlan ? 4 : 0;
    for (int i = 0; i < 6; i++) frame[i]     = da[8*(5-i) +: 8];
    for (int i = 0; i < 6; i++) frame[6 + i] = sa[8*(5-i) +: 8];
    if (c.vlan) begin
      frame[14] = (frame[14] & 8'hF0) | 8'(vlan_id[11:8]);
      frame[15] = vlan_id[7:0];
    end
    if (c.partial) begin
      payload = c.bytes.size() - 18 - v;
      frame[16 + v] = 8'(payload >> 8);
      frame[17 + v] = 8'(payload);
      if (c.plane) frame[26 + v] = 8'(c.sections);
    end
    frame[18 + v] = c.egress_eaxc[15:8];
    frame[19 + v] = c.egress_eaxc[7:0];
    frame[20 + v] = 8'(c.seq_id);
    while (frame.size() < wire_length(c)) frame.push_back(8'h00);
  endfunction

  function automatic int wire_length(Copy c);
    int length = c.bytes.size() < 60 ? 60 : c.bytes.size();
    return c.wire_length > length ? c.wire_length : length;
  endfunction

  function automatic int wire_ns(Copy c);
    return (8 + wire_length(c) + 4) * 8;
  endfunction

  // Window edges in ns modulo 2^24
  function automatic logic [23:0] open_ns(Copy c);
    return {c.air_time, 6'd0} - {2'd0, cfg.window[c.tclass].open_units, 6'd0};
  endfunction

  function automatic logic [23:0] close_ns(Copy c);
    return {c.air_time, 6'd0} - {2'd0, cfg.window[c.tclass].close_units, 6'd0};
  endfunction

  function automatic int signed_diff(logic [23:0] a, logic [23:0] b);
    logic [23:0] d = a - b;
    return d[23] ? int'(d) - (1 << 24) : int'(d);
  endfunction

  // Air time that opens the window open_in ns from now (before the guard)
  function automatic logic [17:0] air_for(int tclass, int open_in);
    logic [23:0] at;
    at = tod + 24'(open_in) + {2'd0, cfg.window[tclass].open_units, 6'd0};
    return at[23:6] + 18'd1;
  endfunction

  // Queue a copy with its expected outcome
  task automatic send(Copy c);
    c.egress_eaxc = remap_model[c.index];
    if (c.outcome == OUT_LOST) begin
      c.seq_id = seq_model[c.index][c.plane];
      to_see.push_back(c);
    end
    if (c.outcome == OUT_LAUNCH || c.outcome == OUT_INVERTED || c.outcome == OUT_UNDERRUN) begin
      c.seq_id = seq_model[c.index][c.plane];
      seq_model[c.index][c.plane] = (seq_model[c.index][c.plane] + 1) % 256;
      to_see.push_back(c);
      expected_events[TXC_FRAMES]++;
      expected_bytes += wire_length(c) + 4;
      if (c.outcome != OUT_LAUNCH) expected_events[TXC_INVERTED_FCS]++;
      if (c.outcome == OUT_UNDERRUN) expected_events[TXC_UNDERRUN]++;
    end
    case (c.outcome)
      OUT_LATE: expected_events[TXC_LATE]++;
      OUT_BAD:  expected_events[TXC_BAD_FRAME]++;
      OUT_TIME: expected_events[TXC_TIME_STEP]++;
      OUT_FLUSHED: expected_events[TX_LINE_FLUSHED]++;
      default: ;
    endcase
    to_write.push_back(c);
  endtask

  function automatic Copy whole(bit vlan, bit plane, bit type3, int sections, int index,
                                int tclass, int open_in);
    Copy c = new();
    build(c, vlan, plane, type3, sections, 7, index);
    c.lanes_start = {0};
    c.extent_length = {c.bytes.size()};
    c.tclass = tclass;
    c.air_time = air_for(tclass, open_in);
    return c;
  endfunction

  // ==========================================================================
  // Behavioral read engine, dp clock
  // ==========================================================================

  // One word per three cycles, as the bank schedule gives a port. A header
  // goes in only with room for the whole copy and its trailer.
  int words_written = 0;
  bit writer_busy = 1'b0;
  bit writer_abort = 1'b0;

  // Called at a falling edge; the write is taken at the next rising edge
  task automatic put(input logic [71:0] value);
    if (writer_abort) return;
    while (!pf_ready) @(negedge dp_clk);
    pf_write = 1'b1;
    pf_data  = value;
    @(negedge dp_clk);
    pf_write = 1'b0;
    words_written++;
    repeat (2) @(negedge dp_clk);
  endtask

  task automatic write_copy(Copy c);
    pf_header_t  header;
    pf_shape_t   shape;
    pf_trailer_t trailer;
    logic [71:0] words[$];
    int position = 0;

    foreach (c.lanes_start[e]) begin
      int lane = c.lanes_start[e] % 8;
      int left = c.extent_length[e];
      while (left > 0) begin
        pf_data_t w = '0;
        while (lane < 8 && left > 0) begin
          w.enables[lane] = 1'b1;
          w.data[8*lane +: 8] = c.bytes[position];
          position++;
          lane++;
          left--;
        end
        words.push_back(w);
        lane = 0;
      end
    end

    header = '0;
    header.kind         = PF_HEADER;
    header.length       = LEN_W'(c.bytes.size());
    header.eaxc_index   = EAXC_IDX_W'(c.index);
    header.plane        = c.plane;
    header.tclass       = 2'(c.tclass);
    header.sections     = c.partial ? 8'(c.sections) : 8'd0;
    header.partial      = c.partial;
    header.vlan         = c.vlan;
    header.air_time     = c.air_time;
    header.extents      = 8'(c.lanes_start.size());
    header.status_final = c.status_final;
    shape = '0;
    shape.kind        = PF_SHAPE;
    shape.wire_length = LEN_W'(wire_length(c));
    shape.first_piece = c.first_piece;
    trailer = '0;
    trailer.kind   = PF_TRAILER;
    trailer.status = c.trailer_bad ? MS_BAD : MS_GOOD;

    repeat (c.header_delay) @(negedge dp_clk);
    @(negedge dp_clk);
    while (!pf_ready || int'(pf_free) < words.size() + 3) @(negedge dp_clk);
    if (writer_abort) return;
    c.header_tod = tod;
    put(header);
    if (c.partial) put(shape);
    foreach (words[i]) begin
      if (c.cut_short && i == c.stall_after) break;
      put(words[i]);
      if (i == c.stall_after)
        for (int k = 0; k < c.stall_cycles && !writer_abort; k++) @(negedge dp_clk);
    end
    if (!c.status_final || c.cut_short) begin
      repeat (c.trailer_delay) @(negedge dp_clk);
      if (c.cut_short) trailer.status = MS_BAD;
      put(trailer);
    end
  endtask

  // A write taken in the first cycle the FIFO accepts after a reset
  logic ready_before = 1'b0;
  int   first_cycle_writes = 0;

  always @(posedge dp_clk) begin
    if (pf_write && pf_ready && !ready_before) first_cycle_writes++;
    ready_before <= pf_ready;
  end

  initial begin
    Copy c;
    forever begin
      @(posedge dp_clk);
      if (to_write.size() != 0 && !dp_rst) begin
        c = to_write.pop_front();
        writer_busy = 1'b1;
        write_copy(c);
        writer_busy = 1'b0;
      end
    end
  end

  // ==========================================================================
  // RGMII receiver at the pins
  // ==========================================================================

  // A byte's pin time is the tx edge that launched its first nibble, in the
  // same time of day the port sees
  logic [23:0] low_tod;
  logic [3:0]  low_nibble;
  logic        low_ctl;
  bit          in_frame = 1'b0;
  byte unsigned rx_bytes[$];
  logic [23:0] rx_start;
  int          idle_bytes = 1000;
  int          frames_seen = 0;
  int          gap_before;

  always @(posedge rgmii_txc) begin
    low_tod    = tod;
    low_nibble = rgmii_txd;
    low_ctl    = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    byte unsigned b;
    b = {rgmii_txd, low_nibble};
    if (low_ctl != rgmii_tx_ctl) check(1'b0, "TX_CTL differs between the edges");
    if (low_ctl) begin
      if (!in_frame) begin
        in_frame   = 1'b1;
        rx_bytes   = {};
        rx_start   = low_tod;
        gap_before = idle_bytes;
      end
      rx_bytes.push_back(b);
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        frame_done(rx_bytes, rx_start, gap_before);
        idle_bytes = 0;
      end
      idle_bytes++;
    end
  end

  int gaps[$];

  // The port's reset copy, the synchronous reset, then the DDR register: idle
  // from the fourth cycle
  bit tx_en_idle_in_reset = 1'b1;
  int reset_cycles = 0;
  always @(posedge tx_clk) begin
    reset_cycles = tx_rst ? reset_cycles + 1 : 0;
    if (reset_cycles > 3 && rgmii_tx_ctl) tx_en_idle_in_reset = 1'b0;
  end

  // First-piece padding
  // The MAC takes off its padding one byte for every tx cycle from the header
  // at its FIFO head to the launch. The header reaches the head after its
  // write and, behind another copy, once that copy's last data byte is taken,
  // which is at most PAD_LEAD bytes before that frame's end on the pins. The
  // FIFO crossing and the output stages make the MAC's own count up to
  // PAD_SLACK bytes shorter than the wait seen here, and up to PAD_LEAD more
  // behind another copy.
  localparam int PAD_LEAD  = 20;
  localparam int PAD_SLACK = 16;

  logic [23:0] last_frame_end = '0;

  task automatic trim_padding(Copy c, logic [23:0] start, int length,
                              inout byte unsigned expected[$]);
    int longest = wire_length(c);
    int floor   = c.bytes.size() + 24 < 60 ? 60
                : c.bytes.size() + 24 > 1518 ? 1518 : c.bytes.size() + 24;
    logic [23:0] at_head;
    int waited;
    int shortest;
    int highest;
    int slack = PAD_SLACK;
    at_head = c.header_tod;
    if (signed_diff(last_frame_end - 24'(8 * PAD_LEAD), at_head) > 0) begin
      at_head = last_frame_end - 24'(8 * PAD_LEAD);
      slack   = PAD_SLACK + PAD_LEAD;
    end
    waited   = signed_diff(start, at_head) / 8;
    shortest = longest - waited > floor ? longest - waited : floor;
    highest  = shortest + slack < longest ? shortest + slack : longest;
    check(length >= shortest && length <= highest,
          $sformatf("first piece of %0d bytes after a wait of %0d bytes, expected %0d to %0d",
                    length, waited, shortest, highest));
    check(length <= 1518, $sformatf("first piece of %0d bytes, above the largest frame", length));
    if (length >= shortest && length <= highest) begin
      while (expected.size() > length) void'(expected.pop_back());
      expected_bytes -= longest - length;
    end
  endtask

  int other_frames = 0;

  task automatic frame_done(input byte unsigned bytes[$], input logic [23:0] start,
                            input int gap);
    Copy c;
    byte unsigned expected[$];
    byte unsigned body[$];
    logic [31:0] fcs;
    logic [31:0] wire_fcs;
    bit preamble_ok = 1'b1;
    bit body_ok;
    int zero_from;

    frames_seen++;
    gaps.push_back(gap);
    for (int i = 0; i < 7; i++) if (bytes[i] != 8'h55) preamble_ok = 1'b0;
    if (bytes[7] != 8'hD5) preamble_ok = 1'b0;
    check(preamble_ok, "preamble and SFD");
    body = bytes[8:$-4];
    wire_fcs = {bytes[$], bytes[$-1], bytes[$-2], bytes[$-3]};
    fcs = crc32(body);

    if (to_see.size() == 0) begin
      check(1'b0, $sformatf("unexpected frame of %0d bytes", body.size()));
      return;
    end
    c = to_see.pop_front();
    expected_frame(c, expected);
    if (c.either_address && body != expected) begin
      expected_frame(c, expected, 1'b1);
      other_frames++;
    end
    if (c.first_piece && c.partial && c.outcome != OUT_LOST)
      trim_padding(c, start, body.size(), expected);
    last_frame_end = start + 24'(8 * bytes.size());
    if (c.outcome == OUT_LOST) begin
      check(body.size() < expected.size() && wire_fcs != fcs, "frame cut by a tx reset");
      return;
    end
    check(body.size() == expected.size(),
          $sformatf("frame length %0d, expected %0d", body.size(), expected.size()));

    if ((c.outcome == OUT_UNDERRUN && !c.late_trailer) || c.cut_short) begin
      // Real bytes up to where the data stopped, then filler
      zero_from = body.size();
      for (int i = body.size() - 1; i >= 0 && body[i] == 8'h00; i--) zero_from = i;
      body_ok = 1'b1;
      for (int i = 0; i < zero_from && i < expected.size(); i++)
        if (body[i] != expected[i]) body_ok = 1'b0;
      check(body_ok && zero_from < c.bytes.size(), "filler follows the real bytes");
    end else begin
      body_ok = body == expected;
      if (!body_ok)
        for (int i = 0; i < body.size() && i < expected.size(); i++)
          if (body[i] != expected[i]) begin
            $display("  byte %0d: %h, expected %h", i, body[i], expected[i]);
            break;
          end
      check(body_ok, $sformatf("frame bytes (index %0d, seq %0d)", c.index, c.seq_id));
    end

    if (c.outcome == OUT_LAUNCH) check(wire_fcs == fcs, "valid FCS");
    else                         check(wire_fcs == ~fcs, "inverted FCS");

    // Window: first preamble byte at or after open + guard, FCS end at or
    // before close - guard
    check(signed_diff(start, open_ns(c) + 24'(GUARD)) >= 0,
          $sformatf("launched %0d ns before open + guard", -signed_diff(start, open_ns(c) + 24'(GUARD))));
    check(signed_diff(close_ns(c) - 24'(GUARD), start + 24'(wire_ns(c))) >= 0,
          $sformatf("ends %0d ns after close - guard",
                    -signed_diff(close_ns(c) - 24'(GUARD), start + 24'(wire_ns(c)))));
    if (c.prompt)
      check(signed_diff(start, open_ns(c) + 24'(GUARD)) < 8,
            $sformatf("prompt launch, %0d ns after open + guard", signed_diff(start, open_ns(c) + 24'(GUARD))));
  endtask

  // ==========================================================================
  // Events and history
  // ==========================================================================

  typedef struct packed {
    logic [15:0] eaxc;
    logic [7:0]  seq_id;
    logic [7:0]  frame_id;
    logic [3:0]  subframe_id;
    logic [5:0]  slot_id;
    logic [5:0]  symbol_id;
    logic [11:0] section_id;
    logic [9:0]  start_prb;
    logic [7:0]  num_prb;
    logic [10:0] length;
    logic [1:0]  tclass;
    logic        plane;
    logic        partial;
    logic        vlan;
    logic        inverted_fcs;
    logic        underrun;
  } hist_t;

  hist_t history[$];

  always @(posedge tx_clk) begin
    for (int e = 0; e <= TX_LINE_FLUSHED; e++) if (count_event[e]) seen_events[e]++;
    if (count_event[TXC_BYTES]) seen_bytes += count_bytes;
    if (hist_write) history.push_back(hist_t'(hist_data));
  end

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  // Until every expected frame has been seen and the port is quiet, or
  // 200 us have passed
  task automatic settle();
    int quiet = 0;
    int waited = 0;
    while (quiet < 400 && waited < 25_000) begin
      @(posedge tx_clk);
      waited++;
      if (to_write.size() != 0 || writer_busy || in_frame || to_see.size() != 0
          || seen_events[TXC_LATE] != expected_events[TXC_LATE]
          || seen_events[TXC_BAD_FRAME] != expected_events[TXC_BAD_FRAME]
          || seen_events[TXC_TIME_STEP] != expected_events[TXC_TIME_STEP]
          || seen_events[TX_LINE_FLUSHED] != expected_events[TX_LINE_FLUSHED]) quiet = 0;
      else quiet++;
    end
  endtask

  task automatic check_counts(input string what);
    check(to_see.size() == 0, $sformatf("%s: %0d expected frames never seen", what, to_see.size()));
    for (int e = 0; e <= TX_LINE_FLUSHED; e++)
      if (e != TXC_BYTES)
        check(seen_events[e] == expected_events[e],
              $sformatf("%s: event %0d counted %0d, expected %0d", what, e, seen_events[e],
                        expected_events[e]));
    check(seen_bytes == expected_bytes, $sformatf("%s: %0d bytes counted, expected %0d", what,
                                                  seen_bytes, expected_bytes));
    to_see = {};
  endtask

  task automatic remap(input int index, input logic [15:0] eaxc);
    @(negedge ctl_clk);
    table_write.valid        = 1'b1;
    table_write.table_select = TW_REMAP;
    table_write.port         = 4'd3;
    table_write.index        = 5'(index);
    table_write.data         = {16'd0, eaxc};
    @(negedge ctl_clk);
    table_write.valid        = 1'b0;
    repeat (20) @(negedge ctl_clk);
    remap_model[index] = eaxc;
  endtask

  task automatic reset_sequences();
    for (int i = 0; i < 32; i++) begin
      seq_model[i][0] = 0;
      seq_model[i][1] = 0;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_whole_copies();
    Copy c;
    c = whole(0, PLANE_U, 0, 2, 1, CLASS_U_DL, -10_000);
    send(c);
    c = whole(1, PLANE_C, 0, 3, 1, CLASS_C_DL, -10_000);
    send(c);
    c = whole(1, PLANE_C, 1, 1, 2, CLASS_C_UL, -10_000);
    send(c);
    c = whole(0, PLANE_U, 0, 1, 1, CLASS_U_DL, -10_000);
    send(c);
    settle();
    check_counts("whole copies");
  endtask

  task automatic test_partial_copies();
    Copy c;
    // Type 3 with scattered sections, so extents start mid-word
    c = whole(0, PLANE_C, 1, 9, 4, CLASS_C_DL, -10_000);
    make_partial(c, 64'b1_0010_0110);
    send(c);
    // Tagged U-plane, one section of three
    c = whole(1, PLANE_U, 0, 3, 5, CLASS_U_DL, -10_000);
    make_partial(c, 64'b010);
    send(c);
    // Short partial copy, padded to 60
    c = whole(0, PLANE_C, 0, 4, 6, CLASS_C_DL, -10_000);
    make_partial(c, 64'b0001);
    check(c.bytes.size() < 60, "short partial copy built");
    send(c);
    settle();
    check_counts("partial copies");
  endtask

  task automatic test_pending_status();
    Copy c;
    longint written_at;
    // Partial copy waits for its trailer, which comes 4 us after the data
    c = whole(0, PLANE_C, 0, 6, 7, CLASS_C_DL, -10_000);
    make_partial(c, 64'b10_1010);
    c.status_final = 1'b0;
    c.trailer_delay = 360;
    send(c);
    // Same, trailer bad: discarded, no sequence ID
    c = whole(0, PLANE_C, 0, 6, 7, CLASS_C_DL, -10_000);
    make_partial(c, 64'b01_0101);
    c.status_final = 1'b0;
    c.trailer_bad = 1'b1;
    c.trailer_delay = 100;
    c.outcome = OUT_BAD;
    send(c);
    // Whole copy starts on the threshold and its trailer says good
    c = whole(0, PLANE_U, 0, 8, 7, CLASS_U_DL, -10_000);
    c.status_final = 1'b0;
    c.trailer_delay = 10;
    send(c);
    // Same, with the writer stalled after two words: the copy waits for its
    // threshold instead of starting on the two words and running dry
    c = whole(0, PLANE_U, 0, 8, 7, CLASS_U_DL, -10_000);
    c.status_final = 1'b0;
    c.trailer_delay = 10;
    c.stall_after   = 1;
    c.stall_cycles  = 400;
    send(c);
    // Whole copy under way when its trailer says bad
    c = whole(0, PLANE_U, 0, 8, 7, CLASS_U_DL, -10_000);
    c.status_final = 1'b0;
    c.trailer_bad = 1'b1;
    c.trailer_delay = 10;
    c.outcome = OUT_INVERTED;
    send(c);
    // Whole copy whose bad trailer is in before its window opens
    c = whole(0, PLANE_U, 0, 2, 8, CLASS_U_DL, 30_000);
    c.status_final = 1'b0;
    c.trailer_bad = 1'b1;
    c.outcome = OUT_BAD;
    send(c);
    settle();
    check_counts("pending status");
  endtask

  task automatic test_partial_waits_for_trailer();
    Copy c;
    int frames_before;
    c = whole(0, PLANE_C, 0, 4, 9, CLASS_C_DL, -10_000);
    make_partial(c, 64'b0110);
    c.status_final = 1'b0;
    c.trailer_delay = 900;         // 10 us
    frames_before = frames_seen;
    send(c);
    wait (writer_busy);
    repeat (700) @(posedge dp_clk);
    check(frames_seen == frames_before && !in_frame, "pending partial copy held until its trailer");
    settle();
    check(frames_seen == frames_before + 1, "pending partial copy sent after its trailer");
    check_counts("partial waits");
  endtask

  // A first piece starts on its threshold while its status is pending. It is
  // padded so that its trailer normally arrives before its FCS is due.
  task automatic test_first_piece();
    Copy c;
    int frames_before;
    // trailer good while the padding goes out: valid FCS, before the trailer
    c = whole(0, PLANE_C, 0, 8, 12, CLASS_C_DL, -10_000);
    make_partial(c, 64'b0000_0110);
    c.status_final  = 1'b0;
    c.first_piece   = 1'b1;
    c.wire_length   = 400;
    c.trailer_delay = 150;
    frames_before = frames_seen;
    send(c);
    wait (writer_busy);
    while (writer_busy && !in_frame) @(posedge tx_clk);
    check(in_frame && writer_busy, "first piece started before its trailer was written");
    settle();
    check(frames_seen == frames_before + 1, "first piece sent");
    // trailer bad before the FCS: the piece leaves with an inverted FCS
    c = whole(0, PLANE_C, 0, 8, 12, CLASS_C_DL, -10_000);
    make_partial(c, 64'b0001_1000);
    c.status_final  = 1'b0;
    c.first_piece   = 1'b1;
    c.wire_length   = 400;
    c.trailer_bad   = 1'b1;
    c.trailer_delay = 150;
    c.outcome       = OUT_INVERTED;
    send(c);
    // trailer later than the FCS: completed inverted, counted as an underrun
    c = whole(0, PLANE_C, 0, 8, 12, CLASS_C_DL, -10_000);
    make_partial(c, 64'b0110_0000);
    c.status_final  = 1'b0;
    c.first_piece   = 1'b1;
    c.wire_length   = 100;
    c.trailer_delay = 900;
    c.late_trailer  = 1'b1;
    c.outcome       = OUT_UNDERRUN;
    send(c);
    settle();
    // a later piece of the same copy still waits for its trailer
    c = whole(0, PLANE_C, 0, 4, 12, CLASS_C_DL, -10_000);
    make_partial(c, 64'b0110);
    c.status_final  = 1'b0;
    c.trailer_delay = 900;
    frames_before = frames_seen;
    send(c);
    wait (writer_busy);
    repeat (700) @(posedge dp_clk);
    check(frames_seen == frames_before && !in_frame, "later piece held until its trailer");
    settle();
    check_counts("first piece");
  endtask

  // A first piece is held until it fits in the largest frame, 1,518 bytes
  // without FCS: its status padding by its wait at the FIFO head, and the 24
  // bytes behind data of more than 1,494 bytes by its wait after its start
  // condition.
  task automatic test_longest_piece();
    Copy c;
    c = whole(0, PLANE_C, 0, 8, 12, CLASS_C_DL, -10_000);
    make_partial(c, 256'b0110);
    c.status_final  = 1'b0;
    c.first_piece   = 1'b1;
    c.wire_length   = 1566;
    c.trailer_delay = 150;
    send(c);
    settle();
    c = whole(0, PLANE_C, 0, 186, 12, CLASS_C_DL, -10_000);
    make_partial(c, ~256'b1000);
    check(c.bytes.size() == 1510, $sformatf("piece of %0d data bytes", c.bytes.size()));
    c.status_final  = 1'b0;
    c.first_piece   = 1'b1;
    c.wire_length   = c.bytes.size() + 24;
    c.trailer_delay = 150;
    send(c);
    settle();
    check_counts("longest piece");
  endtask

  task automatic test_underrun();
    Copy c;
    c = whole(0, PLANE_U, 0, 10, 10, CLASS_U_DL, -10_000);
    c.stall_after = 40;
    c.stall_cycles = 900;
    c.outcome = OUT_UNDERRUN;
    send(c);
    c = whole(0, PLANE_U, 0, 2, 10, CLASS_U_DL, -10_000);
    send(c);
    // A flush trailer cuts the copy short in mid-frame
    c = whole(0, PLANE_U, 0, 10, 11, CLASS_U_DL, -10_000);
    c.stall_after = 45;
    c.stall_cycles = 0;
    c.cut_short = 1'b1;
    c.trailer_delay = 0;
    c.outcome = OUT_INVERTED;
    send(c);
    c = whole(0, PLANE_C, 0, 2, 11, CLASS_C_DL, -10_000);
    send(c);
    settle();
    check_counts("underrun");
  endtask

  task automatic test_windows();
    Copy c;
    int length;
    logic [23:0] close_target;

    // Early: waits, then leaves in the first cycle its window allows
    c = whole(0, PLANE_U, 0, 2, 12, CLASS_U_DL, 40_000);
    c.prompt = 1'b1;
    send(c);
    settle();

    // Late: the window closed before the copy could fit
    c = whole(0, PLANE_U, 0, 2, 12, CLASS_U_DL, -56_000);
    c.outcome = OUT_LATE;
    send(c);
    settle();
    c = whole(0, PLANE_U, 0, 2, 12, CLASS_U_DL, -10_000);
    send(c);
    settle();
    check_counts("windows");

    // Edge of the close rule: a copy that just fits and one 64 ns short
    for (int k = 0; k < 2; k++) begin
      c = whole(0, PLANE_C, 0, 2, 13, CLASS_C_DL, 0);
      length = (c.bytes.size() < 60 ? 60 : c.bytes.size());
      // Held early until its window opens, then the close edge decides
      cfg.window[CLASS_C_DL].close_units = 16'(1000 - (2 * GUARD + (length + 12) * 8 + 63) / 64 + k);
      c.air_time = air_for(CLASS_C_DL, 20_000);
      close_target = close_ns(c) - 24'(GUARD);
      if (k == 0) c.prompt = 1'b1;
      else c.outcome = OUT_LATE;
      send(c);
      settle();
      $display("close edge case %0d: fits with %0d ns to spare at the open", k,
               signed_diff(close_target, open_ns(c) + 24'(GUARD) + 24'(wire_ns(c))));
    end
    cfg.window[CLASS_C_DL].close_units = 16'd100;
    check_counts("close edge");
  endtask

  task automatic test_sequence_ids();
    Copy c;
    // Two indices, both planes, with a late copy in the middle
    for (int i = 0; i < 12; i++) begin
      c = whole(0, (i % 2) ? PLANE_C : PLANE_U, 0, 1, 14 + (i % 3 == 0), (i % 2) ? CLASS_C_DL : CLASS_U_DL,
                -10_000);
      if (i == 5) begin
        c.air_time = air_for(c.tclass, -60_000);
        c.outcome = OUT_LATE;
      end
      send(c);
    end
    settle();
    check_counts("sequence IDs");
  endtask

  task automatic test_gaps();
    Copy c;
    int first;
    // Back-to-back copies already waiting: 8-byte gaps
    for (int i = 0; i < 20; i++) begin
      c = whole(0, PLANE_U, 0, 1, 16, CLASS_U_DL, -10_000);
      c.header_delay = (i == 0) ? 0 : 0;
      send(c);
    end
    first = gaps.size();
    settle();
    for (int i = first + 3; i < gaps.size(); i++)
      check(gaps[i] == 8, $sformatf("gap %0d bytes while behind", gaps[i]));
    // A copy that arrives after the port went idle: at least 12 bytes
    c = whole(0, PLANE_U, 0, 1, 16, CLASS_U_DL, -10_000);
    c.header_delay = 2000;
    send(c);
    settle();
    check(gaps[$] >= 12, $sformatf("gap %0d bytes when not behind", gaps[$]));
    check_counts("gaps");
  endtask

  task automatic test_time_invalid();
    Copy c;
    // Copies waiting while the time is invalid are dropped
    c = whole(0, PLANE_U, 0, 2, 17, CLASS_U_DL, 20_000);
    c.outcome = OUT_TIME;
    send(c);
    repeat (300) @(posedge tx_clk);
    @(negedge tx_clk);
    time_valid = 1'b0;
    repeat (500) @(posedge tx_clk);
    @(negedge tx_clk);
    time_valid = 1'b1;
    settle();
    // A step in mid-frame: the frame completes, the held one is dropped
    c = whole(0, PLANE_U, 0, 10, 17, CLASS_U_DL, -10_000);
    send(c);
    c = whole(0, PLANE_U, 0, 2, 17, CLASS_U_DL, -10_000);
    c.outcome = OUT_TIME;
    send(c);
    wait (in_frame);
    repeat (50) @(posedge tx_clk);
    @(negedge tx_clk);
    time_step = 1'b1;
    time_valid = 1'b0;
    @(negedge tx_clk);
    time_step = 1'b0;
    repeat (1500) @(posedge tx_clk);
    @(negedge tx_clk);
    time_valid = 1'b1;
    settle();
    check_counts("time invalid");
  endtask

  task automatic test_remap_and_history();
    Copy c, tagged_copy;
    int first;
    remap(18, 16'hBEEF);
    first = history.size();
    tagged_copy = whole(1, PLANE_C, 1, 2, 18, CLASS_C_UL, -10_000);
    send(tagged_copy);
    c = whole(0, PLANE_U, 0, 1, 18, CLASS_U_DL, -10_000);
    send(c);
    settle();
    check(history.size() == first + 2, "one history entry per launched copy");
    if (history.size() == first + 2) begin
      hist_t h = history[first];
      check(h.eaxc == 16'hBEEF && h.seq_id == 8'(tagged_copy.seq_id) && h.plane == PLANE_C && h.vlan
            && h.tclass == 2'(CLASS_C_UL) && h.length == 11'(tagged_copy.bytes.size()) && !h.inverted_fcs
            && h.frame_id == tagged_copy.bytes[27],
            "history header fields");
      check(h.section_id == 12'd0 && h.start_prb == 10'd7 && h.num_prb == 8'd2,
            "history first section of a type 3 message");
      h = history[first + 1];
      check(h.section_id == 12'd0 && h.start_prb == 10'd7 && h.num_prb == 8'd2
            && h.length == 11'(c.bytes.size()) && h.frame_id == c.bytes[23]
            && h.symbol_id == c.bytes[25][5:0],
            "history fields of a U-plane copy");
    end
    check_counts("remap and history");
  endtask

  task automatic test_many_copies();
    Copy c;
    // More copies than the record FIFO holds, all open at once
    for (int i = 0; i < 40; i++) begin
      c = whole(0, PLANE_C, 0, 1, 19, CLASS_C_DL, -20_000);
      send(c);
    end
    settle();
    check_counts("many copies");
  endtask

  task automatic test_dp_reset();
    Copy c;
    int writes_before;
    // dp reset while a copy is on the wire: it completes with filler
    c = whole(0, PLANE_U, 0, 12, 20, CLASS_U_DL, -10_000);
    c.stall_after = 30;
    c.stall_cycles = 3000;
    c.outcome = OUT_UNDERRUN;
    send(c);
    wait (in_frame);
    repeat (100) @(posedge dp_clk);
    @(negedge dp_clk);
    dp_rst = 1'b1;
    writer_abort = 1'b1;
    wait (!writer_busy);
    writer_abort = 1'b0;
    // Queued during the reset, so its header is offered in the first cycle
    // the FIFO accepts again
    writes_before = first_cycle_writes;
    c = whole(0, PLANE_U, 0, 1, 21, CLASS_U_DL, -10_000);
    send(c);
    repeat (20) @(negedge dp_clk);
    dp_rst = 1'b0;
    settle();
    check(first_cycle_writes == writes_before + 1, "write taken in the first cycle after a dp reset");
    check_counts("dp reset");
  endtask

  task automatic test_tx_reset();
    Copy c;
    int writes_before;
    // tx reset in mid-frame: the outputs go idle at once and the frame is cut
    c = whole(0, PLANE_U, 0, 10, 1, CLASS_U_DL, -10_000);
    c.outcome = OUT_LOST;
    send(c);
    c = whole(0, PLANE_U, 0, 2, 1, CLASS_U_DL, -10_000);
    c.outcome = OUT_NONE;
    send(c);
    wait (in_frame);
    repeat (200) @(posedge tx_clk);
    @(negedge tx_clk);
    tx_rst = 1'b1;
    writer_abort = 1'b1;
    wait (!writer_busy);
    to_write = {};
    writer_abort = 1'b0;
    reset_sequences();
    writes_before = first_cycle_writes;
    // The reset reaches the writer's side a few dp cycles late. A header
    // written before then is flushed, so the next copy waits for it.
    while (pf_ready) @(negedge dp_clk);
    c = whole(0, PLANE_C, 0, 1, 1, CLASS_C_DL, -10_000);
    send(c);
    repeat (10) @(negedge tx_clk);
    tx_rst = 1'b0;
    settle();
    check(first_cycle_writes == writes_before + 1, "write taken in the first cycle after a tx reset");
    check(tx_en_idle_in_reset, "outputs idle during the tx reset");

    // Entries advanced before the reset in other banks and at the last
    // address start again from 0 as well
    c = whole(0, PLANE_U, 0, 1, 20, CLASS_U_DL, -10_000);
    send(c);
    c = whole(0, PLANE_U, 0, 1, 21, CLASS_U_DL, -10_000);
    send(c);
    c = whole(0, PLANE_U, 0, 1, 15, CLASS_U_DL, -10_000);
    send(c);
    c = whole(0, PLANE_C, 0, 1, 15, CLASS_C_DL, -10_000);
    send(c);
    settle();
    check_counts("tx reset");
  endtask

  // DU loss: copies waiting for their windows and those written during the
  // flush are dropped and counted, the frame on the wire completes, and
  // copies flow again once the flush ends
  task automatic test_du_flush();
    Copy c;
    Copy on_wire;
    on_wire = whole(1, PLANE_U, 0, 12, 5, CLASS_U_DL, -10_000);
    send(on_wire);
    for (int n = 0; n < 3; n++) begin
      c = whole(n % 2, PLANE_C, n == 1, 2, 6 + n, CLASS_C_DL, 20_000 + 1_000 * n);
      c.outcome = OUT_FLUSHED;
      send(c);
    end
    wait (to_write.size() == 0 && !writer_busy && in_frame);
    @(negedge dp_clk);
    du_flush = 1'b1;
    c = whole(0, PLANE_U, 0, 1, 9, CLASS_U_DL, -10_000);
    c.outcome = OUT_FLUSHED;
    send(c);
    settle();
    check(frames_seen > 0 && history.size() > 0, "frame on the wire completed");
    @(negedge dp_clk);
    du_flush = 1'b0;
    repeat (10) @(posedge tx_clk);
    c = whole(1, PLANE_C, 0, 1, 10, CLASS_C_DL, -10_000);
    send(c);
    settle();
    check_counts("DU-loss flush");
  endtask

  // Time from the flush to the last copy of a full FIFO counted, against
  // the 12.4 us of the DU-loss sequence's step 2. With a frame of 1,482
  // bytes on the wire, flushed 6 us after its start, the copies behind it are
  // still being written at the read engine's pace, so that time is reported
  // only.
  task automatic flush_full_fifo(input bit behind_frame, output realtime taken);
    Copy c;
    realtime flush_at;
    int target;
    if (behind_frame) begin
      c = whole(0, PLANE_U, 0, 14, 5, CLASS_U_DL, -10_000);
      send(c);
    end
    for (int n = 0; n < (behind_frame ? 7 : 11); n++) begin
      c = whole(0, PLANE_U, 0, 3, 12 + n % 4, CLASS_U_DL, 40_000);
      c.outcome = OUT_FLUSHED;
      send(c);
    end
    target = expected_events[TX_LINE_FLUSHED];
    if (behind_frame) begin
      wait (in_frame);
      #6us;
    end else begin
      wait (to_write.size() == 0 && !writer_busy);
    end
    @(negedge dp_clk);
    du_flush = 1'b1;
    flush_at = $realtime;
    wait (seen_events[TX_LINE_FLUSHED] == target);
    taken = $realtime - flush_at;
    settle();
    @(negedge dp_clk);
    du_flush = 1'b0;
    repeat (10) @(posedge tx_clk);
  endtask

  task automatic test_flush_time();
    realtime alone, behind;
    flush_full_fifo(1'b0, alone);
    $display("DU-loss flush of 11 copies (462 words) waiting for their windows: %0.2f us", alone / 1us);
    check(alone < 12.4us, $sformatf("full FIFO discarded in %0.2f us, above 12.4 us", alone / 1us));
    flush_full_fifo(1'b1, behind);
    $display("DU-loss flush of 7 copies behind a 1,482-byte frame, 6 us into it: %0.2f us", behind / 1us);
    check_counts("flush time");
  endtask

  // Addresses and VLAN take a random set in every cycle the port allows, so
  // a read outside its flag shows as a frame of mixed sets
  bit change_addresses = 1'b0;

  always @(posedge tx_clk)
    if (change_addresses && !header_busy) begin
      automatic bit other = 1'($urandom_range(0, 1));
      cfg.da      <= other ? OTHER_DA : PORT_DA;
      cfg.sa      <= other ? OTHER_SA : PORT_SA;
      cfg.vlan_id <= other ? OTHER_VLAN : PORT_VLAN;
    end

  task automatic test_address_writes();
    Copy c;
    change_addresses = 1'b1;
    other_frames = 0;
    for (int n = 0; n < 16; n++) begin
      c = whole(n % 2, n % 3 == 0 ? PLANE_U : PLANE_C, 0, 1 + n % 3, 11 + n % 4,
                n % 3 == 0 ? CLASS_U_DL : CLASS_C_DL, -10_000);
      c.either_address = 1'b1;
      send(c);
    end
    settle();
    check(other_frames > 0 && other_frames < 16,
          $sformatf("%0d of 16 copies with the second set, both sets expected", other_frames));
    change_addresses = 1'b0;
    @(posedge tx_clk);
    cfg.da      = PORT_DA;
    cfg.sa      = PORT_SA;
    cfg.vlan_id = PORT_VLAN;
    check_counts("address writes");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "all";
    for (int i = 0; i < 32; i++) remap_model[i] = 16'h0000;
    reset_sequences();

    repeat (10) @(negedge ctl_clk);
    ctl_rst = 1'b0;
    tx_rst = 1'b0;
    dp_rst = 1'b0;
    for (int i = 0; i < 24; i++) remap(i, 16'h4000 + 16'(i * 17));
    wait (pf_ready);
    repeat (20) @(posedge tx_clk);

    test_whole_copies();
    test_partial_copies();
    test_pending_status();
    test_partial_waits_for_trailer();
    test_first_piece();
    test_longest_piece();
    test_underrun();
    test_windows();
    test_sequence_ids();
    test_gaps();
    test_time_invalid();
    test_remap_and_history();
    test_many_copies();
    test_du_flush();
    test_flush_time();
    test_address_writes();
    test_dp_reset();
    test_tx_reset();

    $display("%0d frames seen", frames_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "txport testbench failed");
    $finish;
  end

  initial begin
    #(20.0e6);
    $fatal(1, "txport testbench timed out");
  end

endmodule
