// ============================================================================
// tb_cdc.sv : crossing blocks testbench
// ============================================================================

`timescale 1ps / 1ps

module tb_cdc;

  logic done_small, done_large, done_pulse, done_cfg;
  int   passed_small, passed_large, passed_pulse, passed_cfg;
  int   failed_small, failed_large, failed_pulse, failed_cfg;

  fifo_bench #(.DEPTH_LOG2(4), .SEED(11)) small_fifo (
    .done (done_small), .passed (passed_small), .failed (failed_small));

  fifo_bench #(.DEPTH_LOG2(9), .SEED(23)) large_fifo (
    .done (done_large), .passed (passed_large), .failed (failed_large));

  pulse_bench pulse (
    .done (done_pulse), .passed (passed_pulse), .failed (failed_pulse));

  cfg_bench cfg (
    .done (done_cfg), .passed (passed_cfg), .failed (failed_cfg));

  initial begin
    int passed, failed;
    fork
      wait (done_small && done_large && done_pulse && done_cfg);
      #(2_000_000_000);
    join_any
    passed = passed_small + passed_large + passed_pulse + passed_cfg;
    failed = failed_small + failed_large + failed_pulse + failed_cfg;
    if (!(done_small && done_large && done_pulse && done_cfg)) begin
      $display("FAIL time-out: fifo4 %0d fifo512 %0d pulse %0d cfg %0d",
               done_small, done_large, done_pulse, done_cfg);
      failed++;
    end
    $display("fifo depth 16   %0d passed, %0d failed", passed_small, failed_small);
    $display("fifo depth 512  %0d passed, %0d failed", passed_large, failed_large);
    $display("sync pulse/bit  %0d passed, %0d failed", passed_pulse, failed_pulse);
    $display("cfg sync        %0d passed, %0d failed", passed_cfg, failed_cfg);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "crossing blocks testbench failed");
    $finish;
  end

endmodule
