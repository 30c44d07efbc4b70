// ============================================================================
// fh_spi_slave.sv : SPI mode 0 register port, oversampled
// ============================================================================

module fh_spi_slave
  import fh_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  output logic        bus_valid,
  input  logic        bus_ready,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_rvalid,
  input  logic [31:0] bus_rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  // ==========================================================================
  // Pins, sampled at 50 MHz
  // ==========================================================================

  logic sclk, cs_n, mosi;
  logic sclk_last;
  /* verilator lint_off PROCASSINIT */
  logic armed = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic rise;

  fh_sync_bit #(.WIDTH(3), .INIT(3'b010)) sync_pins (
    .clk (clk),
    .d   ({spi_sclk, spi_cs_n, spi_mosi}),
    .q   ({sclk, cs_n, mosi})
  );

  // A transfer already under way when a reset ends is ignored to its end, so
  // decoding always starts at a falling CS_N.
  always_ff @(posedge clk) begin
    sclk_last <= sclk;
    if (rst)
      armed <= 1'b0;
    else if (cs_n)
      armed <= 1'b1;
  end

  // MOSI goes through the same two stages as SCLK and is steady for half a
  // period around the rising edge, so the sample beside the edge is clean.
  assign rise = armed && !cs_n && sclk && !sclk_last;

  // The enable drops with the pin itself, so MISO is never driven once CS_N
  // is high, even for the two cycles the synchronizer lags.
  assign spi_miso_oe = armed && !cs_n && !spi_cs_n;

  // ==========================================================================
  // Transfer sequencer
  // ==========================================================================

  typedef enum logic [2:0] {COMMAND, ADDRESS, WRITE_DATA, DUMMY, READ_DATA, IGNORE} phase_t;

  phase_t      phase;
  logic [5:0]  count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic [31:0] next_word;
  logic        next_ready;
  logic        is_read;
  logic [15:0] word_addr;
  logic [31:0] word_in;

  assign word_in  = {shift_in[30:0], mosi};
  assign spi_miso = shift_out[31];

  // MISO moves right after a rising edge is seen, not at the falling edge,
  // because the synchronizer delay of 40 to 60 ns would use up the low half of
  // a 12.5 MHz SCLK.
  always_ff @(posedge clk) begin
    if (bus_valid && bus_ready)
      bus_valid <= 1'b0;
    if (bus_rvalid) begin
      next_word  <= bus_rdata;
      next_ready <= 1'b1;
    end

    if (rst || cs_n) begin
      phase     <= COMMAND;
      count     <= '0;
      shift_out <= '0;
      if (rst)
        bus_valid <= 1'b0;
    end else if (rise) begin
      shift_in <= word_in[30:0];
      count    <= count + 6'd1;
      unique case (phase)
        COMMAND:
          if (count == 6'd7) begin
            count   <= '0;
            is_read <= word_in[7:0] == CMD_READ;
            phase   <= (word_in[7:0] == CMD_READ || word_in[7:0] == CMD_WRITE) ? ADDRESS : IGNORE;
          end
        ADDRESS:
          if (count == 6'd15) begin
            count     <= '0;
            word_addr <= word_in[15:0];
            if (is_read) begin
              bus_valid  <= 1'b1;
              bus_write  <= 1'b0;
              bus_addr   <= word_in[15:0];
              next_ready <= 1'b0;
              phase      <= DUMMY;
            end else begin
              phase <= WRITE_DATA;
            end
          end
        WRITE_DATA:
          if (count == 6'd31) begin
            count     <= '0;
            bus_valid <= 1'b1;
            bus_write <= 1'b1;
            bus_addr  <= word_addr;
            bus_wdata <= word_in;
            word_addr <= word_addr + 16'd1;
          end
        // The word is loaded on the last rising edge before its first bit and
        // the next address is fetched at once, a whole word ahead.
        DUMMY, READ_DATA:
          if ((phase == DUMMY && count == 6'd15) || (phase == READ_DATA && count == 6'd31)) begin
            count      <= '0;
            shift_out  <= next_word;
            next_ready <= 1'b0;
            bus_valid  <= 1'b1;
            bus_write  <= 1'b0;
            bus_addr   <= word_addr + 16'd1;
            word_addr  <= word_addr + 16'd1;
            phase      <= READ_DATA;
          end else if (phase == READ_DATA) begin
            shift_out <= {shift_out[30:0], 1'b0};
          end
        default: count <= '0;
      endcase
    end
  end

  // The word is late if it was not back when its first bit had to go out.
  // Only the testbench looks at this.
  logic late_word;
  assign late_word = rise && ((phase == DUMMY && count == 6'd15) ||
                              (phase == READ_DATA && count == 6'd31)) && !next_ready;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_late;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_late = late_word;

endmodule
