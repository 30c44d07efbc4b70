// ============================================================================
// tb_cdc.sv : crossing blocks testbench
// ============================================================================

`timescale 1ps / 1ps

module tb_cdc;

  logic done_small, done_large, done_pulse, done_cfg;
  int   passed_small, passed_large, passed_pulse, passed_cfg;
  int   failed_small, failed_large, failed_pulse, failed_cfg;
  logic [3:0] done_mirror;
  int   passed_mirror [4];
  int   failed_mirror [4];

  fifo_bench #(.DEPTH_LOG2(4), .SEED(11)) small_fifo (
    .done (done_small), .passed (passed_small), .failed (failed_small));

  fifo_bench #(.DEPTH_LOG2(9), .SEED(23)) large_fifo (
    .done (done_large), .passed (passed_large), .failed (failed_large));

  pulse_bench pulse (
    .done (done_pulse), .passed (passed_pulse), .failed (failed_pulse));

  cfg_bench cfg (
    .done (done_cfg), .passed (passed_cfg), .failed (failed_cfg));

  // ctl at 50 MHz into dp, tx, a near-equal clock and a slower one
  mirror_bench #(.NAME("mirror 50/90"), .SRC_HALF_PS(10000), .DST_HALF_PS(5556), .SEED(3))
  mirror_dp (
    .done (done_mirror[0]), .passed (passed_mirror[0]), .failed (failed_mirror[0]));

  mirror_bench #(.NAME("mirror 50/125"), .SRC_HALF_PS(10000), .DST_HALF_PS(4000), .SEED(5))
  mirror_tx (
    .done (done_mirror[1]), .passed (passed_mirror[1]), .failed (failed_mirror[1]));

  mirror_bench #(.NAME("mirror 50/49"), .SRC_HALF_PS(10000), .DST_HALF_PS(10150), .SEED(7))
  mirror_near (
    .done (done_mirror[2]), .passed (passed_mirror[2]), .failed (failed_mirror[2]));

  mirror_bench #(.NAME("mirror 50/20"), .SRC_HALF_PS(10000), .DST_HALF_PS(25000), .SEED(9))
  mirror_slow (
    .done (done_mirror[3]), .passed (passed_mirror[3]), .failed (failed_mirror[3]));

  initial begin
    int passed, failed;
    fork
      wait (done_small && done_large && done_pulse && done_cfg && &done_mirror);
      #(2_000_000_000);
    join_any
    passed = passed_small + passed_large + passed_pulse + passed_cfg;
    failed = failed_small + failed_large + failed_pulse + failed_cfg;
    foreach (passed_mirror[i]) begin
      passed += passed_mirror[i];
      failed += failed_mirror[i];
    end
    if (!(done_small && done_large && done_pulse && done_cfg && &done_mirror)) begin
      $display("FAIL time-out: fifo4 %0d fifo512 %0d pulse %0d cfg %0d mirror %b",
               done_small, done_large, done_pulse, done_cfg, done_mirror);
      failed++;
    end
    $display("fifo depth 16   %0d passed, %0d failed", passed_small, failed_small);
    $display("fifo depth 512  %0d passed, %0d failed", passed_large, failed_large);
    $display("sync pulse/bit  %0d passed, %0d failed", passed_pulse, failed_pulse);
    $display("cfg sync        %0d passed, %0d failed", passed_cfg, failed_cfg);
    $display("cfg mirror      %0d passed, %0d failed",
             passed_mirror.sum(), failed_mirror.sum());
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "crossing blocks testbench failed");
    $finish;
  end

endmodule
