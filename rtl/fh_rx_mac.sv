// ============================================================================
// fh_rx_mac.sv : DU receive MAC, preamble, FCS and length checks
// ============================================================================

module fh_rx_mac
  import fh_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       rxd,
  input  logic             rx_dv,
  input  logic             rx_er,

  output logic             byte_valid,
  output logic             byte_first,
  output logic [7:0]       byte_data,
  output logic [LEN_W-1:0] byte_offset,

  output logic             frame_end,
  output logic [2:0]       frame_status,
  output logic [LEN_W-1:0] frame_length,
  output logic [13:0]      frame_bytes
);

  localparam int MAX_DATA = MAX_FRAME - 4;
  localparam logic [13:0] BYTES_MAX = '1;

  typedef enum logic [1:0] {
    M_IDLE,
    M_PREAMBLE,
    M_DATA,
    M_DISCARD
  } mac_state_t;

  mac_state_t  state;
  logic [2:0]  preamble_count;
  logic [13:0] count;
  logic [7:0]  delay_line [4];
  logic        receive_error;
  logic        crc_clear;
  logic        crc_enable;
  logic        crc_ok;

  // Only the residue is needed to check a received FCS.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] crc;
  logic [31:0] unused_fcs;
  /* verilator lint_on UNUSEDSIGNAL */

  fh_crc32 fcs_check (
    .clk        (clk),
    .clear      (crc_clear),
    .enable     (crc_enable),
    .data       (rxd),
    .crc        (crc),
    .fcs        (unused_fcs),
    .residue_ok (crc_ok)
  );

  assign crc_clear  = state != M_DATA;
  assign crc_enable = state == M_DATA && rx_dv;

  // ==========================================================================
  // Preamble and frame
  // ==========================================================================

  // From zero to seven preamble bytes are taken before the SFD, because
  // some PHYs shorten the preamble. Anything else before the SFD is not a
  // frame and is ignored until RX_DV falls.
  always_ff @(posedge clk) begin
    byte_valid <= 1'b0;
    byte_first <= 1'b0;
    frame_end  <= 1'b0;

    if (rst) begin
      state <= M_IDLE;
    end else begin
      case (state)
        M_IDLE:
          if (rx_dv) begin
            preamble_count <= 3'd1;
            receive_error  <= rx_er;
            count          <= '0;
            if (rxd == 8'hD5)
              state <= M_DATA;
            else if (rxd == 8'h55)
              state <= M_PREAMBLE;
            else
              state <= M_DISCARD;
          end

        M_PREAMBLE:
          if (!rx_dv) begin
            state <= M_IDLE;
          end else begin
            receive_error  <= receive_error | rx_er;
            preamble_count <= preamble_count + 3'd1;
            if (rxd == 8'hD5)
              state <= M_DATA;
            else if (rxd != 8'h55 || preamble_count == 3'd7)
              state <= M_DISCARD;
          end

        M_DATA:
          if (rx_dv) begin
            receive_error <= receive_error | rx_er;
            if (count != BYTES_MAX)
              count <= count + 14'd1;
            delay_line[0] <= rxd;
            delay_line[1] <= delay_line[0];
            delay_line[2] <= delay_line[1];
            delay_line[3] <= delay_line[2];

            // The byte four places back is known not to be FCS. Bytes past
            // the largest frame are not passed on.
            if (count >= 14'd4 && count < 14'(MAX_DATA + 4)) begin
              byte_valid  <= 1'b1;
              byte_first  <= count == 14'd4;
              byte_data   <= delay_line[3];
              byte_offset <= LEN_W'(count - 14'd4);
            end
          end else begin
            frame_end    <= 1'b1;
            frame_bytes  <= count;
            frame_length <= count < 14'd4 ? '0
                          : count > 14'(MAX_FRAME) ? LEN_W'(MAX_DATA)
                          : LEN_W'(count - 14'd4);
            if (receive_error)
              frame_status <= ST_RX_ERROR;
            else if (count > 14'(MAX_FRAME))
              frame_status <= ST_OVERSIZE;
            else if (count < 14'(MIN_FRAME))
              frame_status <= ST_RUNT;
            else if (!crc_ok)
              frame_status <= ST_FCS;
            else
              frame_status <= ST_GOOD;
            state <= M_IDLE;
          end

        default:
          if (!rx_dv)
            state <= M_IDLE;
      endcase
    end
  end

endmodule
