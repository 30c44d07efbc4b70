// ============================================================================
// mdio_phy.sv : clause 22 PHY model for the ctl testbench
// ============================================================================

`timescale 1ps / 1ps

module mdio_phy #(
  parameter int DRIVE_DELAY_PS = 250_000      // PHY output delay after MDC rises
) (
  input  logic mdc,
  input  logic master_out,
  input  logic master_oe,
  output logic line,
  output int   writes,
  output int   reads,
  output int   errors
);

  logic [15:0] registers [32][32];
  logic        drive_enable = 1'b0;
  logic        drive_value  = 1'b1;

  // Pull-up when nobody drives. Both driving at once is a protocol error.
  assign line = master_oe ? master_out : (drive_enable ? drive_value : 1'b1);

  always @(posedge mdc)
    if (master_oe && drive_enable) begin
      errors++;
      $display("FAIL mdio: master and PHY drive together at %0t", $time);
    end

  int          ones    = 0;
  int          position = -1;
  logic [31:0] header  = '0;
  logic [15:0] data    = '0;
  logic        is_read = 1'b0;

  initial begin
    writes = 0;
    reads  = 0;
    errors = 0;
    for (int phy = 0; phy < 32; phy++)
      for (int register = 0; register < 32; register++)
        registers[phy][register] = 16'(phy * 1000 + register * 7);
  end

  // Position counts MDC rising edges from the first start bit (32).
  always @(posedge mdc) begin
    logic sample;
    sample = line;
    if (position < 0) begin
      if (sample)
        ones++;
      else begin
        if (ones >= 32)
          position = 32;
        ones = 0;
      end
    end else begin
      position++;
      if (position <= 45)
        header = {header[30:0], sample};
      if (position == 33 && sample != 1'b1) begin
        errors++;
        $display("FAIL mdio: bad start bits at %0t", $time);
        position = -1;
      end
      if (position == 35)
        is_read = header[1:0] == 2'b10;
      if (position == 46 && is_read) begin
        reads++;
        data = registers[header[9:5]][header[4:0]];
        #(DRIVE_DELAY_PS) drive_enable = 1'b1;
        drive_value = 1'b0;
      end else if (position >= 47 && position <= 62 && is_read) begin
        #(DRIVE_DELAY_PS) drive_value = data[62 - position];
      end else if (position == 63 && is_read) begin
        #(DRIVE_DELAY_PS) drive_enable = 1'b0;
        position = -1;
      end
      if (!is_read && position >= 46 && position <= 47) begin
        if (sample != (position == 46)) begin
          errors++;
          $display("FAIL mdio: bad write turnaround at %0t", $time);
        end
      end
      if (!is_read && position >= 48 && position <= 63)
        data = {data[14:0], sample};
      if (!is_read && position == 63) begin
        registers[header[9:5]][header[4:0]] = data;
        writes++;
        position = -1;
      end
    end
  end

  function automatic logic [15:0] peek(input int phy, input int register);
    return registers[phy][register];
  endfunction

endmodule
