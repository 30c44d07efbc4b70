// ============================================================================
// tb_timebase.sv : time base testbench, short second
// ============================================================================

module tb_timebase;
  import fh_pkg::*;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  localparam int  CPS       = 1_250_000;      // a 10 ms second keeps the run short
  localparam int  HOLD      = 256;
  localparam real NS        = CPS * 8.0;
  localparam int  UPS       = CPS / 8;        // 64 ns units per second
  localparam int  TIMEOUT   = CPS + CPS / 1000;
  localparam real BOUND_NS  = 32.0;           // time error bound at the tx clock
  localparam real T0        = 1000.0;         // edge k of the reference is at T0 + k x NS
  localparam int  BASE      = 1000;           // edge k carries second BASE + k

  // ==========================================================================
  // Clock, reset, PPS
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic pps_pin = 1'b0;
  logic pps;
  real  ppm = 0.0;
  real  half_period = 4.0;

  always #(half_period) clk = !clk;

  fh_sync_bit pps_sync (.clk(clk), .d(pps_pin), .q(pps));

  // Reference edges, shifted by pps_phase, suppressed while pps_enable is low
  real  pps_phase = 0.0;
  logic pps_enable = 1'b1;
  int   pps_index = 0;
  event pps_event;

  // The generator wakes a quarter second early, so a phase set before then
  // applies to the coming edge.
  initial begin
    for (int k = 1; ; k++) begin
      #(T0 + k * NS - NS / 4 - $realtime);
      #(T0 + k * NS + pps_phase - $realtime);
      if (pps_enable) begin
        pps_index = k;
        pps_pin = 1'b1;
        -> pps_event;
        #(1000.0);
        pps_pin = 1'b0;
      end
    end
  end

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic [31:0]     next_sec = '0;
  logic            next_sec_write = 1'b0;
  logic [31:0]     trim_value = '0;
  logic            trim_write = 1'b0;
  logic [31:0]     tod_sec;
  logic [29:0]     tod_ns;
  logic [23:0]     now_ns;
  logic            time_valid, need_sec, pps_lost, time_step, snapshot_update;
  logic [31:0]     trim;
  logic [T64_W-1:0] t64_gray;
  time_snapshot_t  snapshot;

  fh_timebase #(
    .CYCLES_PER_SECOND (CPS),
    .STEP_HOLD_CYCLES  (HOLD)
  ) dut (
    .clk, .rst, .pps,
    .tod_next_sec       (next_sec),
    .tod_next_sec_write (next_sec_write),
    .trim_write_value   (trim_value),
    .trim_write         (trim_write),
    .tod_sec, .tod_ns, .now_ns, .time_valid, .need_sec, .pps_lost, .time_step,
    .trim, .t64_gray, .snapshot, .snapshot_update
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

  // ==========================================================================
  // Observation, every cycle
  // ==========================================================================

  longint cycle = 0;
  real    edge_time = 0.0;
  real    error_ns = 0.0;
  real    worst_ns = 0.0;
  bit     watch = 1'b0;
  int     step_pulses = 0;
  int     consistency_errors = 0;
  int     valid_drops = 0;
  int     snapshots = 0;
  int     snapshots_after_step = 0;
  int     snapshot_errors = 0;
  int     alive = 0;

  logic [31:0] sec_q1, sec_q2;
  logic [29:0] ns_q1, ns_q2;

  function automatic logic [23:0] gray_to_binary(input logic [23:0] gray);
    logic [23:0] value;
    value[23] = gray[23];
    for (int i = 22; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  real previous_edge_time = 0.0;

  always @(posedge clk) begin
    cycle++;
    previous_edge_time = edge_time;
    edge_time = $realtime;
  end

  // The time-of-day outputs are registered once more, so after an edge they
  // name the time at the edge before it
  always @(negedge clk) begin
    real true_ns;
    real local_ns;
    logic [63:0] expected_t64;
    logic [63:0] expected_now;

    true_ns  = (previous_edge_time - T0 - pps_phase) + BASE * NS;
    local_ns = real'(tod_sec) * NS + real'(tod_ns);
    error_ns = local_ns - true_ns;
    if (watch && time_valid) begin
      if (error_ns > worst_ns) worst_ns = error_ns;
      if (-error_ns > worst_ns) worst_ns = -error_ns;
    end
    if (time_step) step_pulses++;
    alive = rst ? 0 : alive + 1;

    // A snapshot names the time of day shown one cycle back
    if (snapshot_update) begin
      logic [63:0] units;
      snapshots++;
      if (!time_valid) snapshots_after_step++;
      units = 64'(sec_q1) * 64'(UPS) + 64'(ns_q1 >> 6);
      if (snapshot.t64 != units[23:0] || snapshot.frame_offset != 18'(units % 64'(UNITS_PER_FRAME))
          || snapshot.frame_number != 8'(units / 64'(UNITS_PER_FRAME))) begin
        if (snapshot_errors < 5)
          $display("snapshot mismatch %0t: %h %h %h for units %0d", $time, snapshot.frame_number,
                   snapshot.frame_offset, snapshot.t64, units);
        snapshot_errors++;
      end
    end

    // Gray T64 against the time of day one cycle back, the gate time
    // against the time of day shown now
    if (alive > 3) begin
      expected_t64 = (64'(sec_q1) * 64'(UPS) + 64'(ns_q1 >> 6)) & 64'hFF_FFFF;
      expected_now = (64'(tod_sec) * 64'(CPS * 8) + 64'(tod_ns)) & 64'hFF_FFFF;
      if (gray_to_binary(t64_gray) != expected_t64[23:0] || now_ns != expected_now[23:0]) begin
        if (consistency_errors < 5)
          $display("T64 mismatch %0t: gray %h now %h expected %h %h", $time,
                   gray_to_binary(t64_gray), now_ns, expected_t64[23:0], expected_now[23:0]);
        consistency_errors++;
      end
    end
    sec_q2 = sec_q1;
    ns_q2  = ns_q1;
    sec_q1 = tod_sec;
    ns_q1  = tod_ns;
  end

  always @(negedge time_valid) valid_drops++;

  longint valid_cycles = 0;
  always @(posedge clk) if (time_valid) valid_cycles++;

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  task automatic set_reference(input real offset_ppm);
    ppm = offset_ppm;
    half_period = 4.0 / (1.0 + offset_ppm * 1.0e-6);
  endtask

  task automatic reset_dut();
    @(negedge clk);
    rst = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    @(posedge clk);
  endtask

  task automatic wait_pps(input int count);
    repeat (count) @(pps_event);
  endtask

  // Host writes the second of the next reference edge
  task automatic write_next_second(output int label);
    label = BASE + $rtoi(($realtime - T0 - pps_phase) / NS) + 1;
    @(negedge clk);
    next_sec = 32'(label);
    next_sec_write = 1'b1;
    @(negedge clk);
    next_sec_write = 1'b0;
  endtask

  task automatic write_trim(input logic [31:0] value);
    @(negedge clk);
    trim_value = value;
    trim_write = 1'b1;
    @(negedge clk);
    trim_write = 1'b0;
  endtask

  // TRIM that cancels a reference offset, in 2^-32 ns per cycle
  function automatic longint trim_for(input real offset_ppm);
    return longint'(-offset_ppm * 1.0e-6 / (1.0 + offset_ppm * 1.0e-6) * 8.0 * 4294967296.0);
  endfunction

  // Cycle in which the synchronized PPS rises for the next reference edge
  task automatic wait_edge(output longint edge_cycle);
    wait_pps(1);
    wait (pps);
    edge_cycle = cycle;
  endtask

  // The time must turn valid one hold-off after the given cycle. The edge
  // pipeline adds a few cycles.
  task automatic check_valid_after(input longint start_cycle, input string what);
    longint delay;
    wait (time_valid);
    delay = cycle - start_cycle;
    $display("%s: valid %0d cycles after its start", what, delay);
    check(delay >= longint'(HOLD) && delay <= longint'(HOLD) + 8,
          $sformatf("%s: valid after %0d cycles, expected %0d to %0d", what, delay, HOLD, HOLD + 8));
  endtask

  // Error a few cycles after the edge, once the synchronizer and the edge
  // pipeline have passed it
  task automatic check_error_at_edge(input string what);
    repeat (12) @(negedge clk);
    check(error_ns <= BOUND_NS && error_ns >= -BOUND_NS,
          $sformatf("%s: error %0.1f ns at edge %0d", what, error_ns, pps_index));
  endtask

  task automatic lock(input real offset_ppm);
    int label;
    pps_phase = 0.0;
    set_reference(offset_ppm);
    #(NS);
    reset_dut();
    #(NS / 2);
    write_next_second(label);
    wait_pps(1);
    wait (time_valid);
    wait_pps(2);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_ref_50ppm(input real offset_ppm);
    int steps_before;
    int label;
    longint expected_trim;

    pps_phase = 0.0;
    set_reference(offset_ppm);
    reset_dut();
    check(need_sec && !time_valid, "after reset the time needs its second");

    // Aligned at the first edge with the nominal rate, so the first interval
    // carries the whole 50 ppm error and is exempt.
    #(NS / 2);
    write_next_second(label);
    wait_pps(1);
    repeat (HOLD + 16) @(posedge clk);
    check(!time_valid, "no measured interval at the load edge, still invalid");
    check(tod_sec == 32'(label), "loaded second");
    wait_pps(1);
    repeat (HOLD + 16) @(posedge clk);
    check(time_valid, "valid after the first measured interval");
    steps_before = step_pulses;

    for (int i = 0; i < 6; i++) begin
      wait_pps(1);
      check_error_at_edge($sformatf("ref %0.0f ppm", offset_ppm));
      if (i == 0) begin
        worst_ns = 0.0;
        watch = 1'b1;
      end
    end
    watch = 1'b0;
    $display("reference %0.0f ppm: worst error %0.1f ns over five intervals, trim %0d",
             offset_ppm, worst_ns, $signed(trim));
    check(worst_ns <= BOUND_NS, $sformatf("ref %0.0f ppm: worst error %0.1f ns between edges",
                                          offset_ppm, worst_ns));
    check(step_pulses == steps_before, "no step once the rate is trimmed");
    check(time_valid && !pps_lost, "valid throughout");

    expected_trim = longint'(-offset_ppm * 1.0e-6 / (1.0 + offset_ppm * 1.0e-6) * 8.0 * 4294967296.0);
    check(longint'($signed(trim)) - expected_trim < 68_719 && expected_trim - longint'($signed(trim)) < 68_719,
          $sformatf("trim %0d against %0d", $signed(trim), expected_trim));
  endtask

  task automatic test_time_step();
    int     steps_before;
    int     drops_before;
    longint step_cycle;
    longint rise_cycle;
    logic [31:0] seconds_before;

    lock(20.0);
    check(time_valid, "locked before the step test");

    // Reference moves 3 us later: local time is ahead, the second stays
    #(NS / 2);
    pps_phase = 3000.0;
    steps_before = step_pulses;
    seconds_before = tod_sec;
    wait_pps(1);
    wait (time_step);
    step_cycle = cycle;
    snapshots_after_step = 0;
    @(negedge clk);
    check(!time_valid, "invalid at the step");
    wait (time_valid);
    rise_cycle = cycle;
    check(rise_cycle - step_cycle == 64'(HOLD) + 64'd1,
          $sformatf("valid again after %0d cycles", rise_cycle - step_cycle));
    check(step_pulses == steps_before + 1, "one step pulse");
    check(tod_sec == seconds_before + 1, "second carried on after a late-phase step");
    @(negedge clk);
    check(error_ns <= BOUND_NS && error_ns >= -BOUND_NS,
          $sformatf("error after the step %0.1f ns", error_ns));
    check(snapshots_after_step > 0, "snapshot published before valid returns");

    // Reference moves 1.5 us earlier: local time is behind, the second rolls
    #(NS / 2);
    pps_phase = 1500.0;
    steps_before = step_pulses;
    wait_pps(1);
    check_error_at_edge("after an early-phase step");
    check(step_pulses == steps_before + 1, "early-phase step pulsed once");
    wait (time_valid);
    wait_pps(1);
    check_error_at_edge("second edge after the early-phase step");

    // 600 ns is slewed without invalidating
    #(NS / 2);
    pps_phase = 2100.0;
    steps_before = step_pulses;
    drops_before = valid_drops;
    wait_pps(1);
    repeat (12) @(negedge clk);
    check(error_ns > 500.0 && error_ns < 700.0, $sformatf("slew starts from %0.1f ns", error_ns));
    wait_pps(1);
    check_error_at_edge("slewed within one second");
    check(step_pulses == steps_before, "no step for a 600 ns error");

    // A spurious pulse mid-second is ignored
    #(NS / 2);
    pps_pin = 1'b1;
    #(500.0);
    pps_pin = 1'b0;
    wait_pps(1);
    check_error_at_edge("after a spurious pulse");
    check(step_pulses == steps_before, "no step from a spurious pulse");
    check(valid_drops == drops_before, "valid held through the slew and the spurious pulse");
  endtask

  task automatic test_pps_loss();
    longint last_edge_cycle;
    longint lost_cycle;
    int     steps_before;

    lock(-50.0);
    wait_pps(1);
    @(posedge clk);
    wait (pps);
    last_edge_cycle = cycle;
    pps_enable = 1'b0;
    steps_before = step_pulses;

    wait (pps_lost);
    lost_cycle = cycle;
    check(lost_cycle - last_edge_cycle == longint'(TIMEOUT),
          $sformatf("lost after %0d cycles, expected %0d", lost_cycle - last_edge_cycle, TIMEOUT));
    @(negedge clk);
    check(!time_valid, "invalid once PPS is lost");
    check(step_pulses == steps_before, "loss alone is no step");

    // Two missed edges later PPS returns and steps the time, second carried on
    #(NS * 1.5);
    pps_enable = 1'b1;
    wait_pps(1);
    wait (time_step);
    repeat (2) @(negedge clk);
    check(!pps_lost, "lost flag clears at the returning edge");
    check(step_pulses == steps_before + 1, "returning edge steps");
    repeat (HOLD + 16) @(negedge clk);
    check(!time_valid, "returning edge ends no measured interval, still invalid");
    wait_pps(1);
    repeat (HOLD + 16) @(negedge clk);
    check(time_valid, "valid after the first measured interval since the return");
    @(negedge clk);
    check(error_ns <= BOUND_NS && error_ns >= -BOUND_NS,
          $sformatf("error after the return %0.1f ns", error_ns));
    wait_pps(1);
    check_error_at_edge("edge after the return");
  endtask

  task automatic test_need_sec();
    int label;

    pps_phase = 0.0;
    set_reference(10.0);
    reset_dut();
    check(need_sec && !time_valid, "need_sec after reset");
    wait_pps(3);
    repeat (HOLD + 8) @(posedge clk);
    check(need_sec && !time_valid, "edges alone do not validate");

    #(NS / 2);
    write_next_second(label);
    repeat (40) @(posedge clk);
    check(!need_sec, "need_sec cleared by the write");
    check(!time_valid, "still invalid before the edge");
    wait_pps(1);
    repeat (HOLD) @(posedge clk);
    check(!time_valid, "invalid during the hold-off");
    repeat (16) @(posedge clk);
    check(time_valid, "valid after the edge and hold-off");
    check(tod_sec == 32'(label), $sformatf("second %0d loaded, expected %0d", tod_sec, label));
    @(negedge clk);
    check(error_ns <= BOUND_NS && error_ns >= -BOUND_NS,
          $sformatf("error after the load %0.1f ns", error_ns));

    // A write while valid is ignored
    #(NS / 2);
    @(negedge clk);
    next_sec = 32'd7;
    next_sec_write = 1'b1;
    @(negedge clk);
    next_sec_write = 1'b0;
    wait_pps(1);
    check_error_at_edge("write while valid ignored");
    check(tod_sec == 32'(label + 1), "second advanced by one");

    // Reset in mid-operation asks again
    #(NS / 4);
    reset_dut();
    check(need_sec && !time_valid && tod_sec == '0, "tx reset invalidates and asks again");
  endtask

  task automatic test_trim();
    int          label;
    int          steps_before;
    int          drops_before;
    longint      edge_cycle;
    longint      valid_before;
    longint      written;
    logic [31:0] restored;

    // TRIM written before the load, 5 ppm away from the reference's own
    pps_phase = 0.0;
    set_reference(20.0);
    reset_dut();
    written = trim_for(20.0) + trim_for(-5.0);
    #(NS / 2);
    write_trim(32'(written));
    repeat (2) @(negedge clk);
    check(trim == 32'(written), $sformatf("TRIM reads %0d after writing %0d", $signed(trim), written));
    write_next_second(label);
    check(!time_valid, "invalid before the load");
    wait_edge(edge_cycle);
    check_valid_after(edge_cycle, "TRIM written before the load");
    check(tod_sec == 32'(label), "loaded second with a written TRIM");
    steps_before = step_pulses;
    drops_before = valid_drops;

    // Over the first second the time follows the written rate, 5 ppm off,
    // where the nominal rate would be 20 ppm off
    wait_pps(1);
    repeat (12) @(negedge clk);
    check(error_ns > 0.6 * 5.0e-6 * NS && error_ns < 1.4 * 5.0e-6 * NS,
          $sformatf("error %0.1f ns at the first edge after the load, written rate", error_ns));
    repeat (HOLD) @(negedge clk);
    check(longint'($signed(trim)) - written > 100_000 || written - longint'($signed(trim)) > 100_000,
          $sformatf("TRIM %0d replaced by the measured interval, written %0d", $signed(trim), written));

    for (int i = 0; i < 4; i++) begin
      wait_pps(1);
      if (i > 0) check_error_at_edge("after a written TRIM");
    end
    check(longint'($signed(trim)) - trim_for(20.0) < 68_719 && trim_for(20.0) - longint'($signed(trim)) < 68_719,
          $sformatf("TRIM %0d settles at %0d", $signed(trim), trim_for(20.0)));
    check(step_pulses == steps_before && valid_drops == drops_before,
          "valid without a step from the load through the replacement");

    // A write while valid takes effect and leaves the time valid
    restored = trim;
    write_trim(restored + 32'd1000);
    repeat (2) @(negedge clk);
    check(trim == restored + 32'd1000 && time_valid && valid_drops == drops_before,
          "write while valid");

    // No TRIM and no edge before the load: the whole first second is invalid
    reset_dut();
    #(NS / 2);
    write_next_second(label);
    wait_edge(edge_cycle);
    valid_before = valid_cycles;
    wait_edge(edge_cycle);
    check(valid_cycles == valid_before, $sformatf("valid for %0d cycles before any measured interval",
                                                  valid_cycles - valid_before));
    check_valid_after(edge_cycle, "no TRIM, first measured interval");
    check(tod_sec == 32'(label + 1), "second carried on to the measured interval");

    // No TRIM, but the load edge ends a measured interval
    reset_dut();
    wait_pps(1);
    #(NS / 2);
    write_next_second(label);
    wait_edge(edge_cycle);
    check_valid_after(edge_cycle, "no TRIM, load edge ends a measured interval");

    // No TRIM, measured intervals before the load, then a missed edge: the
    // load edge ends no measured interval
    reset_dut();
    wait_pps(2);
    pps_enable = 1'b0;
    #(NS * 1.25);
    pps_enable = 1'b1;
    write_next_second(label);
    wait_edge(edge_cycle);
    valid_before = valid_cycles;
    wait_edge(edge_cycle);
    check(valid_cycles == valid_before, $sformatf("valid for %0d cycles on intervals from before the load",
                                                  valid_cycles - valid_before));
    check_valid_after(edge_cycle, "no TRIM, edge gap before the load");

    // No TRIM before the load: one written while waiting sets the rate but
    // does not count
    reset_dut();
    #(NS / 2);
    write_next_second(label);
    wait_pps(1);
    #(NS / 4);
    check(!time_valid, "invalid while waiting for a measured interval");
    write_trim(32'(trim_for(20.0)));
    repeat (2) @(negedge clk);
    check(trim == 32'(trim_for(20.0)), "TRIM written after the load is in use");
    valid_before = valid_cycles;
    wait_edge(edge_cycle);
    check(valid_cycles == valid_before, "TRIM written after the load does not validate");
    check_valid_after(edge_cycle, "TRIM written after the load, measured interval");

    // TRIM written before the load, then PPS lost: neither that TRIM nor one
    // written during the loss counts for the returning edge
    reset_dut();
    write_trim(32'(trim_for(20.0)));
    #(NS / 2);
    write_next_second(label);
    wait_edge(edge_cycle);
    check_valid_after(edge_cycle, "TRIM written before the load, ahead of a loss");
    wait_pps(1);
    restored = trim;
    pps_enable = 1'b0;
    wait (pps_lost);
    @(negedge clk);
    check(!time_valid, "invalid once PPS is lost");
    write_trim(restored);
    #(NS);
    pps_enable = 1'b1;
    wait_edge(edge_cycle);
    valid_before = valid_cycles;
    wait_edge(edge_cycle);
    check(valid_cycles == valid_before,
          $sformatf("valid for %0d cycles after the returning edge, before a measured interval",
                    valid_cycles - valid_before));
    check_valid_after(edge_cycle, "first measured interval after a loss");
    wait_pps(1);
    check_error_at_edge("edge after the loss");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "all";

    if (name == "all" || name == "timebase_ref_50ppm") begin
      test_ref_50ppm(50.0);
      test_ref_50ppm(-50.0);
    end
    if (name == "all" || name == "timebase_step") test_time_step();
    if (name == "all" || name == "timebase_pps_loss") test_pps_loss();
    if (name == "all" || name == "timebase_need_sec") test_need_sec();
    if (name == "all" || name == "timebase_trim") test_trim();

    check(snapshots > 0 && snapshot_errors == 0,
          $sformatf("%0d of %0d snapshots wrong", snapshot_errors, snapshots));
    check(consistency_errors == 0, $sformatf("%0d T64 or gate-time mismatches", consistency_errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "timebase testbench failed");
    $finish;
  end

  initial begin
    #(3.0e9);
    $fatal(1, "timebase testbench timed out");
  end

endmodule
