// ============================================================================
// fh_regfile.sv : register map, configuration and access dispatch
// ============================================================================

module fh_regfile
  import fh_pkg::*;
(
  // The pulse outputs start low, so that nothing is committed or started at
  // the first ctl edge, before the reset has cleared them.
  /* verilator lint_off PROCASSINIT */
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   bus_valid,
  output logic                   bus_ready,
  input  logic                   bus_write,
  input  logic [15:0]            bus_addr,
  input  logic [31:0]            bus_wdata,
  output logic                   bus_rvalid    = 1'b0,
  output logic [31:0]            bus_rdata,

  output dp_cfg_t                dp_cfg,
  output logic                   dp_commit     = 1'b0,
  input  logic                   config_busy,
  output logic [31:0]            tx_word,
  output logic [4:0]             tx_fields,
  output logic [NUM_PORTS:0]     tx_commit     = '0,
  output logic [8:0]             rx_uplane_comp,
  output logic                   rx_commit     = 1'b0,
  output logic [31:0]            tod_next_sec,
  output logic                   tod_commit    = 1'b0,
  output logic [31:0]            trim_value,
  output logic                   trim_commit   = 1'b0,
  output table_write_t           table_write   = '0,

  output logic                   soft_reset_du = 1'b0,
  output logic                   soft_reset_dp = 1'b0,
  output logic                   soft_reset_tx = 1'b0,
  output logic [2:0]             phy_reset,
  output logic                   irq_active    = 1'b0,

  input  logic [10:0]            status,
  input  logic                   time_step,
  input  logic [2:0]             phy_interrupt,

  output logic [2:0]             bridge_start  = '0,
  output logic                   bridge_write,
  output logic [2:0][10:0]       bridge_addr,
  input  logic [2:0]             bridge_done,
  input  logic [2:0]             bridge_ok,
  input  logic [2:0][31:0]       bridge_data,

  output logic                   history_start = 1'b0,
  output logic [3:0]             history_select,
  output logic [5:0]             history_entry,
  output logic [1:0]             history_word,
  input  logic                   history_done,
  input  logic [31:0]            history_data,
  output logic                   count_start   = 1'b0,
  output logic [3:0]             count_history,
  input  logic                   count_done,
  input  logic [31:0]            count_data,

  output logic [2:0]             mdio_start    = '0,
  output logic                   mdio_read,
  output logic [4:0]             mdio_phy,
  output logic [4:0]             mdio_reg,
  output logic [2:0][15:0]       mdio_wdata,
  input  logic [2:0]             mdio_busy,
  input  logic [2:0]             mdio_done,
  input  logic [2:0][15:0]       mdio_rdata
  /* verilator lint_on PROCASSINIT */
);

  // ==========================================================================
  // Registers beyond those named in fh_pkg
  // ==========================================================================

  localparam logic [15:0] REG_DROPPED     = 16'h0006;
  localparam logic [15:0] REG_PHY_CONTROL = 16'h0007;
  localparam logic [15:0] REG_MDIO_CMD    = 16'h0010;   // + 2 * bus
  localparam logic [15:0] REG_MDIO_DATA   = 16'h0011;   // + 2 * bus

  localparam logic [31:0] ID_VALUE      = 32'h4648_4D58;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [31:0] DEAD          = 32'hDEAD_0000;

  // ==========================================================================
  // Counter owners and lines in each domain's counter bank
  // ==========================================================================

  // Bridges: 0 du_rx, 1 dp, 2 tx. A counter fed from two domains reads as the
  // sum of both lines and is cleared in both.
  localparam logic [RXC_COUNT-1:0] RX_IN_DU = 21'h1F_03FF;
  localparam logic [RXC_COUNT-1:0] RX_IN_DP = 21'h00_FC40;
  localparam logic [TXC_COUNT-1:0] TX_IN_TX = 14'h107F;
  localparam logic [TXC_COUNT-1:0] TX_IN_DP = 14'h3F88;

  localparam logic [1:0] SELECT_COUNTER = 2'd0;
  localparam logic [1:0] SELECT_TOD_SEC = 2'd1;
  localparam logic [1:0] SELECT_TOD_NS  = 2'd2;
  localparam logic [1:0] SELECT_TRIM    = 2'd3;

  // ==========================================================================
  // Decode
  // ==========================================================================

  typedef enum logic [3:0] {
    K_NONE, K_ID, K_VERSION, K_STATUS, K_IRQ_STATUS, K_DROPPED, K_PHY,
    K_MDIO_CMD, K_MDIO_DATA, K_SHADOW, K_BRIDGE, K_HIST_COUNT, K_HISTORY
  } kind_t;

  typedef enum logic [3:0] {
    T_CONTROL, T_IRQ_MASK, T_NUMEROLOGY, T_HORIZON, T_GUARD, T_UPLANE, T_TOD,
    T_EAXC, T_PORT_ENABLE, T_DA_HI, T_DA_LO, T_SA_HI, T_SA_LO, T_VLAN, T_WINDOW,
    T_TABLE
  } target_t;

  typedef struct packed {
    kind_t       kind;
    target_t     target;
    logic [10:0] shadow_addr;
    logic [31:0] mask;
    logic [3:0]  port;
    logic [4:0]  index;
    logic [1:0]  table_select;
    logic [1:0]  window_class;
    logic        window_close;
    logic [1:0]  mdio_bus;
    logic [2:0]  owners;
    logic        counter;
    logic        trim;
    logic [2:0][10:0] far_addr;
    logic [3:0]  history;
    logic [5:0]  entry;
    logic [1:0]  word;
  } decoded_t;

  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  decoded_t    decoded;
  decoded_t    decoding;

  always_comb begin
    logic [15:0] address;
    logic [4:0]  port_field;
    logic [8:0]  offset;
    logic [5:0]  counter_index;
    logic [3:0]  port;
    logic [8:0]  dp_line;

    address    = request_addr;
    port_field = address[13:9];
    offset     = address[8:0];
    port       = 4'(port_field - 5'd8);
    counter_index = address[5:0];
    dp_line    = '0;
    decoding   = '0;
    decoding.kind = K_NONE;

    if (address[15:6] == 10'h000) begin
      decoding.shadow_addr = 11'(address[5:0]);
      decoding.kind        = K_SHADOW;
      decoding.mdio_bus    = 2'(address[2:1]);
      decoding.index       = address[4:0];
      if (address[5]) begin
        decoding.target = T_EAXC;
        decoding.mask   = 32'h0001_FFFF;
      end else begin
        unique case (address)
          REG_ID:           decoding.kind = K_ID;
          REG_VERSION:      decoding.kind = K_VERSION;
          REG_STATUS:       decoding.kind = K_STATUS;
          REG_IRQ_STATUS:   decoding.kind = K_IRQ_STATUS;
          REG_DROPPED:      decoding.kind = K_DROPPED;
          REG_PHY_CONTROL:  decoding.kind = K_PHY;
          REG_CONTROL:      begin decoding.target = T_CONTROL;    decoding.mask = 32'h0000_0100; end
          REG_IRQ_MASK:     begin decoding.target = T_IRQ_MASK;   decoding.mask = 32'h0000_007F; end
          REG_NUMEROLOGY:   begin decoding.target = T_NUMEROLOGY; decoding.mask = 32'h0000_0001; end
          REG_HORIZON:      begin decoding.target = T_HORIZON;    decoding.mask = 32'h0000_FFFF; end
          REG_GUARD:        begin decoding.target = T_GUARD;      decoding.mask = 32'h0000_FFFF; end
          REG_UPLANE_COMP:  begin decoding.target = T_UPLANE;     decoding.mask = 32'h0000_01FF; end
          REG_TOD_NEXT_SEC: begin decoding.target = T_TOD;        decoding.mask = 32'hFFFF_FFFF; end
          REG_TOD_SEC, REG_TOD_NS, REG_TRIM: begin
            decoding.kind        = K_BRIDGE;
            decoding.owners      = 3'b100;
            decoding.trim        = address == REG_TRIM;
            decoding.far_addr[2] = {address == REG_TOD_SEC ? SELECT_TOD_SEC :
                                    address == REG_TOD_NS  ? SELECT_TOD_NS : SELECT_TRIM, 9'd0};
          end
          REG_MDIO_CMD, REG_MDIO_CMD + 16'd2, REG_MDIO_CMD + 16'd4:
            decoding.kind = K_MDIO_CMD;
          REG_MDIO_DATA, REG_MDIO_DATA + 16'd2, REG_MDIO_DATA + 16'd4:
            decoding.kind = K_MDIO_DATA;
          default:
            decoding.kind = K_NONE;
        endcase
      end
    end else if (address[15:6] == 10'h004) begin
      if (counter_index < 6'(RXC_COUNT)) begin
        unique case (counter_index)
          6'(RXC_MALFORMED): dp_line = 9'd6;
          default:           dp_line = 9'(counter_index - 6'd10);
        endcase
        decoding.kind        = K_BRIDGE;
        decoding.counter     = 1'b1;
        decoding.owners      = {1'b0, RX_IN_DP[counter_index[4:0]], RX_IN_DU[counter_index[4:0]]};
        decoding.far_addr[0] = {SELECT_COUNTER, 9'(counter_index)};
        decoding.far_addr[1] = {SELECT_COUNTER, dp_line};
      end
    end else if (address[15:7] == 9'h004) begin
      if (address[1:0] != 2'd3) begin
        decoding.kind        = K_BRIDGE;
        decoding.counter     = 1'b1;
        decoding.owners      = 3'b010;
        decoding.far_addr[1] = {SELECT_COUNTER,
                                9'(CNT_DP_EAXC_BASE) + {3'd0, address[6:2], 1'b0} + 9'(address[6:2]) +
                                9'(address[1:0])};
      end
    end else if (address[15:4] == 12'h030) begin
      if (address[3:0] <= 4'(NUM_PORTS)) begin
        decoding.kind    = K_HIST_COUNT;
        decoding.history = address[3:0];
      end
    end else if (address[15:14] == 2'b00 && port_field >= 5'd8 &&
                 port_field < 5'(8 + NUM_PORTS)) begin
      decoding.port = port;
      if (offset[8:4] == 5'h00) begin
        decoding.kind        = K_SHADOW;
        decoding.shadow_addr = 11'd64 + {3'd0, port, offset[3:0]};
        decoding.window_class = offset[2:1];
        decoding.window_close = offset[0];
        unique case (offset[3:0])
          4'h0: begin decoding.target = T_PORT_ENABLE; decoding.mask = 32'h0000_0001; end
          4'h1: begin decoding.target = T_DA_HI;       decoding.mask = 32'h0000_FFFF; end
          4'h2: begin decoding.target = T_DA_LO;       decoding.mask = 32'hFFFF_FFFF; end
          4'h3: begin decoding.target = T_SA_HI;       decoding.mask = 32'h0000_FFFF; end
          4'h4: begin decoding.target = T_SA_LO;       decoding.mask = 32'hFFFF_FFFF; end
          4'h5: begin decoding.target = T_VLAN;        decoding.mask = 32'h0000_0FFF; end
          4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD: begin
            decoding.target = T_WINDOW;
            decoding.mask   = 32'h0000_FFFF;
          end
          default: decoding.kind = K_NONE;
        endcase
      end else if (offset[8:4] == 5'h04) begin
        if (offset[3:0] < 4'(TXC_COUNT)) begin
          decoding.kind        = K_BRIDGE;
          decoding.counter     = 1'b1;
          decoding.owners      = {TX_IN_TX[offset[3:0]], TX_IN_DP[offset[3:0]], 1'b0};
          decoding.far_addr[1] = {SELECT_COUNTER,
                                  9'(CNT_DP_PORT_BASE) + {2'd0, port, 3'd0} +
                                  (offset[3:0] == 4'(TXC_BAD_FRAME) ? 9'd0 : 9'(offset[3:0] - 4'd6))};
          decoding.far_addr[2] = {SELECT_COUNTER, {2'd0, port, 3'd0} +
                                  (offset[3:0] == 4'(TXC_FLUSHED) ? 9'(TX_LINE_FLUSHED) : 9'(offset[3:0]))};
        end
      end else if (offset[8:5] == 4'h4 || offset[8:5] == 4'h5 || offset[8:5] == 4'h6) begin
        decoding.kind         = K_SHADOW;
        decoding.target       = T_TABLE;
        decoding.index        = offset[4:0];
        decoding.table_select = 2'(offset[8:5] - 4'h4);
        decoding.shadow_addr  = 11'd256 + {1'b0, decoding.table_select, 8'd0} +
                                {3'd0, decoding.table_select, 6'd0} + {2'd0, port, offset[4:0]};
        unique case (decoding.table_select)
          TW_FILTER_A: decoding.mask = 32'hCFFF_0FFF;
          TW_FILTER_B: decoding.mask = 32'h03FF_03FF;
          default:     decoding.mask = 32'h0000_FFFF;
        endcase
      end
    end else if (address[15:12] == 4'h4 && address[11:8] <= 4'(NUM_PORTS)) begin
      decoding.kind    = K_HISTORY;
      decoding.history = address[11:8];
      decoding.entry   = address[7:2];
      decoding.word    = address[1:0];
    end
  end

  // ==========================================================================
  // Shadow of everything written, for read-back
  // ==========================================================================

  localparam int SHADOW_WORDS = 256 + 3 * 320;

  logic [31:0] shadow [SHADOW_WORDS];
  logic [31:0] shadow_read;

  initial begin
    for (int word = 0; word < SHADOW_WORDS; word++)
      shadow[word] = '0;
    shadow[11'(REG_GUARD)] = 32'd256;
  end

  // ==========================================================================
  // Configuration, cleared only at power-on
  // ==========================================================================

  /* verilator lint_off PROCASSINIT */
  logic                         ingress_enable = 1'b0;
  logic                         numerology     = 1'b0;
  logic [15:0]                  horizon        = '0;
  logic [8:0]                   uplane_comp    = '0;
  logic [31:0]                  next_second    = '0;
  logic [31:0]                  host_trim      = '0;
  logic [6:0]                   irq_mask       = '0;
  eaxc_match_t [EAXC_ENTRIES-1:0] eaxc_match   = '0;
  logic [NUM_PORTS-1:0]         port_enable    = '0;
  logic [31:0]                  tx_held_word   = '0;
  logic [4:0]                   tx_held_fields = '0;
  window_t [NUM_PORTS-1:0][NUM_CLASSES-1:0] window = '0;
  logic [2:0]                   phy_reset_bits = '0;
  logic [2:0][15:0]             mdio_data      = '0;
  logic [2:0]                   mdio_was_read  = '0;
  logic [2:0][16:0]             mdio_command   = '0;
  logic [10:0]                  status_last    = '0;
  logic [2:0]                   phy_last       = '0;
  logic [6:0]                   irq_status     = '0;
  logic [31:0]                  dropped        = '0;
  /* verilator lint_on PROCASSINIT */

  always_comb begin
    dp_cfg.ingress_enable = ingress_enable;
    dp_cfg.numerology     = numerology;
    dp_cfg.horizon        = horizon;
    dp_cfg.uplane_comp    = uplane_comp;
    dp_cfg.eaxc_match     = eaxc_match;
    dp_cfg.port_enable    = port_enable;
    dp_cfg.window         = window;

  end

  assign tx_word        = tx_held_word;
  assign tx_fields      = tx_held_fields;
  assign rx_uplane_comp = uplane_comp;
  assign tod_next_sec   = next_second;
  assign trim_value     = host_trim;
  assign phy_reset      = phy_reset_bits;

  // The tx-only registers are held in tx alone. A write to one of them loads
  // the held word and names its field (DA_HI, DA_LO, SA_HI, SA_LO, VLAN from
  // bit 0), and the port's tx mirror captures that field only. Enable and
  // window writes clear the field bits, so their commit recaptures no word.
  function automatic logic [4:0] tx_field(input target_t target);
    unique case (target)
      T_DA_HI: return 5'b00001;
      T_DA_LO: return 5'b00010;
      T_SA_HI: return 5'b00100;
      T_SA_LO: return 5'b01000;
      default: return 5'b10000;
    endcase
  endfunction

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  // A status bit sets its interrupt on the edge into the reported condition.
  // A write of 1 clears the bit, and an event in the same cycle wins.
  localparam int IRQ_PHY = 4;

  logic [6:0]  irq_events;
  logic [6:0]  irq_clear;

  always_comb begin
    irq_events                    = '0;
    irq_events[IRQ_TIME_NEED_SEC] = status[STAT_TIME_NEED_SEC] & ~status_last[STAT_TIME_NEED_SEC];
    irq_events[IRQ_PPS_LOST]      = status[STAT_PPS_LOST] & ~status_last[STAT_PPS_LOST];
    irq_events[IRQ_TIME_STEP]     = time_step;
    irq_events[IRQ_DU_LOSS]       = status_last[STAT_DU_CLOCK] & ~status[STAT_DU_CLOCK];
    irq_events[IRQ_PHY +: 3]      = phy_interrupt & ~phy_last;
  end

  always_ff @(posedge clk) begin
    status_last <= status;
    phy_last    <= phy_interrupt;
    irq_status  <= (irq_status & ~irq_clear) | irq_events;
    irq_active  <= |(irq_status & irq_mask);
  end

  // ==========================================================================
  // Access sequencer
  // ==========================================================================

  typedef enum logic [2:0] {IDLE, DECODE, EXECUTE, SHADOW_WAIT, BRIDGE_WAIT,
                            HISTORY_WAIT, RESPOND} state_t;
  // The sequencer starts idle, so no shadow write is made at the first edge
  /* verilator lint_off PROCASSINIT */
  state_t state = IDLE;
  /* verilator lint_on PROCASSINIT */

  logic [2:0]  waiting;
  logic [2:0]  failed;
  logic [31:0] result;
  logic        writing;
  logic [5:0]  wait_count;
  logic        config_wait;

  // A configuration write waits until the last one has been captured in dp
  // and tx, because the registers here are the only source of those copies.
  // After 63 cycles the destination clock is taken as stopped and the write
  // goes ahead, since the crossing sends the value again when it finishes.
  // A filter table write waits as well, because its crossing holds one word.
  assign config_wait = request_write && decoded.kind == K_SHADOW && config_busy &&
                       !(decoded.target inside {T_IRQ_MASK, T_TOD}) &&
                       !(decoded.target == T_TABLE && decoded.table_select == TW_REMAP) &&
                       wait_count != '1;

  assign bus_ready = state == IDLE;
  assign writing   = state == EXECUTE && request_write && decoded.kind == K_SHADOW &&
                     decoded.mask != '0 && !config_wait;
  assign irq_clear = (state == EXECUTE && request_write && decoded.kind == K_IRQ_STATUS)
                     ? request_data[6:0] : '0;

  always_ff @(posedge clk)
    if (writing)
      shadow[decoded.shadow_addr] <= request_data & decoded.mask;

  always_ff @(posedge clk)
    shadow_read <= shadow[decoded.shadow_addr];

  // A read that meets a domain in reset returns 0xDEAD0000 with the code of
  // the first such domain (1 du_rx, 2 dp, 3 tx). Every write dropped by a
  // domain adds one to DROPPED.
  logic [2:0]  failed_next;
  logic [31:0] total;
  logic [1:0]  dropped_now;
  logic [31:0] bridge_result;

  assign failed_next = failed | (bridge_done & ~bridge_ok & waiting);
  // Each bridge holds its answer after done, so the sum is formed once, when
  // the last owner answers. du_rx and tx never share a counter, so one adder
  // serves: dp plus either of the other two.
  assign total = (decoded.owners[1] && bridge_ok[1] ? bridge_data[1] : 32'd0) +
                 (decoded.owners[0] && bridge_ok[0] ? bridge_data[0] :
                  decoded.owners[2] && bridge_ok[2] ? bridge_data[2] : 32'd0);
  assign dropped_now = 2'(failed_next[0]) + 2'(failed_next[1]) + 2'(failed_next[2]);

  always_comb begin
    if (failed_next[0])      bridge_result = DEAD | 32'd1;
    else if (failed_next[1]) bridge_result = DEAD | 32'd2;
    else if (failed_next[2]) bridge_result = DEAD | 32'd3;
    else                     bridge_result = total;
  end

  always_ff @(posedge clk) begin
    bus_rvalid    <= 1'b0;
    bridge_start  <= '0;
    history_start <= 1'b0;
    count_start   <= 1'b0;
    mdio_start    <= '0;
    soft_reset_du <= 1'b0;
    soft_reset_dp <= 1'b0;
    soft_reset_tx <= 1'b0;
    dp_commit     <= 1'b0;
    tx_commit     <= '0;
    rx_commit     <= 1'b0;
    tod_commit    <= 1'b0;
    trim_commit   <= 1'b0;
    table_write.valid <= 1'b0;

    for (int bus = 0; bus < 3; bus++)
      if (mdio_done[bus] && mdio_was_read[bus])
        mdio_data[bus] <= mdio_rdata[bus];

    if (rst) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE:
          if (bus_valid) begin
            request_write <= bus_write;
            request_addr  <= bus_addr;
            request_data  <= bus_wdata;
            state         <= DECODE;
          end

        DECODE: begin
          decoded    <= decoding;
          wait_count <= '0;
          state      <= EXECUTE;
        end

        EXECUTE: begin
          state  <= request_write ? IDLE : RESPOND;
          result <= '0;
          unique case (decoded.kind)
            K_ID:      result <= ID_VALUE;
            K_VERSION: result <= VERSION_VALUE;
            K_STATUS:  result <= 32'(status);
            K_IRQ_STATUS: result <= 32'(irq_status);
            K_DROPPED: begin
              result <= dropped;
              if (request_write)
                dropped <= '0;
            end
            K_PHY: begin
              result <= {21'd0, phy_interrupt, 5'd0, phy_reset_bits};
              if (request_write)
                phy_reset_bits <= request_data[2:0];
            end
            K_MDIO_CMD: begin
              result <= {mdio_busy[decoded.mdio_bus], 14'd0, mdio_command[decoded.mdio_bus]};
              if (request_write && !mdio_busy[decoded.mdio_bus]) begin
                mdio_command[decoded.mdio_bus]  <= {request_data[16], 3'd0, request_data[12:8],
                                                    3'd0, request_data[4:0]};
                mdio_was_read[decoded.mdio_bus] <= request_data[16];
                mdio_start[decoded.mdio_bus]    <= 1'b1;
                mdio_read <= request_data[16];
                mdio_phy  <= request_data[12:8];
                mdio_reg  <= request_data[4:0];
              end
            end
            K_MDIO_DATA: begin
              result <= {mdio_busy[decoded.mdio_bus], 15'd0, mdio_data[decoded.mdio_bus]};
              if (request_write)
                mdio_data[decoded.mdio_bus] <= request_data[15:0];
            end
            K_HIST_COUNT:
              if (!request_write) begin
                count_start   <= 1'b1;
                count_history <= decoded.history;
                state         <= HISTORY_WAIT;
              end
            K_SHADOW:
              if (!request_write) begin
                state <= SHADOW_WAIT;
              end else if (config_wait) begin
                wait_count <= wait_count + 6'd1;
                state      <= EXECUTE;
              end else begin
                unique case (decoded.target)
                  T_CONTROL: begin
                    ingress_enable <= request_data[CTRL_INGRESS_EN];
                    soft_reset_du  <= request_data[CTRL_RESET_DU];
                    soft_reset_dp  <= request_data[CTRL_RESET_DP];
                    soft_reset_tx  <= request_data[CTRL_RESET_TX];
                    dp_commit      <= 1'b1;
                  end
                  T_IRQ_MASK:   irq_mask <= request_data[6:0];
                  T_NUMEROLOGY: begin numerology <= request_data[0];  dp_commit <= 1'b1; end
                  T_HORIZON:    begin horizon <= request_data[15:0];  dp_commit <= 1'b1; end
                  T_GUARD: begin
                    tx_held_word           <= request_data;
                    tx_held_fields         <= '0;
                    tx_commit[NUM_PORTS]   <= 1'b1;
                  end
                  T_UPLANE: begin
                    uplane_comp <= request_data[8:0];
                    dp_commit   <= 1'b1;
                    rx_commit   <= 1'b1;
                  end
                  T_TOD:        begin next_second <= request_data;    tod_commit <= 1'b1; end
                  T_EAXC: begin
                    eaxc_match[decoded.index] <= request_data[16:0];
                    dp_commit <= 1'b1;
                  end
                  T_PORT_ENABLE: begin
                    port_enable[decoded.port] <= request_data[0];
                    tx_held_fields            <= '0;
                    dp_commit                 <= 1'b1;
                    tx_commit[decoded.port]   <= 1'b1;
                  end
                  T_DA_HI, T_DA_LO, T_SA_HI, T_SA_LO, T_VLAN: begin
                    tx_held_word              <= request_data;
                    tx_held_fields            <= tx_field(decoded.target);
                    tx_commit[decoded.port]   <= 1'b1;
                  end
                  T_WINDOW: begin
                    if (decoded.window_close)
                      window[decoded.port][decoded.window_class].close_units <= request_data[15:0];
                    else
                      window[decoded.port][decoded.window_class].open_units  <= request_data[15:0];
                    tx_held_fields          <= '0;
                    dp_commit               <= 1'b1;
                    tx_commit[decoded.port] <= 1'b1;
                  end
                  T_TABLE: begin
                    table_write.valid        <= 1'b1;
                    table_write.table_select <= decoded.table_select;
                    table_write.port         <= decoded.port;
                    table_write.index        <= decoded.index;
                    table_write.data         <= request_data & decoded.mask;
                  end
                  default: ;
                endcase
              end
            K_BRIDGE:
              if (!request_write || decoded.counter) begin
                bridge_start <= decoded.owners;
                bridge_write <= request_write;
                bridge_addr  <= decoded.far_addr;
                waiting      <= decoded.owners;
                failed       <= '0;
                state        <= BRIDGE_WAIT;
              end else if (decoded.trim) begin
                // A read still goes to the time base, which reports the
                // trim in use. The written value crosses like TOD_NEXT_SEC.
                host_trim   <= request_data;
                trim_commit <= 1'b1;
              end
            K_HISTORY:
              if (!request_write) begin
                history_start  <= 1'b1;
                history_select <= decoded.history;
                history_entry  <= decoded.entry;
                history_word   <= decoded.word;
                state          <= HISTORY_WAIT;
              end
            default: ;
          endcase
        end

        SHADOW_WAIT: begin
          result <= shadow_read;
          state  <= RESPOND;
        end

        BRIDGE_WAIT: begin
          waiting <= waiting & ~bridge_done;
          failed  <= failed_next;
          if ((waiting & ~bridge_done) == '0) begin
            result <= bridge_result;
            if (request_write)
              dropped <= dropped + 32'(dropped_now);
            state <= request_write ? IDLE : RESPOND;
          end
        end

        // Entries and counts come from separate readers, one at a time
        HISTORY_WAIT:
          if (history_done || count_done) begin
            result <= history_done ? history_data : count_data;
            state  <= RESPOND;
          end

        RESPOND: begin
          bus_rvalid <= 1'b1;
          state      <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // result holds from RESPOND until the next access reaches EXECUTE
  assign bus_rdata = result;

  for (genvar bus = 0; bus < 3; bus++) begin : mdio_outputs
    assign mdio_wdata[bus] = mdio_data[bus];
  end

endmodule
