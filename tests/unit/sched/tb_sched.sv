// ============================================================================
// tb_sched.sv : read schedule for 10 and 11 requesters
// ============================================================================

// Monitors count with blocking updates, stimulus tasks drive with
// nonblocking ones, and decoded records are only partly inspected.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */
/* verilator lint_off UNUSEDSIGNAL */

module tb_sched;
  import fh_pkg::*;

  parameter int REQUESTERS = 10;

  localparam int REQ_STAGES   = 1;
  localparam int READ_LATENCY = REQ_STAGES + 5;
  localparam int FIFO_LATENCY = READ_LATENCY + 2;   // the reorder buffer adds a cycle
  localparam int ROW_W        = ADDR_W - 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle  = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                                         wr_en = 1'b0;
  logic [ADDR_W-1:0]                            wr_addr = '0;
  logic [63:0]                                  wr_data = '0;
  logic [NUM_BANKS-1:0]                         bank_rd_en;
  logic [NUM_BANKS-1:0][ROW_W-1:0]              bank_rd_row;
  logic [NUM_BANKS-1:0][63:0]                   bank_rd_data;

  logic [REQUESTERS-1:0]                        offer;
  logic [REQUESTERS-1:0][1:0]                   offer_bank, bank_soon;
  logic [REQUESTERS-1:0]                        offer_soon;
  logic [REQUESTERS-1:0]                        req_en;
  logic [REQUESTERS-1:0][ROW_W-1:0]             req_row;
  logic [REQUESTERS-1:0][1:0]                   req_bank;
  logic [REQUESTERS-1:0][63:0]                  ret_data;

  logic [REQUESTERS-1:0]                        cp_valid = '0;
  logic [REQUESTERS-1:0]                        cp_ready;
  logic [REQUESTERS-1:0][35:0]                  cp_entry = '0;
  logic [REQUESTERS-1:0]                        pf_write;
  logic [REQUESTERS-1:0][71:0]                  pf_data;
  logic [REQUESTERS-1:0]                        rel_valid;
  logic [REQUESTERS-1:0][SLOT_W-1:0]            rel_slot;
  logic [REQUESTERS-1:0]                        ev_bad_frame;
  logic [REQUESTERS-1:0]                        busy;

  fh_store_banks u_banks (
    .clk, .wr_en, .wr_addr, .wr_data,
    .rd_en(bank_rd_en), .rd_row(bank_rd_row), .rd_data(bank_rd_data)
  );

  fh_read_schedule #(
    .REQUESTERS(REQUESTERS), .REQ_STAGES(REQ_STAGES)
  ) u_schedule (
    .clk, .rst, .offer, .offer_bank, .offer_soon, .bank_soon, .req_en, .req_row, .req_bank,
    .bank_rd_en, .bank_rd_row, .bank_rd_data, .ret_data
  );

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_engine
    fh_read_engine #(.READ_LATENCY(READ_LATENCY)) u_engine (
      .clk, .rst, .drain(1'b0), .clear(1'b0),
      .cp_valid(cp_valid[r]), .cp_ready(cp_ready[r]), .cp_entry(cp_entry[r]),
      .offer(offer[r]), .offer_soon(offer_soon[r]), .bank_soon(bank_soon[r]),
      .req_en(req_en[r]), .req_row(req_row[r]), .req_bank(req_bank[r]), .ret_data(ret_data[r]),
      .cur_valid(1'b0), .cur_slot('0), .cur_words('0), .meta_lock(1'b0),
      .pf_write(pf_write[r]), .pf_data(pf_data[r]), .pf_free(10'd512), .pf_ready(1'b1),
      .rel_valid(rel_valid[r]), .rel_ready(1'b1), .rel_slot(rel_slot[r]),
      .epoch(4'd0),
      .ev_bad_frame(ev_bad_frame[r]), .ev_flushed(), .busy(busy[r]), .idle_next()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Store contents
  // ==========================================================================

  function automatic logic [63:0] pattern(input logic [ADDR_W-1:0] addr);
    return {16'hA5A5 ^ 16'(addr), 16'(addr * 3), ~16'(addr), 16'(addr)};
  endfunction

  function automatic logic [63:0] meta_for(input int r, input int length);
    meta_word_t m;
    m            = '0;
    m.slot       = SLOT_W'(100 + r);
    m.length     = LEN_W'(length);
    m.eaxc_index = EAXC_IDX_W'(r);
    m.plane      = 1'b0;
    m.status     = MS_GOOD;
    return m;
  endfunction

  // Stimulus changes at the falling edge, away from the sampling edge
  task automatic write_word(input logic [ADDR_W-1:0] addr, input logic [63:0] data);
    @(negedge clk);
    wr_en   = 1'b1;
    wr_addr = addr;
    wr_data = data;
    @(negedge clk);
    wr_en   = 1'b0;
  endtask

  // ==========================================================================
  // Schedule checks, every cycle
  // ==========================================================================

  // Outputs are sampled at the falling edge. The offers of slot 0 appear in
  // the first cycle in which the design has seen the reset released.
  // Requester r must hold bank k at slot r + 3k and no bank at any other slot.
  int   slot_seen;
  logic rst_seen = 1'b1;

  always @(posedge clk) rst_seen <= rst;

  always @(negedge clk) begin
    if (rst_seen) begin
      cycle     <= 0;
      slot_seen <= 0;
    end else begin
      cycle     <= cycle + 1;
      slot_seen <= (slot_seen + 1) % SCHED_SLOTS;
      for (int r = 0; r < REQUESTERS; r++) begin
        bit held;
        int bank;
        held = 1'b0;
        bank = 0;
        for (int k = 0; k < NUM_BANKS; k++) begin
          if ((r + 3 * k) % SCHED_SLOTS == slot_seen) begin
            held = 1'b1;
            bank = k;
          end
        end
        check(offer[r] == held, $sformatf("requester %0d offer at slot %0d", r, slot_seen));
        if (held) check(offer_bank[r] == 2'(bank),
                        $sformatf("requester %0d bank %0d at slot %0d", r, offer_bank[r], slot_seen));
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        int owners;
        int requests;
        owners   = 0;
        requests = 0;
        for (int r = 0; r < REQUESTERS; r++) begin
          if (offer[r] && offer_bank[r] == 2'(b)) owners++;
          if (req_en[r] && req_bank[r] == 2'(b)) requests++;
        end
        check(owners <= 1, $sformatf("bank %0d offered to %0d requesters", b, owners));
        check(requests <= 1, $sformatf("bank %0d requested by %0d requesters", b, requests));
      end
    end
  end

  // ==========================================================================
  // Requests and FIFO words of every requester
  // ==========================================================================

  localparam int LOG_DEPTH = 256;

  int          request_count [REQUESTERS];
  int          request_cycle [REQUESTERS][LOG_DEPTH];
  int          request_addr  [REQUESTERS][LOG_DEPTH];
  int          write_count   [REQUESTERS];
  int          write_cycle   [REQUESTERS][LOG_DEPTH];
  logic [71:0] write_word_q  [REQUESTERS][LOG_DEPTH];
  int released      [REQUESTERS];
  int bad_frames = 0;

  always @(negedge clk) begin
    if (!rst_seen) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        if (req_en[r] && request_count[r] < LOG_DEPTH) begin
          request_cycle[r][request_count[r]] = cycle;
          request_addr[r][request_count[r]]  = int'({req_row[r], req_bank[r]});
          request_count[r]++;
        end
        if (pf_write[r] && write_count[r] < LOG_DEPTH) begin
          write_cycle[r][write_count[r]]  = cycle;
          write_word_q[r][write_count[r]] = pf_data[r];
          write_count[r]++;
        end
        if (rel_valid[r]) released[r]++;
        if (ev_bad_frame[r]) bad_frames++;
      end
    end
  end

  // One descriptor entry on each requester in the mask. Ready is sampled just
  // after the falling edge, and the entry is taken at the next rising edge.
  task automatic send_entries(input logic [REQUESTERS-1:0] mask,
                              input logic [REQUESTERS-1:0][35:0] entries);
    logic [REQUESTERS-1:0] pending, accepted;
    pending = mask;
    @(negedge clk);
    for (int r = 0; r < REQUESTERS; r++) begin
      if (mask[r]) begin
        cp_valid[r] = 1'b1;
        cp_entry[r] = entries[r];
      end
    end
    while (pending != '0) begin
      #1;
      accepted = pending & cp_ready;
      @(negedge clk);
      pending = pending & ~accepted;
      for (int r = 0; r < REQUESTERS; r++) if (accepted[r]) cp_valid[r] = 1'b0;
    end
  endtask

  function automatic logic [35:0] head_entry(input logic [1:0] kind, input logic [ADDR_W-1:0] addr);
    qe_head_t h;
    h          = '0;
    h.kind     = kind;
    h.tclass   = CLASS_U_DL;
    h.air_time = AIR_W'(12345);
    h.addr     = addr;
    return h;
  endfunction

  // ==========================================================================
  // Whole copies on every requester at once
  // ==========================================================================

  int meta_addr [REQUESTERS];
  int length    [REQUESTERS];

  task automatic run_whole_copies(input int round);
    int words;

    for (int r = 0; r < REQUESTERS; r++) begin
      request_count[r] = 0;
      write_count[r]   = 0;
      released[r] = 0;
      meta_addr[r] = (1000 * r + 37 * round + r) % (NUM_BANKS * BANK_WORDS);
      length[r]    = 8 * (1 + (r * 17 + round * 29) % (MAX_FRAME_WORDS - 2)) - (r + round) % 8;
      write_word(ADDR_W'(meta_addr[r]), meta_for(r, length[r]));
    end

    begin
      logic [REQUESTERS-1:0][35:0] entries;
      for (int r = 0; r < REQUESTERS; r++) entries[r] = head_entry(QE_WHOLE, ADDR_W'(meta_addr[r]));
      send_entries('1, entries);
    end

    repeat (MAX_FRAME_WORDS * 3 + 60) @(posedge clk);

    for (int r = 0; r < REQUESTERS; r++) begin
      words = (length[r] + 7) / 8;
      check(request_count[r] == words + 1,
            $sformatf("round %0d requester %0d: %0d requests for %0d words", round, r,
                      request_count[r], words));
      check(write_count[r] == words + 1,
            $sformatf("round %0d requester %0d: %0d FIFO words", round, r, write_count[r]));
      check(released[r] == 1, $sformatf("round %0d requester %0d released %0d times", round, r, released[r]));
      check(rel_slot[r] == SLOT_W'(100 + r), $sformatf("requester %0d release slot", r));
      if (request_count[r] != words + 1 || write_count[r] != words + 1) continue;

      check(request_addr[r][0] == meta_addr[r], $sformatf("requester %0d metadata address", r));
      begin
        pf_header_t h;
        h = pf_header_t'(write_word_q[r][0]);
        check(h.enables == 8'd0 && h.kind == PF_HEADER, $sformatf("requester %0d header kind", r));
        check(h.length == LEN_W'(length[r]), $sformatf("requester %0d header length", r));
        check(h.eaxc_index == EAXC_IDX_W'(r) && h.status_final && !h.partial && h.extents == 8'd1,
              $sformatf("requester %0d header fields", r));
      end

      for (int i = 0; i < words; i++) begin
        logic [ADDR_W-1:0] addr;
        logic [7:0]        lanes;
        addr  = ADDR_W'(meta_addr[r] + 1 + i);
        lanes = (i == words - 1) ? 8'hFF >> (8 - (length[r] - 8 * i)) : 8'hFF;
        check(request_addr[r][i + 1] == int'(addr), $sformatf("requester %0d word %0d address", r, i));
        check(write_word_q[r][i + 1] == {lanes, pattern(addr)},
              $sformatf("requester %0d word %0d data %h", r, i, write_word_q[r][i + 1]));
        // In order, one word every third cycle, each after the fixed latency
        // and the reorder buffer's one cycle
        if (i > 0)
          check(request_cycle[r][i + 1] - request_cycle[r][i] == 3,
                $sformatf("requester %0d word %0d spacing %0d", r, i,
                          request_cycle[r][i + 1] - request_cycle[r][i]));
        check(write_cycle[r][i + 1] - request_cycle[r][i + 1] == FIFO_LATENCY,
              $sformatf("requester %0d word %0d latency %0d", r, i,
                        write_cycle[r][i + 1] - request_cycle[r][i + 1]));
      end
      check(write_cycle[r][words] - request_cycle[r][1] == 3 * (words - 1) + FIFO_LATENCY,
            $sformatf("requester %0d: %0d words took %0d cycles", r, words,
                      write_cycle[r][words] - request_cycle[r][1]));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int r = 0; r < REQUESTERS; r++) begin
      released[r]      = 0;
      request_count[r] = 0;
      write_count[r]   = 0;
    end
    repeat (4) @(posedge clk);

    // Every word of the store gets a pattern through port A
    for (int a = 0; a < NUM_BANKS * BANK_WORDS; a++) write_word(ADDR_W'(a), pattern(ADDR_W'(a)));
    repeat (4) @(posedge clk);

    @(negedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    for (int round = 0; round < 8; round++) run_whole_copies(round);

    check(u_banks.g_bank[0].collisions + u_banks.g_bank[1].collisions
        + u_banks.g_bank[2].collisions + u_banks.g_bank[3].collisions == 0, "port collisions");
    check(u_schedule.grant_errors == 0, "requests outside the owner's slot");
    check(bad_frames == 0, "no bad frame events");

    $display("sched %0d requesters: %0d passed, %0d failed", REQUESTERS, passed, failed);
    if (failed != 0) $fatal(1, "sched %0d requesters failed", REQUESTERS);
    $finish;
  end

  initial begin
    #50ms;
    $display("sched %0d requesters: %0d passed, %0d failed (time-out)", REQUESTERS, passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
