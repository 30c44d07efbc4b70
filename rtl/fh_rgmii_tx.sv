// ============================================================================
// fh_rgmii_tx.sv : RGMII transmit DDR outputs
// ============================================================================

module fh_rgmii_tx
  import fh_pkg::*;
(
  input  logic       clk,
  input  logic       clk90,
  input  logic       tx_en,
  input  logic [7:0] txd,

  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       rgmii_txc
);

`ifdef SIM

  // ==========================================================================
  // Behavioral DDR registers
  // ==========================================================================

  // The output registers start low, as the ODDRX1F flops do
  /* verilator lint_off PROCASSINIT */
  logic [3:0] rise_data = '0;
  logic [3:0] fall_data = '0;
  logic       rise_ctl  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    rise_data <= txd[3:0];
    fall_data <= txd[7:4];
    rise_ctl  <= tx_en;
  end

  assign rgmii_txd    = clk ? rise_data : fall_data;
  assign rgmii_tx_ctl = rise_ctl;
  assign rgmii_txc    = clk90;

`else

  // ==========================================================================
  // ODDRX1F, data and TX_CTL on tx, TXC on tx90
  // ==========================================================================

  // TX_ER is never driven, so both halves of TX_CTL carry TX_EN
  for (genvar i = 0; i < 4; i++) begin : data_out
    ODDRX1F data_ddr (.D0(txd[i]), .D1(txd[i + 4]), .SCLK(clk), .RST(1'b0), .Q(rgmii_txd[i]));
  end

  ODDRX1F ctl_ddr   (.D0(tx_en), .D1(tx_en), .SCLK(clk),   .RST(1'b0), .Q(rgmii_tx_ctl));
  ODDRX1F clock_ddr (.D0(1'b1),  .D1(1'b0),  .SCLK(clk90), .RST(1'b0), .Q(rgmii_txc));

`endif

endmodule
