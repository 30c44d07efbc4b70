// ============================================================================
// fh_mdio.sv : clause 22 management master
// ============================================================================

module fh_mdio
  import fh_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        tick,        // twice the MDC rate

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_addr,
  input  logic [4:0]  reg_addr,
  input  logic [15:0] write_data,
  /* verilator lint_off PROCASSINIT */
  output logic        busy     = 1'b0,
  output logic        done     = 1'b0,
  output logic [15:0] read_data,

  output logic        mdc      = 1'b0,
  output logic        mdio_out = 1'b1,
  output logic        mdio_oe  = 1'b0,
  /* verilator lint_on PROCASSINIT */
  input  logic        mdio_in
);

  // ==========================================================================
  // Frame
  // ==========================================================================

  // Preamble 32, start 01, opcode, PHY and register address, turnaround, data.
  // The master lets go of MDIO from the first turnaround bit of a read.
  localparam int FRAME_BITS = 64;
  localparam int FIRST_TA   = 46;
  localparam int FIRST_DATA = 48;

  logic [63:0] frame;
  logic        frame_read;
  logic [6:0]  bit_index;
  logic        mdio_sync;

  fh_sync_bit sync_mdio (
    .clk (clk),
    .d   (mdio_in),
    .q   (mdio_sync)
  );

  // ==========================================================================
  // Sequencer: MDC falls with the next bit, rises half a period later
  // ==========================================================================

  // The PHY drives read data up to 300 ns after a rising MDC edge. It is taken
  // at the next rising edge, from the synchronizer, 400 ns after the edge.
  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      busy     <= 1'b0;
      mdc      <= 1'b0;
      mdio_oe  <= 1'b0;
      mdio_out <= 1'b1;
    end else if (!busy) begin
      if (start) begin
        busy       <= 1'b1;
        frame_read <= read;
        frame      <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_addr, reg_addr,
                       read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
        bit_index  <= '0;
      end
    end else if (tick) begin
      if (mdc || bit_index == 7'd0 && !mdio_oe) begin
        mdc <= 1'b0;
        if (bit_index == 7'(FRAME_BITS)) begin
          mdio_oe  <= 1'b0;
          mdio_out <= 1'b1;
          busy     <= 1'b0;
          done     <= 1'b1;
        end else begin
          mdio_out <= frame[63];
          mdio_oe  <= !(frame_read && bit_index >= 7'(FIRST_TA));
          frame    <= {frame[62:0], 1'b1};
        end
      end else begin
        mdc       <= 1'b1;
        bit_index <= bit_index + 7'd1;
        if (frame_read && bit_index >= 7'(FIRST_DATA))
          read_data <= {read_data[14:0], mdio_sync};
      end
    end
  end

endmodule
