// ============================================================================
// fh_cfg_sync.sv : quasi-static bus crossing with commit handshake
// ============================================================================

module fh_cfg_sync
  import fh_pkg::*;
#(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] INIT  = '0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_commit,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  // Power-on values stand in for a reset on the crossing flops, which no
  // single domain reset may clear.
  /* verilator lint_off PROCASSINIT */

  // ==========================================================================
  // Source side
  // ==========================================================================

  // hold, request and acknowledge carry configuration, which only the power-on
  // value clears. A reset of either side alone leaves the last committed value
  // in place and lets a handshake in flight finish.
  logic [WIDTH-1:0] hold        = INIT;
  logic             request     = 1'b0;
  logic             waiting     = 1'b0;
  logic             stale       = 1'b0;
  logic             acknowledge = 1'b0;
  logic             acknowledge_sync;
  logic             source_rst;
  logic             idle;
  logic             send;

  fh_reset_copy source_reset_copy (.clk(src_clk), .rst(src_rst), .local_rst(source_rst));

  fh_sync_bit sync_acknowledge (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A commit is first taken into waiting, and the toggle leaves a cycle
  // later, so the toggle and the clear of waiting are one LUT of flops kept
  // here. The bus is sampled by an idle commit, which may carry it for one
  // cycle only. A commit while busy marks hold stale, and the bus is sampled
  // again with the toggle that sends it, so the last value committed always
  // arrives.
  assign idle     = request == acknowledge_sync;
  assign send     = waiting && idle && !source_rst;
  assign src_busy = !idle || waiting;

  always_ff @(posedge src_clk) begin
    if ((src_commit && !src_rst && idle) || (send && stale))
      hold <= src_data;

    if (src_commit && !src_rst)
      waiting <= 1'b1;
    else if (send)
      waiting <= 1'b0;

    if (src_commit && !src_rst)
      stale <= !idle;
    else if (send)
      stale <= 1'b0;

    if (send)
      request <= ~request;
  end

  // ==========================================================================
  // Destination side
  // ==========================================================================

  logic             request_sync;
  logic [1:0]       settle;
  logic [WIDTH-1:0] captured = INIT;
  logic             local_rst;

  // The capture sits by its user rather than by the source
  fh_reset_copy reset_copy (.clk(dst_clk), .rst(dst_rst), .local_rst(local_rst));

  fh_sync_bit sync_request (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  // hold is captured two cycles after the toggle is seen, so its bits have
  // had three destination cycles to settle. The capture path is bounded by a
  // maximum delay of one destination period.
  always_ff @(posedge dst_clk) begin
    dst_update <= 1'b0;
    if (local_rst) begin
      settle <= '0;
    end else if (request_sync != acknowledge && settle == 2'd0) begin
      settle <= 2'd1;
    end else if (settle == 2'd1) begin
      settle <= 2'd2;
    end else if (settle == 2'd2) begin
      settle      <= '0;
      captured    <= hold;
      acknowledge <= request_sync;
      dst_update  <= 1'b1;
    end
  end

  assign dst_data = captured;

  /* verilator lint_on PROCASSINIT */

endmodule
