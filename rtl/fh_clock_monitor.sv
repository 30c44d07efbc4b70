// ============================================================================
// fh_clock_monitor.sv : DU clock presence and du_rx reset request
// ============================================================================

module fh_clock_monitor
  import fh_pkg::*;
#(
  parameter int LOSS_CYCLES   = 100,     // 2 us at 50 MHz
  parameter int STABLE_CYCLES = 5000     // 100 us at 50 MHz
) (
  input  logic clk,
  input  logic rst,
  input  logic du_clk,

  output logic du_clock_present,
  output logic du_reset_request
);

  // ==========================================================================
  // Activity toggle in the DU clock
  // ==========================================================================

  // Bit 3 of a free-running count changes every 64 ns at 125 MHz, slow enough
  // for the 50 MHz side to see every level. It has no reset because it must
  // run while du_rx is held in reset.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge du_clk)
    divider <= divider + 4'd1;

  logic activity;
  logic activity_last;

  fh_sync_bit sync_activity (
    .clk (clk),
    .d   (divider[3]),
    .q   (activity)
  );

  // ==========================================================================
  // Loss and resume
  // ==========================================================================

  localparam int LOSS_W   = $clog2(LOSS_CYCLES + 1);
  localparam int STABLE_W = $clog2(STABLE_CYCLES + 1);

  logic [LOSS_W-1:0]   quiet;
  logic [STABLE_W-1:0] stable;

  // The DU clock is lost after LOSS_CYCLES without an edge. du_rx leaves reset
  // only after the clock has been present for STABLE_CYCLES in a row.
  always_ff @(posedge clk) begin
    activity_last <= activity;
    if (rst) begin
      quiet            <= LOSS_W'(LOSS_CYCLES);
      stable           <= '0;
      du_clock_present <= 1'b0;
      du_reset_request <= 1'b1;
    end else begin
      if (activity != activity_last)
        quiet <= '0;
      else if (quiet != LOSS_W'(LOSS_CYCLES))
        quiet <= quiet + 1'b1;

      du_clock_present <= quiet != LOSS_W'(LOSS_CYCLES);

      if (quiet == LOSS_W'(LOSS_CYCLES))
        stable <= '0;
      else if (stable != STABLE_W'(STABLE_CYCLES))
        stable <= stable + 1'b1;

      du_reset_request <= stable != STABLE_W'(STABLE_CYCLES);
    end
  end

endmodule
