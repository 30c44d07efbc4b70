// ============================================================================
// fh_crc32.sv : Ethernet FCS, one byte per cycle
// ============================================================================

module fh_crc32
  import fh_pkg::*;
(
  input  logic        clk,
  input  logic        clear,
  input  logic        enable,
  input  logic [7:0]  data,
  output logic [31:0] crc,
  output logic [31:0] fcs,
  output logic        residue_ok
);

  // Reflected form of the 802.3 polynomial. Bytes enter least significant
  // bit first, as on the wire, and fcs[7:0] is the first FCS byte sent.
  localparam logic [31:0] POLY    = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] next_crc(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] c;
    c = state ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ POLY : (c >> 1);
    return c;
  endfunction

  always_ff @(posedge clk)
    if (clear)
      crc <= '1;
    else if (enable)
      crc <= next_crc(crc, data);

  assign fcs        = ~crc;
  assign residue_ok = crc == RESIDUE;

endmodule
