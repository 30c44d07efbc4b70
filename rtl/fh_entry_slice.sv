// ============================================================================
// fh_entry_slice.sv : registered two-entry hand-over buffer
// ============================================================================

module fh_entry_slice #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The output register holds the oldest entry and the skid register the one
  // behind it. in_ready is kept as its own flop, equal to an empty skid
  // register, so neither side sees the other's handshake in the same cycle.
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept, take;

  assign accept = in_valid && in_ready;
  assign take   = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!out_valid || take) begin
      if (skid_valid) begin
        out_valid  <= 1'b1;
        out_data   <= skid_data;
        skid_valid <= 1'b0;
        in_ready   <= 1'b1;
      end else begin
        out_valid  <= accept;
        if (accept) out_data <= in_data;
      end
    end else if (accept) begin
      skid_valid <= 1'b1;
      skid_data  <= in_data;
      in_ready   <= 1'b0;
    end

    if (rst || flush) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b1;
    end
  end

endmodule
