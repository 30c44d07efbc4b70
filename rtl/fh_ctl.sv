// ============================================================================
// fh_ctl.sv : SPI registers, bridges, histories, MDIO and clock monitor
// ============================================================================

module fh_ctl
  import fh_pkg::*;
(
  // ctl domain, 50 MHz
  input  logic                        ctl_clk,
  input  logic                        ctl_rst,

  input  logic                        spi_sclk,
  input  logic                        spi_cs_n,
  input  logic                        spi_mosi,
  output logic                        spi_miso,
  output logic                        spi_miso_oe,
  output logic                        irq_active,

  input  logic                        pll_a_lock,
  input  logic                        pll_b_lock,
  output logic                        soft_reset_du,
  output logic                        soft_reset_dp,
  output logic                        soft_reset_tx,
  output logic                        du_reset_request,

  output table_write_t                table_write,

  output logic [2:0]                  mdc,
  output logic [2:0]                  mdio_out,
  output logic [2:0]                  mdio_oe,
  input  logic [2:0]                  mdio_in,
  output logic [2:0]                  phy_reset,
  input  logic [2:0]                  phy_interrupt,

  // du_rx domain
  input  logic                        rx_clk,
  input  logic                        rx_rst,
  output logic [8:0]                  rx_uplane_comp,
  output logic                        rx_counter_valid,
  input  logic                        rx_counter_ready,
  output logic                        rx_counter_write,
  output logic [8:0]                  rx_counter_index,
  input  logic                        rx_counter_done,
  input  logic [31:0]                 rx_counter_data,
  input  logic                        rx_history_write,
  input  logic [95:0]                 rx_history_data,

  // dp domain
  input  logic                        dp_clk,
  input  logic                        dp_rst,
  output dp_cfg_t                     dp_cfg,
  output logic                        dp_cfg_update,
  output table_write_t                dp_table_write,
  input  logic                        dp_ingress_open,
  input  logic                        dp_store_empty,
  output logic                        dp_counter_valid,
  input  logic                        dp_counter_ready,
  output logic                        dp_counter_write,
  output logic [8:0]                  dp_counter_index,
  input  logic                        dp_counter_done,
  input  logic [31:0]                 dp_counter_data,

  // tx domain
  input  logic                        tx_clk,
  input  logic                        tx_rst,
  output tx_cfg_t                     tx_cfg,
  output logic                        tx_cfg_update,
  input  logic [NUM_PORTS-1:0]        tx_header_busy,
  output logic [31:0]                 tx_tod_next_sec,
  output logic                        tx_tod_next_sec_write,
  output logic [31:0]                 tx_trim_write_value,
  output logic                        tx_trim_write,
  input  logic [31:0]                 tx_tod_sec,
  input  logic [29:0]                 tx_tod_ns,
  input  logic [31:0]                 tx_trim,
  input  logic                        tx_time_valid,
  input  logic                        tx_time_need_sec,
  input  logic                        tx_pps_lost,
  input  logic                        tx_time_step,
  output logic                        tx_counter_valid,
  input  logic                        tx_counter_ready,
  output logic                        tx_counter_write,
  output logic [8:0]                  tx_counter_index,
  input  logic                        tx_counter_done,
  input  logic [31:0]                 tx_counter_data,
  input  logic [NUM_PORTS-1:0]        tx_history_write,
  input  logic [NUM_PORTS-1:0][95:0]  tx_history_data
);

  localparam int HISTORIES = NUM_PORTS + 1;

  // ==========================================================================
  // SPI port and register file
  // ==========================================================================

  logic        bus_valid, bus_ready, bus_write, bus_rvalid;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;

  fh_spi_slave spi (
    .clk         (ctl_clk),
    .rst         (ctl_rst),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .bus_valid   (bus_valid),
    .bus_ready   (bus_ready),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_rvalid  (bus_rvalid),
    .bus_rdata   (bus_rdata)
  );

  dp_cfg_t          dp_cfg_source;
  logic [31:0]      tx_word;
  logic [4:0]       tx_fields;
  logic [NUM_PORTS:0] tx_commit;
  logic [8:0]       uplane_source;
  logic [31:0]      next_second_source;
  logic [31:0]      trim_source;
  logic             dp_commit, rx_commit, tod_commit, trim_commit;
  logic             config_busy;
  logic [10:0]      status;
  logic             time_step_ctl;
  logic [2:0]       phy_interrupt_sync;
  logic [2:0]       bridge_start, bridge_done, bridge_ok, far_in_reset;
  logic             bridge_write;
  logic [2:0][10:0] bridge_addr;
  logic [2:0][31:0] bridge_data;
  logic             history_start, history_done;
  logic [3:0]       history_select;
  logic [5:0]       history_entry;
  logic [1:0]       history_word;
  logic [31:0]      history_data;
  logic             count_start, count_done;
  logic [3:0]       count_history;
  logic [31:0]      count_data;
  logic [2:0]       mdio_start, mdio_busy, mdio_done;
  logic             mdio_read;
  logic [4:0]       mdio_phy, mdio_reg;
  logic [2:0][15:0] mdio_wdata, mdio_rdata;

  fh_regfile registers (
    .clk                (ctl_clk),
    .rst                (ctl_rst),
    .bus_valid          (bus_valid),
    .bus_ready          (bus_ready),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_rvalid         (bus_rvalid),
    .bus_rdata          (bus_rdata),
    .dp_cfg             (dp_cfg_source),
    .dp_commit          (dp_commit),
    .config_busy        (config_busy),
    .tx_word            (tx_word),
    .tx_fields          (tx_fields),
    .tx_commit          (tx_commit),
    .rx_uplane_comp     (uplane_source),
    .rx_commit          (rx_commit),
    .tod_next_sec       (next_second_source),
    .tod_commit         (tod_commit),
    .trim_value         (trim_source),
    .trim_commit        (trim_commit),
    .table_write        (table_write),
    .soft_reset_du      (soft_reset_du),
    .soft_reset_dp      (soft_reset_dp),
    .soft_reset_tx      (soft_reset_tx),
    .phy_reset          (phy_reset),
    .irq_active         (irq_active),
    .status             (status),
    .time_step          (time_step_ctl),
    .phy_interrupt      (phy_interrupt_sync),
    .bridge_start       (bridge_start),
    .bridge_write       (bridge_write),
    .bridge_addr        (bridge_addr),
    .bridge_done        (bridge_done),
    .bridge_ok          (bridge_ok),
    .bridge_data        (bridge_data),
    .history_start      (history_start),
    .history_select     (history_select),
    .history_entry      (history_entry),
    .history_word       (history_word),
    .history_done       (history_done),
    .history_data       (history_data),
    .count_start        (count_start),
    .count_history      (count_history),
    .count_done         (count_done),
    .count_data         (count_data),
    .mdio_start         (mdio_start),
    .mdio_read          (mdio_read),
    .mdio_phy           (mdio_phy),
    .mdio_reg           (mdio_reg),
    .mdio_wdata         (mdio_wdata),
    .mdio_busy          (mdio_busy),
    .mdio_done          (mdio_done),
    .mdio_rdata         (mdio_rdata)
  );

  // ==========================================================================
  // Configuration crossings, one commit per register write
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  logic rx_cfg_busy, tod_busy, trim_busy, rx_cfg_update;
  /* verilator lint_on UNUSEDSIGNAL */

  // Each port's slice crosses on its own, so no capture enable drives more
  // than a few hundred flops across the die.
  typedef struct packed {
    logic        ingress_enable;
    logic        numerology;
    logic [15:0] horizon;
    logic [8:0]  uplane_comp;
    eaxc_match_t [EAXC_ENTRIES-1:0] eaxc_match;
  } dp_global_t;

  typedef struct packed {
    logic        enable;
    window_t [NUM_CLASSES-1:0] window;
  } dp_port_t;

  dp_global_t           dp_global_source, dp_global;
  dp_port_t [NUM_PORTS-1:0] dp_port_source, dp_port;
  window_t [NUM_PORTS-1:0][NUM_CLASSES-1:0] tx_window;
  logic [NUM_PORTS-1:0] tx_captures;

  localparam int FIELD_DA_HI = 0;
  localparam int FIELD_DA_LO = 1;
  localparam int FIELD_SA_HI = 2;
  localparam int FIELD_SA_LO = 3;
  localparam int FIELD_VLAN  = 4;

  logic [NUM_PORTS:0]   dp_updates, tx_updates;

  logic [NUM_PORTS:0]   dp_busy, tx_busy;
  logic                 filter_commit, filter_busy;

  // The 22 busy flags sit by their captures across the die, so their OR is
  // registered. A commit counts as busy from its own cycle, which covers the
  // two cycles before the crossing's request shows.
  always_ff @(posedge ctl_clk)
    config_busy <= |{dp_busy, tx_busy, dp_commit, tx_commit, filter_busy, filter_commit};

  assign dp_global_source = {dp_cfg_source.ingress_enable, dp_cfg_source.numerology,
                             dp_cfg_source.horizon, dp_cfg_source.uplane_comp,
                             dp_cfg_source.eaxc_match};

  // Only the tx port slices use the capture enable of their mirror.
  /* verilator lint_off PINCONNECTEMPTY */
  fh_cfg_mirror #(.WIDTH($bits(dp_global_t))) dp_global_crossing (
    .src_clk    (ctl_clk),
    .src_rst    (ctl_rst),
    .src_data   (dp_global_source),
    .src_commit (dp_commit),
    .src_busy   (dp_busy[NUM_PORTS]),
    .dst_clk    (dp_clk),
    .dst_data   (dp_global),
    .dst_capture(),
    .dst_update (dp_updates[NUM_PORTS])
  );

  fh_cfg_mirror #(.WIDTH(16), .INIT(16'd256)) tx_guard_crossing (
    .src_clk    (ctl_clk),
    .src_rst    (ctl_rst),
    .src_data   (tx_word[15:0]),
    .src_commit (tx_commit[NUM_PORTS]),
    .src_busy   (tx_busy[NUM_PORTS]),
    .dst_clk    (tx_clk),
    .dst_data   (tx_cfg.guard_ns),
    .dst_capture(),
    .dst_update (tx_updates[NUM_PORTS])
  );

  for (genvar port = 0; port < NUM_PORTS; port++) begin : port_crossings
    assign dp_port_source[port] = {dp_cfg_source.port_enable[port], dp_cfg_source.window[port]};

    fh_cfg_mirror #(.WIDTH($bits(dp_port_t))) dp_port_crossing (
      .src_clk    (ctl_clk),
      .src_rst    (ctl_rst),
      .src_data   (dp_port_source[port]),
      .src_commit (dp_commit),
      .src_busy   (dp_busy[port]),
      .dst_clk    (dp_clk),
      .dst_data   (dp_port[port]),
      .dst_capture(),
      .dst_update (dp_updates[port])
    );

    fh_cfg_mirror #(.WIDTH($bits(window_t) * NUM_CLASSES)) tx_port_crossing (
      .src_clk    (ctl_clk),
      .src_rst    (ctl_rst),
      .src_data   (dp_cfg_source.window[port]),
      .src_commit (tx_commit[port]),
      .src_busy   (tx_busy[port]),
      .dst_clk    (tx_clk),
      .dst_data   (tx_window[port]),
      .dst_capture(tx_captures[port]),
      .dst_update (tx_updates[port])
    );

    // DA, SA and VLAN exist only here and in the shadow RAM. A write sends one
    // field through the held word, taken with the port's capture, while the
    // windows come whole from the ctl registers that dp uses.
    //
    // A capture that meets the port's header waits until the MAC has read
    // the last address and VLAN byte, at most about 30 tx cycles. The held
    // word cannot change in that time, because the next register write needs
    // a whole SPI data word (2.56 us at 12.5 MHz).
    /* verilator lint_off PROCASSINIT */
    logic [47:0] da            = '0;
    logic [47:0] sa            = '0;
    logic [11:0] vlan_id       = '0;
    logic        capture_waits = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic        field_load;

    assign field_load = (tx_captures[port] || capture_waits) && !tx_header_busy[port];

    always_ff @(posedge tx_clk)
      capture_waits <= (tx_captures[port] || capture_waits) && tx_header_busy[port];

    always_ff @(posedge tx_clk)
      if (field_load) begin
        if (tx_fields[FIELD_DA_HI]) da[47:32] <= tx_word[15:0];
        if (tx_fields[FIELD_DA_LO]) da[31:0]  <= tx_word;
        if (tx_fields[FIELD_SA_HI]) sa[47:32] <= tx_word[15:0];
        if (tx_fields[FIELD_SA_LO]) sa[31:0]  <= tx_word;
        if (tx_fields[FIELD_VLAN])  vlan_id   <= tx_word[11:0];
      end

    assign tx_cfg.port[port].da      = da;
    assign tx_cfg.port[port].sa      = sa;
    assign tx_cfg.port[port].vlan_id = vlan_id;
    assign tx_cfg.port[port].window  = tx_window[port];

    assign dp_cfg.port_enable[port] = dp_port[port].enable;
    assign dp_cfg.window[port]      = dp_port[port].window;
  end

  /* verilator lint_on PINCONNECTEMPTY */

  assign dp_cfg.ingress_enable = dp_global.ingress_enable;
  assign dp_cfg.numerology     = dp_global.numerology;
  assign dp_cfg.horizon        = dp_global.horizon;
  assign dp_cfg.uplane_comp    = dp_global.uplane_comp;
  assign dp_cfg.eaxc_match     = dp_global.eaxc_match;

  // Slices arrive a cycle or two apart. The pulse marks each arrival.
  assign dp_cfg_update = |dp_updates;
  assign tx_cfg_update = |tx_updates;

  fh_cfg_sync #(.WIDTH(9)) rx_cfg_crossing (
    .src_clk    (ctl_clk),
    .src_rst    (ctl_rst),
    .src_data   (uplane_source),
    .src_commit (rx_commit),
    .src_busy   (rx_cfg_busy),
    .dst_clk    (rx_clk),
    .dst_rst    (rx_rst),
    .dst_data   (rx_uplane_comp),
    .dst_update (rx_cfg_update)
  );

  // The update pulse is the write strobe that the time base acts on.
  fh_cfg_sync #(.WIDTH(32)) tod_crossing (
    .src_clk    (ctl_clk),
    .src_rst    (ctl_rst),
    .src_data   (next_second_source),
    .src_commit (tod_commit),
    .src_busy   (tod_busy),
    .dst_clk    (tx_clk),
    .dst_rst    (tx_rst),
    .dst_data   (tx_tod_next_sec),
    .dst_update (tx_tod_next_sec_write)
  );

  fh_cfg_sync #(.WIDTH(32)) trim_crossing (
    .src_clk    (ctl_clk),
    .src_rst    (ctl_rst),
    .src_data   (trim_source),
    .src_commit (trim_commit),
    .src_busy   (trim_busy),
    .dst_clk    (tx_clk),
    .dst_rst    (tx_rst),
    .dst_data   (tx_trim_write_value),
    .dst_update (tx_trim_write)
  );

  // ==========================================================================
  // Filter table writes, ctl to dp
  // ==========================================================================

  // One FILTER_A or FILTER_B word crosses at a time, and the filters write it
  // on dp_clk. The register file holds the next table write on config_busy
  // until this word has been captured. Data bits that neither word uses are
  // left behind.
  logic [35:0] filter_source, filter_word;

  assign filter_commit = table_write.valid && table_write.table_select != TW_REMAP;
  assign filter_source = {table_write.table_select[0], table_write.port, table_write.index,
                          table_write.data[31:30], table_write.data[27:16], table_write.data[11:0]};

  fh_cfg_sync #(.WIDTH(36)) filter_crossing (
    .src_clk    (ctl_clk),
    .src_rst    (ctl_rst),
    .src_data   (filter_source),
    .src_commit (filter_commit),
    .src_busy   (filter_busy),
    .dst_clk    (dp_clk),
    .dst_rst    (dp_rst),
    .dst_data   (filter_word),
    .dst_update (dp_table_write.valid)
  );

  assign dp_table_write.table_select = filter_word[35] ? TW_FILTER_B : TW_FILTER_A;
  assign dp_table_write.port         = filter_word[34:31];
  assign dp_table_write.index        = filter_word[30:26];
  assign dp_table_write.data         = {filter_word[25:24], 2'b00, filter_word[23:12],
                                        4'h0, filter_word[11:0]};

  // ==========================================================================
  // Status into ctl
  // ==========================================================================

  logic du_clock_present;
  logic [9:0] status_sync;

  fh_sync_bit #(.WIDTH(10)) sync_status (
    .clk (ctl_clk),
    .d   ({phy_interrupt, pll_a_lock, pll_b_lock, dp_ingress_open, dp_store_empty,
           tx_time_valid, tx_time_need_sec, tx_pps_lost}),
    .q   (status_sync)
  );

  fh_sync_pulse sync_time_step (
    .src_clk   (tx_clk),
    .src_rst   (tx_rst),
    .src_pulse (tx_time_step),
    .dst_clk   (ctl_clk),
    .dst_rst   (ctl_rst),
    .dst_pulse (time_step_ctl)
  );

  assign phy_interrupt_sync = status_sync[9:7];

  always_comb begin
    status                     = '0;
    status[STAT_PLL_A_LOCK]    = status_sync[6];
    status[STAT_PLL_B_LOCK]    = status_sync[5];
    status[STAT_DU_CLOCK]      = du_clock_present;
    status[STAT_INGRESS_OPEN]  = status_sync[4];
    status[STAT_STORE_EMPTY]   = status_sync[3];
    status[STAT_TIME_VALID]    = status_sync[2];
    status[STAT_TIME_NEED_SEC] = status_sync[1];
    status[STAT_PPS_LOST]      = status_sync[0];
    status[10:8]               = far_in_reset;
  end

  fh_clock_monitor clock_monitor (
    .clk              (ctl_clk),
    .du_clk           (rx_clk),
    .du_clock_present (du_clock_present),
    .du_reset_request (du_reset_request)
  );

  // ==========================================================================
  // Bridges into du_rx, dp and tx
  // ==========================================================================

  logic [2:0]       far_valid, far_ready, far_write, far_done;
  logic [2:0][10:0] far_addr;
  logic [2:0][31:0] far_data;
  logic [2:0]       far_clk, far_rst;

  assign far_clk = {tx_clk, dp_clk, rx_clk};
  assign far_rst = {tx_rst, dp_rst, rx_rst};

  for (genvar domain = 0; domain < 3; domain++) begin : bridges
    fh_reg_bridge bridge (
      .ctl_clk          (ctl_clk),
      .ctl_rst          (ctl_rst),
      .ctl_start        (bridge_start[domain]),
      .ctl_write        (bridge_write),
      .ctl_addr         (bridge_addr[domain]),
      .ctl_done         (bridge_done[domain]),
      .ctl_ok           (bridge_ok[domain]),
      .ctl_data         (bridge_data[domain]),
      .ctl_far_in_reset (far_in_reset[domain]),
      .far_clk          (far_clk[domain]),
      .far_rst          (far_rst[domain]),
      .far_valid        (far_valid[domain]),
      .far_ready        (far_ready[domain]),
      .far_write        (far_write[domain]),
      .far_addr         (far_addr[domain]),
      .far_done         (far_done[domain]),
      .far_data         (far_data[domain])
    );
  end

  // du_rx and dp hold only counters.
  assign rx_counter_valid = far_valid[0];
  assign rx_counter_write = far_write[0];
  assign rx_counter_index = far_addr[0][8:0];
  assign far_ready[0]     = rx_counter_ready;
  assign far_done[0]      = rx_counter_done;
  assign far_data[0]      = rx_counter_data;

  assign dp_counter_valid = far_valid[1];
  assign dp_counter_write = far_write[1];
  assign dp_counter_index = far_addr[1][8:0];
  assign far_ready[1]     = dp_counter_ready;
  assign far_done[1]      = dp_counter_done;
  assign far_data[1]      = dp_counter_data;

  // tx adds the time of day. A read of TOD_SEC latches TOD_NS, so the pair
  // read in that order is one instant.
  logic        tx_local, tx_local_done;
  logic [31:0] tx_local_data;
  logic [29:0] tx_ns_latched;

  assign tx_local         = far_addr[2][10:9] != 2'd0;
  assign tx_counter_valid = far_valid[2] && !tx_local;
  assign tx_counter_write = far_write[2];
  assign tx_counter_index = far_addr[2][8:0];
  assign far_ready[2]     = tx_local ? !tx_rst : tx_counter_ready;
  assign far_done[2]      = tx_local_done || tx_counter_done;
  assign far_data[2]      = tx_local_done ? tx_local_data : tx_counter_data;

  always_ff @(posedge tx_clk) begin
    tx_local_done <= far_valid[2] && tx_local && !tx_rst;
    if (far_valid[2] && tx_local && !tx_rst) begin
      unique case (far_addr[2][10:9])
        2'd1: begin
          tx_local_data <= tx_tod_sec;
          tx_ns_latched <= tx_tod_ns;
        end
        2'd2:    tx_local_data <= 32'(tx_ns_latched);
        default: tx_local_data <= tx_trim;
      endcase
    end
  end

  // ==========================================================================
  // Header histories: ingress, then egress ports 0 to 9
  // ==========================================================================

  logic [8:0]                 history_addr;
  logic [HISTORIES-1:0]       history_read_select;
  logic [HISTORIES-1:0][35:0] history_words;
  logic [HISTORIES-1:0]       history_clk, history_rst, history_write;
  logic [HISTORIES-1:0][95:0] history_record;
  logic [HISTORIES-1:0][31:0] history_count;
  logic [HISTORIES-1:0][31:0] history_count_gray;

  assign history_clk    = {{NUM_PORTS{tx_clk}}, rx_clk};
  assign history_rst    = {{NUM_PORTS{tx_rst}}, rx_rst};
  assign history_write  = {tx_history_write, rx_history_write};
  assign history_record = {tx_history_data, rx_history_data};

  // Only the ingress count needs a Gray crossing, because the DU clock can be
  // lost while ctl runs. tx and ctl both come from PLL A.
  for (genvar source = 0; source < HISTORIES; source++) begin : histories
    fh_history #(.SYNC_COUNT(source == 0)) history (
      .wr_clk        (history_clk[source]),
      .wr_rst        (history_rst[source]),
      .wr_valid      (history_write[source]),
      .wr_data       (history_record[source]),
      .wr_count      (history_count[source]),
      .rd_clk        (ctl_clk),
      .rd_select     (history_read_select[source]),
      .rd_addr       (history_addr),
      .rd_data       (history_words[source]),
      .rd_count_gray (history_count_gray[source])
    );
  end

  fh_history_reader #(.HISTORIES(HISTORIES)) history_reader (
    .clk     (ctl_clk),
    .rst     (ctl_rst),
    .start     (history_start),
    .history   (history_select),
    .entry     (history_entry),
    .word      (history_word),
    .done      (history_done),
    .data      (history_data),
    .rd_addr   (history_addr),
    .rd_select (history_read_select),
    .rd_data   (history_words)
  );

  // ==========================================================================
  // HIST_COUNT: ingress through its Gray copy, egress sampled in tx
  // ==========================================================================

  // An egress count is taken on request. The history number is loaded a
  // cycle before the request toggles and held until the next request, and tx
  // holds its answer until then as well, so both directions are quasi-static
  // buses. Neither side has a reset: a request left by a ctl reset is still
  // answered, and the next one waits for that answer.
  typedef enum logic [1:0] {COUNT_IDLE, COUNT_LOAD, COUNT_WAIT} count_state_t;

  /* verilator lint_off PROCASSINIT */
  logic        count_request = 1'b0;
  logic        count_answer  = 1'b0;
  logic [3:0]  count_select  = '0;
  logic [31:0] count_held    = '0;
  /* verilator lint_on PROCASSINIT */
  count_state_t count_state;
  logic         count_request_tx, count_answer_ctl;
  logic [31:0]  ingress_count;

  fh_sync_bit sync_count_request (
    .clk (tx_clk),
    .d   (count_request),
    .q   (count_request_tx)
  );

  fh_sync_bit sync_count_answer (
    .clk (ctl_clk),
    .d   (count_answer),
    .q   (count_answer_ctl)
  );

  // Only the egress counts reach the tx register, so the ingress count, which
  // runs on du_rx, has no path into it.
  logic [HISTORIES-2:0][31:0] egress_count;
  assign egress_count = history_count[HISTORIES-1:1];

  always_ff @(posedge tx_clk)
    if (count_request_tx != count_answer) begin
      count_held   <= egress_count[count_select];
      count_answer <= count_request_tx;
    end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gray_to_binary
    assign ingress_count[bit_index] = ^(history_count_gray[0] >> bit_index);
  end

  always_ff @(posedge ctl_clk) begin
    count_done <= 1'b0;
    if (ctl_rst) begin
      count_state <= COUNT_IDLE;
    end else begin
      unique case (count_state)
        COUNT_IDLE:
          if (count_start && count_history == 4'd0) begin
            count_data <= ingress_count;
            count_done <= 1'b1;
          end else if (count_start) begin
            count_select <= count_history - 4'd1;
            count_state  <= COUNT_LOAD;
          end
        COUNT_LOAD:
          if (count_request == count_answer_ctl) begin
            count_request <= !count_request;
            count_state   <= COUNT_WAIT;
          end
        COUNT_WAIT:
          if (count_request == count_answer_ctl) begin
            count_data  <= count_held;
            count_done  <= 1'b1;
            count_state <= COUNT_IDLE;
          end
        default: count_state <= COUNT_IDLE;
      endcase
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_counts;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_counts = ^{history_count[0], history_count_gray[HISTORIES-1:1]};

  // ==========================================================================
  // MDIO: DU, left RU group, right RU group
  // ==========================================================================

  // MDC is 50 MHz / 22 (440 ns), so a reference up to 10 % fast still keeps
  // the clause 22 minimum period of 400 ns.
  logic [3:0] tick_count;
  logic       mdio_tick;

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst || tick_count == 4'd10)
      tick_count <= '0;
    else
      tick_count <= tick_count + 4'd1;
    mdio_tick <= !ctl_rst && tick_count == 4'd10;
  end

  for (genvar bus = 0; bus < 3; bus++) begin : mdio_masters
    fh_mdio master (
      .clk        (ctl_clk),
      .rst        (ctl_rst),
      .tick       (mdio_tick),
      .start      (mdio_start[bus]),
      .read       (mdio_read),
      .phy_addr   (mdio_phy),
      .reg_addr   (mdio_reg),
      .write_data (mdio_wdata[bus]),
      .busy       (mdio_busy[bus]),
      .done       (mdio_done[bus]),
      .read_data  (mdio_rdata[bus]),
      .mdc        (mdc[bus]),
      .mdio_out   (mdio_out[bus]),
      .mdio_oe    (mdio_oe[bus]),
      .mdio_in    (mdio_in[bus])
    );
  end

endmodule
