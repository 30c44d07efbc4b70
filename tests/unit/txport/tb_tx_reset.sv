// ============================================================================
// tb_tx_reset.sv : soft tx reset waits for the MACs
// ============================================================================

module tb_tx_reset;
  import fh_pkg::*;

  localparam int PORTS = 2;

  // ==========================================================================
  // Clocks and resets from the clock block
  // ==========================================================================

  logic ref_clk = 1'b0;
  bit   ref_run = 1'b1;
  logic reset_n = 1'b0;
  logic du_clk = 1'b0;
  logic soft_reset_tx = 1'b0;

  initial forever begin
    #20.0;
    if (ref_run) ref_clk = !ref_clk;
  end

  always #4.0 du_clk = !du_clk;

  logic tx_clk, tx90_clk, ctl_clk, dp_clk, pll_a_lock, pll_b_lock;
  logic du_rst, dp_rst, tx_rst, ctl_rst;
  logic tx_hold;
  logic [PORTS-1:0] port_idle;

  fh_clocks clocks (
    .ref_clk, .reset_n,
    .du_rx_clk        (du_clk),
    .du_reset_request (1'b0),
    .soft_reset_du    (1'b0),
    .soft_reset_dp    (1'b0),
    .soft_reset_tx,
    .tx_idle          (&port_idle),
    .tx_hold,
    .tx_clk, .tx90_clk, .ctl_clk, .dp_clk, .pll_a_lock, .pll_b_lock,
    .du_rst, .dp_rst, .tx_rst, .ctl_rst
  );

  // ==========================================================================
  // Time of day, 8 ns per tx cycle
  // ==========================================================================

  logic [23:0] tod = 24'h10_0000;
  logic [23:0] now_ns = 24'h10_0000;

  always @(posedge tx_clk) begin
    now_ns <= tod;
    tod    <= tod + 24'd8;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic [PORTS-1:0]       pf_write = '0;
  logic [71:0]            pf_data [PORTS];
  logic [PORTS-1:0][9:0]  pf_free;
  logic [PORTS-1:0]       pf_ready;
  logic [PORTS-1:0][3:0]  rgmii_txd;
  logic [PORTS-1:0]       rgmii_tx_ctl, rgmii_txc;
  tx_port_cfg_t           cfg;

  initial begin
    cfg = '0;
    cfg.da      = 48'h02_AA_BB_CC_DD_01;
    cfg.sa      = 48'h02_11_22_33_44_55;
    cfg.vlan_id = 12'h123;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      cfg.window[c].open_units  = 16'd1000;   // 64 us before the air time
      cfg.window[c].close_units = 16'd100;    // 6.4 us before the air time
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar p = 0; p < PORTS; p++) begin : ports
    fh_txport #(.PORT(p)) port (
      .dp_clk, .dp_rst,
      .du_flush     (1'b0),
      .flush_epoch  (4'd0),
      .pf_write     (pf_write[p]),
      .pf_data      (pf_data[p]),
      .pf_free      (pf_free[p]),
      .pf_ready     (pf_ready[p]),
      .ctl_clk, .ctl_rst,
      .table_write  ('0),
      .clk          (tx_clk),
      .rst          (tx_rst),
      .clk90        (tx90_clk),
      .now_ns,
      .time_valid   (1'b1),
      .time_step    (1'b0),
      .hold         (tx_hold),
      .idle         (port_idle[p]),
      .cfg,
      .header_busy  (),
      .guard_ns     (16'd256),
      .rgmii_txd    (rgmii_txd[p]),
      .rgmii_tx_ctl (rgmii_tx_ctl[p]),
      .rgmii_txc    (rgmii_txc[p]),
      .count_event  (),
      .count_bytes  (),
      .hist_write   (),
      .hist_data    ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] value = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      value ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    end
    return ~value;
  endfunction

  // ==========================================================================
  // Writer: one copy into a port FIFO, whole and already known good
  // ==========================================================================

  // Air time whose window opens open_in ns from now, before the guard
  function automatic logic [17:0] air_for(input int open_in);
    logic [23:0] at;
    at = tod + 24'(open_in) + {2'd0, cfg.window[CLASS_U_DL].open_units, 6'd0};
    return at[23:6] + 18'd1;
  endfunction

  task automatic write_copy(input int port, input int length, input logic [17:0] air);
    pf_header_t header;
    pf_data_t   word;
    int         words;

    words = (length + 7) / 8;
    header = '0;
    header.kind         = PF_HEADER;
    header.length       = LEN_W'(length);
    header.plane        = PLANE_U;
    header.tclass       = CLASS_U_DL;
    header.air_time     = air;
    header.extents      = 8'd1;
    header.status_final = 1'b1;

    @(negedge dp_clk);
    while (!pf_ready[port] || int'(pf_free[port]) < words + 2) @(negedge dp_clk);
    pf_write[port] = 1'b1;
    pf_data[port]  = header;
    for (int w = 0; w < words; w++) begin
      @(negedge dp_clk);
      word = '0;
      for (int lane = 0; lane < 8 && 8 * w + lane < length; lane++) begin
        word.enables[lane]        = 1'b1;
        word.data[8*lane +: 8]    = 8'($urandom);
      end
      pf_data[port] = word;
    end
    @(negedge dp_clk);
    pf_write[port] = 1'b0;
  endtask

  // ==========================================================================
  // RGMII receivers at the pins
  // ==========================================================================

  typedef struct {
    realtime start;
    realtime finish;
    int      length;       // bytes between SFD and FCS
    bit      framing_ok;   // preamble and SFD
    bit      fcs_ok;
  } wire_frame_t;

  wire_frame_t frames [PORTS][$];
  bit [PORTS-1:0] on_wire = '0;

  function automatic void frame_seen(input int port, input byte unsigned bytes[$],
                                     input realtime start, input realtime finish);
    wire_frame_t f;
    byte unsigned body[$];
    f.start      = start;
    f.finish     = finish;
    f.framing_ok = bytes.size() >= 12 && bytes[7] == 8'hD5;
    for (int i = 0; i < 7 && i < bytes.size(); i++)
      if (bytes[i] != 8'h55) f.framing_ok = 1'b0;
    if (bytes.size() >= 12) begin
      body     = bytes[8:$-4];
      f.length = body.size();
      f.fcs_ok = crc32(body) == {bytes[$], bytes[$-1], bytes[$-2], bytes[$-3]};
    end else begin
      f.length = 0;
      f.fcs_ok = 1'b0;
    end
    frames[port].push_back(f);
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : receivers
    logic [3:0]   low_nibble;
    logic         low_ctl;
    byte unsigned bytes[$];
    realtime      start;

    always @(posedge rgmii_txc[p]) begin
      low_nibble = rgmii_txd[p];
      low_ctl    = rgmii_tx_ctl[p];
    end

    always @(negedge rgmii_txc[p]) begin
      if (low_ctl) begin
        if (!on_wire[p]) begin
          on_wire[p] = 1'b1;
          bytes      = {};
          start      = $realtime;
        end
        bytes.push_back({rgmii_txd[p], low_nibble});
      end else if (on_wire[p]) begin
        on_wire[p] = 1'b0;
        frame_seen(p, bytes, start, $realtime);
      end
    end
  end

  realtime reset_rise = 0.0;

  always @(posedge tx_rst)
    reset_rise = $realtime;

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  task automatic wait_ready();
    while (ctl_rst || tx_rst || dp_rst || pf_ready != '1) @(posedge ctl_clk);
    repeat (20) @(posedge ctl_clk);
  endtask

  task automatic request_reset(output realtime at);
    @(negedge ctl_clk);
    soft_reset_tx = 1'b1;
    at = $realtime;
    @(negedge ctl_clk);
    soft_reset_tx = 1'b0;
  endtask

  task automatic wait_reset(input realtime since, input realtime limit, output bit seen);
    seen = 1'b0;
    while (!seen && $realtime - since < limit) begin
      @(posedge tx_clk);
      seen = reset_rise >= since;
    end
  endtask

  function automatic int starts_between(input realtime earliest, input realtime latest);
    int count = 0;
    for (int p = 0; p < PORTS; p++)
      foreach (frames[p][i])
        if (frames[p][i].start > earliest && frames[p][i].start < latest) count++;
    return count;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Port 0 is some 3 us into a 1,000-byte frame with a second copy queued
  // behind it. Port 1 holds a copy whose window opens while that frame is
  // still on the wire. The reset must wait for the end of the frame, and
  // nothing may start after the request.
  task automatic test_wait_for_frame();
    realtime requested;
    bit      seen;
    int      first;
    wire_frame_t long_frame;

    $display("soft tx reset in mid-frame");
    first = frames[0].size();
    fork
      begin
        write_copy(0, 1000, air_for(-10_000));
        write_copy(0, 100, air_for(-10_000));
      end
      write_copy(1, 200, air_for(6_000));
    join
    wait (on_wire[0]);
    #2000.0;
    check(!on_wire[1], "port 1 idle before its window");
    request_reset(requested);
    wait_reset(requested, 20_000.0, seen);
    check(seen, "tx reset applied within 20 us of the request");
    #3000.0;

    check(frames[0].size() == first + 1,
          $sformatf("port 0 sent %0d frames around the reset, expected 1", frames[0].size() - first));
    if (frames[0].size() > first) begin
      long_frame = frames[0][first];
      check(long_frame.length == 1000 && long_frame.fcs_ok && long_frame.framing_ok,
            $sformatf("frame on the wire at the request completes: %0d bytes, FCS %0s",
                      long_frame.length, long_frame.fcs_ok ? "good" : "bad"));
      check(long_frame.finish <= reset_rise,
            $sformatf("tx reset %.1f ns before the end of the frame", long_frame.finish - reset_rise));
      check(reset_rise - long_frame.finish < 200.0,
            $sformatf("tx reset %.1f ns after the end of the frame", reset_rise - long_frame.finish));
      $display("  frame ended %.1f ns after the request, reset %.1f ns after the frame",
               long_frame.finish - requested, reset_rise - long_frame.finish);
    end
    check(reset_rise - requested <= 12_400.0,
          $sformatf("reset %.1f ns after the request", reset_rise - requested));
    check(starts_between(requested, $realtime) == 0,
          $sformatf("%0d frames started after the request", starts_between(requested, $realtime)));
    check(!tx_hold, "hold released by the reset");
  endtask

  // With every port between frames the reset follows the request at once
  task automatic test_idle_request();
    realtime requested;
    bit      seen;

    $display("soft tx reset with the ports idle");
    wait_ready();
    request_reset(requested);
    wait_reset(requested, 20_000.0, seen);
    check(seen && reset_rise - requested < 200.0,
          $sformatf("idle ports: reset %.1f ns after the request", reset_rise - requested));
  endtask

  // The ports run normally after a soft reset
  task automatic test_after_reset();
    int first;

    $display("traffic after the reset");
    wait_ready();
    first = frames[1].size();
    write_copy(1, 300, air_for(-10_000));
    #6000.0;
    check(frames[1].size() == first + 1 && frames[1][$].length == 300 && frames[1][$].fcs_ok,
          "copy after the reset sent whole");
  endtask

  // A PLL A unlock still resets tx at once and cuts the frame on the wire.
  // The PLL model drops its lock up to four reference periods after the
  // last edge, hence the 400 ns allowed.
  task automatic test_pll_unlock();
    realtime stopped;
    bit      seen;
    int      first;

    $display("PLL A unlock in mid-frame");
    wait_ready();
    first = frames[0].size();
    write_copy(0, 1400, air_for(-10_000));
    wait (on_wire[0]);
    #2000.0;
    stopped = $realtime;
    ref_run = 1'b0;
    wait_reset(stopped, 1_000.0, seen);
    check(seen && reset_rise - stopped < 400.0,
          $sformatf("PLL A unlock: tx reset %.1f ns after the reference stopped", reset_rise - stopped));
    #2000.0;
    check(frames[0].size() == first + 1 && frames[0][$].length < 1400,
          "frame cut by the PLL A unlock");
    ref_run = 1'b1;
    wait_ready();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int p = 0; p < PORTS; p++) pf_data[p] = '0;
    #100.0;
    reset_n = 1'b1;
    wait_ready();

    test_wait_for_frame();
    test_idle_request();
    test_after_reset();
    test_pll_unlock();
    test_after_reset();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "tx reset testbench failed");
    $finish;
  end

  initial begin
    #(2.0e6);
    $fatal(1, "tx reset testbench timed out");
  end

endmodule
