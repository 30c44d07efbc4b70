// ============================================================================
// fh_cfg_mirror.sv : copy of a stable source bus in another domain
// ============================================================================

module fh_cfg_mirror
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
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_capture,
  output logic             dst_update
);

  // The source register is the only copy on the source side. Its owner must
  // not change it while src_busy is high, so the capture never sees a torn
  // value. A commit that arrives while busy is kept and sent again once the
  // acknowledge returns, which repairs a torn capture if the owner had to
  // write through a handshake that never finished (destination clock stopped).
  // dst_capture is the capture enable, for fields that the owner keeps beside
  // the slice and loads from its own held source in the same cycle.
  /* verilator lint_off PROCASSINIT */

  // ==========================================================================
  // Source side
  // ==========================================================================

  logic request     = 1'b0;
  logic waiting     = 1'b0;
  logic acknowledge = 1'b0;
  logic acknowledge_sync;
  logic local_rst;
  logic send;

  fh_reset_copy reset_copy (.clk(src_clk), .rst(src_rst), .local_rst(local_rst));

  fh_sync_bit sync_acknowledge (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A commit is first taken into waiting, and the toggle leaves a cycle
  // later. The commit comes from across the die, so it only reaches waiting's
  // set, while the toggle and the clear of waiting are one LUT of flops kept
  // here. A commit in the cycle of the toggle is sent again. A commit in the
  // first cycle of a source reset is kept as well and sent once the reset
  // ends, because a held field may have no other write to repair it. Later in
  // the reset and from power-on until the first release, the registered copy
  // of the reset refuses commits, so only a write of the owner is ever sent.
  assign send     = waiting && request == acknowledge_sync && !local_rst;
  assign src_busy = (request != acknowledge_sync) || waiting;

  always_ff @(posedge src_clk) begin
    if (src_commit && !local_rst)
      waiting <= 1'b1;
    else if (send)
      waiting <= 1'b0;

    if (send)
      request <= ~request;
  end

  // ==========================================================================
  // Destination side
  // ==========================================================================

  // No destination reset. The copy is configuration, kept through a reset of
  // its domain, and a handshake must finish while that domain is held.
  logic             request_sync;
  logic             settle_1 = 1'b0;
  logic             settle_2 = 1'b0;
  logic             capture  = 1'b0;
  logic [WIDTH-1:0] captured = INIT;
  logic             update   = 1'b0;

  fh_sync_bit sync_request (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  // The source has been stable since the toggle left, and the capture waits
  // two more destination cycles, so its bits have had three cycles to settle.
  // The capture path is bounded by a maximum delay of one destination period.
  // The two settle steps are one flip-flop each, so the capture enable of
  // the whole slice comes straight from a register. That register is a copy
  // of settle_2, which stays with the handshake flops. keep stops synthesis
  // from merging the two.
  always_ff @(posedge dst_clk) begin
    update   <= 1'b0;
    settle_1 <= request_sync != acknowledge && !settle_1 && !settle_2;
    if (settle_2) begin
      acknowledge <= request_sync;
      update      <= 1'b1;
    end
  end

  (* keep *) always_ff @(posedge dst_clk)
    settle_2 <= settle_1;

  (* keep *) always_ff @(posedge dst_clk)
    capture <= settle_1;

  always_ff @(posedge dst_clk)
    if (capture)
      captured <= src_data;

  assign dst_data    = captured;
  assign dst_capture = capture;
  assign dst_update  = update;

  /* verilator lint_on PROCASSINIT */

endmodule
