// ============================================================================
// fh_sync_bit.sv : two-flop level synchronizer
// ============================================================================

module fh_sync_bit
  import fh_pkg::*;
#(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT  = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset on either stage. A domain reset must not clear a value that the
  // far side is still sampling, so the power-on value is the only one set.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [WIDTH-1:0] meta  = INIT;
  (* async_reg = "true" *) logic [WIDTH-1:0] stage = INIT;

`ifdef FH_CDC_JITTER
  // Simulation only. A bit that changed less than 1.5 ns before the edge may
  // be taken one cycle late, as a metastable first stage can resolve, so the
  // skew between bits and between synchronizers is exercised.
  logic [WIDTH-1:0] late   = '0;
  logic [WIDTH-1:0] d_seen = INIT;
  realtime          changed [WIDTH];

  // The model watches d between clock edges to time its changes.
  /* verilator lint_off SYNCASYNCNET */
  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] != d_seen[i])
        changed[i] = $realtime;
    d_seen = d;
  end

  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] != meta[i] && !late[i] && $realtime - changed[i] < 1.5ns
          && $urandom_range(0, 1) == 1) begin
        late[i] <= 1'b1;
      end else begin
        meta[i] <= d[i];
        late[i] <= 1'b0;
      end
    end
    stage <= meta;
  end
  /* verilator lint_on SYNCASYNCNET */
`else
  always_ff @(posedge clk) begin
    meta  <= d;
    stage <= meta;
  end
`endif

  assign q = stage;

  /* verilator lint_on PROCASSINIT */

endmodule
