// ============================================================================
// fh_dp_control.sv : DU-loss sequence and flush requests
// ============================================================================

module fh_dp_control
  import fh_pkg::*;
#(
  parameter int CLEAR_CYCLES = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic du_loss,
  input  logic tx_in_reset,
  input  logic writer_idle,
  input  logic engines_busy,
  input  logic portpath_flushed,

  output logic closing,
  output logic clear,
  output logic flush_all,
  output logic flush_tx,
  output logic ingress_open,

  /* verilator lint_off PROCASSINIT */
  output logic       du_flush    = 1'b0,
  output logic [3:0] flush_epoch = '0
  /* verilator lint_on PROCASSINIT */
);

  typedef enum logic [1:0] {OPEN, CLOSING, CLEARING, CLOSED} state_t;

  state_t     state;
  logic [2:0] clear_count;

  // Ingress closes at once. The writer ends its frame as bad, every read
  // engine finishes its copy, the builder and queues flush, and only then
  // are the store, the frame table pointers and the release FIFOs cleared.
  // Ingress reopens when the DU clock is back and stable, which is when
  // du_loss falls.
  always_ff @(posedge clk) begin
    case (state)
      // The count holds CLOSING until the registered flush requests have
      // reached the writer, the engines and the builder, and the engines'
      // registered busy flags have caught up with them.
      OPEN:
        if (du_loss) begin
          state       <= CLOSING;
          clear_count <= 3'd7;
        end

      CLOSING:
        if (clear_count != 3'd0) begin
          clear_count <= clear_count - 1'b1;
        end else if (writer_idle && !engines_busy && portpath_flushed) begin
          state       <= CLEARING;
          clear_count <= 3'(CLEAR_CYCLES - 1);
        end

      CLEARING:
        if (clear_count == 3'd0) state <= CLOSED;
        else                     clear_count <= clear_count - 1'b1;

      default:
        if (!du_loss) state <= OPEN;
    endcase

    if (rst) state <= CLOSED;
  end

  // DU-loss sequence and its epoch
  // A sequence started by du_loss, not by a dp reset, drops every copy that
  // is in a port FIFO or on its way there, and the MACs may reach those copies
  // long after a short sequence has ended. Each copy's header carries the
  // epoch of its write, and a MAC drops a copy of an earlier epoch. du_flush
  // covers the sequence itself and falls five cycles after the epoch moves,
  // so a port never sees the flag low with the epoch not yet moved.
  logic       du_run;
  /* verilator lint_off PROCASSINIT */
  logic [3:0] epoch_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic [3:0] epoch_next;
  logic [2:0] flush_tail;

  assign epoch_next = epoch_count + 4'd1;

  always_ff @(posedge clk) begin
    if (state == OPEN && du_loss)
      du_run <= 1'b1;

    if (flush_tail != '0)
      flush_tail <= flush_tail - 3'd1;

    if (state == CLOSED && !du_loss && du_run) begin
      du_run      <= 1'b0;
      flush_tail  <= 3'd4;
      epoch_count <= epoch_next;
      flush_epoch <= epoch_next ^ (epoch_next >> 1);
    end

    du_flush <= du_run || flush_tail != '0;

    if (rst) begin
      du_run     <= 1'b0;
      flush_tail <= '0;
      du_flush   <= 1'b0;
    end
  end

  assign closing        = state == CLOSING;
  assign clear        = state == CLEARING;
  assign flush_all    = state != OPEN;
  assign flush_tx     = tx_in_reset;
  assign ingress_open = state == OPEN && !du_loss && !rst;

endmodule
