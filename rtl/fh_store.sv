// ============================================================================
// fh_store.sv : payload store, reference counts and read engines
// ============================================================================

module fh_store
  import fh_pkg::*;
#(
  parameter int PORTS      = NUM_PORTS,
  parameter int SLOT_LIMIT = SLOTS,
  parameter int PF_FREE_W  = 10,
  parameter int REQ_STAGES = 1
) (
  input  logic                            clk,
  input  logic                            rst,

  input  rx_word_t                        rx_data,
  input  logic                            rx_empty,
  input  logic                            rx_ready,
  output logic                            rx_read,

  output logic                            fi_valid,
  input  logic                            fi_ready,
  output logic [SLOT_W-1:0]               fi_slot,
  output logic [ADDR_W-1:0]               fi_addr,
  output logic                            fi_stored,

  input  logic                            cw_valid,
  output logic                            cw_ready,
  input  logic [SLOT_W-1:0]               cw_slot,
  input  logic [COUNT_W-1:0]              cw_count,

  input  logic                            md_valid,
  output logic                            md_ready,
  input  logic                            md_present,
  input  meta_word_t                      md_word,
  output logic                            md_done,

  input  logic [PORTS-1:0]                rel_valid,
  output logic [PORTS-1:0]                rel_ready,
  input  logic [PORTS-1:0][SLOT_W-1:0]    rel_slot,

  input  logic [PORTS-1:0]                cp_valid,
  output logic [PORTS-1:0]                cp_ready,
  input  logic [PORTS-1:0][35:0]          cp_entry,
  output logic [PORTS-1:0]                engine_idle,

  output logic [PORTS-1:0]                pf_write,
  output logic [PORTS-1:0][71:0]          pf_data,
  input  logic [PORTS-1:0][PF_FREE_W-1:0] pf_free,
  input  logic [PORTS-1:0]                pf_ready,

  output logic [PORTS-1:0]                ev_bad_frame,
  output logic [PORTS-1:0]                ev_flushed,
  output logic                            store_empty,

  input  logic                            du_loss,
  input  logic                            tx_in_reset,
  input  logic                            portpath_flushed,
  output logic                            flush_all,
  output logic                            flush_tx,
  output logic                            du_flush,
  output logic [3:0]                      flush_epoch,
  output logic                            ingress_open
);

  localparam int ROW_W        = ADDR_W - 2;
  localparam int READ_LATENCY = REQ_STAGES + 5;

  logic closing, clear;

  // ==========================================================================
  // Writer
  // ==========================================================================

  logic                ft_write;
  logic [SLOT_W-1:0]   ft_slot;
  logic [ADDR_W-1:0]   ft_addr;
  logic [COUNT_W-1:0]  ft_count;
  logic                wr_en;
  logic [ADDR_W-1:0]   wr_addr;
  logic [63:0]         wr_data;
  logic [SLOT_W:0]     slot_head, slot_tail, finished_head;
  logic [ADDR_W:0]     ring_head, ring_tail;
  logic                holding;
  logic                cur_valid;
  logic [SLOT_W-1:0]   cur_slot;
  logic [7:0]          cur_words;
  logic                meta_lock;

  fh_store_writer #(.SLOT_LIMIT(SLOT_LIMIT), .REQ_STAGES(REQ_STAGES)) u_writer (
    .clk, .rst, .clear, .closing,
    .rx_valid(!rx_empty && rx_ready), .rx_word(rx_data), .rx_read,
    .fi_valid, .fi_ready, .fi_slot, .fi_addr, .fi_stored,
    .cw_valid, .cw_ready, .cw_slot, .cw_count,
    .md_valid, .md_ready, .md_present, .md_word, .md_done,
    .ft_write, .ft_slot, .ft_addr, .ft_count,
    .wr_en, .wr_addr, .wr_data,
    .slot_head, .finished_head, .slot_tail, .ring_head, .ring_tail, .holding,
    .cur_valid, .cur_slot, .cur_words, .meta_lock
  );

  // ==========================================================================
  // Banks and read schedule
  // ==========================================================================

  logic [NUM_BANKS-1:0]                        bank_rd_en;
  logic [NUM_BANKS-1:0][ROW_W-1:0]             bank_rd_row;
  logic [NUM_BANKS-1:0][63:0]                  bank_rd_data;
  logic [PORTS-1:0]                            offer, offer_soon;
  logic [PORTS-1:0][1:0]                       bank_soon;
  logic [PORTS-1:0]                            req_en;
  logic [PORTS-1:0][ROW_W-1:0]                 req_row;
  logic [PORTS-1:0][1:0]                       req_bank;
  logic [PORTS-1:0][63:0]                      ret_data;

  fh_store_banks u_banks (
    .clk, .wr_en, .wr_addr, .wr_data,
    .rd_en(bank_rd_en), .rd_row(bank_rd_row), .rd_data(bank_rd_data)
  );

  // The engines use the early bank, and the offered bank is left for the
  // schedule's own test.
  /* verilator lint_off PINCONNECTEMPTY */
  fh_read_schedule #(.REQUESTERS(PORTS), .REQ_STAGES(REQ_STAGES)) u_schedule (
    .clk, .rst, .offer, .offer_bank(), .offer_soon, .bank_soon, .req_en, .req_row, .req_bank,
    .bank_rd_en, .bank_rd_row, .bank_rd_data, .ret_data
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Read engines
  // ==========================================================================

  logic [PORTS-1:0]              engine_rel_valid, engine_rel_ready;
  logic [PORTS-1:0][SLOT_W-1:0]  engine_rel_slot;
  logic [PORTS-1:0]              engine_busy;

  for (genvar p = 0; p < PORTS; p++) begin : g_engine
    // The engine sees the reset in the same cycle as its transmit port
    logic engine_rst;

    fh_reset_copy reset_copy (.clk, .rst, .local_rst(engine_rst));

    // The drain and clear requests reach each engine through a register of its
    // own, so the control state does not drive every engine's hand-over logic
    // across the die in one cycle. The CLOSING count allows for the delay.
    logic engine_drain;
    logic engine_clear;

    fh_reset_copy drain_copy (.clk, .rst(flush_all), .local_rst(engine_drain));
    fh_reset_copy clear_copy (.clk, .rst(clear), .local_rst(engine_clear));

    // Hand-over from the port queue
    // Every signal to and from the queue starts at a flop, because the queue
    // sits beside its transmit port across the die. Between copies the queue
    // may take a head only once the engine is idle or leaving RELEASE, behind
    // an empty slice and a ready port FIFO, so no copy leaves the class lists
    // while the engine is busy.
    logic        entry_valid, entry_ready;
    logic [35:0] entry;
    logic        slice_valid, slice_ready, slice_flush;
    logic        accepted, ends_copy;
    logic        copy_open, head_ready, admit;
    logic        idle_next;
    /* verilator lint_off UNUSEDSIGNAL */
    qe_shape_t   offered_shape;             // kind and extents only
    qe_extent_t  offered_extent;            // kind and last bit only
    /* verilator lint_on UNUSEDSIGNAL */

    assign offered_shape  = qe_shape_t'(cp_entry[p]);
    assign offered_extent = qe_extent_t'(cp_entry[p]);
    assign ends_copy = offered_extent.kind == QE_WHOLE
                    || (offered_shape.kind == QE_SHAPE && offered_shape.extents == '0)
                    || (offered_extent.kind == QE_EXTENT && offered_extent.last);

    assign admit       = copy_open || head_ready;
    assign slice_valid = cp_valid[p] && admit;
    assign cp_ready[p] = slice_ready && admit;
    assign accepted    = slice_valid && slice_ready;

    // A drain stops the hand-over of further heads. Entries already in the
    // slice go on to the engine, which takes every entry while it drains, so
    // a copy lost there is counted in exactly one place.
    assign slice_flush = engine_drain || engine_clear;

    // The epoch changes only with every engine idle, so a copy of one cycle
    // later is enough
    logic [3:0] engine_epoch;

    (* keep *)
    always_ff @(posedge clk)
      engine_epoch <= flush_epoch;

    always_ff @(posedge clk) begin
      if (accepted) copy_open <= !ends_copy;
      head_ready <= idle_next && pf_ready[p] && !entry_valid && !accepted && !copy_open;
      if (engine_rst || slice_flush) begin
        copy_open  <= 1'b0;
        head_ready <= 1'b0;
      end
    end

    // Every entry handed over has been taken and every read of it returned.
    // The queue holds the release of a dropped later piece or marker until
    // then, and the port FIFO is left out because a tx reset holds it.
    always_ff @(posedge clk)
      engine_idle[p] <= idle_next && !entry_valid && !accepted && !copy_open;

    fh_entry_slice #(.WIDTH(36)) slice (
      .clk, .rst(engine_rst), .flush(engine_clear),
      .in_valid(slice_valid), .in_ready(slice_ready), .in_data(cp_entry[p]),
      .out_valid(entry_valid), .out_ready(entry_ready), .out_data(entry)
    );

    fh_read_engine #(.READ_LATENCY(READ_LATENCY), .PF_FREE_W(PF_FREE_W)) u_engine (
      .clk, .rst(engine_rst), .drain(engine_drain), .clear(engine_clear),
      .cp_valid(entry_valid), .cp_ready(entry_ready), .cp_entry(entry),
      .offer(offer[p]), .offer_soon(offer_soon[p]), .bank_soon(bank_soon[p]),
      .req_en(req_en[p]), .req_row(req_row[p]), .req_bank(req_bank[p]), .ret_data(ret_data[p]),
      .cur_valid, .cur_slot, .cur_words, .meta_lock,
      .pf_write(pf_write[p]), .pf_data(pf_data[p]), .pf_free(pf_free[p]), .pf_ready(pf_ready[p]),
      .rel_valid(engine_rel_valid[p]), .rel_ready(engine_rel_ready[p]), .rel_slot(engine_rel_slot[p]),
      .epoch(engine_epoch),
      .ev_bad_frame(ev_bad_frame[p]), .ev_flushed(ev_flushed[p]), .busy(engine_busy[p]), .idle_next
    );
  end

  // ==========================================================================
  // Frame table, releases and reclaim
  // ==========================================================================

  logic                      a_read;
  logic [SLOT_W-1:0]         a_slot;
  logic [ADDR_W+COUNT_W-1:0] a_rdata;
  logic                      b_read, b_write;
  logic [SLOT_W-1:0]         b_slot;
  logic [ADDR_W+COUNT_W-1:0] b_wdata, b_rdata;
  logic                      reclaim_read;
  logic [SLOT_W-1:0]         reclaim_slot;
  logic                      releases_idle;

  // The builder's count write takes port A, and the reclaimer reads in the
  // other cycles
  assign a_read = reclaim_read && !ft_write;
  assign a_slot = ft_write ? ft_slot : reclaim_slot;

  fh_frame_table u_table (
    .clk,
    .a_write(ft_write), .a_read, .a_slot, .a_wdata({ft_addr, ft_count}), .a_rdata,
    .b_write, .b_read, .b_slot, .b_wdata, .b_rdata
  );

  fh_count_engine #(.PORTS(PORTS)) u_count (
    .clk, .rst, .clear,
    .rel_valid, .rel_ready, .rel_slot,
    .engine_rel_valid, .engine_rel_ready, .engine_rel_slot,
    .b_read, .b_write, .b_slot, .b_wdata, .b_rdata,
    .idle(releases_idle)
  );

  fh_reclaimer u_reclaimer (
    .clk, .rst, .clear,
    .slot_head, .finished_head, .slot_tail, .ring_head, .ring_tail,
    .read_request(reclaim_read), .read_granted(!ft_write), .read_slot(reclaim_slot), .read_data(a_rdata),
    .count_write(b_write), .count_slot(b_slot)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic engines_busy;
  always_ff @(posedge clk) engines_busy <= |engine_busy;

  fh_dp_control u_control (
    .clk, .rst,
    .du_loss, .tx_in_reset,
    .writer_idle(!holding), .engines_busy, .portpath_flushed,
    .closing, .clear, .flush_all, .flush_tx, .ingress_open,
    .du_flush, .flush_epoch
  );

  always_ff @(posedge clk) begin
    store_empty <= slot_tail == slot_head && ring_tail == ring_head && !holding
                && releases_idle && !engines_busy;
  end

endmodule
