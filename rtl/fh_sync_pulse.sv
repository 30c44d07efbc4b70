// ============================================================================
// fh_sync_pulse.sv : single-cycle pulse crossing by toggle
// ============================================================================

module fh_sync_pulse
  import fh_pkg::*;
(
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,

  input  logic dst_clk,
  input  logic dst_rst,
  /* verilator lint_off PROCASSINIT */
  output logic dst_pulse = 1'b0
  /* verilator lint_on PROCASSINIT */
);

  // Power-on values stand in for a reset on the crossing flops, which no
  // single domain reset may clear.
  /* verilator lint_off PROCASSINIT */

  // ==========================================================================
  // Source toggle
  // ==========================================================================

  // The toggle is never reset. Clearing it in a source reset would look like
  // a pulse to a destination that is still running.
  logic toggle = 1'b0;

  always_ff @(posedge src_clk)
    if (!src_rst && src_pulse)
      toggle <= ~toggle;

  // ==========================================================================
  // Destination edge detect
  // ==========================================================================

  logic toggle_sync;
  logic toggle_seen = 1'b0;

  fh_sync_bit sync_toggle (
    .clk (dst_clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // In reset the destination follows the toggle, so a pulse sent while it is
  // in reset is dropped rather than delivered late.
  always_ff @(posedge dst_clk) begin
    toggle_seen <= toggle_sync;
    dst_pulse   <= !dst_rst && (toggle_sync != toggle_seen);
  end

  /* verilator lint_on PROCASSINIT */

endmodule
