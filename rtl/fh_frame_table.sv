// ============================================================================
// fh_frame_table.sv : frame start addresses and reference counts
// ============================================================================

module fh_frame_table
  import fh_pkg::*;
(
  input  logic                       clk,

  input  logic                       a_write,
  input  logic                       a_read,
  input  logic [SLOT_W-1:0]          a_slot,
  input  logic [ADDR_W+COUNT_W-1:0]  a_wdata,
  output logic [ADDR_W+COUNT_W-1:0]  a_rdata,

  input  logic                       b_write,
  input  logic                       b_read,
  input  logic [SLOT_W-1:0]          b_slot,
  input  logic [ADDR_W+COUNT_W-1:0]  b_wdata,
  output logic [ADDR_W+COUNT_W-1:0]  b_rdata
);

  localparam int WIDTH = ADDR_W + COUNT_W;

  // One word is never written on both ports in one cycle, and a read that
  // meets a write on the other port is discarded by its user, so no
  // collision logic is added.
  (* no_rw_check *)
  logic [WIDTH-1:0] mem [SLOTS];
  logic [WIDTH-1:0] a_q, b_q;

  // Two-cycle reads, the address sampled by the EBR and a register behind it
  always_ff @(posedge clk) begin
    if (a_write) mem[a_slot] <= a_wdata;
    if (a_read)  a_q <= mem[a_slot];
    a_rdata <= a_q;
`ifdef SIM
    // The EBR's result is undefined here. A zero count is the harmful value.
    if (a_read && b_write && a_slot == b_slot) a_q <= '0;
`endif
  end

  always_ff @(posedge clk) begin
    if (b_write) mem[b_slot] <= b_wdata;
    if (b_read)  b_q <= mem[b_slot];
    b_rdata <= b_q;
`ifdef SIM
    if (b_read && a_write && a_slot == b_slot) b_q <= '0;
`endif
  end

endmodule
