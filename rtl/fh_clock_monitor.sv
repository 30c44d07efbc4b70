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
  input  logic du_clk,

  output logic du_clock_present,
  output logic du_reset_request
);

  // Power-on values stand in for a reset. A ctl reset must not clear the
  // verdict, or du_rx would be held in reset for 100 us with its clock present.
  /* verilator lint_off PROCASSINIT */

  // ==========================================================================
  // Activity toggle in the DU clock
  // ==========================================================================

  // Bit 6 of a free-running count changes every 64 cycles (512 ns at
  // 125 MHz), so any RXC below 32 MHz goes 2 us without a change. The count
  // has no reset because it must run while du_rx is held in reset.
  logic [6:0] divider = '0;

  always_ff @(posedge du_clk)
    divider <= divider + 7'd1;

  logic activity;
  logic activity_last = 1'b0;

  fh_sync_bit sync_activity (
    .clk (clk),
    .d   (divider[6]),
    .q   (activity)
  );

  // ==========================================================================
  // Loss and resume
  // ==========================================================================

  localparam int LOSS_W   = $clog2(LOSS_CYCLES + 1);
  localparam int STABLE_W = $clog2(STABLE_CYCLES + 1);

  logic [LOSS_W-1:0]   quiet   = LOSS_W'(LOSS_CYCLES);
  logic [STABLE_W-1:0] stable  = '0;
  logic                present = 1'b0;
  logic                request = 1'b1;

  // The DU clock is lost after LOSS_CYCLES without a change of the toggle.
  // du_rx leaves reset only after the clock has been present for
  // STABLE_CYCLES in a row.
  always_ff @(posedge clk) begin
    activity_last <= activity;

    if (activity != activity_last)
      quiet <= '0;
    else if (quiet != LOSS_W'(LOSS_CYCLES))
      quiet <= quiet + 1'b1;

    // Present only with du_rx released, so a clock just below 32 MHz, whose
    // toggle changes every 2.6 us, does not flicker STATUS and DU_LOSS.
    present <= quiet != LOSS_W'(LOSS_CYCLES) && stable == STABLE_W'(STABLE_CYCLES);

    if (quiet == LOSS_W'(LOSS_CYCLES))
      stable <= '0;
    else if (stable != STABLE_W'(STABLE_CYCLES))
      stable <= stable + 1'b1;

    request <= stable != STABLE_W'(STABLE_CYCLES);
  end

  assign du_clock_present = present;
  assign du_reset_request = request;

  /* verilator lint_on PROCASSINIT */

endmodule
