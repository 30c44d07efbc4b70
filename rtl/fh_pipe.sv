// ============================================================================
// fh_pipe.sv : registered stage after a first-word fall-through FIFO
// ============================================================================

module fh_pipe #(
  parameter int WIDTH = 72
) (
  input  logic             clk,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_empty,
  input  logic             in_ready,
  output logic             in_read,

  output logic [WIDTH-1:0] out_data,
  output logic             out_empty,
  output logic             out_ready,
  input  logic             out_read
);

  // Two entries, so the FIFO can be read every cycle while the consumer reads
  // every cycle, and the FIFO read depends on registers only. When the FIFO
  // stops being ready (a reset or flush on either side) the stage empties
  // with it, because its words belong to the flushed traffic.
  logic [WIDTH-1:0] entry [2];
  logic [1:0]       count;
  logic             write_slot, read_slot;
  logic             take;

  assign in_read   = in_ready && !in_empty && count != 2'd2;
  assign take      = out_read && count != 2'd0;
  assign out_data  = entry[read_slot];
  assign out_empty = count == 2'd0;
  assign out_ready = in_ready;

  always_ff @(posedge clk) begin
    if (in_read) entry[write_slot] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!in_ready) begin
      count      <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      count <= count + 2'(in_read) - 2'(take);
      if (in_read) write_slot <= !write_slot;
      if (take)    read_slot  <= !read_slot;
    end
  end

endmodule
