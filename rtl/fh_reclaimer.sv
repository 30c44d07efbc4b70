// ============================================================================
// fh_reclaimer.sv : frees finished slots at count zero, in order
// ============================================================================

module fh_reclaimer
  import fh_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       clear,

  input  logic [SLOT_W:0]            slot_head,
  input  logic [SLOT_W:0]            finished_head,
  output logic [SLOT_W:0]            slot_tail,
  input  logic [ADDR_W:0]            ring_head,
  output logic [ADDR_W:0]            ring_tail,

  output logic                       read_request,
  input  logic                       read_granted,
  output logic [SLOT_W-1:0]          read_slot,
  input  logic [ADDR_W+COUNT_W-1:0]  read_data,

  input  logic                       count_write,
  input  logic [SLOT_W-1:0]          count_slot
);

  // One tail read is in flight at a time, because a second one would
  // address the next slot once the first frees the tail. A count write to
  // the tail slot from the read's issue cycle to its decision cycle voids
  // the read, because the EBR returns undefined data for a read that meets
  // a write on the other port.
  logic [1:0]           stage;
  logic                 discard;
  logic                 count_hit;
  logic [ADDR_W-1:0]    start_in;
  logic [COUNT_W-1:0]   count_in;

  assign read_slot    = slot_tail[SLOT_W-1:0];
  assign read_request = stage == 2'd0 && slot_tail != finished_head && !clear;
  assign count_hit    = count_write && count_slot == slot_tail[SLOT_W-1:0];
  assign {start_in, count_in} = read_data;

  always_ff @(posedge clk) begin
    case (stage)
      2'd0:
        if (read_request && read_granted) begin
          stage   <= 2'd1;
          discard <= count_hit;
        end
      2'd1: begin
        stage   <= 2'd2;
        discard <= discard || count_hit;
      end
      default: begin
        stage <= 2'd0;
        if (!discard && !count_hit) begin
          ring_tail <= {ring_tail[ADDR_W] ^ (start_in < ring_tail[ADDR_W-1:0]), start_in};
          if (count_in == '0) slot_tail <= slot_tail + 1'b1;
        end
      end
    endcase

    // With no slot in use every word behind the writer is free
    if (stage == 2'd0 && slot_tail == slot_head) ring_tail <= ring_head;

    if (rst || clear) begin
      stage     <= 2'd0;
      slot_tail <= '0;
      ring_tail <= '0;
    end
  end

`ifdef SIM
  /* verilator lint_off PROCASSINIT */
  int discarded_reads = 0;
  always_ff @(posedge clk) begin
    if (!rst && !clear && stage == 2'd2 && (discard || count_hit)) discarded_reads <= discarded_reads + 1;
  end
  /* verilator lint_on PROCASSINIT */
`endif

endmodule
