// ============================================================================
// ecp5_models.sv : PLL, DDR and delay cells for netlist simulation
// ============================================================================

`timescale 1ns/1fs

// ============================================================================
// EHXPLLL
// ============================================================================

// Frequencies and static phases from the divider settings, feedback from
// CLKOP, locked to the measured input period as fh_clocks does under SIM.
// Lock drops when the input stops for two periods. LOCK starts unknown and
// settles low after 1 ns, so that the reset synchronizers see their
// asynchronous reset rise instead of finding it high in the first time step.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  real input_period = 40.0;
  real last_edge    = 0.0;
  int  edges        = 0;
  reg  locked;
  reg  [3:0] out    = 4'd0;

  initial #1 if (edges < 16) locked = 1'b0;

  always @(posedge CLKI) begin
    if (edges > 0)
      input_period = $realtime - last_edge;
    last_edge = $realtime;
    if (edges < 16) edges = edges + 1;
    else            locked = 1'b1;
  end

  always begin
    #(2.0 * input_period);
    if ($realtime - last_edge > 2.0 * input_period) begin
      locked = 1'b0;
      edges  = 0;
    end
  end

  function automatic real vco_period();
    return input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  // Each output runs from one common start, offset by its coarse phase in
  // VCO periods against CLKOP, so the phases hold without drift.
  task automatic run_output(input int index, input int divider, input int phase);
    real start;
    real half;
    longint count;
    wait (locked);
    start = $realtime + 10.0 + (phase - CLKOP_CPHASE) * vco_period();
    count = 0;
    forever begin
      half = vco_period() * divider / 2.0;
      if (start + count * half > $realtime)
        #(start + count * half - $realtime);
      out[index] = (count % 2) == 0;
      count++;
    end
  endtask

  initial fork
    run_output(0, CLKOP_DIV,  CLKOP_CPHASE);
    run_output(1, CLKOS_DIV,  CLKOS_CPHASE);
    run_output(2, CLKOS2_DIV, CLKOS2_CPHASE);
    run_output(3, CLKOS3_DIV, CLKOS3_CPHASE);
  join

  assign CLKOP    = out[0];
  assign CLKOS    = out[1];
  assign CLKOS2   = out[2];
  assign CLKOS3   = out[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = out[0];

endmodule

// ============================================================================
// DDR registers and input delay
// ============================================================================

module IDDRX1F #(parameter GSR = "ENABLED") (input D, SCLK, RST, output reg Q0, output reg Q1);
  reg rise_sample, fall_sample;
  always @(posedge SCLK) rise_sample <= D;
  always @(negedge SCLK) fall_sample <= D;
  always @(posedge SCLK) begin
    Q0 <= rise_sample;
    Q1 <= fall_sample;
  end
endmodule

module ODDRX1F #(parameter GSR = "ENABLED") (input D0, D1, SCLK, RST, output Q);
  reg rise_data, fall_data;
  always @(posedge SCLK) begin
    rise_data <= D0;
    fall_data <= D1;
  end
  assign Q = SCLK ? rise_data : fall_data;
endmodule

module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (input A, output Z);
  assign Z = A;
endmodule

// ============================================================================
// MULT18X18D
// ============================================================================

// Only the unregistered form that synthesis uses for a constant product,
// with the operand registers left at NONE. Any other use is refused.
module MULT18X18D #(
  parameter REG_INPUTA_CLK    = "NONE",
  parameter REG_INPUTB_CLK    = "NONE",
  parameter REG_INPUTC_CLK    = "NONE",
  parameter REG_PIPELINE_CLK  = "NONE",
  parameter REG_OUTPUT_CLK    = "NONE",
  parameter SOURCEB_MODE      = "B_SHIFT",
  parameter MULT_BYPASS       = "DISABLED",
  parameter RESETMODE         = "SYNC",
  parameter GSR               = "ENABLED",
  parameter CAS_MATCH_REG     = "FALSE"
) (
  input  A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
  input  B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
  input  C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
  output P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17, P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35
);
  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [35:0] product = (SIGNEDA || SIGNEDB)
                      ? 36'($signed({{18{SIGNEDA & a[17]}}, a}) * $signed({{18{SIGNEDB & b[17]}}, b}))
                      : {18'd0, a} * {18'd0, b};
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;

  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_PIPELINE_CLK != "NONE" ||
        REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D: only the unregistered multiplier is modelled");
endmodule

// ============================================================================
// DP16KD
// ============================================================================

// yosys ships this cell as a black box. The model covers what synthesis
// makes of the design: both ports of one width (36 as the pseudo dual port,
// writing on A and reading on B), byte lanes on the low address bits, the
// three write modes, a synchronous or asynchronous output reset and the
// INITVAL contents in 18-bit units. Any other use is refused.
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0,
  parameter WID                 = 0
) (
  input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  localparam int W      = DATA_WIDTH_A;
  localparam int WORDS  = W == 36 ? 512 : W == 18 ? 1024 : W == 9 ? 2048 : W == 4 ? 4096 :
                          W == 2 ? 8192 : 16384;
  localparam int LOW    = W == 36 ? 5 : W == 18 ? 4 : W == 9 ? 3 : W == 4 ? 2 : W == 2 ? 1 : 0;
  localparam int LANES  = W == 36 ? 4 : W == 18 ? 2 : 1;
  localparam int LANE_W = W >= 9 ? 9 : W;

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] in_a      = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] in_b      = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  reg  [W-1:0]  memory [0:WORDS-1];

  // Ports of 9 and 18 bits on one block are kept as 9-bit lanes, the
  // 18-bit word k holding lanes 2k (low) and 2k+1 (high)
  localparam bit MIXED = DATA_WIDTH_A != DATA_WIDTH_B;
  reg  [8:0]    lanes [0:2047];
  reg  [35:0]   out_a = 36'd0;
  reg  [35:0]   out_b = 36'd0;

  function automatic [319:0] init_slice(input int index);
    case (index)
      0: init_slice = INITVAL_00;
      1: init_slice = INITVAL_01;
      2: init_slice = INITVAL_02;
      3: init_slice = INITVAL_03;
      4: init_slice = INITVAL_04;
      5: init_slice = INITVAL_05;
      6: init_slice = INITVAL_06;
      7: init_slice = INITVAL_07;
      8: init_slice = INITVAL_08;
      9: init_slice = INITVAL_09;
      10: init_slice = INITVAL_0A;
      11: init_slice = INITVAL_0B;
      12: init_slice = INITVAL_0C;
      13: init_slice = INITVAL_0D;
      14: init_slice = INITVAL_0E;
      15: init_slice = INITVAL_0F;
      16: init_slice = INITVAL_10;
      17: init_slice = INITVAL_11;
      18: init_slice = INITVAL_12;
      19: init_slice = INITVAL_13;
      20: init_slice = INITVAL_14;
      21: init_slice = INITVAL_15;
      22: init_slice = INITVAL_16;
      23: init_slice = INITVAL_17;
      24: init_slice = INITVAL_18;
      25: init_slice = INITVAL_19;
      26: init_slice = INITVAL_1A;
      27: init_slice = INITVAL_1B;
      28: init_slice = INITVAL_1C;
      29: init_slice = INITVAL_1D;
      30: init_slice = INITVAL_1E;
      31: init_slice = INITVAL_1F;
      32: init_slice = INITVAL_20;
      33: init_slice = INITVAL_21;
      34: init_slice = INITVAL_22;
      35: init_slice = INITVAL_23;
      36: init_slice = INITVAL_24;
      37: init_slice = INITVAL_25;
      38: init_slice = INITVAL_26;
      39: init_slice = INITVAL_27;
      40: init_slice = INITVAL_28;
      41: init_slice = INITVAL_29;
      42: init_slice = INITVAL_2A;
      43: init_slice = INITVAL_2B;
      44: init_slice = INITVAL_2C;
      45: init_slice = INITVAL_2D;
      46: init_slice = INITVAL_2E;
      47: init_slice = INITVAL_2F;
      48: init_slice = INITVAL_30;
      49: init_slice = INITVAL_31;
      50: init_slice = INITVAL_32;
      51: init_slice = INITVAL_33;
      52: init_slice = INITVAL_34;
      53: init_slice = INITVAL_35;
      54: init_slice = INITVAL_36;
      55: init_slice = INITVAL_37;
      56: init_slice = INITVAL_38;
      57: init_slice = INITVAL_39;
      58: init_slice = INITVAL_3A;
      59: init_slice = INITVAL_3B;
      60: init_slice = INITVAL_3C;
      61: init_slice = INITVAL_3D;
      62: init_slice = INITVAL_3E;
      63: init_slice = INITVAL_3F;
      default: init_slice = '0;
    endcase
  endfunction

  function automatic [17:0] init_unit(input int unit);
    logic [319:0] slice;
    slice = init_slice(unit / 16);
    return slice[(unit % 16) * 20 +: 18];
  endfunction

  initial begin
    if ((MIXED && !((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)))
        || REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD: width %0d/%0d or an output register or clock inversion is not modelled",
             DATA_WIDTH_A, DATA_WIDTH_B);
    for (int lane = 0; lane < 2048; lane++)
      lanes[lane] = 9'(init_unit(lane / 2) >> ((lane % 2) * 9));
    for (int word = 0; word < WORDS; word++) begin
      if (W == 36)
        memory[word] = W'({init_unit(2 * word + 1), init_unit(2 * word)});
      else if (W == 18)
        memory[word] = W'(init_unit(word));
      else
        memory[word] = W'(init_unit(word * W / 18) >> ((word * W) % 18));
    end
  end

  // Write enables per lane: the low address bits carry them at 18 and 36
  function automatic [3:0] lane_enables(input [13:0] address, input bit write);
    if (W == 36)      return write ? address[3:0] : 4'd0;
    else if (W == 18) return write ? {2'd0, address[1:0]} : 4'd0;
    else              return {3'd0, write};
  endfunction

  task automatic write_port(input [13:0] address, input [35:0] data, input bit write);
    logic [3:0] enables;
    enables = lane_enables(address, write);
    for (int lane = 0; lane < LANES; lane++)
      if (enables[lane])
        memory[address[13:LOW]][lane * LANE_W +: LANE_W] = data[lane * LANE_W +: LANE_W];
  endtask

  function automatic [17:0] lane_read(input int width, input [13:0] address);
    if (width == 18)
      return {lanes[{address[13:4], 1'b1}], lanes[{address[13:4], 1'b0}]};
    return {9'd0, lanes[address[13:3]]};
  endfunction

  task automatic lane_write(input int width, input [13:0] address, input [17:0] data, input bit write);
    if (write && width == 18) begin
      if (address[0]) lanes[{address[13:4], 1'b0}] = data[8:0];
      if (address[1]) lanes[{address[13:4], 1'b1}] = data[17:9];
    end else if (write) begin
      lanes[address[13:3]] = data[8:0];
    end
  endtask

  // Port A: the write port at 36, a read and write port otherwise
  task automatic step_a();
    if (RSTA) begin
      out_a <= 36'd0;
    end else if (CEA) begin
      if (MIXED) begin
        if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
          out_a <= 36'(lane_read(DATA_WIDTH_A, address_a));
        lane_write(DATA_WIDTH_A, address_a, in_a, WEA);
        if (WEA && WRITEMODE_A == "WRITETHROUGH")
          out_a <= 36'(lane_read(DATA_WIDTH_A, address_a));
      end else if (W == 36) begin
        write_port(address_a, {in_b, in_a}, WEA);
      end else begin
        if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
          out_a <= 36'(memory[address_a[13:LOW]]);
        write_port(address_a, 36'(in_a), WEA);
        if (WEA && WRITEMODE_A == "WRITETHROUGH")
          out_a <= 36'(memory[address_a[13:LOW]]);
      end
    end
  endtask

  // Port B: the read port at 36
  task automatic step_b();
    if (RSTB) begin
      out_b <= 36'd0;
    end else if (CEB && MIXED) begin
      if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
        out_b <= 36'(lane_read(DATA_WIDTH_B, address_b));
      lane_write(DATA_WIDTH_B, address_b, in_b, WEB);
      if (WEB && WRITEMODE_B == "WRITETHROUGH")
        out_b <= 36'(lane_read(DATA_WIDTH_B, address_b));
    end else if (CEB) begin
      if (W == 36 || !WEB || WRITEMODE_B == "READBEFOREWRITE")
        out_b <= 36'(memory[address_b[13:LOW]]);
      if (W != 36) begin
        write_port(address_b, 36'(in_b), WEB);
        if (WEB && WRITEMODE_B == "WRITETHROUGH")
          out_b <= 36'(memory[address_b[13:LOW]]);
      end
    end
  endtask

  // The output reset acts at the clock edge, or at once in ASYNC mode
  if (RESETMODE == "ASYNC") begin : asynchronous
    always @(posedge CLKA or posedge RSTA) step_a();
    always @(posedge CLKB or posedge RSTB) step_b();
  end else begin : synchronous
    always @(posedge CLKA) step_a();
    always @(posedge CLKB) step_b();
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = W == 36 ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = W == 36 ? out_b[35:18] : out_b[17:0];

endmodule
