// ============================================================================
// fh_seq_ids.sv : per-port sequence IDs by ingress index and plane
// ============================================================================

module fh_seq_ids
  import fh_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [EAXC_IDX_W-1:0] index,
  input  logic                  plane,
  output logic [7:0]            seq_id,

  input  logic                  advance,
  input  logic [EAXC_IDX_W-1:0] advance_index,
  input  logic                  advance_plane,
  input  logic [7:0]            advance_seq_id
);

  localparam int ENTRIES = 2 * EAXC_ENTRIES;

  // Counters sit in distributed RAM, which a reset cannot clear. A used bit
  // per entry stands in, so the first copy after a reset reads 0.
  logic [7:0]         counter [ENTRIES];
  logic [ENTRIES-1:0] used;

  logic [EAXC_IDX_W:0] read_address;
  logic [EAXC_IDX_W:0] write_address;

  assign read_address  = {plane, index};
  assign write_address = {advance_plane, advance_index};

  always_ff @(posedge clk)
    if (advance)
      counter[write_address] <= advance_seq_id + 8'd1;

  // The read takes two cycles, so the 64-way used-bit multiplexer and the RAM
  // read end in a register of their own. The MAC samples seq_id three cycles
  // after it sets the index (the launch-gate preparation), which covers it.
  logic       used_read;
  logic [7:0] counter_read;

  always_ff @(posedge clk) begin
    used_read    <= used[read_address];
    counter_read <= counter[read_address];
    seq_id       <= used_read ? counter_read : 8'd0;
    if (advance)
      used[write_address] <= 1'b1;
    if (rst)
      used <= '0;
  end

endmodule
