// ============================================================================
// cfg_bench.sv : fh_cfg_sync commits under unrelated clocks
// ============================================================================

`timescale 1ps / 1ps

module cfg_bench (
  output logic done,
  output int   passed,
  output int   failed
);

  localparam int WIDTH = 32;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;

  initial forever begin
    #(10000 + $urandom_range(0, 300));
    src_clk = ~src_clk;
  end

  initial begin
    #3917;
    forever begin
      #(5555 + $urandom_range(0, 300));
      dst_clk = ~dst_clk;
    end
  end

  logic             src_rst    = 1'b1;
  logic             dst_rst    = 1'b1;
  logic [WIDTH-1:0] src_data   = '0;
  logic             src_commit = 1'b0;
  logic             src_busy;
  logic [WIDTH-1:0] dst_data;
  logic             dst_update;

  fh_cfg_sync #(.WIDTH(WIDTH)) dut (.*);

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL [cfg] t=%0t %s", $time, what);
    end
  endfunction

  function automatic logic [WIDTH-1:0] value(input logic [15:0] index);
    return {index, index ^ 16'hC3A5};
  endfunction

  // ==========================================================================
  // Destination view
  // ==========================================================================

  logic [WIDTH-1:0] dst_data_q   = '0;
  logic [15:0]      last_index   = 0;
  int               updates      = 0;

  always @(posedge dst_clk) begin
    if (dst_update) begin
      check(dst_data == value(dst_data[31:16]), "delivered word corrupt");
      check(dst_data[31:16] >= last_index, "delivered value older than the last one");
      last_index = dst_data[31:16];
      updates++;
    end else begin
      check(dst_data == dst_data_q, "dst_data changed without an update");
    end
    dst_data_q <= dst_data;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [15:0] committed = 0;

  // The bus changes only with a commit, as a register write would change it.
  task automatic commit(input bit in_reset);
    @(negedge src_clk);
    if (!in_reset)
      committed = committed + 1;
    src_data   <= value(committed + (in_reset ? 16'd1000 : 16'd0));
    src_commit <= 1'b1;
    @(negedge src_clk);
    src_commit <= 1'b0;
  endtask

  // The remap table writes drive the bus in the commit cycle only.
  task automatic commit_pulse();
    @(negedge src_clk);
    committed   = committed + 1;
    src_data   <= value(committed);
    src_commit <= 1'b1;
    @(negedge src_clk);
    src_data   <= 32'h0BAD_0BAD;
    src_commit <= 1'b0;
  endtask

  task automatic expect_delivered(input string what);
    repeat (30) @(posedge src_clk);
    check(!src_busy, {what, ": still busy"});
    check(dst_data == value(committed), $sformatf("%s: dst holds %0d, last commit %0d",
                                                 what, dst_data[31:16], committed));
  endtask

  initial begin
    done = 1'b0;
    passed = 0;
    failed = 0;

    repeat (3) @(posedge src_clk);
    src_rst <= 1'b0;
    repeat (3) @(posedge dst_clk);
    dst_rst <= 1'b0;

    // single commits
    for (int i = 0; i < 20; i++) begin
      commit(1'b0);
      expect_delivered("single commit");
    end

    // a bus held for the commit cycle only
    for (int i = 0; i < 10; i++) begin
      commit_pulse();
      expect_delivered("bus held for one cycle");
    end
    @(negedge src_clk) src_data <= value(committed);

    // commits back to back, most of them while busy
    for (int i = 0; i < 50; i++) begin
      commit(1'b0);
      repeat ($urandom_range(0, 4)) @(posedge src_clk);
    end
    expect_delivered("back to back");

    // the last of two commits in a row is taken while busy and must land
    for (int i = 0; i < 10; i++) begin
      commit(1'b0);
      check(src_busy, "not busy right after a commit");
      commit(1'b0);
      expect_delivered("commit while busy");
    end

    // destination reset alone: value kept, a commit across it still lands
    @(negedge dst_clk) dst_rst <= 1'b1;
    commit(1'b0);
    repeat (10) @(posedge dst_clk);
    check(dst_data == value(committed - 1), "destination reset changed the value");
    dst_rst <= 1'b0;
    expect_delivered("destination reset");

    // source reset alone: a commit inside it is refused, the value stays
    @(negedge src_clk) src_rst <= 1'b1;
    commit(1'b1);
    repeat (3) @(posedge src_clk);
    src_rst <= 1'b0;
    repeat (40) @(posedge src_clk);
    check(dst_data == value(committed), "commit taken in source reset");
    commit(1'b0);
    expect_delivered("after source reset");

    check(updates > 20, "too few updates");
    done = 1'b1;
  end

endmodule
