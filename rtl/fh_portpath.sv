// ============================================================================
// fh_portpath.sv : message builder, port filters, queues and retimers
// ============================================================================

module fh_portpath
  import fh_pkg::*;
  import fh_broadcast_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  dp_cfg_t                            cfg,
  input  logic [T64_W-1:0]                   now_t64,
  input  logic [7:0]                         frame_number,
  input  logic [17:0]                        frame_offset,
  input  logic                               time_valid,

  input  logic                               flush_all,
  input  logic                               flush_tx,
  output logic                               flush_done,

  // record FIFO, first word falls through
  input  logic                               rec_valid,
  output logic                               rec_ready,
  input  logic [71:0]                        rec_data,

  input  logic                               fi_valid,
  output logic                               fi_ready,
  input  logic [SLOT_W-1:0]                  fi_slot,
  input  logic [ADDR_W-1:0]                  fi_addr,
  input  logic                               fi_stored,

  output logic                               cw_valid,
  input  logic                               cw_ready,
  output logic [SLOT_W-1:0]                  cw_slot,
  output logic [COUNT_W-1:0]                 cw_count,

  output logic                               md_valid,
  input  logic                               md_ready,
  output logic                               md_present,
  output meta_word_t                         md_word,
  input  logic                               md_done,

  output logic [NUM_PORTS-1:0]               rel_valid,
  input  logic [NUM_PORTS-1:0]               rel_ready,
  output logic [NUM_PORTS-1:0][SLOT_W-1:0]   rel_slot,

  output logic [NUM_PORTS-1:0]               cp_valid,
  input  logic [NUM_PORTS-1:0]               cp_ready,
  output logic [NUM_PORTS-1:0][35:0]         cp_entry,
  input  logic [NUM_PORTS-1:0]               engine_idle,

  // filter table writes, crossed from ctl
  input  table_write_t                       table_write,

  // counter events
  output logic [RXC_COUNT-1:0]               rx_event,
  output logic [NUM_PORTS-1:0][TXC_COUNT-1:0] port_event,
  output logic [2:0]                         eaxc_event,
  output logic [EAXC_IDX_W-1:0]              eaxc_event_index
);

  // ==========================================================================
  // Table writes
  // ==========================================================================

  /* verilator lint_off PROCASSINIT */
  logic [NUM_PORTS-1:0]        port_table_write   = '0;
  logic [5:0]                  port_table_address = '0;
  logic [26:0]                 port_table_data    = '0;
  /* verilator lint_on PROCASSINIT */

  // The crossing's fields hold from its write strobe until the next one.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++)
      port_table_write[p] <= table_write.valid && table_write.port == PORT_W'(p)
                             && (table_write.table_select == TW_FILTER_A
                                 || table_write.table_select == TW_FILTER_B);
    port_table_address <= {table_write.table_select == TW_FILTER_B, table_write.index};
    // Bit 26 marks a range that covers everything. It is worked out before
    // the RAM, because the wide compare after the read missed 120 MHz.
    if (table_write.table_select == TW_FILTER_A)
      port_table_data <= {table_write.data[27:16] == 12'd4095 && table_write.data[11:0] == 12'd0,
                          table_write.data[31:30], table_write.data[27:16], table_write.data[11:0]};
    else
      port_table_data <= {table_write.data[25:16] == 10'd1023 && table_write.data[9:0] == 10'd0,
                          6'd0, table_write.data[25:16], table_write.data[9:0]};
  end

  // ==========================================================================
  // Builder
  // ==========================================================================

  bcast_t               bcast;
  logic                 lookup_valid;
  logic [NUM_PORTS-1:0] lookup_candidates;
  logic                 stall;
  logic                 builder_idle;

  fh_builder builder (
    .clk               (clk),
    .rst               (rst),
    .cfg               (cfg),
    .now_t64           (now_t64),
    .frame_number      (frame_number),
    .frame_offset      (frame_offset),
    .time_valid        (time_valid),
    .flush_all         (flush_all),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .fi_valid          (fi_valid),
    .fi_ready          (fi_ready),
    .fi_slot           (fi_slot),
    .fi_addr           (fi_addr),
    .fi_stored         (fi_stored),
    .cw_valid          (cw_valid),
    .cw_ready          (cw_ready),
    .cw_slot           (cw_slot),
    .cw_count          (cw_count),
    .md_valid          (md_valid),
    .md_ready          (md_ready),
    .md_present        (md_present),
    .md_word           (md_word),
    .md_done           (md_done),
    .bcast             (bcast),
    .lookup_valid      (lookup_valid),
    .lookup_candidates (lookup_candidates),
    .stall             (stall),
    .idle              (builder_idle),
    .rx_event          (rx_event),
    .eaxc_event        (eaxc_event),
    .eaxc_event_index  (eaxc_event_index)
  );

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic [NUM_PORTS-1:0] port_lookup_valid;
  logic [NUM_PORTS-1:0] port_candidate;
  logic [NUM_PORTS-1:0] port_busy;
  logic [NUM_PORTS-1:0] port_flushed;
  logic                 flush_release;
  logic [AIR_W-1:0]     now_air;

  // time invalid empties every queue, because no copy may launch across it
  always_ff @(posedge clk) begin
    flush_release <= flush_tx || !time_valid;
    now_air       <= now_t64[AIR_W-1:0];
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : port

    logic  cmd_valid;
    qcmd_t cmd;
    logic  flush_all_local;
    logic  flush_release_local;

    logic  port_rst;

    (* keep *)
    always_ff @(posedge clk) begin
      flush_all_local     <= flush_all;
      flush_release_local <= flush_release;
    end

    // The same cycle as the port's read engine and transmit port
    fh_reset_copy reset_copy (.clk, .rst, .local_rst(port_rst));

    fh_filter #(.PORT(p)) filter (
      .clk              (clk),
      .rst              (port_rst),
      .table_write      (port_table_write[p]),
      .table_address    (port_table_address),
      .table_data       (port_table_data),
      .port_enable      (cfg.port_enable[p]),
      .bcast            (bcast),
      .lookup_valid     (port_lookup_valid[p]),
      .lookup_candidate (port_candidate[p]),
      .cmd_valid        (cmd_valid),
      .cmd              (cmd),
      .sec_straddle     (port_event[p][TXC_SEC_STRADDLE]),
      .sec_filtered     (port_event[p][TXC_SEC_FILTERED])
    );

    fh_port_queue queue (
      .clk             (clk),
      .rst             (port_rst),
      .cmd_valid       (cmd_valid),
      .cmd             (cmd),
      .busy            (port_busy[p]),
      .flush_all       (flush_all_local),
      .flush_release   (flush_release_local),
      .flushed         (port_flushed[p]),
      .window          (cfg.window[p]),
      .now             (now_air),
      .cp_valid        (cp_valid[p]),
      .cp_ready        (cp_ready[p]),
      .cp_entry        (cp_entry[p]),
      .engine_idle     (engine_idle[p]),
      .rel_valid       (rel_valid[p]),
      .rel_ready       (rel_ready[p]),
      .rel_slot        (rel_slot[p]),
      .ev_q_full       (port_event[p][TXC_Q_FULL]),
      .ev_out_of_order (port_event[p][TXC_OUT_OF_ORDER]),
      .ev_msg_empty    (port_event[p][TXC_MSG_EMPTY]),
      .ev_flushed      (port_event[p][TXC_FLUSHED]),
      .ev_bad_frame    (port_event[p][TXC_BAD_FRAME]),
      .ev_late_queue   (port_event[p][TXC_LATE_QUEUE])
    );

    // counted in the transmit and store units
    assign port_event[p][TXC_FRAMES]       = 1'b0;
    assign port_event[p][TXC_BYTES]        = 1'b0;
    assign port_event[p][TXC_LATE]         = 1'b0;
    assign port_event[p][TXC_INVERTED_FCS] = 1'b0;
    assign port_event[p][TXC_UNDERRUN]     = 1'b0;
    assign port_event[p][TXC_TIME_STEP]    = 1'b0;

  end

  // ==========================================================================
  // Returns to the builder
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      stall        <= 1'b0;
      flush_done   <= 1'b0;
    end else begin
      lookup_valid <= &port_lookup_valid;
      stall        <= |port_busy;
      flush_done   <= (flush_all || flush_tx) && (builder_idle || !flush_all)
                      && &port_flushed;
    end
    lookup_candidates <= port_candidate;
  end

endmodule
