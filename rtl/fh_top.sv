// ============================================================================
// fh_top.sv : fronthaul multiplexer, device pins
// ============================================================================

// Status outputs that the top does not use are left open.
/* verilator lint_off PINCONNECTEMPTY */

module fh_top
  import fh_pkg::*;
(
  input  logic        ref_clk,
  input  logic        reset_n,
  input  logic        pps,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output tri          spi_miso,
  output tri          irq_n,

  input  logic        du_rxc,
  input  logic [3:0]  du_rxd,
  input  logic        du_rx_ctl,
  output logic        du_mdc,
  inout  tri          du_mdio,
  output logic        du_phy_rst_n,
  input  logic        du_phy_int_n,

  output logic [NUM_PORTS-1:0]   ru_txc,
  output logic [4*NUM_PORTS-1:0] ru_txd,
  output logic [NUM_PORTS-1:0]   ru_tx_ctl,
  output logic [1:0]  ru_mdc,
  inout  tri   [1:0]  ru_mdio,
  output logic [1:0]  ru_phy_rst_n,
  input  logic [1:0]  ru_phy_int_n
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic tx_clk, tx90_clk, ctl_clk, dp_clk;
  logic pll_a_lock, pll_b_lock;
  logic du_rst, dp_rst, tx_rst, ctl_rst;
  logic du_reset_request, soft_reset_du, soft_reset_dp, soft_reset_tx;
  logic tx_hold;
  logic [NUM_PORTS-1:0] tx_idle;

  fh_clocks clocks (
    .ref_clk, .reset_n,
    .du_rx_clk        (du_rxc),
    .du_reset_request, .soft_reset_du, .soft_reset_dp, .soft_reset_tx,
    .tx_idle          (&tx_idle),
    .tx_hold,
    .tx_clk, .tx90_clk, .ctl_clk, .dp_clk, .pll_a_lock, .pll_b_lock,
    .du_rst, .dp_rst, .tx_rst, .ctl_rst
  );

  // ==========================================================================
  // Control: SPI, registers, bridges, histories, MDIO, clock monitor
  // ==========================================================================

  logic         spi_miso_out, spi_miso_oe, irq_active;
  table_write_t table_write;
  table_write_t dp_table_write;
  logic [2:0]   mdc, mdio_out, mdio_oe, mdio_in, phy_reset, phy_interrupt;

  logic [8:0]   rx_uplane_comp;
  logic         rx_counter_valid, rx_counter_ready, rx_counter_write, rx_counter_done;
  logic [8:0]   rx_counter_index;
  logic [31:0]  rx_counter_data;
  logic         rx_hist_write;
  logic [71:0]  rx_hist_data;

  dp_cfg_t      dp_cfg;
  logic         dp_ingress_open, dp_store_empty;
  logic         ingress_gate;
  logic         dp_counter_valid, dp_counter_ready, dp_counter_write, dp_counter_done;
  logic [8:0]   dp_counter_index;
  logic [31:0]  dp_counter_data;

  tx_cfg_t      tx_cfg;
  logic [31:0]  tod_next_sec;
  logic         tod_next_sec_write;
  logic [31:0]  trim_write_value;
  logic         trim_write;
  logic [31:0]  tod_sec, trim;
  logic [29:0]  tod_ns;
  logic         time_valid_tx, need_sec, pps_lost, time_step;
  logic         tx_counter_valid, tx_counter_ready, tx_counter_write, tx_counter_done;
  logic [8:0]   tx_counter_index;
  logic [31:0]  tx_counter_data;
  logic [NUM_PORTS-1:0]       tx_hist_write;
  logic [NUM_PORTS-1:0][95:0] tx_hist_data;
  logic [NUM_PORTS-1:0]       tx_header_busy;

  fh_ctl ctl (
    .ctl_clk, .ctl_rst,
    .spi_sclk, .spi_cs_n, .spi_mosi,
    .spi_miso              (spi_miso_out),
    .spi_miso_oe, .irq_active,
    .pll_a_lock, .pll_b_lock,
    .soft_reset_du, .soft_reset_dp, .soft_reset_tx, .du_reset_request,
    .table_write,
    .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_reset, .phy_interrupt,

    .rx_clk                (du_rxc),
    .rx_rst                (du_rst),
    .rx_uplane_comp,
    .rx_counter_valid, .rx_counter_ready, .rx_counter_write, .rx_counter_index,
    .rx_counter_done, .rx_counter_data,
    .rx_history_write      (rx_hist_write),
    .rx_history_data       ({24'd0, rx_hist_data}),

    .dp_clk, .dp_rst,
    .dp_cfg, .dp_cfg_update (), .dp_ingress_open (ingress_gate), .dp_store_empty,
    .dp_table_write,
    .dp_counter_valid, .dp_counter_ready, .dp_counter_write, .dp_counter_index,
    .dp_counter_done, .dp_counter_data,

    .tx_clk, .tx_rst,
    .tx_cfg, .tx_cfg_update (), .tx_header_busy,
    .tx_tod_next_sec       (tod_next_sec),
    .tx_tod_next_sec_write (tod_next_sec_write),
    .tx_trim_write_value   (trim_write_value),
    .tx_trim_write         (trim_write),
    .tx_tod_sec            (tod_sec),
    .tx_tod_ns             (tod_ns),
    .tx_trim               (trim),
    .tx_time_valid         (time_valid_tx),
    .tx_time_need_sec      (need_sec),
    .tx_pps_lost           (pps_lost),
    .tx_time_step          (time_step),
    .tx_counter_valid, .tx_counter_ready, .tx_counter_write, .tx_counter_index,
    .tx_counter_done, .tx_counter_data,
    .tx_history_write      (tx_hist_write),
    .tx_history_data       (tx_hist_data)
  );

  assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;
  assign irq_n    = irq_active ? 1'b0 : 1'bz;

  // MDIO buses: 0 DU, 1 RU 0 to 4, 2 RU 5 to 9
  assign du_mdc          = mdc[0];
  assign ru_mdc          = mdc[2:1];
  assign du_mdio         = mdio_oe[0] ? mdio_out[0] : 1'bz;
  assign ru_mdio[0]      = mdio_oe[1] ? mdio_out[1] : 1'bz;
  assign ru_mdio[1]      = mdio_oe[2] ? mdio_out[2] : 1'bz;
  assign mdio_in         = {ru_mdio[1], ru_mdio[0], du_mdio};
  assign du_phy_rst_n    = !phy_reset[0];
  assign ru_phy_rst_n    = ~phy_reset[2:1];
  assign phy_interrupt   = ~{ru_phy_int_n[1], ru_phy_int_n[0], du_phy_int_n};

  // ==========================================================================
  // DU receive (du_rx)
  // ==========================================================================

  logic                 ingress_open_du, numerology_du;
  logic [RXC_COUNT-1:0] rx_count_event;
  logic [13:0]          rx_count_bytes;
  logic [7:0]           rx_count_sections;

  rx_word_t             data_word, data_word_fifo;
  logic                 data_read, data_empty, data_ready;
  logic                 data_read_fifo, data_empty_fifo, data_ready_fifo;
  logic [71:0]          rec_data, rec_data_fifo;
  logic                 rec_read, rec_empty, rec_ready;
  logic                 rec_read_fifo, rec_empty_fifo, rec_ready_fifo;

  // Quasi-static: numerology changes only while traffic is stopped
  fh_sync_bit #(.WIDTH(2)) sync_du_inputs (
    .clk (du_rxc),
    .d   ({ingress_gate, dp_cfg.numerology}),
    .q   ({ingress_open_du, numerology_du})
  );

  fh_rx rx (
    .rx_clk          (du_rxc),
    .rx_rst          (du_rst),
    .rgmii_rxd       (du_rxd),
    .rgmii_rx_ctl    (du_rx_ctl),
    .cfg_uplane_comp (rx_uplane_comp),
    .cfg_numerology  (numerology_du),
    .ingress_open    (ingress_open_du),
    .count_event     (rx_count_event),
    .count_bytes     (rx_count_bytes),
    .count_sections  (rx_count_sections),
    .hist_write      (rx_hist_write),
    .hist_data       (rx_hist_data),
    .dp_clk, .dp_rst,
    .data_rd_en      (data_read_fifo),
    .data_rd_word    (data_word_fifo),
    .data_rd_empty   (data_empty_fifo),
    .data_rd_count   (),
    .data_rd_ready   (data_ready_fifo),
    .rec_rd_en       (rec_read_fifo),
    .rec_rd_data     (rec_data_fifo),
    .rec_rd_empty    (rec_empty_fifo),
    .rec_rd_count    (),
    .rec_rd_ready    (rec_ready_fifo)
  );

  // The FIFOs sit by the DU pins and their readers mid-die, so the RAM output
  // is registered before it travels.
  fh_pipe #(.WIDTH($bits(rx_word_t))) data_pipe (
    .clk       (dp_clk),
    .in_data   (data_word_fifo),
    .in_empty  (data_empty_fifo),
    .in_ready  (data_ready_fifo),
    .in_read   (data_read_fifo),
    .out_data  (data_word),
    .out_empty (data_empty),
    .out_ready (data_ready),
    .out_read  (data_read)
  );

  fh_pipe #(.WIDTH(72)) record_pipe (
    .clk       (dp_clk),
    .in_data   (rec_data_fifo),
    .in_empty  (rec_empty_fifo),
    .in_ready  (rec_ready_fifo),
    .in_read   (rec_read_fifo),
    .out_data  (rec_data),
    .out_empty (rec_empty),
    .out_ready (rec_ready),
    .out_read  (rec_read)
  );

  localparam logic [RXC_COUNT-1:0] RX_AMOUNT_LINES =
    RXC_COUNT'(1) << RXC_BYTES | RXC_COUNT'(1) << RXC_SECTIONS;

  logic [RXC_COUNT-1:0][13:0] rx_amount;

  always_comb begin
    rx_amount = '0;
    rx_amount[RXC_BYTES]    = rx_count_bytes;
    rx_amount[RXC_SECTIONS] = 14'(rx_count_sections);
  end

  fh_counter_bank #(
    .LINES       (RXC_COUNT),
    .AMOUNT_W    (14),
    .AMOUNT_MASK (RX_AMOUNT_LINES)
  ) rx_counters (
    .clk            (du_rxc),
    .rst            (du_rst),
    .event_pulse    (rx_count_event),
    .event_amount   (rx_amount),
    .coalesce_event (3'b000),
    .coalesce_index ('0),
    .access_valid   (rx_counter_valid),
    .access_ready   (rx_counter_ready),
    .access_write   (rx_counter_write),
    .access_index   (rx_counter_index),
    .access_done    (rx_counter_done),
    .access_data    (rx_counter_data)
  );

  // ==========================================================================
  // Time base (tx) and its copy in dp
  // ==========================================================================

  logic                 pps_tx;
  logic [23:0]          now_ns;
  logic [T64_W-1:0]     t64_gray;
  time_snapshot_t       snapshot;
  logic                 snapshot_update;

  fh_sync_bit sync_pps (.clk(tx_clk), .d(pps), .q(pps_tx));

  fh_timebase timebase (
    .clk                (tx_clk),
    .rst                (tx_rst),
    .pps                (pps_tx),
    .tod_next_sec,
    .tod_next_sec_write,
    .trim_write_value, .trim_write,
    .tod_sec, .tod_ns, .now_ns,
    .time_valid         (time_valid_tx),
    .need_sec, .pps_lost, .time_step, .trim,
    .t64_gray, .snapshot, .snapshot_update
  );

  logic [T64_W-1:0] now_t64;
  logic [7:0]       frame_number;
  logic [17:0]      frame_offset;
  logic             time_valid_dp;

  fh_time_dp time_dp (
    .tx_clk, .tx_rst, .t64_gray,
    .tx_time_valid (time_valid_tx),
    .snapshot, .snapshot_update,
    .dp_clk, .dp_rst, .now_t64, .frame_number, .frame_offset,
    .time_valid    (time_valid_dp)
  );

  // ==========================================================================
  // Datapath (dp): store, builder, filters, queues, read engines
  // ==========================================================================

  logic                              fi_valid, fi_ready, fi_stored;
  logic [SLOT_W-1:0]                 fi_slot;
  logic [ADDR_W-1:0]                 fi_addr;
  logic                              cw_valid, cw_ready;
  logic [SLOT_W-1:0]                 cw_slot;
  logic [COUNT_W-1:0]                cw_count;
  logic                              md_valid, md_ready, md_present, md_done;
  meta_word_t                        md_word;
  logic [NUM_PORTS-1:0]              rel_valid, rel_ready;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]  rel_slot;
  logic [NUM_PORTS-1:0]              cp_valid, cp_ready, engine_idle;
  logic [NUM_PORTS-1:0][35:0]        cp_entry;
  logic [NUM_PORTS-1:0]              pf_write, pf_ready;
  logic [NUM_PORTS-1:0][71:0]        pf_data;
  logic [NUM_PORTS-1:0][9:0]         pf_free;
  logic [NUM_PORTS-1:0]              ev_bad_frame;
  logic [NUM_PORTS-1:0]              ev_engine_flushed;
  logic                              flush_all, flush_tx, flush_done;
  logic                              du_flush;
  logic [3:0]                        flush_epoch;
  logic                              du_loss_dp, tx_in_reset_dp;

  fh_sync_bit #(.WIDTH(2), .INIT(2'b11)) sync_dp_inputs (
    .clk (dp_clk),
    .d   ({du_rst, tx_rst}),
    .q   ({du_loss_dp, tx_in_reset_dp})
  );

  fh_store store (
    .clk         (dp_clk),
    .rst         (dp_rst),
    .rx_data     (data_word),
    .rx_empty    (data_empty),
    .rx_ready    (data_ready),
    .rx_read     (data_read),
    .fi_valid, .fi_ready, .fi_slot, .fi_addr, .fi_stored,
    .cw_valid, .cw_ready, .cw_slot, .cw_count,
    .md_valid, .md_ready, .md_present, .md_word, .md_done,
    .rel_valid, .rel_ready, .rel_slot,
    .cp_valid, .cp_ready, .cp_entry, .engine_idle,
    .pf_write, .pf_data, .pf_free, .pf_ready,
    .ev_bad_frame,
    .ev_flushed   (ev_engine_flushed),
    .store_empty  (dp_store_empty),
    .du_loss      (du_loss_dp),
    .tx_in_reset  (tx_in_reset_dp),
    .flush_all, .flush_tx,
    .du_flush, .flush_epoch,
    .portpath_flushed (flush_done),
    .ingress_open (dp_ingress_open)
  );

  // Ingress takes frames once the store is open and the host has set
  // INGRESS_EN. The register keeps logic off the crossing into du_rx.
  always_ff @(posedge dp_clk)
    ingress_gate <= dp_ingress_open && dp_cfg.ingress_enable;

  logic [RXC_COUNT-1:0]                 dp_rx_event;
  logic [NUM_PORTS-1:0][TXC_COUNT-1:0]  dp_port_event;
  logic [2:0]                           eaxc_event;
  logic [EAXC_IDX_W-1:0]                eaxc_event_index;

  fh_portpath portpath (
    .clk          (dp_clk),
    .rst          (dp_rst),
    .cfg          (dp_cfg),
    .now_t64, .frame_number, .frame_offset,
    .time_valid   (time_valid_dp),
    .flush_all, .flush_tx, .flush_done,
    .rec_valid    (!rec_empty && rec_ready),
    .rec_ready    (rec_read),
    .rec_data,
    .fi_valid, .fi_ready, .fi_slot, .fi_addr, .fi_stored,
    .cw_valid, .cw_ready, .cw_slot, .cw_count,
    .md_valid, .md_ready, .md_present, .md_word, .md_done,
    .rel_valid, .rel_ready, .rel_slot,
    .cp_valid, .cp_ready, .cp_entry, .engine_idle,
    .table_write  (dp_table_write),
    .rx_event     (dp_rx_event),
    .port_event   (dp_port_event),
    .eaxc_event, .eaxc_event_index
  );

  // dp counter bank, lines as fh_pkg lays them out
  localparam int DP_LINES = CNT_DP_EAXC_BASE + 3 * EAXC_ENTRIES;

  // The queue and the read engine both count bad frames and flushed copies
  localparam int DP_FLUSHED_LINE = TXC_FLUSHED - TXC_Q_FULL + 1;

  function automatic logic [DP_LINES-1:0] dp_two_source_lines();
    dp_two_source_lines = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      dp_two_source_lines[CNT_DP_PORT_BASE + CNT_PORT_LINES * p]                   = 1'b1;
      dp_two_source_lines[CNT_DP_PORT_BASE + CNT_PORT_LINES * p + DP_FLUSHED_LINE] = 1'b1;
    end
  endfunction

  localparam logic [DP_LINES-1:0] DP_AMOUNT_MASK = dp_two_source_lines();

  logic [DP_LINES-1:0]        dp_pulse;
  logic [DP_LINES-1:0][1:0]   dp_amount;

  always_comb begin
    dp_pulse  = '0;
    dp_amount = '0;
    for (int k = 0; k < 6; k++) dp_pulse[k] = dp_rx_event[RXC_UNKNOWN_EAXC + k];
    dp_pulse[6] = dp_rx_event[RXC_MALFORMED];
    for (int p = 0; p < NUM_PORTS; p++) begin
      dp_pulse[CNT_DP_PORT_BASE + CNT_PORT_LINES * p] =
        ev_bad_frame[p] || dp_port_event[p][TXC_BAD_FRAME];
      dp_amount[CNT_DP_PORT_BASE + CNT_PORT_LINES * p] =
        2'(ev_bad_frame[p]) + 2'(dp_port_event[p][TXC_BAD_FRAME]);
      for (int k = 1; k < CNT_PORT_LINES; k++)
        dp_pulse[CNT_DP_PORT_BASE + CNT_PORT_LINES * p + k] = dp_port_event[p][TXC_Q_FULL + k - 1];
      dp_pulse[CNT_DP_PORT_BASE + CNT_PORT_LINES * p + DP_FLUSHED_LINE] =
        ev_engine_flushed[p] || dp_port_event[p][TXC_FLUSHED];
      dp_amount[CNT_DP_PORT_BASE + CNT_PORT_LINES * p + DP_FLUSHED_LINE] =
        2'(ev_engine_flushed[p]) + 2'(dp_port_event[p][TXC_FLUSHED]);
    end
  end

  // The eAxC lines are coalesced in the bank: the builder raises one kind at
  // a time, all at one index.
  fh_counter_bank #(
    .LINES       (DP_LINES),
    .AMOUNT_W    (2),
    .AMOUNT_MASK (DP_AMOUNT_MASK),
    .COALESCED   (EAXC_ENTRIES)
  ) dp_counters (
    .clk            (dp_clk),
    .rst            (dp_rst),
    .event_pulse    (dp_pulse),
    .event_amount   (dp_amount),
    .coalesce_event (eaxc_event),
    .coalesce_index (eaxc_event_index),
    .access_valid   (dp_counter_valid),
    .access_ready   (dp_counter_ready),
    .access_write   (dp_counter_write),
    .access_index   (dp_counter_index),
    .access_done    (dp_counter_done),
    .access_data    (dp_counter_data)
  );

  // ==========================================================================
  // Transmit ports (tx)
  // ==========================================================================

  localparam int TX_LINES = CNT_PORT_LINES * NUM_PORTS;

  function automatic logic [TX_LINES-1:0] tx_byte_lines();
    tx_byte_lines = '0;
    for (int p = 0; p < NUM_PORTS; p++) tx_byte_lines[CNT_PORT_LINES * p + TXC_BYTES] = 1'b1;
  endfunction

  localparam logic [TX_LINES-1:0] TX_AMOUNT_MASK = tx_byte_lines();

  logic [NUM_PORTS-1:0][TX_LINE_FLUSHED:0] tx_event;
  logic [NUM_PORTS-1:0][LEN_W-1:0]       tx_bytes;
  logic [TX_LINES-1:0]                   tx_pulse;
  logic [TX_LINES-1:0][LEN_W-1:0]        tx_amount;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : ports
    fh_txport #(.PORT(p)) txport (
      .dp_clk, .dp_rst, .du_flush, .flush_epoch,
      .pf_write     (pf_write[p]),
      .pf_data      (pf_data[p]),
      .pf_free      (pf_free[p]),
      .pf_ready     (pf_ready[p]),
      .ctl_clk, .ctl_rst, .table_write,
      .clk          (tx_clk),
      .rst          (tx_rst),
      .clk90        (tx90_clk),
      .now_ns,
      .time_valid   (time_valid_tx),
      .time_step,
      .hold         (tx_hold),
      .idle         (tx_idle[p]),
      .cfg          (tx_cfg.port[p]),
      .header_busy  (tx_header_busy[p]),
      .guard_ns     (tx_cfg.guard_ns),
      .rgmii_txd    (ru_txd[4*p +: 4]),
      .rgmii_tx_ctl (ru_tx_ctl[p]),
      .rgmii_txc    (ru_txc[p]),
      .count_event  (tx_event[p]),
      .count_bytes  (tx_bytes[p]),
      .hist_write   (tx_hist_write[p]),
      .hist_data    (tx_hist_data[p])
    );
  end

  always_comb begin
    tx_pulse  = '0;
    tx_amount = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k <= TX_LINE_FLUSHED; k++)
        tx_pulse[CNT_PORT_LINES * p + k] = tx_event[p][k];
      tx_amount[CNT_PORT_LINES * p + TXC_BYTES] = tx_bytes[p];
    end
  end

  fh_counter_bank #(
    .LINES       (TX_LINES),
    .AMOUNT_W    (LEN_W),
    .AMOUNT_MASK (TX_AMOUNT_MASK)
  ) tx_counters (
    .clk            (tx_clk),
    .rst            (tx_rst),
    .event_pulse    (tx_pulse),
    .event_amount   (tx_amount),
    .coalesce_event (3'b000),
    .coalesce_index ('0),
    .access_valid   (tx_counter_valid),
    .access_ready   (tx_counter_ready),
    .access_write   (tx_counter_write),
    .access_index   (tx_counter_index),
    .access_done    (tx_counter_done),
    .access_data    (tx_counter_data)
  );

endmodule

/* verilator lint_on PINCONNECTEMPTY */
