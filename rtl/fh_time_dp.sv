// ============================================================================
// fh_time_dp.sv : time of day and frame position in dp
// ============================================================================

module fh_time_dp
  import fh_pkg::*;
#(
  parameter int IGNORE_CYCLES = 32
) (
  input  logic             tx_clk,
  input  logic             tx_rst,
  input  logic [T64_W-1:0] t64_gray,
  input  logic             tx_time_valid,
  input  time_snapshot_t   snapshot,
  input  logic             snapshot_update,

  input  logic             dp_clk,
  input  logic             dp_rst,
  output logic [T64_W-1:0] now_t64,
  output logic [7:0]       frame_number,
  output logic [17:0]      frame_offset,
  output logic             time_valid
);

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic [T64_W-1:0] gray_sync;
  logic             valid_sync;
  time_snapshot_t   snapshot_sync;
  logic             snapshot_arrived;

  fh_sync_bit #(.WIDTH(T64_W)) sync_t64 (
    .clk (dp_clk),
    .d   (t64_gray),
    .q   (gray_sync)
  );

  fh_sync_bit sync_valid (
    .clk (dp_clk),
    .d   (tx_time_valid),
    .q   (valid_sync)
  );

  // A periodic snapshot that meets a busy crossing is carried by the next
  // commit, so the busy flag is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  fh_cfg_sync #(.WIDTH($bits(time_snapshot_t))) sync_snapshot (
    .src_clk    (tx_clk),
    .src_rst    (tx_rst),
    .src_data   (snapshot),
    .src_commit (snapshot_update),
    .src_busy   (),
    .dst_clk    (dp_clk),
    .dst_rst    (dp_rst),
    .dst_data   (snapshot_sync),
    .dst_update (snapshot_arrived)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Snapshot acceptance
  // ==========================================================================

  // Updates are ignored for a short window after a dp reset or a fall of the
  // valid flag. A snapshot committed before a step, or held in the crossing
  // while dp was in reset, arrives inside that window and must not seed the
  // position. The next one is taken.
  localparam int IGNORE_W = $clog2(IGNORE_CYCLES + 1);

  logic [IGNORE_W-1:0] ignore;
  logic                snapshot_fresh;
  logic                tracking;
  logic                load;

  assign load = valid_sync && snapshot_fresh && !tracking;

  always_ff @(posedge dp_clk) begin
    if (ignore != '0)
      ignore <= ignore - IGNORE_W'(1);

    if (snapshot_arrived && ignore == '0)
      snapshot_fresh <= 1'b1;

    if (load)
      tracking <= 1'b1;

    if (!valid_sync) begin
      if (tracking || snapshot_fresh)
        ignore <= IGNORE_W'(IGNORE_CYCLES);
      tracking       <= 1'b0;
      snapshot_fresh <= 1'b0;
    end

    if (dp_rst) begin
      ignore         <= IGNORE_W'(IGNORE_CYCLES);
      snapshot_fresh <= 1'b0;
      tracking       <= 1'b0;
    end
  end

  // ==========================================================================
  // Position
  // ==========================================================================

  // The position trails the binary count by two cycles, and now_t64 is
  // delayed to match so the three outputs always name one instant.
  logic [T64_W-1:0] now_binary;
  logic [T64_W-1:0] now_previous;
  logic [17:0]      advance;
  logic [18:0]      offset_sum;
  logic [18:0]      offset_wrapped;
  logic [1:0]       valid_pipe;

  function automatic logic [T64_W-1:0] gray_to_binary(input logic [T64_W-1:0] gray);
    logic [T64_W-1:0] value;
    value[T64_W-1] = gray[T64_W-1];
    for (int i = T64_W - 2; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  assign offset_sum     = {1'b0, frame_offset} + {1'b0, advance};
  assign offset_wrapped = offset_sum - 19'(UNITS_PER_FRAME);

  always_ff @(posedge dp_clk) begin
    now_binary   <= gray_to_binary(gray_sync);
    now_previous <= now_binary;
    now_t64      <= now_previous;

    // The first advance after a load spans from the snapshot to now, which
    // the snapshot period keeps well below one frame.
    advance <= 18'(load ? now_binary - snapshot_sync.t64 : now_binary - now_previous);

    if (load) begin
      frame_number <= snapshot_sync.frame_number;
      frame_offset <= snapshot_sync.frame_offset;
    end else if (!offset_wrapped[18]) begin
      frame_number <= frame_number + 8'd1;
      frame_offset <= offset_wrapped[17:0];
    end else begin
      frame_offset <= offset_sum[17:0];
    end

    valid_pipe <= {valid_pipe[0], tracking && valid_sync && !load};
    time_valid <= valid_pipe[1] && tracking && valid_sync;

    if (dp_rst) begin
      valid_pipe <= '0;
      time_valid <= 1'b0;
    end
  end

endmodule
