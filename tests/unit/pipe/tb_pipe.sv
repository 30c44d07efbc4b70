// ============================================================================
// tb_pipe.sv : order, loss and flush of the registered FIFO stage
// ============================================================================

`timescale 1ns/1ps

module tb_pipe;

  logic        clk = 1'b0;
  logic [15:0] in_data, out_data;
  logic        in_empty, in_ready, in_read, out_empty, out_ready, out_read;
  int          passed = 0, failed = 0;

  always #5 clk = !clk;

  fh_pipe #(.WIDTH(16)) dut (.*);

  // Source: a counting FIFO stand-in with first-word fall-through
  logic [15:0] next_in;
  logic [15:0] next_out;
  logic        source_has;

  assign in_data  = next_in;
  assign in_empty = !source_has;

  task automatic check(input logic ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  int   reads_in_a_row;
  logic did_read = 1'b0;

  initial begin
    in_ready = 1'b0;
    source_has = 1'b0;
    out_read = 1'b0;
    next_in = '0;
    next_out = '0;
    repeat (3) @(posedge clk);
    in_ready = 1'b1;

    // random traffic, then full rate both sides
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      // the source moves on only after the edge that took its word
      if (did_read) next_in++;
      source_has = cycle >= 15000 ? 1'b1 : ($urandom_range(0, 3) != 0);
      out_read   = cycle >= 15000 ? 1'b1 : ($urandom_range(0, 2) != 0);
      if (cycle == 10000) begin
        // flush: the stage must drop what it holds
        in_ready = 1'b0;
        @(negedge clk);
        check(out_empty && !in_read, "flushed stage empty and idle");
        in_ready = 1'b1;
        next_out = next_in;
      end
      #1;
      if (out_read && !out_empty) begin
        check(out_data == next_out, $sformatf("word %0d, expected %0d", out_data, next_out));
        next_out++;
      end
      did_read = in_read;
      if (in_read) check(source_has, "read of an empty FIFO");
      if (cycle > 15010) begin
        if (out_read && !out_empty) reads_in_a_row++;
      end
      @(posedge clk);
    end
    check(reads_in_a_row > 4900, $sformatf("full rate: %0d reads in 4990 cycles", reads_in_a_row));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "pipe unit test failed");
    $finish;
  end

endmodule
