// ============================================================================
// fh_reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================

module fh_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  // The chain starts set, as the device's set flops do after configuration,
  // so the reset is held from the first edge.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge arst) begin
    if (arst) chain <= '1;
    else      chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

endmodule
