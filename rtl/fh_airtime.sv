// ============================================================================
// fh_airtime.sv : message air time and horizon check
// ============================================================================

module fh_airtime
  import fh_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  logic [7:0]        frame_id,
  input  logic [3:0]        subframe_id,
  input  logic [5:0]        slot_id,
  input  logic [5:0]        symbol_id,
  input  logic              numerology,
  input  logic [15:0]       horizon,
  input  logic [AIR_W-1:0]  now,
  input  logic [7:0]        frame_number,
  input  logic [17:0]       frame_offset,

  output logic              done,
  output logic              range_error,
  output logic              beyond_horizon,
  output logic [AIR_W-1:0]  air_time
);

  localparam int LATENCY = 6;

  // A message this far late is late at every port whatever its window, and
  // the clamp keeps its queued air time inside the half range of the 18-bit
  // comparisons.
  localparam logic signed [19:0] LATE_CLAMP = -20'sd65536;

  // ==========================================================================
  // Symbol start inside the subframe, 64 ns units
  // ==========================================================================

  function automatic logic [13:0] symbol_start(input logic mu, input logic slot,
                                               input logic [3:0] symbol);
    logic [13:0] value;
    case ({mu, slot, symbol})
      // 15 kHz, slot 0
      6'b00_0000: value = 14'd0;
      6'b00_0001: value = 14'd1123;
      6'b00_0010: value = 14'd2237;
      6'b00_0011: value = 14'd3352;
      6'b00_0100: value = 14'd4467;
      6'b00_0101: value = 14'd5582;
      6'b00_0110: value = 14'd6697;
      6'b00_0111: value = 14'd7812;
      6'b00_1000: value = 14'd8935;
      6'b00_1001: value = 14'd10050;
      6'b00_1010: value = 14'd11165;
      6'b00_1011: value = 14'd12280;
      6'b00_1100: value = 14'd13395;
      6'b00_1101: value = 14'd14510;
      // 30 kHz, slot 0
      6'b10_0000: value = 14'd0;
      6'b10_0001: value = 14'd565;
      6'b10_0010: value = 14'd1123;
      6'b10_0011: value = 14'd1680;
      6'b10_0100: value = 14'd2237;
      6'b10_0101: value = 14'd2795;
      6'b10_0110: value = 14'd3352;
      6'b10_0111: value = 14'd3910;
      6'b10_1000: value = 14'd4467;
      6'b10_1001: value = 14'd5025;
      6'b10_1010: value = 14'd5582;
      6'b10_1011: value = 14'd6140;
      6'b10_1100: value = 14'd6697;
      6'b10_1101: value = 14'd7255;
      // 30 kHz, slot 1
      6'b11_0000: value = 14'd7812;
      6'b11_0001: value = 14'd8378;
      6'b11_0010: value = 14'd8935;
      6'b11_0011: value = 14'd9493;
      6'b11_0100: value = 14'd10050;
      6'b11_0101: value = 14'd10607;
      6'b11_0110: value = 14'd11165;
      6'b11_0111: value = 14'd11722;
      6'b11_1000: value = 14'd12280;
      6'b11_1001: value = 14'd12837;
      6'b11_1010: value = 14'd13395;
      6'b11_1011: value = 14'd13952;
      6'b11_1100: value = 14'd14510;
      6'b11_1101: value = 14'd15067;
      default:    value = 14'd0;
    endcase
    return value;
  endfunction

  // Table rather than a product, so no multiplier is inferred
  function automatic logic [17:0] subframe_begin(input logic [3:0] subframe);
    logic [17:0] value;
    case (subframe)
      4'd1:    value = 18'd15625;
      4'd2:    value = 18'd31250;
      4'd3:    value = 18'd46875;
      4'd4:    value = 18'd62500;
      4'd5:    value = 18'd78125;
      4'd6:    value = 18'd93750;
      4'd7:    value = 18'd109375;
      4'd8:    value = 18'd125000;
      4'd9:    value = 18'd140625;
      default: value = 18'd0;
    endcase
    return value;
  endfunction

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  logic [LATENCY-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[LATENCY-2:0], start};
  end

  assign done = stage_valid[LATENCY-1];

  // Stage 1: table look-ups and frame difference
  logic [17:0]       subframe_start;
  logic [13:0]       symbol_offset;
  logic              range_error_1;
  logic [7:0]        frame_difference;
  logic [AIR_W-1:0]  now_1;
  logic [17:0]       frame_offset_1;
  logic [15:0]       horizon_1;

  always_ff @(posedge clk) begin
    subframe_start   <= subframe_begin(subframe_id);
    symbol_offset    <= symbol_start(numerology, slot_id[0], symbol_id[3:0]);
    range_error_1    <= symbol_id > 6'd13 || subframe_id > 4'd9
                        || (numerology ? slot_id > 6'd1 : slot_id != 6'd0);
    frame_difference <= frame_id - frame_number;
    now_1            <= now;
    frame_offset_1   <= frame_offset;
    horizon_1        <= horizon;
  end

  // Stage 2: offset of the symbol inside its frame
  logic [17:0] message_offset;
  logic        next_frame;
  logic        previous_frame;
  logic        far_future;
  logic        far_past;
  logic        range_error_2;
  logic [AIR_W-1:0] now_2;
  logic [17:0] frame_offset_2;
  logic [15:0] horizon_2;

  always_ff @(posedge clk) begin
    message_offset <= subframe_start + 18'(symbol_offset);
    next_frame     <= frame_difference == 8'd1;
    previous_frame <= frame_difference == 8'd255;
    far_future     <= frame_difference >= 8'd2 && frame_difference <= 8'd127;
    far_past       <= frame_difference >= 8'd128 && frame_difference <= 8'd254;
    range_error_2  <= range_error_1;
    now_2          <= now_1;
    frame_offset_2 <= frame_offset_1;
    horizon_2      <= horizon_1;
  end

  // Stage 3: difference inside the frame
  logic signed [18:0] inside_delta;
  logic        next_frame_3;
  logic        previous_frame_3;
  logic        far_future_3;
  logic        far_past_3;
  logic        range_error_3;
  logic [AIR_W-1:0] now_3;
  logic [15:0] horizon_3;

  always_ff @(posedge clk) begin
    inside_delta     <= signed'({1'b0, message_offset}) - signed'({1'b0, frame_offset_2});
    next_frame_3     <= next_frame;
    previous_frame_3 <= previous_frame;
    far_future_3     <= far_future;
    far_past_3       <= far_past;
    range_error_3    <= range_error_2;
    now_3            <= now_2;
    horizon_3        <= horizon_2;
  end

  // Stage 4: frame step
  logic signed [19:0] delta;
  logic        far_future_4;
  logic        far_past_4;
  logic        range_error_4;
  logic [AIR_W-1:0] now_4;
  logic [15:0] horizon_4;

  always_ff @(posedge clk) begin
    if (next_frame_3)
      delta <= 20'(inside_delta) + 20'sd156250;
    else if (previous_frame_3)
      delta <= 20'(inside_delta) - 20'sd156250;
    else
      delta <= 20'(inside_delta);
    far_future_4  <= far_future_3;
    far_past_4    <= far_past_3;
    range_error_4 <= range_error_3;
    now_4         <= now_3;
    horizon_4     <= horizon_3;
  end

  // Stage 5: horizon and late clamp
  logic [AIR_W-1:0]   delta_clamped;
  logic        range_error_5;
  logic        beyond_5;
  logic [AIR_W-1:0] now_5;

  always_ff @(posedge clk) begin
    beyond_5 <= far_future_4 || (!far_past_4 && delta > signed'({4'b0, horizon_4}));
    if (far_past_4 || delta < LATE_CLAMP)
      delta_clamped <= LATE_CLAMP[AIR_W-1:0];
    else
      delta_clamped <= delta[AIR_W-1:0];
    range_error_5 <= range_error_4;
    now_5         <= now_4;
  end

  // Stage 6: air time on the dp time scale
  always_ff @(posedge clk) begin
    air_time       <= now_5 + delta_clamped;
    beyond_horizon <= beyond_5;
    range_error    <= range_error_5;
  end

endmodule
