// ============================================================================
// tb_ctl.sv : ctl unit testbench over SPI with unrelated clocks
// ============================================================================

`timescale 1ps / 1ps

module tb_ctl;

  import fh_pkg::*;

  // Registers of the interface document that fh_pkg does not name
  localparam int REG_DROPPED     = 'h0006;
  localparam int REG_PHY_CONTROL = 'h0007;
  localparam int REG_MDIO_CMD_0  = 'h0010;
  localparam int REG_MDIO_DATA_0 = 'h0011;

  // ==========================================================================
  // Clocks: ctl 50 MHz, dp 90 MHz, tx 125 MHz, DU 125 MHz - 125 ppm
  // ==========================================================================

  logic ctl_clk = 1'b0, dp_clk = 1'b0, tx_clk = 1'b0, rx_clk = 1'b0;
  bit   rx_clock_run = 1'b1;
  int   rx_half_ps = 4_001;

  always #10_000 ctl_clk = !ctl_clk;
  always #5_556  dp_clk  = !dp_clk;
  always #4_000  tx_clk  = !tx_clk;
  initial begin
    #1_700;
    forever begin
      #(rx_half_ps);
      if (rx_clock_run) rx_clk = !rx_clk;
    end
  end

  // ==========================================================================
  // Resets as the clock block builds them
  // ==========================================================================

  logic power_on = 1'b1;
  logic force_ctl = 1'b0;
  logic force_rx = 1'b0, force_dp = 1'b0, force_tx = 1'b0;
  logic ctl_rst, rx_rst, dp_rst, tx_rst;
  logic soft_reset_du, soft_reset_dp, soft_reset_tx, du_reset_request;

  fh_reset_sync reset_ctl (.clk(ctl_clk), .arst(power_on || force_ctl), .rst(ctl_rst));
  fh_reset_sync reset_rx  (.clk(rx_clk),  .arst(power_on || du_reset_request || soft_reset_du || force_rx),
                           .rst(rx_rst));
  fh_reset_sync reset_dp  (.clk(dp_clk),  .arst(power_on || soft_reset_dp || force_dp), .rst(dp_rst));
  fh_reset_sync reset_tx  (.clk(tx_clk),  .arst(power_on || soft_reset_tx || force_tx), .rst(tx_rst));

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic spi_sclk = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic spi_miso, spi_miso_oe, irq_active;
  logic pll_a_lock = 1'b1, pll_b_lock = 1'b1;
  table_write_t table_write;
  table_write_t dp_table_write;
  logic [2:0] mdc, mdio_out, mdio_oe, mdio_in, phy_reset;
  logic [2:0] phy_interrupt = '0;

  logic        rx_counter_valid, rx_counter_ready, rx_counter_write, rx_counter_done;
  logic [8:0]  rx_counter_index;
  logic [31:0] rx_counter_data;
  logic        dp_counter_valid, dp_counter_ready, dp_counter_write, dp_counter_done;
  logic [8:0]  dp_counter_index;
  logic [31:0] dp_counter_data;
  logic        tx_counter_valid, tx_counter_ready, tx_counter_write, tx_counter_done;
  logic [8:0]  tx_counter_index;
  logic [31:0] tx_counter_data;

  logic [8:0]  rx_uplane_comp;
  dp_cfg_t     dp_cfg;
  tx_cfg_t     tx_cfg;
  logic        dp_cfg_update, tx_cfg_update;
  logic [NUM_PORTS-1:0] tx_header_busy = '0;
  logic [31:0] tx_tod_next_sec;
  logic        tx_tod_next_sec_write;
  logic [31:0] tx_trim_write_value;
  logic        tx_trim_write;

  logic        dp_ingress_open = 1'b0, dp_store_empty = 1'b1;
  logic [31:0] tx_tod_sec = 32'd1000, tx_trim = 32'h0000_1234;
  logic [29:0] tx_tod_ns = 30'd999_000_000;
  logic        tx_time_valid = 1'b0, tx_time_need_sec = 1'b0, tx_pps_lost = 1'b0, tx_time_step = 1'b0;

  logic                        rx_history_write = 1'b0;
  logic [95:0]                 rx_history_data = '0;
  logic [NUM_PORTS-1:0]        tx_history_write = '0;
  logic [NUM_PORTS-1:0][95:0]  tx_history_data = '0;

  fh_ctl u_ctl (
    .ctl_clk               (ctl_clk),
    .ctl_rst               (ctl_rst),
    .spi_sclk              (spi_sclk),
    .spi_cs_n              (spi_cs_n),
    .spi_mosi              (spi_mosi),
    .spi_miso              (spi_miso),
    .spi_miso_oe           (spi_miso_oe),
    .irq_active            (irq_active),
    .pll_a_lock            (pll_a_lock),
    .pll_b_lock            (pll_b_lock),
    .soft_reset_du         (soft_reset_du),
    .soft_reset_dp         (soft_reset_dp),
    .soft_reset_tx         (soft_reset_tx),
    .du_reset_request      (du_reset_request),
    .table_write           (table_write),
    .mdc                   (mdc),
    .mdio_out              (mdio_out),
    .mdio_oe               (mdio_oe),
    .mdio_in               (mdio_in),
    .phy_reset             (phy_reset),
    .phy_interrupt         (phy_interrupt),
    .rx_clk                (rx_clk),
    .rx_rst                (rx_rst),
    .rx_uplane_comp        (rx_uplane_comp),
    .rx_counter_valid      (rx_counter_valid),
    .rx_counter_ready      (rx_counter_ready),
    .rx_counter_write      (rx_counter_write),
    .rx_counter_index      (rx_counter_index),
    .rx_counter_done       (rx_counter_done),
    .rx_counter_data       (rx_counter_data),
    .rx_history_write      (rx_history_write),
    .rx_history_data       (rx_history_data),
    .dp_clk                (dp_clk),
    .dp_rst                (dp_rst),
    .dp_cfg                (dp_cfg),
    .dp_cfg_update         (dp_cfg_update),
    .dp_table_write        (dp_table_write),
    .dp_ingress_open       (dp_ingress_open),
    .dp_store_empty        (dp_store_empty),
    .dp_counter_valid      (dp_counter_valid),
    .dp_counter_ready      (dp_counter_ready),
    .dp_counter_write      (dp_counter_write),
    .dp_counter_index      (dp_counter_index),
    .dp_counter_done       (dp_counter_done),
    .dp_counter_data       (dp_counter_data),
    .tx_clk                (tx_clk),
    .tx_rst                (tx_rst),
    .tx_cfg                (tx_cfg),
    .tx_cfg_update         (tx_cfg_update),
    .tx_header_busy        (tx_header_busy),
    .tx_tod_next_sec       (tx_tod_next_sec),
    .tx_tod_next_sec_write (tx_tod_next_sec_write),
    .tx_trim_write_value   (tx_trim_write_value),
    .tx_trim_write         (tx_trim_write),
    .tx_tod_sec            (tx_tod_sec),
    .tx_tod_ns             (tx_tod_ns),
    .tx_trim               (tx_trim),
    .tx_time_valid         (tx_time_valid),
    .tx_time_need_sec      (tx_time_need_sec),
    .tx_pps_lost           (tx_pps_lost),
    .tx_time_step          (tx_time_step),
    .tx_counter_valid      (tx_counter_valid),
    .tx_counter_ready      (tx_counter_ready),
    .tx_counter_write      (tx_counter_write),
    .tx_counter_index      (tx_counter_index),
    .tx_counter_done       (tx_counter_done),
    .tx_counter_data       (tx_counter_data),
    .tx_history_write      (tx_history_write),
    .tx_history_data       (tx_history_data)
  );

  // ==========================================================================
  // Counter banks, one per counting domain, as the top level places them
  // ==========================================================================

  localparam int RX_LINES = 21;
  localparam int DP_LINES = 184;
  localparam int TX_LINES = 80;
  localparam int DP_COALESCED = 32;                        // eAxC lines, as the top level
  localparam int DP_BASE  = DP_LINES - 3 * DP_COALESCED;

  function automatic logic [TX_LINES-1:0] tx_amount_lines();
    logic [TX_LINES-1:0] mask;
    mask = '0;
    for (int port = 0; port < NUM_PORTS; port++)
      mask[8 * port + 1] = 1'b1;          // tx_bytes
    return mask;
  endfunction

  logic [RX_LINES-1:0]       rx_events = '0;
  logic [RX_LINES-1:0][10:0] rx_amounts = '0;
  logic [DP_LINES-1:0]       dp_events = '0;
  logic [DP_LINES-1:0][10:0] dp_amounts = '0;
  logic [TX_LINES-1:0]       tx_events = '0;
  logic [TX_LINES-1:0][10:0] tx_amounts = '0;
  logic [2:0]                dp_coalesce_event = '0;
  logic [4:0]                dp_coalesce_index = '0;

  fh_counter_bank #(.LINES(RX_LINES), .AMOUNT_MASK(21'b10)) rx_bank (
    .clk (rx_clk), .rst (rx_rst), .event_pulse (rx_events), .event_amount (rx_amounts),
    .coalesce_event (3'b000), .coalesce_index (5'd0),
    .access_valid (rx_counter_valid), .access_ready (rx_counter_ready),
    .access_write (rx_counter_write), .access_index (rx_counter_index),
    .access_done (rx_counter_done), .access_data (rx_counter_data));

  fh_counter_bank #(.LINES(DP_LINES), .COALESCED(DP_COALESCED)) dp_bank (
    .clk (dp_clk), .rst (dp_rst), .event_pulse (dp_events), .event_amount (dp_amounts),
    .coalesce_event (dp_coalesce_event), .coalesce_index (dp_coalesce_index),
    .access_valid (dp_counter_valid), .access_ready (dp_counter_ready),
    .access_write (dp_counter_write), .access_index (dp_counter_index),
    .access_done (dp_counter_done), .access_data (dp_counter_data));

  fh_counter_bank #(.LINES(TX_LINES), .AMOUNT_MASK(tx_amount_lines())) tx_bank (
    .clk (tx_clk), .rst (tx_rst), .event_pulse (tx_events), .event_amount (tx_amounts),
    .coalesce_event (3'b000), .coalesce_index (5'd0),
    .access_valid (tx_counter_valid), .access_ready (tx_counter_ready),
    .access_write (tx_counter_write), .access_index (tx_counter_index),
    .access_done (tx_counter_done), .access_data (tx_counter_data));

  // ==========================================================================
  // Counter banks alone: every line every cycle, accesses at full rate
  // ==========================================================================

  logic bank_rx_done, bank_dp_done, bank_tx_done, bank_eaxc_done;
  int   bank_rx_passed, bank_rx_failed, bank_dp_passed, bank_dp_failed, bank_tx_passed, bank_tx_failed;
  int   bank_eaxc_passed, bank_eaxc_failed;

  bank_bench #(.LINES(RX_LINES), .AMOUNT_MASK(21'b10), .HALF_PS(4_001), .SEED(7)) bank_rx_stress (
    .done (bank_rx_done), .passed (bank_rx_passed), .failed (bank_rx_failed));

  bank_bench #(.LINES(DP_LINES), .HALF_PS(5_556), .SEED(3)) bank_dp_stress (
    .done (bank_dp_done), .passed (bank_dp_passed), .failed (bank_dp_failed));

  bank_bench #(.LINES(DP_LINES), .COALESCED(DP_COALESCED), .HALF_PS(5_556), .SEED(11)) bank_eaxc_stress (
    .done (bank_eaxc_done), .passed (bank_eaxc_passed), .failed (bank_eaxc_failed));

  bank_bench #(.LINES(TX_LINES), .AMOUNT_MASK(tx_amount_lines()), .HALF_PS(4_000), .SEED(5))
  bank_tx_stress (
    .done (bank_tx_done), .passed (bank_tx_passed), .failed (bank_tx_failed));

  // ==========================================================================
  // Register file alone: configuration writes wait for the crossings
  // ==========================================================================

  logic wait_done;
  int   wait_passed, wait_failed;

  wait_bench config_wait (.done (wait_done), .passed (wait_passed), .failed (wait_failed));

  // Cycles a configuration write spends waiting in the register file
  int config_held = 0;

  always @(posedge ctl_clk)
    if (int'(u_ctl.registers.state) == 2 && u_ctl.registers.config_wait)
      config_held++;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int passed = 0, failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endfunction

  // ==========================================================================
  // Event sources and their true counts
  // ==========================================================================

  // Events are counted in the cycle they are presented to the bank.
  int unsigned rx_total [RX_LINES];
  int unsigned dp_total [DP_LINES];
  int unsigned tx_total [TX_LINES];
  logic [RX_LINES-1:0] rx_enable = '0;
  logic [DP_LINES-1:0] dp_enable = '0;
  logic [TX_LINES-1:0] tx_enable = '0;
  int rx_rate = 4, dp_rate = 4, tx_rate = 4;

  initial begin
    foreach (rx_total[i]) rx_total[i] = 0;
    foreach (dp_total[i]) dp_total[i] = 0;
    foreach (tx_total[i]) tx_total[i] = 0;
  end

  always @(posedge rx_clk) begin
    for (int line = 0; line < RX_LINES; line++)
      if (rx_events[line]) rx_total[line] += (line == 1) ? 32'(rx_amounts[line]) : 32'd1;
    for (int line = 0; line < RX_LINES; line++) begin
      rx_events[line]  <= rx_enable[line] && $urandom_range(0, rx_rate - 1) == 0;
      rx_amounts[line] <= 11'($urandom_range(64, 1522));
    end
  end

  // The eAxC lines take one kind per cycle at an index held for seven cycles
  // or more, as the builder raises them: drops, or messages and sections.
  int dp_index_age = 0;
  bit dp_message_dropped = 1'b0;

  always @(posedge dp_clk) begin
    int index, kind;
    for (int line = 0; line < DP_BASE; line++)
      if (dp_events[line]) dp_total[line] += 1;
    for (int k = 0; k < 3; k++)
      if (dp_coalesce_event[k]) dp_total[DP_BASE + 3 * int'(dp_coalesce_index) + k] += 1;
    for (int line = 0; line < DP_BASE; line++)
      dp_events[line] <= dp_enable[line] && $urandom_range(0, dp_rate - 1) == 0;
    // A new index is an enabled one when there is one, half of the time.
    index = int'(dp_coalesce_index);
    if (dp_index_age >= 6 && $urandom_range(0, 3) == 0) begin
      int enabled [$];
      for (int line = DP_BASE; line < DP_LINES; line++)
        if (dp_enable[line]) enabled.push_back((line - DP_BASE) / 3);
      index = (enabled.size() != 0 && $urandom_range(0, 1) == 0)
              ? enabled[$urandom_range(0, enabled.size() - 1)]
              : $urandom_range(0, DP_COALESCED - 1);
      dp_message_dropped = $urandom_range(0, 2) == 0;
      dp_index_age = 0;
    end else begin
      dp_index_age++;
    end
    kind = dp_message_dropped ? 2 : $urandom_range(0, 1);
    dp_coalesce_index <= 5'(index);
    dp_coalesce_event <= '0;
    if (dp_enable[DP_BASE + 3 * index + kind] && $urandom_range(0, dp_rate - 1) == 0)
      dp_coalesce_event[kind] <= 1'b1;
  end

  always @(posedge tx_clk) begin
    logic [TX_LINES-1:0] amount_lines;
    amount_lines = tx_amount_lines();
    for (int line = 0; line < TX_LINES; line++)
      if (tx_events[line]) tx_total[line] += amount_lines[line] ? 32'(tx_amounts[line]) : 32'd1;
    for (int line = 0; line < TX_LINES; line++) begin
      tx_events[line]  <= tx_enable[line] && $urandom_range(0, tx_rate - 1) == 0;
      tx_amounts[line] <= 11'($urandom_range(64, 1522));
    end
  end

  // Register address to the bank lines behind it, as the interface document
  // lays them out: domain 0 du_rx, 1 dp, 2 tx.
  typedef struct { int domain; int line; } place_t;

  function automatic int dp_line_of_global(input int index);
    case (index)
      RXC_UNKNOWN_EAXC: return 0;
      RXC_DUPLICATE:    return 1;
      RXC_SEQ_GAP:      return 2;
      RXC_HORIZON:      return 3;
      RXC_TIME_INVALID: return 4;
      RXC_STORE_FULL:   return 5;
      RXC_MALFORMED:    return 6;
      default:          return -1;
    endcase
  endfunction

  function automatic int dp_line_of_port(input int index);
    case (index)
      TXC_BAD_FRAME:    return 0;
      TXC_Q_FULL:       return 1;
      TXC_OUT_OF_ORDER: return 2;
      TXC_SEC_STRADDLE: return 3;
      TXC_SEC_FILTERED: return 4;
      TXC_MSG_EMPTY:    return 5;
      TXC_FLUSHED:      return 6;
      TXC_LATE_QUEUE:   return 7;
      default:          return -1;
    endcase
  endfunction

  function automatic bit counted_in_du(input int index);
    case (index)
      RXC_FRAMES, RXC_BYTES, RXC_FCS_ERROR, RXC_RUNT, RXC_OVERSIZE, RXC_TRUNCATED,
      RXC_MALFORMED, RXC_NOT_ECPRI, RXC_UNSUPPORTED, RXC_FRAGMENT, RXC_CLOSED,
      RXC_CPLANE, RXC_UPLANE, RXC_SECTIONS, RXC_OVERFLOW: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void counter_places(input int address, output place_t places[$]);
    places = {};
    if (address >= 'h100 && address < 'h100 + RXC_COUNT) begin
      automatic int index = address - 'h100;
      if (counted_in_du(index)) places.push_back('{0, index});
      if (dp_line_of_global(index) >= 0) places.push_back('{1, dp_line_of_global(index)});
    end else if (address >= 'h200 && address < 'h280 && address % 4 != 3) begin
      places.push_back('{1, 88 + 3 * ((address - 'h200) / 4) + address % 4});
    end else if (address >= 'h1000 && address < 'h1000 + 'h200 * NUM_PORTS &&
                 (address & 'h1F0) == 'h040 && (address & 'hF) < TXC_COUNT) begin
      automatic int port = (address - 'h1000) / 'h200;
      automatic int index = address & 'hF;
      if (index <= TXC_TIME_STEP) places.push_back('{2, 8 * port + index});
      if (index == TXC_FLUSHED) places.push_back('{2, 8 * port + TX_LINE_FLUSHED});
      if (dp_line_of_port(index) >= 0) places.push_back('{1, 8 + 8 * port + dp_line_of_port(index)});
    end
  endfunction

  function automatic int unsigned true_count(input int address);
    place_t places [$];
    int unsigned sum;
    counter_places(address, places);
    sum = 0;
    foreach (places[i])
      case (places[i].domain)
        0: sum += rx_total[places[i].line];
        1: sum += dp_total[places[i].line];
        default: sum += tx_total[places[i].line];
      endcase
    return sum;
  endfunction

  function automatic void zero_count(input int address);
    place_t places [$];
    counter_places(address, places);
    foreach (places[i])
      case (places[i].domain)
        0: rx_total[places[i].line] = 0;
        1: dp_total[places[i].line] = 0;
        default: tx_total[places[i].line] = 0;
      endcase
  endfunction

  // ==========================================================================
  // SPI master, mode 0, SCLK unrelated to every clock inside
  // ==========================================================================

  realtime sclk_half = 40ns;
  int      transfers = 0;
  bit      miso_expected = 1'b1;   // cleared for a transfer cut by a ctl reset

  task automatic spi_begin();
    sclk_half = 40ns + 1ps * $urandom_range(0, 15_000);
    #(1ps * $urandom_range(0, 20_000));
    spi_cs_n = 1'b0;
    #(45ns + 1ps * $urandom_range(0, 30_000));
  endtask

  task automatic spi_end();
    #(45ns + 1ps * $urandom_range(0, 20_000));
    spi_cs_n = 1'b1;
    #(70ns + 1ps * $urandom_range(0, 40_000));
    transfers++;
  endtask

  task automatic spi_bit(input logic out, output logic in, input bit want_miso);
    spi_mosi = out;
    #(sclk_half);
    spi_sclk = 1'b1;
    in = spi_miso;
    if (want_miso && miso_expected && !spi_miso_oe)
      check(1'b0, "MISO not driven during read data");
    if (want_miso && !miso_expected && spi_miso_oe)
      check(1'b0, "MISO driven in a transfer cut by a ctl reset");
    #(sclk_half);
    spi_sclk = 1'b0;
  endtask

  task automatic spi_header(input logic [7:0] command, input logic [15:0] address);
    logic unused;
    for (int i = 7; i >= 0; i--)  spi_bit(command[i], unused, 1'b0);
    for (int i = 15; i >= 0; i--) spi_bit(address[i], unused, 1'b0);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] words [$]);
    logic unused;
    spi_begin();
    spi_header(8'h02, address);
    foreach (words[w])
      for (int i = 31; i >= 0; i--) spi_bit(words[w][i], unused, 1'b0);
    spi_end();
  endtask

  task automatic spi_read(input logic [15:0] address, input int count, output logic [31:0] words [$]);
    logic unused;
    logic [31:0] word;
    words = {};
    spi_begin();
    spi_header(8'h03, address);
    for (int i = 0; i < 16; i++) spi_bit(1'b0, unused, 1'b0);
    for (int w = 0; w < count; w++) begin
      for (int i = 31; i >= 0; i--) spi_bit(1'b0, word[i], 1'b1);
      words.push_back(word);
    end
    spi_end();
  endtask

  task automatic write_reg(input int address, input logic [31:0] value);
    spi_write(16'(address), '{value});
  endtask

  task automatic read_reg(input int address, output logic [31:0] value);
    logic [31:0] words [$];
    spi_read(16'(address), 1, words);
    value = words[0];
  endtask

  // MISO is never driven while CS_N is high, and no read word is late.
  always @(spi_cs_n or spi_miso_oe)
    if (spi_cs_n === 1'b1 && spi_miso_oe === 1'b1)
      check(1'b0, "MISO driven with CS_N high");

  always @(posedge ctl_clk)
    if (u_ctl.spi.late_word)
      check(1'b0, "read word not ready when its first bit was due");

  // ==========================================================================
  // Observed outputs
  // ==========================================================================

  table_write_t table_writes [$];
  int soft_pulses [3] = '{0, 0, 0};
  int tod_strobes = 0;
  logic [31:0] tod_strobed;

  always @(posedge ctl_clk) begin
    if (table_write.valid) table_writes.push_back(table_write);
    if (soft_reset_du) soft_pulses[0]++;
    if (soft_reset_dp) soft_pulses[1]++;
    if (soft_reset_tx) soft_pulses[2]++;
  end

  // Filter words as dp takes them, and the fewest dp cycles between two
  table_write_t dp_table_writes [$];
  int dp_write_gap = 0;
  int dp_write_gap_least = 1_000_000;

  always @(posedge dp_clk) begin
    dp_write_gap++;
    if (dp_table_write.valid) begin
      dp_table_writes.push_back(dp_table_write);
      if (dp_write_gap < dp_write_gap_least) dp_write_gap_least = dp_write_gap;
      dp_write_gap = 0;
    end
  end

  always @(posedge tx_clk)
    if (tx_tod_next_sec_write) begin
      tod_strobes++;
      tod_strobed = tx_tod_next_sec;
    end

  int trim_strobes = 0;
  int trim_strobes_in_reset = 0;
  logic [31:0] trim_strobed;

  always @(posedge tx_clk)
    if (tx_trim_write) begin
      trim_strobes++;
      trim_strobed = tx_trim_write_value;
      if (tx_rst) trim_strobes_in_reset++;
    end

  // ==========================================================================
  // MDIO PHYs
  // ==========================================================================

  int phy_writes [3], phy_reads [3], phy_errors [3];

  for (genvar bus = 0; bus < 3; bus++) begin : phys
    mdio_phy phy (
      .mdc        (mdc[bus]),
      .master_out (mdio_out[bus]),
      .master_oe  (mdio_oe[bus]),
      .line       (mdio_in[bus]),
      .writes     (phy_writes[bus]),
      .reads      (phy_reads[bus]),
      .errors     (phy_errors[bus])
    );
  end

  // ==========================================================================
  // History sources
  // ==========================================================================

  function automatic logic [95:0] record_data(input int history, input logic [31:0] record);
    return {record ^ 32'hA5A5_0000 ^ 32'(history), ~record, record * 32'd2654435761 + 32'(history)};
  endfunction

  int          history_gap [NUM_PORTS + 1];
  logic [31:0] history_sent [NUM_PORTS + 1];

  initial
    for (int h = 0; h <= NUM_PORTS; h++) begin
      history_gap[h]  = 0;
      history_sent[h] = 0;
    end

  // A gap of 0 stops a source. Records are never offered closer than six
  // cycles, so every one is taken and numbered in order.
  int rx_wait = 0;
  always @(posedge rx_clk) begin
    rx_history_write <= 1'b0;
    if (history_gap[0] != 0 && !rx_rst) begin
      if (rx_wait <= 0) begin
        rx_history_write <= 1'b1;
        rx_history_data  <= record_data(0, history_sent[0]);
        history_sent[0]  = history_sent[0] + 1;
        rx_wait = history_gap[0] - 1;
      end else rx_wait--;
    end
  end

  int tx_wait [NUM_PORTS];
  initial foreach (tx_wait[p]) tx_wait[p] = 0;
  always @(posedge tx_clk)
    for (int port = 0; port < NUM_PORTS; port++) begin
      tx_history_write[port] <= 1'b0;
      if (history_gap[port + 1] != 0 && !tx_rst) begin
        if (tx_wait[port] <= 0) begin
          tx_history_write[port] <= 1'b1;
          tx_history_data[port]  <= record_data(port + 1, history_sent[port + 1]);
          history_sent[port + 1] = history_sent[port + 1] + 1;
          tx_wait[port] = history_gap[port + 1] - 1;
        end else tx_wait[port]--;
      end
    end

  // ==========================================================================
  // Time of day in tx: 8 ns per cycle
  // ==========================================================================

  bit tod_running = 1'b0;
  always @(posedge tx_clk)
    if (tod_running) begin
      if (tx_tod_ns >= 30'd999_999_992) begin
        tx_tod_ns  <= '0;
        tx_tod_sec <= tx_tod_sec + 1;
      end else tx_tod_ns <= tx_tod_ns + 30'd8;
    end

  // ==========================================================================
  // du_rx reset requests from the clock monitor
  // ==========================================================================

  bit watch_du_request = 1'b0;
  bit du_request_seen  = 1'b0;
  bit watch_du_release = 1'b0;
  bit du_release_seen  = 1'b0;
  bit slow_present_seen = 1'b0;

  always @(posedge ctl_clk) begin
    if (watch_du_request && du_reset_request) du_request_seen = 1'b1;
    if (watch_du_release && !du_reset_request) du_release_seen = 1'b1;
  end

  // ==========================================================================
  // Coverage probes: accesses met in the first cycle after a reset
  // ==========================================================================

  int ctl_first [3] = '{0, 0, 0};
  int far_first [3] = '{0, 0, 0};
  int history_retries = 0;
  logic [2:0] ctl_reset_last = '1;
  logic rx_rst_last = 1'b1, dp_rst_last = 1'b1, tx_rst_last = 1'b1;

  // ctl side: the request goes out in the first cycle the far side shows out
  // of reset (state LOAD is 1).
  always @(posedge ctl_clk) begin
    logic [2:0] now;
    now = {u_ctl.bridges[2].bridge.far_rst_sync, u_ctl.bridges[1].bridge.far_rst_sync,
           u_ctl.bridges[0].bridge.far_rst_sync};
    if (int'(u_ctl.bridges[0].bridge.ctl_state) == 1 && !now[0] && ctl_reset_last[0]) ctl_first[0]++;
    if (int'(u_ctl.bridges[1].bridge.ctl_state) == 1 && !now[1] && ctl_reset_last[1]) ctl_first[1]++;
    if (int'(u_ctl.bridges[2].bridge.ctl_state) == 1 && !now[2] && ctl_reset_last[2]) ctl_first[2]++;
    ctl_reset_last <= now;
    if (int'(u_ctl.history_reader.state) == 2 && !u_ctl.history_reader.settled &&
        u_ctl.history_reader.attempt != 2)
      history_retries++;
  end

  // Far side: a request is waiting in the first cycle out of reset.
  always @(posedge rx_clk) begin
    if (rx_rst_last && !rx_rst &&
        u_ctl.bridges[0].bridge.request_toggle_sync != u_ctl.bridges[0].bridge.answer_toggle)
      far_first[0]++;
    rx_rst_last <= rx_rst;
  end
  always @(posedge dp_clk) begin
    if (dp_rst_last && !dp_rst &&
        u_ctl.bridges[1].bridge.request_toggle_sync != u_ctl.bridges[1].bridge.answer_toggle)
      far_first[1]++;
    dp_rst_last <= dp_rst;
  end
  always @(posedge tx_clk) begin
    if (tx_rst_last && !tx_rst &&
        u_ctl.bridges[2].bridge.request_toggle_sync != u_ctl.bridges[2].bridge.answer_toggle)
      far_first[2]++;
    tx_rst_last <= tx_rst;
  end

  // ==========================================================================
  // Register model for the read-write registers
  // ==========================================================================

  logic [31:0] model [int];

  function automatic logic [31:0] write_mask(input int address);
    if (address == REG_CONTROL)       return 32'h0000_0100;
    if (address == REG_IRQ_MASK)      return 32'h0000_007F;
    if (address == REG_NUMEROLOGY)    return 32'h0000_0001;
    if (address == REG_HORIZON)       return 32'h0000_FFFF;
    if (address == REG_GUARD)         return 32'h0000_FFFF;
    if (address == REG_UPLANE_COMP)   return 32'h0000_01FF;
    if (address == REG_TOD_NEXT_SEC)  return 32'hFFFF_FFFF;
    if (address >= REG_EAXC_MATCH && address < REG_EAXC_MATCH + 32) return 32'h0001_FFFF;
    if (address >= 'h1000 && address < 'h1000 + 'h200 * NUM_PORTS) begin
      automatic int offset = (address - 'h1000) % 'h200;
      case (offset)
        0: return 32'h0000_0001;
        1, 3: return 32'h0000_FFFF;
        2, 4: return 32'hFFFF_FFFF;
        5: return 32'h0000_0FFF;
        8, 9, 10, 11, 12, 13: return 32'h0000_FFFF;
        default: ;
      endcase
      if (offset >= 'h80 && offset < 'hA0) return 32'hCFFF_0FFF;
      if (offset >= 'hA0 && offset < 'hC0) return 32'h03FF_03FF;
      if (offset >= 'hC0 && offset < 'hE0) return 32'h0000_FFFF;
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] model_value(input int address);
    if (model.exists(address)) return model[address];
    return address == REG_GUARD ? 32'd256 : 32'd0;
  endfunction

  task automatic model_write(input int address, input logic [31:0] value);
    write_reg(address, value);
    model[address] = value & write_mask(address);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  logic [31:0] value, words [$];
  int unmapped [11] = '{'h0050, 'h0203, 'h0115, 'h030B, 'h1006, 'h104E, 'h10E0,
                        'h2400, 'h4B00, 'h8000, 'hFFFF};
  int cleared [7] = '{'h100 + RXC_MALFORMED, 'h100 + RXC_BYTES, 'h100 + RXC_DUPLICATE,
                      'h205, 'h1043, 'h1441, 'h2249};

  task automatic wait_ns(input int ns);
    #(ns * 1ns);
  endtask

  task automatic check_config_outputs();
    logic [47:0] da, sa;
    wait_ns(3000);
    @(posedge dp_clk);
    check(dp_cfg.ingress_enable == model_value(REG_CONTROL)[8], "dp ingress_enable");
    check(dp_cfg.numerology == model_value(REG_NUMEROLOGY)[0], "dp numerology");
    check(dp_cfg.horizon == model_value(REG_HORIZON)[15:0], "dp horizon");
    check(dp_cfg.uplane_comp == model_value(REG_UPLANE_COMP)[8:0], "dp uplane_comp");
    for (int i = 0; i < EAXC_ENTRIES; i++)
      check(dp_cfg.eaxc_match[i] == model_value(REG_EAXC_MATCH + i)[16:0],
            $sformatf("dp eaxc_match %0d", i));
    for (int port = 0; port < NUM_PORTS; port++) begin
      automatic int base = 'h1000 + 'h200 * port;
      check(dp_cfg.port_enable[port] == model_value(base)[0], $sformatf("dp port_enable %0d", port));
      for (int tclass = 0; tclass < NUM_CLASSES; tclass++) begin
        check(dp_cfg.window[port][tclass].open_units == model_value(base + 8 + 2 * tclass)[15:0] &&
              dp_cfg.window[port][tclass].close_units == model_value(base + 9 + 2 * tclass)[15:0],
              $sformatf("dp window %0d class %0d", port, tclass));
      end
    end
    @(posedge tx_clk);
    check(tx_cfg.guard_ns == model_value(REG_GUARD)[15:0], "tx guard");
    for (int port = 0; port < NUM_PORTS; port++) begin
      automatic int base = 'h1000 + 'h200 * port;
      da = {model_value(base + 1)[15:0], model_value(base + 2)};
      sa = {model_value(base + 3)[15:0], model_value(base + 4)};
      check(tx_cfg.port[port].da == da && tx_cfg.port[port].sa == sa,
            $sformatf("tx addresses port %0d", port));
      check(tx_cfg.port[port].vlan_id == model_value(base + 5)[11:0], $sformatf("tx vlan %0d", port));
      for (int tclass = 0; tclass < NUM_CLASSES; tclass++)
        check(tx_cfg.port[port].window[tclass] == dp_cfg.window[port][tclass],
              $sformatf("tx window %0d class %0d", port, tclass));
    end
    @(posedge rx_clk);
    check(rx_uplane_comp == model_value(REG_UPLANE_COMP)[8:0], "du_rx uplane_comp");
  endtask

  task automatic check_all_counters(input string when);
    place_t places [$];
    int checked;
    checked = 0;
    for (int address = 'h100; address < 'h100 + RXC_COUNT; address += RXC_COUNT) begin
      spi_read(16'(address), RXC_COUNT, words);
      for (int i = 0; i < RXC_COUNT; i++) begin
        check(words[i] == true_count(address + i),
              $sformatf("%s: counter %04x = %0d, expected %0d", when, address + i, words[i],
                        true_count(address + i)));
        checked++;
      end
    end
    spi_read(16'h200, 128, words);
    for (int i = 0; i < 128; i++) begin
      check(words[i] == true_count('h200 + i),
            $sformatf("%s: counter %04x = %0d, expected %0d", when, 'h200 + i, words[i],
                      true_count('h200 + i)));
      checked++;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      automatic int base = 'h1040 + 'h200 * port;
      spi_read(16'(base), TXC_COUNT, words);
      for (int i = 0; i < TXC_COUNT; i++) begin
        check(words[i] == true_count(base + i),
              $sformatf("%s: counter %04x = %0d, expected %0d", when, base + i, words[i],
                        true_count(base + i)));
        checked++;
      end
    end
    $display("  %s: %0d counter registers compared", when, checked);
  endtask

  // Reads a counter while its domain leaves reset at a swept moment. The read
  // must give the count or DEAD with the domain code, nothing else.
  task automatic sweep_read(input int domain, input int address, input int steps);
    int dead, good, first_before;
    dead = 0;
    good = 0;
    for (int step = 0; step < steps; step++) begin
      first_before = ctl_first[domain];
      case (domain) 0: force_rx = 1'b1; 1: force_dp = 1'b1; default: force_tx = 1'b1; endcase
      wait_ns(300);
      fork
        begin
          spi_read(16'(address), 1, words);
        end
        begin
          // The read leaves the SPI port on the rising edge that ends the
          // address, so the sweep is timed from there.
          wait (int'(u_ctl.spi.phase) == 3);
          #(step * 2ns);
          case (domain) 0: force_rx = 1'b0; 1: force_dp = 1'b0; default: force_tx = 1'b0; endcase
        end
      join
      if (words[0] == (32'hDEAD_0000 | 32'(domain + 1))) dead++;
      else if (words[0] == true_count(address)) good++;
      else check(1'b0, $sformatf("domain %0d read %08x at step %0d", domain, words[0], step));
      // Sent in the first ctl cycle that shows the domain out of reset: the
      // read must return the count.
      if (ctl_first[domain] != first_before)
        check(words[0] == true_count(address),
              $sformatf("domain %0d read in the first cycle after reset gave %08x", domain, words[0]));
      wait_ns(500);
    end
    check(dead > 0 && good > 0, $sformatf("domain %0d sweep saw %0d DEAD and %0d values",
                                          domain, dead, good));
    $display("  reset sweep, domain %0d: %0d DEAD, %0d values", domain, dead, good);
  endtask

  initial begin
    $display("ctl unit testbench");
    #200ns;
    power_on = 1'b0;
    wait_ns(2000);

    // ------------------------------------------------------------------------
    // Identity and power-on values
    // ------------------------------------------------------------------------
    read_reg(REG_ID, value);
    check(value == 32'h4648_4D58, $sformatf("ID %08x", value));
    read_reg(REG_VERSION, value);
    check(value == 32'h0001_0000, $sformatf("VERSION %08x", value));
    read_reg(REG_GUARD, value);
    check(value == 32'd256, $sformatf("GUARD power-on %0d", value));
    read_reg(REG_HORIZON, value);
    check(value == 32'd0, $sformatf("HORIZON power-on %0d", value));
    write_reg(REG_ID, 32'h1234_5678);
    read_reg(REG_ID, value);
    check(value == 32'h4648_4D58, "ID ignores writes");
    check_config_outputs();

    // ------------------------------------------------------------------------
    // Read-write registers, masks, bursts and the crossing to dp, tx, du_rx
    // ------------------------------------------------------------------------
    $display("read-write registers");
    model_write(REG_NUMEROLOGY, 32'hFFFF_FFFF);
    model_write(REG_HORIZON, 32'hABCD_1E84);
    model_write(REG_GUARD, 32'h0001_0140);
    model_write(REG_UPLANE_COMP, 32'hFFFF_FE91);
    model_write(REG_IRQ_MASK, 32'h0000_0000);
    model_write(REG_CONTROL, 32'h0000_0100);
    for (int i = 0; i < 32; i += 5)
      model_write(REG_EAXC_MATCH + i, 32'hFFF0_0000 | 32'(i * 997));
    // Burst over the first eight registers of every port
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [31:0] burst [$];
      automatic int base = 'h1000 + 'h200 * port;
      burst = {};
      for (int offset = 0; offset < 14; offset++)
        burst.push_back($urandom());
      spi_write(16'(base), burst);
      foreach (burst[offset])
        model[base + offset] = burst[offset] & write_mask(base + offset);
    end
    // Read back single and in bursts
    foreach (model[address]) begin
      read_reg(address, value);
      check(value == model[address], $sformatf("register %04x read %08x, expected %08x",
                                               address, value, model[address]));
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      automatic int base = 'h1000 + 'h200 * port;
      spi_read(16'(base), 14, words);
      for (int offset = 0; offset < 14; offset++)
        check(words[offset] == model_value(base + offset),
              $sformatf("burst read %04x = %08x, expected %08x", base + offset, words[offset],
                        model_value(base + offset)));
    end
    spi_read(16'(REG_EAXC_MATCH), 32, words);
    for (int i = 0; i < 32; i++)
      check(words[i] == model_value(REG_EAXC_MATCH + i), $sformatf("eAxC burst %0d", i));
    check_config_outputs();

    // ------------------------------------------------------------------------
    // Address write while the port's header leaves
    // ------------------------------------------------------------------------
    $display("address write during a header");
    for (int step = 0; step < 2; step++) begin
      logic [47:0] da_before;
      logic [11:0] vlan_before;
      automatic int base = 'h1000 + 'h200 * 4;
      @(negedge tx_clk);
      tx_header_busy[4] = 1'b1;
      da_before   = tx_cfg.port[4].da;
      vlan_before = tx_cfg.port[4].vlan_id;
      if (step == 0) model_write(base + 2, 32'h5A5A_0F0F);
      else           model_write(base + 5, 32'h0000_0123);
      wait_ns(1000);
      check(tx_cfg.port[4].da == da_before && tx_cfg.port[4].vlan_id == vlan_before,
            $sformatf("write %0d held while the header leaves", step));
      @(negedge tx_clk);
      tx_header_busy[4] = 1'b0;
      repeat (2) @(posedge tx_clk);
      check(tx_cfg.port[4].da == {da_before[47:32], step == 0 ? 32'h5A5A_0F0F : da_before[31:0]}
            && tx_cfg.port[4].vlan_id == (step == 0 ? vlan_before : 12'h123),
            $sformatf("write %0d taken once the header has left", step));
    end
    check_config_outputs();

    model_write(REG_TOD_NEXT_SEC, 32'd1_700_000_123);
    wait_ns(2000);
    check(tod_strobes == 1 && tod_strobed == 32'd1_700_000_123,
          $sformatf("TOD_NEXT_SEC strobe %0d value %0d", tod_strobes, tod_strobed));

    // ------------------------------------------------------------------------
    // Tables: forwarded once each and read back
    // ------------------------------------------------------------------------
    $display("tables");
    table_writes = {};
    dp_table_writes = {};
    begin
      table_write_t expected [$];
      table_write_t expected_dp [$];
      for (int n = 0; n < 40; n++) begin
        automatic int port = $urandom_range(0, NUM_PORTS - 1);
        automatic int which = $urandom_range(0, 2);
        automatic int index = $urandom_range(0, 31);
        automatic int address = 'h1000 + 'h200 * port + 'h80 + 'h20 * which + index;
        automatic logic [31:0] data = $urandom();
        model_write(address, data);
        expected.push_back('{1'b1, 2'(which), 4'(port), 5'(index), data & write_mask(address)});
        if (which != 2)
          expected_dp.push_back(expected[$]);
      end
      // A burst over a whole FILTER_A table
      begin
        logic [31:0] burst [$];
        automatic int base = 'h1000 + 'h200 * 2 + 'h80;
        burst = {};
        for (int index = 0; index < 32; index++) burst.push_back($urandom());
        spi_write(16'(base), burst);
        foreach (burst[index]) begin
          model[base + index] = burst[index] & write_mask(base);
          expected.push_back('{1'b1, TW_FILTER_A, 4'd2, 5'(index), model[base + index]});
          expected_dp.push_back(expected[$]);
        end
      end
      // A burst over a whole REMAP table
      begin
        logic [31:0] burst [$];
        automatic int base = 'h1000 + 'h200 * 7 + 'hC0;
        burst = {};
        for (int index = 0; index < 32; index++) burst.push_back($urandom());
        spi_write(16'(base), burst);
        foreach (burst[index]) begin
          model[base + index] = burst[index] & 32'hFFFF;
          expected.push_back('{1'b1, TW_REMAP, 4'd7, 5'(index), burst[index] & 32'hFFFF});
        end
      end
      check(table_writes.size() == expected.size(),
            $sformatf("%0d table writes forwarded, expected %0d", table_writes.size(), expected.size()));
      foreach (expected[i])
        if (i < table_writes.size())
          check(table_writes[i] == expected[i], $sformatf("table write %0d", i));
      wait_ns(1000);
      check(dp_table_writes.size() == expected_dp.size(),
            $sformatf("%0d filter words reached dp, expected %0d", dp_table_writes.size(),
                      expected_dp.size()));
      foreach (expected_dp[i])
        if (i < dp_table_writes.size())
          check(dp_table_writes[i] == expected_dp[i],
                $sformatf("filter word %0d in dp: port %0d index %0d data %08x, expected %0d %0d %08x",
                          i, dp_table_writes[i].port, dp_table_writes[i].index,
                          dp_table_writes[i].data, expected_dp[i].port, expected_dp[i].index,
                          expected_dp[i].data));
      for (int port = 0; port < NUM_PORTS; port++) begin
        automatic int base = 'h1000 + 'h200 * port + 'h80;
        spi_read(16'(base), 96, words);
        for (int i = 0; i < 96; i++)
          check(words[i] == model_value(base + i),
                $sformatf("table read-back %04x = %08x, expected %08x", base + i, words[i],
                          model_value(base + i)));
      end
    end

    // Two filter words written while dp is held in reset wait for its end.
    // The second goes ahead after the register file's wait and crosses one
    // handshake after the first.
    begin
      table_write_t expected [2];
      dp_table_writes = {};
      force_dp = 1'b1;
      wait_ns(200);
      for (int n = 0; n < 2; n++) begin
        automatic int address = 'h1000 + 'h200 * (5 + n) + 'hA0 + 9 * n;
        model_write(address, 32'h0155_02AA + n);
        expected[n] = '{1'b1, TW_FILTER_B, 4'(5 + n), 5'(9 * n), (32'h0155_02AA + n) & write_mask(address)};
      end
      wait_ns(2000);
      check(dp_table_writes.size() == 0,
            $sformatf("%0d filter words reached dp in reset", dp_table_writes.size()));
      force_dp = 1'b0;
      wait_ns(2000);
      check(dp_table_writes.size() == 2 && dp_table_writes[0] == expected[0]
            && dp_table_writes[1] == expected[1],
            $sformatf("%0d filter words reached dp after its reset, expected 2", dp_table_writes.size()));
      check(dp_write_gap_least >= 9,
            $sformatf("filter words %0d dp cycles apart, the filters need 9", dp_write_gap_least));
    end

    // ------------------------------------------------------------------------
    // Unmapped and reserved addresses
    // ------------------------------------------------------------------------
    foreach (unmapped[i]) begin
      int address;
      address = unmapped[i];
      write_reg(address, 32'hFFFF_FFFF);
      read_reg(address, value);
      check(value == 0, $sformatf("unmapped %04x reads %08x", address, value));
    end
    check_config_outputs();

    // ------------------------------------------------------------------------
    // Control pulses, status, interrupts
    // ------------------------------------------------------------------------
    $display("control, status, interrupts");
    write_reg(REG_CONTROL, 32'h0000_0107);
    model[REG_CONTROL] = 32'h100;
    wait_ns(500);
    check(soft_pulses[0] == 1 && soft_pulses[1] == 1 && soft_pulses[2] == 1,
          $sformatf("soft reset pulses %0d %0d %0d", soft_pulses[0], soft_pulses[1], soft_pulses[2]));
    read_reg(REG_CONTROL, value);
    check(value == 32'h100, $sformatf("CONTROL reads %08x", value));
    wait_ns(1000);

    dp_ingress_open = 1'b1;
    dp_store_empty  = 1'b0;
    tx_time_valid   = 1'b1;
    pll_b_lock      = 1'b0;
    wait_ns(200);
    read_reg(REG_STATUS, value);
    check(value[STAT_PLL_A_LOCK] && !value[STAT_PLL_B_LOCK] && value[STAT_DU_CLOCK] &&
          value[STAT_INGRESS_OPEN] && value[STAT_TIME_VALID] && !value[STAT_STORE_EMPTY] &&
          value[10:8] == 3'b000, $sformatf("STATUS %08x", value));
    pll_b_lock = 1'b1;

    read_reg(REG_IRQ_STATUS, value);
    write_reg(REG_IRQ_STATUS, 32'hFF);
    read_reg(REG_IRQ_STATUS, value);
    check(value == 0, $sformatf("IRQ_STATUS after clearing %08x", value));
    @(posedge tx_clk) tx_time_need_sec <= 1'b1;
    @(posedge tx_clk) tx_time_step <= 1'b1;
    @(posedge tx_clk) tx_time_step <= 1'b0;
    phy_interrupt[1] = 1'b1;
    wait_ns(300);
    check(!irq_active, "IRQ_N asserted while masked");
    read_reg(REG_IRQ_STATUS, value);
    check(value == 32'h25, $sformatf("IRQ_STATUS %08x, expected 00000025", value));
    model_write(REG_IRQ_MASK, 32'h0000_0004);
    wait_ns(100);
    check(irq_active, "IRQ_N not asserted for an enabled interrupt");
    write_reg(REG_IRQ_STATUS, 32'h0000_0004);
    wait_ns(100);
    check(!irq_active, "IRQ_N still asserted after clearing");
    read_reg(REG_IRQ_STATUS, value);
    check(value == 32'h21, $sformatf("IRQ_STATUS after one clear %08x", value));
    read_reg(REG_PHY_CONTROL, value);
    check(value == 32'h0000_0200, $sformatf("PHY_CONTROL %08x", value));
    write_reg(REG_PHY_CONTROL, 32'h0000_0005);
    wait_ns(100);
    check(phy_reset == 3'b101, "PHY reset outputs");

    // ------------------------------------------------------------------------
    // MDIO on each bus
    // ------------------------------------------------------------------------
    $display("MDIO");
    for (int bus = 0; bus < 3; bus++) begin
      automatic int phy = 3 + bus, register = 5 + bus;
      automatic logic [15:0] data = 16'(16'hBEE0 + bus);
      write_reg(REG_MDIO_DATA_0 + 2 * bus, 32'(data));
      write_reg(REG_MDIO_CMD_0 + 2 * bus, 32'(phy << 8 | register));
      do read_reg(REG_MDIO_CMD_0 + 2 * bus, value); while (value[31]);
      check(phys[0].phy.registers[phy][register] == data || bus != 0, "MDIO write bus 0");
      check(bus != 1 || phys[1].phy.registers[phy][register] == data, "MDIO write bus 1");
      check(bus != 2 || phys[2].phy.registers[phy][register] == data, "MDIO write bus 2");
      write_reg(REG_MDIO_CMD_0 + 2 * bus, 32'(1 << 16 | (phy + 7) << 8 | register + 1));
      do read_reg(REG_MDIO_DATA_0 + 2 * bus, value); while (value[31]);
      check(value[15:0] == 16'((phy + 7) * 1000 + (register + 1) * 7),
            $sformatf("MDIO read bus %0d gave %04x", bus, value[15:0]));
    end
    check(phy_writes[0] == 1 && phy_writes[1] == 1 && phy_writes[2] == 1 &&
          phy_reads[0] == 1 && phy_reads[1] == 1 && phy_reads[2] == 1,
          "one MDIO write and read on each bus");
    check(phy_errors[0] == 0 && phy_errors[1] == 0 && phy_errors[2] == 0, "MDIO protocol");

    // ------------------------------------------------------------------------
    // Counters: traffic, exact totals, clears, DROPPED
    // ------------------------------------------------------------------------
    $display("counters");
    rx_enable = '1;
    dp_enable = '1;
    tx_enable = '1;
    wait_ns(20_000);
    rx_enable = '0;
    dp_enable = '0;
    tx_enable = '0;
    wait_ns(5_000);
    check_all_counters("after traffic");

    foreach (cleared[i]) begin
      int address;
      address = cleared[i];
      check(true_count(address) != 0, $sformatf("counter %04x has counted", address));
      write_reg(address, 32'h0);
      zero_count(address);
      read_reg(address, value);
      check(value == 0, $sformatf("counter %04x after clear %0d", address, value));
    end
    read_reg(REG_DROPPED, value);
    check(value == 0, $sformatf("DROPPED %0d with every domain running", value));

    // TOD pair through the tx bridge. TOD_NS is read 20 us after TOD_SEC and
    // must still give the instant of the TOD_SEC read.
    tod_running = 1'b1;
    for (int n = 0; n < 6; n++) begin
      logic [31:0] seconds, nanoseconds;
      longint earlier, middle, seen;
      earlier = longint'(tx_tod_sec) * 1_000_000_000 + tx_tod_ns;
      read_reg(REG_TOD_SEC, seconds);
      middle = longint'(tx_tod_sec) * 1_000_000_000 + tx_tod_ns;
      wait_ns(20_000);
      read_reg(REG_TOD_NS, nanoseconds);
      seen  = longint'(seconds) * 1_000_000_000 + nanoseconds;
      check(seen >= earlier && seen <= middle && nanoseconds % 8 == 0,
            $sformatf("TOD %0d.%09d outside %0d..%0d", seconds, nanoseconds, earlier, middle));
      wait_ns(150_000);
    end
    read_reg(REG_TRIM, value);
    check(value == 32'h0000_1234, $sformatf("TRIM %08x", value));

    // TRIM write: one strobe in tx with the value, reads still from tx
    write_reg(REG_TRIM, 32'hFFF0_8001);
    wait_ns(2000);
    check(trim_strobes == 1 && trim_strobed == 32'hFFF0_8001,
          $sformatf("TRIM write: %0d strobes, value %08x", trim_strobes, trim_strobed));
    read_reg(REG_TRIM, value);
    check(value == 32'h0000_1234, $sformatf("TRIM after a write reads %08x from tx", value));
    write_reg(REG_TRIM, 32'h0000_0000);
    write_reg(REG_TRIM, 32'h0001_0002);
    wait_ns(2000);
    check(trim_strobes == 3 && trim_strobed == 32'h0001_0002,
          $sformatf("TRIM writes back to back: %0d strobes, last %08x", trim_strobes, trim_strobed));

    // A write while tx is in reset arrives when the reset ends
    force_tx = 1'b1;
    wait_ns(300);
    write_reg(REG_TRIM, 32'h8000_0007);
    wait_ns(2000);
    check(trim_strobes == 3, "no TRIM strobe while tx is in reset");
    force_tx = 1'b0;
    wait_ns(2000);
    check(trim_strobes == 4 && trim_strobed == 32'h8000_0007 && trim_strobes_in_reset == 0,
          $sformatf("TRIM written in a tx reset: %0d strobes, value %08x", trim_strobes, trim_strobed));
    read_reg(REG_DROPPED, value);
    check(value == 0, $sformatf("DROPPED %0d after TRIM writes", value));

    // ------------------------------------------------------------------------
    // A counter read racing its increments
    // ------------------------------------------------------------------------
    $display("counter read racing increments");
    begin
      automatic int address = 'h1000 + 'h200 * 4 + 'h40 + TXC_Q_FULL;   // dp line 8 + 32 + 1
      logic [31:0] previous;
      int unsigned low, high;
      previous = 0;
      dp_rate = 1;
      dp_enable[8 + 8 * 4 + 1] = 1'b1;
      // A read lags its events by at most one pass of the bank (2 us in dp),
      // so the count from 3 us before the transfer is a floor.
      for (int n = 0; n < 40; n++) begin
        low = true_count(address);
        wait_ns(3_000);
        read_reg(address, value);
        high = true_count(address);
        check(value >= previous && value >= low && value <= high,
              $sformatf("racing read %0d outside %0d..%0d (previous %0d)", value, low, high, previous));
        previous = value;
      end
      dp_enable = '0;
      dp_rate = 4;
      wait_ns(5_000);
      read_reg(address, value);
      check(value == true_count(address), $sformatf("racing counter settles at %0d, expected %0d",
                                                    value, true_count(address)));
    end

    // ------------------------------------------------------------------------
    // Histories: contents, count, a read racing the writes
    // ------------------------------------------------------------------------
    $display("histories");
    for (int h = 0; h <= NUM_PORTS; h++) history_gap[h] = 9 + h;
    wait_ns(30_000);
    for (int h = 0; h <= NUM_PORTS; h++) history_gap[h] = 0;
    wait_ns(1_000);
    for (int h = 0; h <= NUM_PORTS; h++) begin
      logic [31:0] count;
      read_reg(REG_HIST_COUNT + h, count);
      check(count == history_sent[h], $sformatf("HIST_COUNT %0d = %0d, expected %0d",
                                                h, count, history_sent[h]));
      for (int entry = 0; entry < 64; entry += 9) begin
        logic [31:0] record;
        logic [95:0] data;
        spi_read(16'(REG_HIST_BASE + 'h100 * h + 4 * entry), 4, words);
        record = count - 1 - 32'((int'((count - 1) % 64) - entry + 64) % 64);
        data = record_data(h, record);
        check(words[0] == record && {words[1], words[2], words[3]} == data,
              $sformatf("history %0d entry %0d: record %0d, expected %0d", h, entry, words[0], record));
      end
    end

    // Newest slot read over and over while records keep arriving at the
    // source's full rate: every read must be one whole record.
    history_gap[0] = 6;
    history_gap[5] = 6;
    for (int n = 0; n < 150; n++) begin
      automatic int h = (n % 2 == 0) ? 0 : 5;
      logic [31:0] count, record;
      int entry;
      read_reg(REG_HIST_COUNT + h, count);
      entry = int'((count + 32'(n % 3)) % 64);
      spi_read(16'(REG_HIST_BASE + 'h100 * h + 4 * entry), 4, words);
      record = words[0];
      check(record % 64 == entry && {words[1], words[2], words[3]} == record_data(h, record),
            $sformatf("racing history %0d entry %0d read record %0d with mixed words", h, entry, record));
    end
    check(history_retries > 0, $sformatf("history reads retried %0d times", history_retries));
    $display("  history reads that met a write and were retried: %0d", history_retries);

    // Readable with the source clock stopped: DU clock lost mid-stream
    rx_clock_run = 1'b0;
    history_gap[0] = 0;
    history_gap[5] = 0;
    wait_ns(5_000);
    begin
      logic [31:0] count;
      read_reg(REG_HIST_COUNT, count);
      for (int back = 1; back <= 63; back += 7) begin
        automatic int entry = int'((count - 32'(back)) % 64);
        spi_read(16'(REG_HIST_BASE + 4 * entry), 4, words);
        check(words[0] == count - 32'(back) && {words[1], words[2], words[3]} == record_data(0, words[0]),
              $sformatf("ingress history with DU clock stopped, entry %0d: record %0d, expected %0d",
                        entry, words[0], count - 32'(back)));
      end
      // The slot of a record cut short by the stop holds the record 64 back
      // if the write had not begun, otherwise it reads as not belonging to
      // its slot.
      begin
        automatic int entry = int'(count % 64);
        spi_read(16'(REG_HIST_BASE + 4 * entry), 4, words);
        check((words[0] == count - 32'd64 && {words[1], words[2], words[3]} == record_data(0, words[0])) ||
              (words[0] == 32'(entry ^ 1) && {words[1], words[2], words[3]} == 96'd0),
              $sformatf("slot %0d after the stop: record %0d", entry, words[0]));
        $display("  slot being written when the DU clock stopped reads record %0d", words[0]);
      end
    end

    // ------------------------------------------------------------------------
    // DU clock loss: status, interrupt, DEAD reads, dropped writes, resume
    // ------------------------------------------------------------------------
    $display("DU clock loss and resume");
    read_reg(REG_STATUS, value);
    check(!value[STAT_DU_CLOCK] && value[8], $sformatf("STATUS with DU clock lost %08x", value));
    read_reg(REG_IRQ_STATUS, value);
    check(value[IRQ_DU_LOSS], $sformatf("DU loss interrupt %08x", value));
    read_reg('h100 + RXC_FRAMES, value);
    check(value == 32'hDEAD_0001, $sformatf("du_rx counter in reset reads %08x", value));
    read_reg('h100 + RXC_MALFORMED, value);
    check(value == 32'hDEAD_0001, $sformatf("two-domain counter with du_rx in reset %08x", value));
    read_reg('h100 + RXC_DUPLICATE, value);
    check(value == true_count('h100 + RXC_DUPLICATE), "dp counter while du_rx is in reset");
    write_reg('h100 + RXC_FRAMES, 0);
    write_reg('h100 + RXC_MALFORMED, 0);
    dp_total[dp_line_of_global(RXC_MALFORMED)] = 0;   // du_rx's half stays
    read_reg(REG_DROPPED, value);
    check(value == 2, $sformatf("DROPPED %0d after two writes into du_rx in reset", value));
    write_reg(REG_DROPPED, 32'h5);
    read_reg(REG_DROPPED, value);
    check(value == 0, "DROPPED clears on write");
    begin
      realtime restart, released;
      rx_clock_run = 1'b1;
      restart = $realtime;
      wait (!du_reset_request);
      released = $realtime;
      check(released - restart >= 100us && released - restart <= 102us,
            $sformatf("du_rx reset released %0t after the clock returned", released - restart));
    end
    wait_ns(1_000);
    read_reg('h100 + RXC_FRAMES, value);
    check(value == rx_total[RXC_FRAMES], $sformatf("du_rx counter after resume %0d", value));

    // A PHY whose link drops to 100 Mb/s gives RXC at 25 MHz, which must
    // count as lost. 40 MHz is above the 32 MHz limit and stays present. At
    // 25 MHz the toggle still changes every 2.56 us, and DU_CLOCK must stay
    // low throughout, sampled every 100 ns.
    $display("DU clock at 40 MHz and 25 MHz");
    rx_half_ps = 12_500;
    du_request_seen = 1'b0;
    watch_du_request = 1'b1;
    wait_ns(20_000);
    watch_du_request = 1'b0;
    check(!du_request_seen && u_ctl.du_clock_present, "DU clock at 40 MHz taken as lost");
    rx_half_ps = 20_000;
    wait_ns(4_000);
    du_release_seen = 1'b0;
    watch_du_release = 1'b1;
    slow_present_seen = 1'b0;
    repeat (300) begin
      wait_ns(100);
      if (u_ctl.du_clock_present)
        slow_present_seen = 1'b1;
    end
    watch_du_release = 1'b0;
    read_reg(REG_STATUS, value);
    check(!du_release_seen && du_reset_request && value[8],
          $sformatf("DU clock at 25 MHz taken as present, STATUS %08x", value));
    check(!slow_present_seen, "DU_CLOCK rose while RXC ran at 25 MHz");
    rx_half_ps = 4_001;
    wait (!du_reset_request);
    wait_ns(1_000);

    // ------------------------------------------------------------------------
    // Each far domain in reset, then the first cycle after its reset
    // ------------------------------------------------------------------------
    $display("far domains in reset");
    force_dp = 1'b1;
    wait_ns(300);
    read_reg('h205, value);
    check(value == 32'hDEAD_0002, $sformatf("dp counter in reset reads %08x", value));
    read_reg('h1043, value);
    check(value == 32'hDEAD_0002, $sformatf("tx_bad_frame with dp in reset %08x", value));
    read_reg('h1040, value);
    check(value == true_count('h1040), "tx-only counter while dp is in reset");
    force_dp = 1'b0;
    force_tx = 1'b1;
    wait_ns(300);
    read_reg(REG_TOD_SEC, value);
    check(value == 32'hDEAD_0003, $sformatf("TOD_SEC with tx in reset %08x", value));
    read_reg('h1040, value);
    check(value == 32'hDEAD_0003, $sformatf("tx counter in reset %08x", value));
    force_tx = 1'b0;
    wait_ns(300);

    for (int n = 0; n < 30; n++) rx_enable[n % RX_LINES] = 1'b1;
    dp_enable = '1;
    tx_enable = '1;
    wait_ns(2_000);
    rx_enable = '0;
    dp_enable = '0;
    tx_enable = '0;
    wait_ns(5_000);
    sweep_read(0, 'h100 + RXC_FRAMES, 70);
    sweep_read(1, 'h205, 70);
    sweep_read(2, 'h1240, 70);
    check(ctl_first[0] > 0 && ctl_first[1] > 0 && ctl_first[2] > 0,
          $sformatf("accesses sent in the first cycle out of reset: %0d %0d %0d",
                    ctl_first[0], ctl_first[1], ctl_first[2]));
    $display("  accesses sent in the first ctl cycle after the reset: %0d %0d %0d",
             ctl_first[0], ctl_first[1], ctl_first[2]);

    // Writes into dp with a short reset pulse swept across the request: a
    // write counted dropped must not have cleared, and one taken must have.
    begin
      automatic int address = 'h209;
      automatic int taken = 0, dropped_seen = 0;
      logic [31:0] dropped_before, dropped_after;
      for (int step = 0; step < 80; step++) begin
        automatic int far_before = far_first[1];
        dp_enable[88 + 3 * 2 + 1] = 1'b1;
        wait_ns(300);
        dp_enable = '0;
        wait_ns(4_000);
        read_reg(REG_DROPPED, dropped_before);
        fork
          write_reg(address, 32'h0);
          begin
            wait (int'(u_ctl.spi.phase) == 2 && u_ctl.spi.count == 6'd30);
            #(step * 5ns);
            force_dp = 1'b1;
            #1ns;
            force_dp = 1'b0;
          end
        join
        wait_ns(1_000);
        read_reg(REG_DROPPED, dropped_after);
        read_reg(address, value);
        // A write waiting in dp's first cycle out of reset must be taken.
        if (far_first[1] != far_before)
          check(dropped_after == dropped_before && value == 0,
                $sformatf("write met dp's first cycle after reset and was dropped (step %0d)", step));
        if (dropped_after == dropped_before + 1) begin
          dropped_seen++;
          check(value == true_count(address), $sformatf("dropped clear changed the counter to %0d", value));
        end else begin
          taken++;
          check(dropped_after == dropped_before && value == 0,
                $sformatf("clear taken but counter %0d, DROPPED %0d -> %0d", value,
                          dropped_before, dropped_after));
          zero_count(address);
        end
      end
      check(taken > 0 && dropped_seen > 0, $sformatf("write sweep: %0d taken, %0d dropped",
                                                     taken, dropped_seen));
      check(far_first[1] > 0, $sformatf("requests waiting in dp's first cycle out of reset: %0d",
                                        far_first[1]));
      $display("  write sweep: %0d taken, %0d dropped, %0d met dp's first cycle",
               taken, dropped_seen, far_first[1]);
    end

    // ------------------------------------------------------------------------
    // dp clock stopped: configuration writes go ahead and land on restart
    // ------------------------------------------------------------------------
    $display("dp clock stopped");
    begin
      logic [31:0] dropped_before;
      int          restart_edges;
      bit          arrived_in_reset;
      read_reg(REG_DROPPED, dropped_before);
      force_dp = 1'b1;
      wait_ns(100);
      force dp_clk = 1'b0;
      config_held = 0;
      model_write(REG_HORIZON, 32'h0000_1111);
      model_write(REG_HORIZON, 32'h0000_2222);
      model_write('h1000 + 'h200 * 3 + 8, 32'h0000_0ABC);
      model_write(REG_GUARD, 32'h0000_0150);
      wait_ns(2_000);
      check(u_ctl.config_busy, "configuration not busy with the dp clock stopped");
      check(config_held == 3 * 63,
            $sformatf("%0d cycles held over three writes with dp stopped, expected 3 x 63", config_held));
      check(tx_cfg.guard_ns == 16'h0150 && tx_cfg.port[3].window[0].open_units == 16'h0ABC,
            "tx configuration written with the dp clock stopped did not arrive");
      read_reg(REG_HORIZON, value);
      check(value == 32'h0000_2222, $sformatf("HORIZON reads %08x with dp stopped", value));
      read_reg(REG_DROPPED, value);
      check(value == dropped_before, "configuration writes with dp stopped counted as dropped");

      // Clock back first, reset released later, as a PLL relocks
      release dp_clk;
      restart_edges = 0;
      fork
        begin
          while (dp_cfg.horizon != 16'h2222 && restart_edges < 1000) begin
            @(posedge dp_clk);
            restart_edges++;
          end
          arrived_in_reset = dp_cfg.horizon == 16'h2222 && dp_rst;
        end
        wait_ns(1_000);
      join
      force_dp = 1'b0;
      wait (!dp_rst);
      #1;
      check(dp_cfg.horizon == 16'h2222 && dp_cfg.window[3][0].open_units == 16'h0ABC,
            $sformatf("dp configuration at the end of its reset: horizon %04x", dp_cfg.horizon));
      check(arrived_in_reset, "dp configuration not captured while dp was in reset");
      $display("  last HORIZON value in dp %0d dp cycles after the clock restarted", restart_edges);
      wait_ns(1_000);
      check(!u_ctl.config_busy, "configuration still busy after the dp clock restarted");
      check_config_outputs();
    end

    // ------------------------------------------------------------------------
    // ctl reset keeps configuration and counters
    // ------------------------------------------------------------------------
    $display("ctl reset");
    // A transfer cut by a ctl reset is ignored to its end, and the first one
    // after it works. The clock monitor keeps its verdict, so du_rx stays out
    // of reset.
    du_request_seen = 1'b0;
    watch_du_request = 1'b1;
    fork
      spi_read(16'(REG_GUARD), 1, words);
      begin
        wait (int'(u_ctl.spi.phase) == 1);
        #200ns;
        force_ctl = 1'b1;
        miso_expected = 1'b0;
        #100ns;
        force_ctl = 1'b0;
      end
    join
    miso_expected = 1'b1;
    read_reg(REG_ID, value);
    check(value == 32'h4648_4D58, $sformatf("first transfer after a ctl reset read ID %08x", value));
    read_reg(REG_STATUS, value);
    check(value[STAT_DU_CLOCK] && !value[8], $sformatf("STATUS after a ctl reset %08x", value));
    read_reg('h100 + RXC_FRAMES, value);
    check(value == rx_total[RXC_FRAMES], $sformatf("du_rx counter just after a ctl reset %08x", value));
    watch_du_request = 1'b0;
    check(!du_request_seen, "du_rx reset requested after a ctl reset with the DU clock present");
    wait_ns(200_000);
    foreach (model[address]) begin
      if (address >= 'h1080) break;
      read_reg(address, value);
      check(value == model[address], $sformatf("after ctl reset %04x = %08x, expected %08x",
                                               address, value, model[address]));
    end
    check_all_counters("after ctl reset");
    check_config_outputs();

    // A ctl reset in the cycle of a tx commit: the write still reaches tx once
    // the reset ends, and a later write of another field of the same port does
    // not stand in for it.
    $display("ctl reset on a tx commit");
    begin
      automatic int base = 'h1000 + 'h200 * 3;
      fork
        model_write(base + 2, 32'h1357_9BDF);
        begin
          wait (u_ctl.tx_commit[3]);
          #1ps;
          force_ctl = 1'b1;
          #1ps;
          check(u_ctl.tx_commit[3] && ctl_rst, "ctl reset missed the tx commit");
          #100ns;
          force_ctl = 1'b0;
        end
      join
      wait_ns(2_000);
      model_write(base + 5, 32'h0000_0ACE);
      check_config_outputs();
    end

    wait (wait_done);
    $display("configuration write wait: %0d passed, %0d failed", wait_passed, wait_failed);
    passed += wait_passed;
    failed += wait_failed;

    wait (bank_rx_done && bank_dp_done && bank_tx_done && bank_eaxc_done);
    $display("counter bank stress: du_rx layout %0d/%0d, dp layout %0d/%0d, tx layout %0d/%0d, dp with eAxC lines coalesced %0d/%0d passed/failed",
             bank_rx_passed, bank_rx_failed, bank_dp_passed, bank_dp_failed,
             bank_tx_passed, bank_tx_failed, bank_eaxc_passed, bank_eaxc_failed);
    passed += bank_rx_passed + bank_dp_passed + bank_tx_passed + bank_eaxc_passed;
    failed += bank_rx_failed + bank_dp_failed + bank_tx_failed + bank_eaxc_failed;
    $display("%0d SPI transfers", transfers);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "ctl unit testbench failed");
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ctl unit testbench timed out");
  end

endmodule
