// ============================================================================
// tb_time_dp.sv : tx to dp time crossing testbench
// ============================================================================

module tb_time_dp;
  import fh_pkg::*;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  localparam int  CPS      = 1_250_000;
  localparam int  HOLD     = 256;
  localparam int  SNAP_LOG = 12;
  localparam real NS       = CPS * 8.0;
  localparam int  UPS      = CPS / 8;
  localparam real T0       = 1000.0;
  localparam int  BASE     = 250;           // second 256 wraps the frame number
  localparam int  LAG_MAX  = 2;             // 64 ns units dp may trail tx
  localparam longint FRAME_UNITS = longint'(UNITS_PER_FRAME);

  // ==========================================================================
  // Clocks, resets, PPS
  // ==========================================================================

  logic tx_clk = 1'b0;
  logic dp_clk = 1'b0;
  logic tx_rst = 1'b1;
  logic dp_rst = 1'b1;
  real  tx_half = 4.0 / (1.0 + 30.0e-6);
  real  dp_half = 1000.0 / 180.0 / (1.0 - 70.0e-6);

  always #(tx_half) tx_clk = !tx_clk;
  initial begin
    #(1.37);
    forever #(dp_half) dp_clk = !dp_clk;
  end

  logic pps_pin = 1'b0;
  logic pps;
  real  pps_phase = 0.0;

  fh_sync_bit pps_sync (.clk(tx_clk), .d(pps_pin), .q(pps));

  initial begin
    for (int k = 1; ; k++) begin
      #(T0 + k * NS - NS / 4 - $realtime);
      #(T0 + k * NS + pps_phase - $realtime);
      pps_pin = 1'b1;
      #(1000.0);
      pps_pin = 1'b0;
    end
  end

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic [31:0]      next_sec = '0;
  logic             next_sec_write = 1'b0;
  logic [31:0]      tod_sec;
  logic [29:0]      tod_ns;
  logic [23:0]      now_ns;
  logic             tx_valid, need_sec, pps_lost, time_step, snapshot_update;
  logic [31:0]      trim;
  logic [T64_W-1:0] t64_gray;
  time_snapshot_t   snapshot;

  logic [T64_W-1:0] now_t64;
  logic [7:0]       frame_number;
  logic [17:0]      frame_offset;
  logic             dp_valid;

  fh_timebase #(
    .CYCLES_PER_SECOND    (CPS),
    .STEP_HOLD_CYCLES     (HOLD),
    .SNAPSHOT_PERIOD_LOG2 (SNAP_LOG)
  ) timebase (
    .clk (tx_clk), .rst (tx_rst), .pps,
    .tod_next_sec (next_sec), .tod_next_sec_write (next_sec_write),
    .trim_write_value ('0), .trim_write (1'b0),
    .tod_sec, .tod_ns, .now_ns, .time_valid (tx_valid), .need_sec, .pps_lost, .time_step,
    .trim, .t64_gray, .snapshot, .snapshot_update
  );

  fh_time_dp dut (
    .tx_clk, .tx_rst, .t64_gray, .tx_time_valid (tx_valid), .snapshot, .snapshot_update,
    .dp_clk, .dp_rst, .now_t64, .frame_number, .frame_offset, .time_valid (dp_valid)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // tx side: cycles the time has been valid without a break
  int tx_valid_run = 0;
  always @(posedge tx_clk) tx_valid_run <= tx_valid ? tx_valid_run + 1 : 0;

  // dp side: position against the tx time of day, sampled asynchronously
  longint position_checks = 0;
  int     position_errors = 0;
  int     lag_errors = 0;
  int     stale_valid = 0;
  int     tx_invalid_run = 0;
  logic [T64_W-1:0] previous_now;
  bit     previous_valid = 1'b0;

  always @(posedge dp_clk) begin
    longint tx_units;
    longint lag;
    longint dp_units;

    tx_invalid_run = tx_valid ? 0 : tx_invalid_run + 1;
    if (dp_valid && tx_invalid_run > 4) stale_valid++;

    if (dp_valid && tx_valid && tx_valid_run > 64) begin
      tx_units = longint'(tod_sec) * UPS + longint'(tod_ns[29:6]);
      lag      = (tx_units - longint'(now_t64)) & 64'hFF_FFFF;
      dp_units = tx_units - lag;
      position_checks++;
      if (lag > longint'(LAG_MAX)) begin
        if (lag_errors < 5) $display("lag %0d units at %0t", lag, $time);
        lag_errors++;
      end
      if (frame_number != 8'(dp_units / FRAME_UNITS) || frame_offset != 18'(dp_units % FRAME_UNITS)) begin
        if (position_errors < 5)
          $display("position %0d/%0d at %0t, expected %0d/%0d", frame_number, frame_offset,
                   $time, 8'(dp_units / FRAME_UNITS), dp_units % FRAME_UNITS);
        position_errors++;
      end
      if (previous_valid && 24'(now_t64 - previous_now) > 24'd1) lag_errors++;
    end
    previous_now   = now_t64;
    previous_valid = dp_valid;
  end

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  task automatic write_next_second();
    @(negedge tx_clk);
    next_sec = 32'(BASE + $rtoi(($realtime - T0 - pps_phase) / NS) + 1);
    next_sec_write = 1'b1;
    @(negedge tx_clk);
    next_sec_write = 1'b0;
  endtask

  task automatic wait_dp_valid(input real limit_ns, input string what);
    real start;
    start = $realtime;
    fork
      wait (dp_valid);
      #(limit_ns);
    join_any
    disable fork;
    check(dp_valid, $sformatf("%s: dp valid within %0.0f ns", what, limit_ns));
    if (dp_valid) $display("%s: dp valid after %0.0f ns", what, $realtime - start);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    longint checks_before;

    repeat (10) @(negedge tx_clk);
    tx_rst = 1'b0;
    repeat (10) @(negedge dp_clk);
    dp_rst = 1'b0;

    // Load, then steady running across a frame-number wrap
    #(NS / 2);
    write_next_second();
    wait (tx_valid);
    wait_dp_valid(200.0, "after the load");
    checks_before = position_checks;
    #(NS * 7);
    check(dp_valid, "valid through seven seconds");
    check(position_checks - checks_before > 500_000, "positions checked while running");

    // Step: dp drops with tx and returns with the new position
    #(NS / 2);
    pps_phase = 5000.0;
    wait (time_step);
    #(200.0);
    check(!dp_valid, "dp invalid after a step");
    wait (tx_valid);
    wait_dp_valid(200.0, "after the step");
    #(NS);

    // dp reset alone: a periodic snapshot restores the position
    #(NS / 3);
    @(negedge dp_clk);
    dp_rst = 1'b1;
    repeat (50) @(negedge dp_clk);
    check(!dp_valid, "dp invalid in its reset");
    dp_rst = 1'b0;
    wait_dp_valid((2.0 ** SNAP_LOG) * 8.0 + 1000.0, "after a dp reset");
    #(NS);

    // tx reset alone: dp follows tx down and back up
    #(NS / 3);
    @(negedge tx_clk);
    tx_rst = 1'b1;
    repeat (20) @(negedge tx_clk);
    tx_rst = 1'b0;
    #(200.0);
    check(!dp_valid, "dp invalid after a tx reset");
    #(NS / 4);
    write_next_second();
    wait (tx_valid);
    wait_dp_valid(200.0, "after the tx reset");
    #(NS);

    check(position_errors == 0, $sformatf("%0d position errors in %0d checks",
                                          position_errors, position_checks));
    check(lag_errors == 0, $sformatf("%0d lag or jump errors", lag_errors));
    check(stale_valid == 0, $sformatf("dp valid %0d cycles after tx went invalid", stale_valid));
    $display("%0d positions compared", position_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "time_dp testbench failed");
    $finish;
  end

  initial begin
    #(1.0e9);
    $fatal(1, "time_dp testbench timed out");
  end

endmodule
