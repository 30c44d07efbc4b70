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
  output logic ingress_open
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

  assign closing        = state == CLOSING;
  assign clear        = state == CLEARING;
  assign flush_all    = state != OPEN;
  assign flush_tx     = tx_in_reset;
  assign ingress_open = state == OPEN && !du_loss && !rst;

endmodule
