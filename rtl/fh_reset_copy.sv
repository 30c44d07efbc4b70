// ============================================================================
// fh_reset_copy.sv : registered local copy of a domain reset
// ============================================================================

module fh_reset_copy (
  input  logic clk,
  input  logic rst,
  output logic local_rst
);

  // The copy follows the domain reset a cycle later, so its net stays inside
  // the unit that uses it instead of crossing the die from one synchronizer.
  // keep stops synthesis from merging the copies of several units into one.
  /* verilator lint_off PROCASSINIT */
  logic copy = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge clk)
    copy <= rst;

  assign local_rst = copy;

endmodule
