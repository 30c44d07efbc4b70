// ============================================================================
// fh_pkg.sv : shared sizes, record formats and register map
// ============================================================================

// Shared by every unit, so no unit uses every constant.
/* verilator lint_off UNUSEDPARAM */

package fh_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int NUM_PORTS      = 10;
  localparam int PORT_W         = 4;
  localparam int NUM_CLASSES    = 3;
  localparam int EAXC_ENTRIES   = 32;
  localparam int EAXC_IDX_W     = 5;

  localparam int NUM_BANKS      = 4;
  localparam int BANK_WORDS     = 4096;
  localparam int ADDR_W         = 14;     // store word address, 16384 words of 8 bytes
  localparam int SLOTS          = 2048;
  localparam int SLOT_W         = 11;
  localparam int COUNT_W        = 4;
  localparam int LEN_W          = 11;     // byte length or offset inside a frame
  localparam int AIR_W          = 18;     // queued air time, 64 ns units, modulo 2^18
  localparam int QUEUE_ENTRIES  = 1024;
  localparam int QIDX_W         = 10;
  localparam int SCHED_SLOTS    = 12;

  localparam int MIN_FRAME      = 64;     // with FCS
  localparam int MAX_FRAME      = 1522;   // with FCS and one tag
  localparam int MAX_FRAME_WORDS = 192;   // ceil(1518 / 8) + metadata word

  // ==========================================================================
  // Timing classes and planes
  // ==========================================================================

  localparam logic [1:0] CLASS_C_DL = 2'd0;
  localparam logic [1:0] CLASS_C_UL = 2'd1;
  localparam logic [1:0] CLASS_U_DL = 2'd2;

  localparam logic PLANE_U = 1'b0;
  localparam logic PLANE_C = 1'b1;

  // ==========================================================================
  // Frame status (data FIFO last word, END record, metadata word)
  // ==========================================================================

  localparam logic [2:0] ST_GOOD      = 3'd0;
  localparam logic [2:0] ST_FCS       = 3'd1;
  localparam logic [2:0] ST_MALFORMED = 3'd2;
  localparam logic [2:0] ST_TRUNCATED = 3'd3;
  localparam logic [2:0] ST_RUNT      = 3'd4;
  localparam logic [2:0] ST_OVERSIZE  = 3'd5;
  localparam logic [2:0] ST_RX_ERROR  = 3'd6;

  // Parser drop reasons carried in the message record
  localparam logic [2:0] RSN_OK          = 3'd0;
  localparam logic [2:0] RSN_NOT_ECPRI   = 3'd1;
  localparam logic [2:0] RSN_UNSUPPORTED = 3'd2;
  localparam logic [2:0] RSN_FRAGMENT    = 3'd3;
  localparam logic [2:0] RSN_MALFORMED   = 3'd4;
  localparam logic [2:0] RSN_SHORT       = 3'd5;   // frame ended before the header

  // ==========================================================================
  // du_rx to dp data FIFO word (72 bits)
  // Byte i of the word (i = 0 first on the wire) is data[8*i +: 8].
  // ==========================================================================

  typedef struct packed {
    logic        first;
    logic [2:0]  status;      // valid on the last word
    logic        last;
    logic [2:0]  count_m1;    // valid bytes minus one, below 7 only on the last word
    logic [63:0] data;
  } rx_word_t;

  // ==========================================================================
  // du_rx to dp record FIFO word (72 bits)
  // Every frame gives exactly one MSG record, then SEC records, then one END.
  // ==========================================================================

  localparam logic [1:0] REC_MSG = 2'd0;
  localparam logic [1:0] REC_SEC = 2'd1;
  localparam logic [1:0] REC_END = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;        // REC_MSG
    logic [2:0]  reason;
    logic        plane;
    logic        direction;   // dataDirection, 1 = downlink
    logic        section_type3;
    logic        vlan;
    logic [15:0] eaxc;
    logic [7:0]  seq_id;
    logic [7:0]  frame_id;
    logic [3:0]  subframe_id;
    logic [5:0]  slot_id;
    logic [5:0]  symbol_id;   // startSymbolId on the C-plane
    logic [LEN_W-1:0] length; // destination address to payload end, no padding, no FCS
    logic [3:0]  spare;
  } msg_rec_t;

  typedef struct packed {
    logic [1:0]  kind;        // REC_SEC
    logic [11:0] section_id;
    logic [9:0]  start_prb;
    logic [7:0]  num_prb;
    logic [LEN_W-1:0] offset; // first byte of the section, from the destination address
    logic [LEN_W-1:0] length; // bytes of the section
    logic        last;        // the section ends at the payload end
    logic [16:0] spare;
  } sec_rec_t;

  typedef struct packed {
    logic [1:0]  kind;        // REC_END
    logic [2:0]  status;
    logic [LEN_W-1:0] length; // received bytes without FCS
    logic [55:0] spare;
  } end_rec_t;

  // ==========================================================================
  // Metadata word, first word of every stored frame
  // ==========================================================================

  localparam logic [1:0] MS_PENDING = 2'd0;
  localparam logic [1:0] MS_GOOD    = 2'd1;
  localparam logic [1:0] MS_BAD     = 2'd2;

  typedef struct packed {
    logic [12:0] spare;
    logic [AIR_W-1:0] air_time;
    logic [SLOT_W-1:0] slot;
    logic [LEN_W-1:0] length;
    logic [EAXC_IDX_W-1:0] eaxc_index;
    logic        vlan;
    logic        section_type3;
    logic        direction;
    logic        plane;
    logic [1:0]  status;
  } meta_word_t;

  // ==========================================================================
  // Queue entry (36 bits)
  // A whole copy is one HEAD entry. A partial copy is HEAD, SHAPE, then one
  // EXTENT per run of bytes, the header extent first.
  // ==========================================================================

  localparam logic [1:0] QE_WHOLE   = 2'b00;
  localparam logic [1:0] QE_PARTIAL = 2'b01;
  localparam logic [1:0] QE_SHAPE   = 2'b10;
  localparam logic [1:0] QE_EXTENT  = 2'b11;

  typedef struct packed {
    logic [1:0]  kind;        // QE_WHOLE or QE_PARTIAL
    logic [1:0]  tclass;
    logic [AIR_W-1:0] air_time;
    logic [ADDR_W-1:0] addr;  // metadata word
  } qe_head_t;

  // A shape of zero extents is a release marker: the copy's last piece
  // came out empty, and the marker returns the share after its pieces.
  typedef struct packed {
    logic [1:0]  kind;        // QE_SHAPE
    logic [LEN_W-1:0] length; // piece bytes before padding, without FCS
    logic [7:0]  sections;    // numberOfSections of the piece
    logic [6:0]  extents;
    logic        first_piece;
    logic        keep_share;  // a later piece of the copy releases the share
    logic [5:0]  spare;
  } qe_shape_t;

  // wire_length is set in the first extent of a copy, 0 in the others
  typedef struct packed {
    logic [1:0]  kind;        // QE_EXTENT
    logic [LEN_W-1:0] offset;
    logic [LEN_W-1:0] length;
    logic        last;
    logic [LEN_W-1:0] wire_length;
  } qe_extent_t;

  // ==========================================================================
  // Port FIFO word, dp to tx (72 bits)
  // Byte enables of zero mark a control word. Data words carry a contiguous
  // run of enabled bytes, taken in lane order.
  // ==========================================================================

  localparam logic [1:0] PF_HEADER  = 2'b01;
  localparam logic [1:0] PF_TRAILER = 2'b10;
  localparam logic [1:0] PF_SHAPE   = 2'b11;   // follows the header of a partial copy

  typedef struct packed {
    logic [7:0]  enables;     // 0
    logic [1:0]  kind;        // PF_HEADER
    logic [LEN_W-1:0] length;
    logic [EAXC_IDX_W-1:0] eaxc_index;
    logic        plane;
    logic [1:0]  tclass;
    logic [7:0]  sections;
    logic        partial;
    logic        vlan;
    logic [AIR_W-1:0] air_time;
    logic [7:0]  extents;
    logic        status_final; // frame already known good, no trailer follows
    logic [3:0]  epoch;       // DU-loss sequences ended before the write, Gray
    logic [1:0]  spare;
  } pf_header_t;

  typedef struct packed {
    logic [7:0]  enables;     // 0
    logic [1:0]  kind;        // PF_SHAPE
    logic [LEN_W-1:0] wire_length;  // with padding, without FCS, longest for a first piece
    logic        first_piece;
    logic [49:0] spare;
  } pf_shape_t;

  typedef struct packed {
    logic [7:0]  enables;     // 0
    logic [1:0]  kind;        // PF_TRAILER
    logic [1:0]  status;      // MS_GOOD or MS_BAD
    logic [59:0] spare;
  } pf_trailer_t;

  typedef struct packed {
    logic [7:0]  enables;
    logic [63:0] data;
  } pf_data_t;

  // ==========================================================================
  // Time handed from tx to dp
  // ==========================================================================

  localparam int T64_W = 24;              // 64 ns units, Gray coded across

  typedef struct packed {
    logic [7:0]  frame_number;            // low 8 bits, frameId
    logic [17:0] frame_offset;            // 64 ns units inside the 10 ms frame
    logic [T64_W-1:0] t64;                // T64 when the snapshot was taken
  } time_snapshot_t;

  localparam int UNITS_PER_SECOND   = 15_625_000;
  localparam int UNITS_PER_FRAME    = 156_250;
  localparam int UNITS_PER_SUBFRAME = 15_625;

  // ==========================================================================
  // Configuration handed from ctl (quasi-static, committed by handshake)
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [15:0] eaxc;
  } eaxc_match_t;

  typedef struct packed {
    logic [15:0] open_units;  // window opens this long before the air time
    logic [15:0] close_units; // window closes this long before the air time
  } window_t;

  typedef struct packed {
    logic        ingress_enable;
    logic        numerology;            // 0 = 15 kHz, 1 = 30 kHz
    logic [15:0] horizon;               // 64 ns units
    logic [8:0]  uplane_comp;           // bit 8: udCompHdr in sections, 7:0 default
    eaxc_match_t [EAXC_ENTRIES-1:0] eaxc_match;
    logic [NUM_PORTS-1:0] port_enable;
    window_t [NUM_PORTS-1:0][NUM_CLASSES-1:0] window;
  } dp_cfg_t;

  typedef struct packed {
    logic [47:0] da;
    logic [47:0] sa;
    logic [11:0] vlan_id;
    window_t [NUM_CLASSES-1:0] window;
  } tx_port_cfg_t;

  typedef struct packed {
    logic [15:0] guard_ns;
    tx_port_cfg_t [NUM_PORTS-1:0] port;
  } tx_cfg_t;

  // Filter table entry, as held by a port filter
  typedef struct packed {
    logic        enable_c;
    logic        enable_u;
    logic [11:0] section_hi;
    logic [11:0] section_lo;
    logic [9:0]  prb_hi;
    logic [9:0]  prb_lo;
  } filter_entry_t;

  // Table write, ctl clock: FILTER_A, FILTER_B or REMAP of one port and index
  localparam logic [1:0] TW_FILTER_A = 2'd0;  // [31] enable_c [30] enable_u [27:16] hi [11:0] lo
  localparam logic [1:0] TW_FILTER_B = 2'd1;  // [25:16] prb_hi [9:0] prb_lo
  localparam logic [1:0] TW_REMAP    = 2'd2;  // [15:0] egress eAxC

  typedef struct packed {
    logic        valid;
    logic [1:0]  table_select;
    logic [PORT_W-1:0] port;
    logic [EAXC_IDX_W-1:0] index;
    logic [31:0] data;
  } table_write_t;

  // ==========================================================================
  // Register map (32-bit registers, word addresses)
  // ==========================================================================

  localparam logic [15:0] REG_ID           = 16'h0000;  // reads 0x46484D58
  localparam logic [15:0] REG_VERSION      = 16'h0001;
  localparam logic [15:0] REG_CONTROL      = 16'h0002;
  localparam logic [15:0] REG_STATUS       = 16'h0003;
  localparam logic [15:0] REG_IRQ_STATUS   = 16'h0004;
  localparam logic [15:0] REG_IRQ_MASK     = 16'h0005;
  localparam logic [15:0] REG_NUMEROLOGY   = 16'h0008;
  localparam logic [15:0] REG_HORIZON      = 16'h0009;
  localparam logic [15:0] REG_GUARD        = 16'h000A;
  localparam logic [15:0] REG_UPLANE_COMP  = 16'h000B;
  localparam logic [15:0] REG_TOD_NEXT_SEC = 16'h000C;
  localparam logic [15:0] REG_TOD_SEC      = 16'h000D;
  localparam logic [15:0] REG_TOD_NS       = 16'h000E;
  localparam logic [15:0] REG_TRIM         = 16'h000F;
  localparam logic [15:0] REG_EAXC_MATCH   = 16'h0020;  // 32 entries
  localparam logic [15:0] REG_RX_COUNTERS  = 16'h0100;  // global counters
  localparam logic [15:0] REG_EAXC_COUNTERS = 16'h0200; // 4 words per index
  localparam logic [15:0] REG_HIST_COUNT   = 16'h0300;  // 11 histories
  localparam logic [15:0] REG_PORT_BASE    = 16'h1000;  // + port * 0x200
  localparam logic [15:0] REG_PORT_STRIDE  = 16'h0200;
  localparam logic [15:0] REG_HIST_BASE    = 16'h4000;  // + history * 0x100

  // Per-port offsets
  localparam logic [15:0] PR_ENABLE        = 16'h0000;
  localparam logic [15:0] PR_DA_HI         = 16'h0001;
  localparam logic [15:0] PR_DA_LO         = 16'h0002;
  localparam logic [15:0] PR_SA_HI         = 16'h0003;
  localparam logic [15:0] PR_SA_LO         = 16'h0004;
  localparam logic [15:0] PR_VLAN          = 16'h0005;
  localparam logic [15:0] PR_WIN           = 16'h0008;  // + 2 * class: open, close
  localparam logic [15:0] PR_COUNTERS      = 16'h0040;
  localparam logic [15:0] PR_FILTER_A      = 16'h0080;  // 32 entries
  localparam logic [15:0] PR_FILTER_B      = 16'h00A0;  // 32 entries
  localparam logic [15:0] PR_REMAP         = 16'h00C0;  // 32 entries

  // Control bits
  localparam int CTRL_RESET_DU   = 0;    // soft resets, self clearing
  localparam int CTRL_RESET_DP   = 1;
  localparam int CTRL_RESET_TX   = 2;
  localparam int CTRL_INGRESS_EN = 8;

  // Status bits
  localparam int STAT_PLL_A_LOCK   = 0;
  localparam int STAT_PLL_B_LOCK   = 1;
  localparam int STAT_DU_CLOCK     = 2;
  localparam int STAT_INGRESS_OPEN = 3;
  localparam int STAT_TIME_VALID   = 4;
  localparam int STAT_TIME_NEED_SEC = 5;
  localparam int STAT_PPS_LOST     = 6;
  localparam int STAT_STORE_EMPTY  = 7;

  // Interrupt bits
  localparam int IRQ_TIME_NEED_SEC = 0;
  localparam int IRQ_PPS_LOST      = 1;
  localparam int IRQ_TIME_STEP     = 2;
  localparam int IRQ_DU_LOSS       = 3;

  // Global counter indices (REG_RX_COUNTERS + index)
  localparam int RXC_FRAMES       = 0;
  localparam int RXC_BYTES        = 1;
  localparam int RXC_FCS_ERROR    = 2;
  localparam int RXC_RUNT         = 3;
  localparam int RXC_OVERSIZE     = 4;
  localparam int RXC_TRUNCATED    = 5;
  localparam int RXC_MALFORMED    = 6;
  localparam int RXC_NOT_ECPRI    = 7;
  localparam int RXC_UNSUPPORTED  = 8;
  localparam int RXC_FRAGMENT     = 9;
  localparam int RXC_UNKNOWN_EAXC = 10;
  localparam int RXC_DUPLICATE    = 11;
  localparam int RXC_SEQ_GAP      = 12;
  localparam int RXC_HORIZON      = 13;
  localparam int RXC_TIME_INVALID = 14;
  localparam int RXC_STORE_FULL   = 15;
  localparam int RXC_CLOSED       = 16;
  localparam int RXC_CPLANE       = 17;
  localparam int RXC_UPLANE       = 18;
  localparam int RXC_SECTIONS     = 19;
  localparam int RXC_OVERFLOW     = 20;   // du_rx FIFOs without room for a frame
  localparam int RXC_COUNT        = 21;

  // Per-port counter indices (port base + PR_COUNTERS + index)
  localparam int TXC_FRAMES       = 0;
  localparam int TXC_BYTES        = 1;
  localparam int TXC_LATE         = 2;
  localparam int TXC_BAD_FRAME    = 3;
  localparam int TXC_INVERTED_FCS = 4;
  localparam int TXC_UNDERRUN     = 5;
  localparam int TXC_TIME_STEP    = 6;
  localparam int TXC_Q_FULL       = 7;
  localparam int TXC_OUT_OF_ORDER = 8;
  localparam int TXC_SEC_STRADDLE = 9;
  localparam int TXC_SEC_FILTERED = 10;
  localparam int TXC_MSG_EMPTY    = 11;
  localparam int TXC_FLUSHED      = 12;
  localparam int TXC_LATE_QUEUE   = 13;   // dropped by the retimer, window closed
  localparam int TXC_COUNT        = 14;

  // Counter-bank lines. du_rx: the RXC index. dp: 0 to 5 for RXC_UNKNOWN_EAXC
  // onwards, 6 for RXC_MALFORMED, CNT_PORT_LINES per port from
  // CNT_DP_PORT_BASE, three per eAxC index from CNT_DP_EAXC_BASE.
  // tx: CNT_PORT_LINES per port, TXC index within, and the MACs' share of
  // tx_flushed on the spare line.
  localparam int CNT_PORT_LINES   = 8;
  localparam int TX_LINE_FLUSHED  = 7;
  localparam int CNT_DP_PORT_BASE = 8;
  localparam int CNT_DP_EAXC_BASE = CNT_DP_PORT_BASE + CNT_PORT_LINES * NUM_PORTS;

  // Per-eAxC counter indices (REG_EAXC_COUNTERS + 4 * index + k)
  localparam int EXC_MESSAGES = 0;
  localparam int EXC_SECTIONS = 1;
  localparam int EXC_DROPS    = 2;

endpackage

/* verilator lint_on UNUSEDPARAM */
