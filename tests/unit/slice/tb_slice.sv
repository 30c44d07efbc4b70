// ============================================================================
// tb_slice.sv : order, loss, flush and timing of the entry slice
// ============================================================================

`timescale 1ns/1ps

module tb_slice;

  localparam int WIDTH      = 36;
  localparam int RANDOM_RUN = 400_000;
  localparam int PHASE      = 2_000;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             flush = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  always #5 clk = !clk;

  fh_entry_slice dut (.*);

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int passed = 0, failed = 0;

  task automatic check(input logic ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // ==========================================================================
  // Reference queue
  // ==========================================================================

  logic [WIDTH-1:0] expected [$];
  longint           accepted_at [$];
  longint           cycle = 0;
  longint           last_clear = -10;
  logic             armed = 1'b0;
  logic [15:0]      sequence_number = '0;

  // Counts of the states reached, by occupancy (0 to 2)
  int occupancy_seen [3];
  int accept_at [3];
  int leave_at [3];
  int both_at [3];
  int clear_at [3];
  int reset_at [3];
  int leaves = 0, accepts = 0;

  // Handshakes of the cycle that ends at this edge. The inputs hold their
  // final values from 2 ns before the edge, and the outputs those sampled
  // 1.5 ns after the previous one.
  logic             seen_in_ready, seen_out_valid;
  logic [WIDTH-1:0] seen_out_data;

  always @(posedge clk) begin
    automatic logic accept = in_valid && seen_in_ready && !rst && !flush;
    automatic logic leave  = seen_out_valid && out_ready;
    automatic int   held   = expected.size();

    if (armed) begin
      occupancy_seen[held]++;
      if (leave) begin
        leaves++;
        leave_at[held]++;
        check(held > 0, "entry taken from an empty slice");
        if (held > 0) begin
          check(seen_out_data == expected[0],
                $sformatf("out_data %h, expected %h", seen_out_data, expected[0]));
          check(cycle > accepted_at[0], "entry taken in the cycle it was accepted");
          void'(expected.pop_front());
          void'(accepted_at.pop_front());
        end
      end
      if (accept && leave) both_at[held]++;
      if (rst) reset_at[held]++;
      else if (flush) clear_at[held]++;
      else if (accept) accept_at[held]++;
    end

    if (rst || flush) begin
      expected.delete();
      accepted_at.delete();
      last_clear = cycle;
      armed = 1'b1;
    end else if (accept && armed) begin
      accepts++;
      expected.push_back(in_data);
      accepted_at.push_back(cycle);
    end
    if (armed) check(expected.size() <= 2, $sformatf("%0d entries held", expected.size()));
    cycle++;
  end

  // ==========================================================================
  // Output checks at the start of each cycle
  // ==========================================================================

  // The outputs are sampled after the edge and must not move while the
  // inputs change within the cycle.
  task automatic sample_outputs();
    #1;
    seen_in_ready  = in_ready;
    seen_out_valid = out_valid;
    seen_out_data  = out_data;
    if (!armed) return;
    if (last_clear == cycle - 1)
      check(!out_valid, "out_valid the cycle after a reset or flush");
    if (last_clear == cycle - 2)
      check(in_ready, "in_ready low two cycles after a reset or flush");
    if (out_valid) begin
      check(expected.size() > 0, "out_valid with no entry held");
      if (expected.size() > 0)
        check(out_data == expected[0],
              $sformatf("out_data %h shown, oldest is %h", out_data, expected[0]));
    end
  endtask

  task automatic check_stable(input string what);
    check(in_ready === seen_in_ready && out_valid === seen_out_valid
          && out_data === seen_out_data, {"outputs follow ", what, " within a cycle"});
  endtask

  function automatic logic [WIDTH-1:0] random_data();
    return WIDTH'({$urandom, $urandom});
  endfunction

  // Every input is moved several times inside the cycle before it settles on
  // its final value, so any path from an input to an output shows.
  task automatic drive(input logic next_rst, input logic next_flush,
                       input logic next_valid, input logic next_ready);
    sample_outputs();
    for (int step = 0; step < 3; step++) begin
      #0.5;
      in_valid  = 1'($urandom);
      in_data   = random_data();
      out_ready = 1'($urandom);
      #0.5;
      check_stable("in_valid, in_data or out_ready");
      #0.5;
      rst   = 1'($urandom_range(0, 3) == 0);
      flush = 1'($urandom_range(0, 3) == 0);
      #0.5;
      check_stable("rst or flush");
    end
    #0.5;
    rst       = next_rst;
    flush     = next_flush;
    in_valid  = next_valid;
    in_data   = random_data();
    in_data[15:0] = sequence_number;
    out_ready = next_ready;
    sequence_number++;
    #0.5;
    check_stable("the final inputs");
    @(posedge clk);
    #0.5;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int in_percent, out_percent, flush_per_mille, reset_per_mille;
  int run_accepts, run_leaves, steady;

  initial begin
    // reset
    @(posedge clk);
    repeat (3) drive(1'b1, 1'b0, 1'b0, 1'b0);

    // directed: fill with the consumer stopped, then drain
    repeat (6) drive(1'b0, 1'b0, 1'b1, 1'b0);
    check(expected.size() == 2, $sformatf("%0d entries after filling", expected.size()));
    check(!in_ready, "in_ready while full");
    run_leaves = leaves;
    repeat (2) drive(1'b0, 1'b0, 1'b0, 1'b1);
    check(leaves - run_leaves == 2, "two entries drained in two cycles");
    repeat (3) drive(1'b0, 1'b0, 1'b0, 1'b1);

    // directed: one entry per cycle with both sides willing, from empty and
    // from full
    for (int start_full = 0; start_full < 2; start_full++) begin
      if (start_full == 1) repeat (4) drive(1'b0, 1'b0, 1'b1, 1'b0);
      run_accepts = accepts;
      run_leaves  = leaves;
      steady      = 0;
      for (int k = 0; k < 1000; k++) begin
        drive(1'b0, 1'b0, 1'b1, 1'b1);
        if (k >= 2 && seen_in_ready && seen_out_valid) steady++;
      end
      check(steady == 998, $sformatf("full rate: %0d of 998 cycles moved an entry each way",
                                     steady));
      check(accepts - run_accepts >= 998 && leaves - run_leaves >= 998,
            $sformatf("full rate: %0d accepted, %0d taken in 1000 cycles",
                      accepts - run_accepts, leaves - run_leaves));
      repeat (4) drive(1'b0, 1'b0, 1'b0, 1'b1);
    end

    // random valid, ready, flush and reset, in phases of different rates
    for (int k = 0; k < RANDOM_RUN; k++) begin
      if (k % PHASE == 0) begin
        in_percent      = $urandom_range(0, 4) * 25;
        out_percent     = $urandom_range(0, 4) * 25;
        flush_per_mille = $urandom_range(0, 2) * 20;
        reset_per_mille = $urandom_range(0, 2) * 2;
      end
      drive($urandom_range(0, 999) < reset_per_mille,
            $urandom_range(0, 999) < flush_per_mille,
            $urandom_range(0, 99) < in_percent,
            $urandom_range(0, 99) < out_percent);
    end

    // drain: every entry still held must come out
    repeat (6) drive(1'b0, 1'b0, 1'b0, 1'b1);
    check(expected.size() == 0, $sformatf("%0d entries never came out", expected.size()));

    // every state and move reached
    for (int held = 0; held < 3; held++) begin
      check(occupancy_seen[held] > 0, $sformatf("occupancy %0d reached", held));
      check(clear_at[held] > 0, $sformatf("flush with %0d held", held));
      check(reset_at[held] > 0, $sformatf("reset with %0d held", held));
    end
    for (int held = 0; held < 2; held++)
      check(accept_at[held] > 0, $sformatf("entry accepted with %0d held", held));
    for (int held = 1; held < 3; held++)
      check(leave_at[held] > 0, $sformatf("entry taken with %0d held", held));
    check(both_at[1] > 0, "entry accepted and taken with one held");

    $display("slice: %0d accepted, %0d taken, occupancy 0/1/2 in %0d/%0d/%0d cycles",
             accepts, leaves, occupancy_seen[0], occupancy_seen[1], occupancy_seen[2]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "slice unit test failed");
    $finish;
  end

endmodule
