// ============================================================================
// fh_clocks.sv : PLLs and per-domain reset synchronizers
// ============================================================================

module fh_clocks (
  input  logic ref_clk,          // 25 MHz
  input  logic reset_n,          // board reset, asynchronous

  input  logic du_rx_clk,        // DU RXC after its clock buffer
  input  logic du_reset_request, // ctl: DU clock lost or not yet stable
  input  logic soft_reset_du,    // ctl pulses
  input  logic soft_reset_dp,
  input  logic soft_reset_tx,
  input  logic tx_idle,          // tx: every MAC between frames
  output logic tx_hold,          // tx: MACs start no frame

  output logic tx_clk,           // 125 MHz
  output logic tx90_clk,         // 125 MHz, 90 degrees
  output logic ctl_clk,          // 50 MHz
  output logic dp_clk,           // 90 MHz
  output logic pll_a_lock,
  output logic pll_b_lock,

  output logic du_rst,
  output logic dp_rst,
  output logic tx_rst,
  output logic ctl_rst
);

`ifdef SIM

  // ==========================================================================
  // Behavioral PLLs for simulation, locked to the measured reference period
  // ==========================================================================

  // The outputs follow the reference's frequency, so a reference offset in ppm
  // reaches every generated clock as it would through the PLLs. Lock drops
  // when the reference stops for two periods. This model is never synthesized,
  // so its blocking timing statements are waived.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off ZERODLY */
  realtime ref_period = 40.0;
  realtime last_ref_edge = 0.0;
  int      ref_edges = 0;
  logic    sim_tx_clk = 1'b0, sim_tx90_clk = 1'b0, sim_ctl_clk = 1'b0, sim_dp_clk = 1'b0;
  logic    sim_lock = 1'b0;

  always @(posedge ref_clk) begin
    if (ref_edges > 0) ref_period = $realtime - last_ref_edge;
    last_ref_edge = $realtime;
    if (ref_edges < 16) ref_edges++;
    else sim_lock = 1'b1;
  end

  always begin
    #(2.0 * ref_period);
    if ($realtime - last_ref_edge > 2.0 * ref_period) begin
      sim_lock = 1'b0;
      ref_edges = 0;
    end
  end

  always begin #(ref_period / 10.0);  sim_tx_clk  = !sim_tx_clk;  end
  always begin #(ref_period / 4.0);   sim_ctl_clk = !sim_ctl_clk; end
  always begin #(ref_period / 7.2);   sim_dp_clk  = !sim_dp_clk;  end
  always @(sim_tx_clk) sim_tx90_clk <= #(ref_period / 20.0) sim_tx_clk;
  /* verilator lint_on ZERODLY */
  /* verilator lint_on PROCASSINIT */
  /* verilator lint_on BLKSEQ */

  assign tx_clk     = sim_tx_clk;
  assign tx90_clk   = sim_tx90_clk;
  assign ctl_clk    = sim_ctl_clk;
  assign dp_clk     = sim_dp_clk;
  assign pll_a_lock = sim_lock;
  assign pll_b_lock = sim_lock;

`else

  // ==========================================================================
  // PLL A: VCO 500 MHz, tx 125, tx90 125 at 90 degrees, ctl 50
  // ==========================================================================

  logic pll_a_op;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* FREQUENCY_PIN_CLKOS2 = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (4),
    .CLKOS_CPHASE    (2),      // one VCO period later: 2 ns, 90 degrees
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (10),
    .CLKOS2_CPHASE   (4),
    .CLKOS2_FPHASE   (0)
  ) pll_a (
    .RST(1'b0), .STDBY(1'b0), .CLKI(ref_clk), .CLKFB(pll_a_op),
    .CLKOP(pll_a_op), .CLKOS(tx90_clk), .CLKOS2(ctl_clk), .CLKOS3(),
    .CLKINTFB(), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(pll_a_lock), .INTLOCK(), .REFCLK()
  );

  assign tx_clk = pll_a_op;

  // ==========================================================================
  // PLL B: VCO 450 MHz, dp 90
  // ==========================================================================

  logic pll_b_op;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "90" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (5),
    .CLKFB_DIV       (18),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0)
  ) pll_b (
    .RST(1'b0), .STDBY(1'b0), .CLKI(ref_clk), .CLKFB(pll_b_op),
    .CLKOP(pll_b_op), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .CLKINTFB(), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(pll_b_lock), .INTLOCK(), .REFCLK()
  );

  assign dp_clk = pll_b_op;

`endif

  // ==========================================================================
  // Reset synchronizers: asserted asynchronously, released on the clock
  // ==========================================================================

  logic soft_tx_apply;

  fh_reset_sync sync_ctl (.clk(ctl_clk),   .arst(!reset_n || !pll_a_lock),
                          .rst(ctl_rst));
  fh_reset_sync sync_tx  (.clk(tx_clk),    .arst(!reset_n || !pll_a_lock || soft_tx_apply),
                          .rst(tx_rst));
  fh_reset_sync sync_dp  (.clk(dp_clk),    .arst(!reset_n || !pll_b_lock || soft_reset_dp),
                          .rst(dp_rst));
  fh_reset_sync sync_du  (.clk(du_rx_clk), .arst(!reset_n || du_reset_request || soft_reset_du),
                          .rst(du_rst));

  // ==========================================================================
  // Soft tx reset, applied between frames
  // ==========================================================================

  // The request holds every MAC, and the reset follows once all of them are
  // between frames. The hold takes three cycles to reach a MAC's decision and
  // show in its registered idle flag, so the flags count only after that.
  logic       tx_request;
  logic [2:0] hold_age;
  logic       all_idle;

  fh_sync_pulse sync_soft_tx (
    .src_clk   (ctl_clk),
    .src_rst   (ctl_rst),
    .src_pulse (soft_reset_tx),
    .dst_clk   (tx_clk),
    .dst_rst   (tx_rst),
    .dst_pulse (tx_request)
  );

  always_ff @(posedge tx_clk) begin
    all_idle <= tx_idle;
    if (tx_rst) begin
      tx_hold       <= 1'b0;
      hold_age      <= '0;
      soft_tx_apply <= 1'b0;
    end else begin
      if (tx_request)
        tx_hold <= 1'b1;
      hold_age      <= {hold_age[1:0], tx_hold};
      soft_tx_apply <= hold_age[2] && all_idle;
    end
  end

endmodule
