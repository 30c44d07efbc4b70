// ============================================================================
// pulse_bench.sv : fh_sync_pulse and fh_sync_bit under unrelated clocks
// ============================================================================

`timescale 1ps / 1ps

module pulse_bench (
  output logic done,
  output int   passed,
  output int   failed
);

  int src_half = 4000;
  int dst_half = 9100;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;

  initial forever begin
    #(src_half + $urandom_range(0, 250));
    src_clk = ~src_clk;
  end

  initial begin
    #2311;
    forever begin
      #(dst_half + $urandom_range(0, 250));
      dst_clk = ~dst_clk;
    end
  end

  logic src_rst   = 1'b1;
  logic dst_rst   = 1'b1;
  logic src_pulse = 1'b0;
  logic dst_pulse;
  logic level     = 1'b0;
  logic level_sync;

  fh_sync_pulse dut (.*);

  fh_sync_bit sync_level (
    .clk (dst_clk),
    .d   (level),
    .q   (level_sync)
  );

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL [pulse] t=%0t %s", $time, what);
    end
  endfunction

  // ==========================================================================
  // Counting
  // ==========================================================================

  int  sent     = 0;
  int  received = 0;
  logic dst_pulse_q = 1'b0;

  always @(posedge src_clk)
    if (src_pulse && !src_rst)
      sent++;

  always @(posedge dst_clk) begin
    if (dst_pulse) begin
      received++;
      check(!dst_pulse_q, "pulse longer than one cycle");
    end
    dst_pulse_q <= dst_pulse;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic send(input int count);
    repeat (count) begin
      @(negedge src_clk) src_pulse <= 1'b1;
      @(negedge src_clk) src_pulse <= 1'b0;
      // three destination cycles apart, the stated minimum spacing
      #(6 * (dst_half + 250) + $urandom_range(0, 20000));
    end
  endtask

  task automatic settle_and_compare(input string what);
    #(12 * (dst_half + 250));
    check(received == sent, $sformatf("%s: %0d sent, %0d received", what, sent, received));
  endtask

  initial begin
    time start;
    int  limit;
    bit  seen;

    done = 1'b0;
    passed = 0;
    failed = 0;

    repeat (4) @(posedge src_clk);
    src_rst <= 1'b0;
    repeat (4) @(posedge dst_clk);
    dst_rst <= 1'b0;
    repeat (4) @(posedge dst_clk);
    check(received == 0, "pulse out of reset");

    // an odd count leaves the toggle set for the source reset below
    send(201);
    settle_and_compare("steady");

    // source reset: pulses inside it are refused and nothing spurious appears
    @(negedge src_clk) src_rst <= 1'b1;
    @(negedge src_clk) src_pulse <= 1'b1;
    @(negedge src_clk) src_pulse <= 1'b0;
    repeat (3) @(posedge src_clk);
    src_rst <= 1'b0;
    settle_and_compare("source reset");
    send(20);
    settle_and_compare("after source reset");

    // destination reset with nothing in flight, then pulses
    @(negedge dst_clk) dst_rst <= 1'b1;
    repeat (5) @(posedge dst_clk);
    dst_rst <= 1'b0;
    settle_and_compare("destination reset");
    send(20);
    settle_and_compare("after destination reset");

    // a pulse sent into a destination reset is dropped, not delivered later
    @(negedge dst_clk) dst_rst <= 1'b1;
    send(1);
    repeat (8) @(posedge dst_clk);
    dst_rst <= 1'b0;
    #(12 * (dst_half + 250));
    check(received == sent - 1, "pulse sent into destination reset was delivered");
    sent = received;

    // fast destination
    dst_half = 1500;
    send(100);
    settle_and_compare("fast destination");

    // fh_sync_bit: a level change is seen within three destination cycles
    for (int i = 0; i < 50; i++) begin
      @(negedge src_clk) level <= ~level;
      start = $time;
      seen  = 1'b0;
      repeat (4) begin
        @(posedge dst_clk);
        #1;
        if (level_sync == level)
          seen = 1'b1;
      end
      check(seen, "level not through two flops in time");
      limit = 5 * 2 * (dst_half + 250);
      check($time - start < time'(limit), "level check took too long");
    end

    done = 1'b1;
  end

endmodule
