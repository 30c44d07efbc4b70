// ============================================================================
// fh_broadcast_pkg.sv : builder broadcast and queue command formats
// ============================================================================

package fh_broadcast_pkg;

  import fh_pkg::*;

  // ==========================================================================
  // Builder broadcast to the port filters
  // ==========================================================================

  localparam logic [2:0] EV_NONE    = 3'd0;
  localparam logic [2:0] EV_LOOKUP  = 3'd1;
  localparam logic [2:0] EV_OPEN    = 3'd2;
  localparam logic [2:0] EV_SECTION = 3'd3;
  localparam logic [2:0] EV_END     = 3'd4;

  localparam int EV_PAYLOAD_W = 53;

  typedef struct packed {
    logic [EAXC_IDX_W-1:0] index;
    logic        plane;
    logic [46:0] spare;
  } ev_lookup_t;

  typedef struct packed {
    logic [1:0]        tclass;
    logic [AIR_W-1:0]  air_time;
    logic [ADDR_W-1:0] addr;
    logic [SLOT_W-1:0] slot;
    logic [7:0]        spare;
  } ev_open_t;

  typedef struct packed {
    logic [11:0]      section_id;
    logic [9:0]       start_prb;
    logic [7:0]       num_prb;
    logic [LEN_W-1:0] offset;
    logic [LEN_W-1:0] length;
    logic             last;
  } ev_section_t;

  // cut_short marks a message that lost its END (DU loss or a missing record)
  typedef struct packed {
    logic        good;
    logic        cut_short;
    logic [50:0] spare;
  } ev_end_t;

  typedef struct packed {
    logic [2:0]                  kind;
    logic [NUM_PORTS-1:0]        candidates;   // valid with EV_OPEN
    logic [EV_PAYLOAD_W-1:0]     payload;
  } bcast_t;

  // ==========================================================================
  // Filter to queue commands
  // ==========================================================================

  localparam logic [2:0] QC_OPEN       = 3'd0;  // start of a copy shaped later
  localparam logic [2:0] QC_OPEN_WHOLE = 3'd1;  // whole copy, shape fixed now
  localparam logic [2:0] QC_EXTENT     = 3'd2;  // closed extent of a partial copy
  localparam logic [2:0] QC_PARTIAL    = 3'd3;  // shape fixed, partial
  localparam logic [2:0] QC_WHOLE      = 3'd4;  // shape fixed, every section passed
  localparam logic [2:0] QC_EMPTY      = 3'd5;  // shape fixed, nothing passed
  localparam logic [2:0] QC_DROP       = 3'd6;  // message ended before its shape

  localparam int QC_PAYLOAD_W = 50;

  typedef struct packed {
    logic [1:0]        tclass;
    logic [AIR_W-1:0]  air_time;
    logic [ADDR_W-1:0] addr;
    logic [SLOT_W-1:0] slot;
    logic [4:0]        spare;
  } qc_open_t;

  typedef struct packed {
    logic [LEN_W-1:0] offset;
    logic [LEN_W-1:0] length;
    logic [27:0]      spare;
  } qc_extent_t;

  typedef struct packed {
    logic             extent_valid;  // a final extent comes with the shape
    logic [LEN_W-1:0] offset;
    logic [LEN_W-1:0] length;
    logic [LEN_W-1:0] copy_length;
    logic [7:0]       sections;
    logic [7:0]       extents;
  } qc_partial_t;

  typedef struct packed {
    logic [2:0]              op;
    logic [QC_PAYLOAD_W-1:0] payload;
  } qcmd_t;

  // ==========================================================================
  // Timing class of a message
  // ==========================================================================

  function automatic logic [1:0] timing_class(input logic plane, input logic direction);
    if (plane == PLANE_U)
      return CLASS_U_DL;
    return direction ? CLASS_C_DL : CLASS_C_UL;
  endfunction

endpackage
