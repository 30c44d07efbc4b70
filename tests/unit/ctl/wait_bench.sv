// ============================================================================
// wait_bench.sv : register file configuration write wait
// ============================================================================

`timescale 1ps / 1ps

module wait_bench (
  output logic done,
  output int   passed,
  output int   failed
);

  import fh_pkg::*;

  localparam int TIMEOUT = 63;

  logic clk = 1'b0;
  always #10_000 clk = !clk;

  // ==========================================================================
  // Register file alone, far sides answered at a fixed latency
  // ==========================================================================

  logic              rst = 1'b1;
  logic              bus_valid = 1'b0, bus_ready, bus_write = 1'b0, bus_rvalid;
  logic [15:0]       bus_addr = '0;
  logic [31:0]       bus_wdata = '0, bus_rdata;
  logic              config_busy = 1'b0;

  dp_cfg_t           dp_cfg;
  logic [31:0]       tx_word;
  logic [4:0]        tx_fields;
  logic [NUM_PORTS:0] tx_commit;
  logic              dp_commit, rx_commit, tod_commit, trim_commit;
  logic [8:0]        rx_uplane_comp;
  logic [31:0]       tod_next_sec, trim_value;
  table_write_t      table_write;
  logic              soft_reset_du, soft_reset_dp, soft_reset_tx, irq_active;
  logic [2:0]        phy_reset;

  logic [2:0]        bridge_start, bridge_done = '0;
  logic              bridge_write;
  logic [2:0][10:0]  bridge_addr;
  logic [2:0][31:0]  bridge_data = '0;
  logic              history_start, history_done = 1'b0;
  logic              count_start, count_done = 1'b0;
  logic [3:0]        count_history;
  logic [3:0]        history_select;
  logic [5:0]        history_entry;
  logic [1:0]        history_word;
  logic [2:0]        mdio_start;
  logic              mdio_read;
  logic [4:0]        mdio_phy, mdio_reg;
  logic [2:0][15:0]  mdio_wdata;

  fh_regfile registers (
    .clk                (clk),
    .rst                (rst),
    .bus_valid          (bus_valid),
    .bus_ready          (bus_ready),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_rvalid         (bus_rvalid),
    .bus_rdata          (bus_rdata),
    .dp_cfg             (dp_cfg),
    .dp_commit          (dp_commit),
    .config_busy        (config_busy),
    .tx_word            (tx_word),
    .tx_fields          (tx_fields),
    .tx_commit          (tx_commit),
    .rx_uplane_comp     (rx_uplane_comp),
    .rx_commit          (rx_commit),
    .tod_next_sec       (tod_next_sec),
    .tod_commit         (tod_commit),
    .trim_value         (trim_value),
    .trim_commit        (trim_commit),
    .table_write        (table_write),
    .soft_reset_du      (soft_reset_du),
    .soft_reset_dp      (soft_reset_dp),
    .soft_reset_tx      (soft_reset_tx),
    .phy_reset          (phy_reset),
    .irq_active         (irq_active),
    .status             (11'h003),
    .time_step          (1'b0),
    .phy_interrupt      (3'b000),
    .bridge_start       (bridge_start),
    .bridge_write       (bridge_write),
    .bridge_addr        (bridge_addr),
    .bridge_done        (bridge_done),
    .bridge_ok          (3'b111),
    .bridge_data        (bridge_data),
    .history_start      (history_start),
    .history_select     (history_select),
    .history_entry      (history_entry),
    .history_word       (history_word),
    .history_done       (history_done),
    .history_data       (32'h1234_5678),
    .count_start        (count_start),
    .count_history      (count_history),
    .count_done         (count_done),
    .count_data         (32'h0000_0042),
    .mdio_start         (mdio_start),
    .mdio_read          (mdio_read),
    .mdio_phy           (mdio_phy),
    .mdio_reg           (mdio_reg),
    .mdio_wdata         (mdio_wdata),
    .mdio_busy          (3'b000),
    .mdio_done          (3'b000),
    .mdio_rdata         ('0)
  );

  logic [2:0][3:0] bridge_delay = '0;
  logic [3:0]      history_delay = '0;

  always @(posedge clk) begin
    for (int bridge = 0; bridge < 3; bridge++) begin
      bridge_done[bridge] <= bridge_delay[bridge] == 4'd1;
      bridge_data[bridge] <= 32'(bridge + 1);
      if (bridge_start[bridge])
        bridge_delay[bridge] <= 4'd4;
      else if (bridge_delay[bridge] != 0)
        bridge_delay[bridge] <= bridge_delay[bridge] - 4'd1;
    end
    history_done <= history_delay == 4'd1;
    count_done   <= count_start;
    if (history_start)
      history_delay <= 4'd3;
    else if (history_delay != 0)
      history_delay <= history_delay - 4'd1;
  end

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("FAIL [config wait] %0t ns: %s", $time / 1000, what);
    end
  endfunction

  // ==========================================================================
  // Observation: edges counted from the accepting edge
  // ==========================================================================

  int edge_count = 0;
  int commit_edges [$];
  int change_edges [$];
  // DA, SA, VLAN and GUARD leave as a held word with its field bits, and
  // table words as a table write, whose valid is the commit of a filter word.
  localparam int TABLE_FIELDS = $bits(table_write_t) - 1;

  logic [$bits(dp_cfg_t) + 37 + TABLE_FIELDS - 1:0] outputs_last;
  logic [TABLE_FIELDS-1:0] table_fields;
  logic                    filter_commit;

  assign table_fields  = TABLE_FIELDS'(table_write);
  assign filter_commit = table_write.valid && table_write.table_select != TW_REMAP;

  // Outputs are sampled as the previous edge left them.
  always @(posedge clk) begin
    if (dp_commit || tx_commit != '0 || filter_commit)
      commit_edges.push_back(edge_count - 1);
    if ({dp_cfg, tx_word, tx_fields, table_fields} != outputs_last)
      change_edges.push_back(edge_count - 1);
    outputs_last = {dp_cfg, tx_word, tx_fields, table_fields};
    edge_count++;
  end

  typedef struct {
    int          cycles;       // accepting edge to ready again
    int          commit_at;    // -1 when none
    int          change_at;    // -1 when none
    int          commits;
    int          changes;
    logic [31:0] data;
  } outcome_t;

  // busy_edges: config_busy stays high for this many edges after the
  // accepting one, then falls; a negative count leaves it as it is.
  task automatic access(input bit write, input int address, input logic [31:0] value,
                        input int busy_edges, output outcome_t outcome);
    int accepted;
    @(negedge clk);
    bus_valid = 1'b1;
    bus_write = write;
    bus_addr  = 16'(address);
    bus_wdata = value;
    do @(posedge clk);
    while (!bus_ready);
    @(negedge clk);
    accepted     = edge_count - 1;
    commit_edges = {};
    change_edges = {};
    bus_valid    = 1'b0;
    if (busy_edges == 0)
      config_busy = 1'b0;
    outcome.cycles = 0;
    outcome.data   = 'x;
    do begin
      @(posedge clk);
      outcome.cycles++;
      @(negedge clk);
      if (bus_rvalid)
        outcome.data = bus_rdata;
      if (busy_edges >= 0 && outcome.cycles >= busy_edges)
        config_busy = 1'b0;
    end while (!bus_ready && outcome.cycles < 400);
    check(bus_ready, $sformatf("access to %04x never finished", address));
    repeat (3) @(posedge clk);
    outcome.commits   = commit_edges.size();
    outcome.changes   = change_edges.size();
    outcome.commit_at = outcome.commits != 0 ? commit_edges[0] - accepted : -1;
    outcome.change_at = outcome.changes != 0 ? change_edges[0] - accepted : -1;
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    outcome_t outcome;
    config_busy = 1'b0;
    access(1'b0, address, '0, -1, outcome);
    value = outcome.data;
  endtask

  // ==========================================================================
  // Accesses
  // ==========================================================================

  int    held [$];
  string held_names [$];
  int    free_writes [$];
  string free_write_names [$];
  int    free_reads [$];

  task automatic hold(input int address, input string name);
    held.push_back(address);
    held_names.push_back(name);
  endtask

  // A writable bit of each register, so every write changes the output
  function automatic logic [31:0] flip(input int address);
    return address == REG_CONTROL ? 32'h100 : 32'h1;
  endfunction

  task automatic build_lists();
    hold(REG_CONTROL, "CONTROL");
    hold(REG_NUMEROLOGY, "NUMEROLOGY");
    hold(REG_HORIZON, "HORIZON");
    hold(REG_GUARD, "GUARD");
    hold(REG_UPLANE_COMP, "UPLANE_COMP");
    hold(REG_EAXC_MATCH, "EAXC_MATCH 0");
    hold(REG_EAXC_MATCH + 31, "EAXC_MATCH 31");
    for (int port = 0; port < NUM_PORTS; port += NUM_PORTS - 1) begin
      automatic int base = REG_PORT_BASE + REG_PORT_STRIDE * port;
      hold(base + 0, $sformatf("PORT_ENABLE %0d", port));
      hold(base + 1, $sformatf("DA_HI %0d", port));
      hold(base + 2, $sformatf("DA_LO %0d", port));
      hold(base + 3, $sformatf("SA_HI %0d", port));
      hold(base + 4, $sformatf("SA_LO %0d", port));
      hold(base + 5, $sformatf("VLAN %0d", port));
      for (int offset = 8; offset < 14; offset++)
        hold(base + offset, $sformatf("WIN %0d word %0d", port, offset - 8));
      hold(base + 'h80, $sformatf("FILTER_A %0d", port));
      hold(base + 'hBF, $sformatf("FILTER_B %0d word 31", port));
    end

    free_writes = '{REG_IRQ_MASK, REG_TOD_NEXT_SEC,
                    REG_PORT_BASE + 'hC0, REG_IRQ_STATUS, 'h0006, 'h0007, 'h0010, 'h0011,
                    REG_TRIM, REG_ID, REG_RX_COUNTERS, REG_EAXC_COUNTERS, REG_PORT_BASE + 'h40,
                    REG_HIST_COUNT, 'h0050, REG_PORT_BASE + 6};
    free_write_names = '{"IRQ_MASK", "TOD_NEXT_SEC", "REMAP",
                         "IRQ_STATUS", "DROPPED", "PHY_CONTROL", "MDIO_CMD", "MDIO_DATA",
                         "TRIM", "ID", "global counter", "eAxC counter", "port counter",
                         "HIST_COUNT", "unmapped", "reserved port word"};
    free_reads = '{REG_ID, REG_STATUS, REG_TOD_SEC, REG_RX_COUNTERS, REG_HIST_COUNT,
                   REG_HIST_BASE, REG_PORT_BASE + 'h80, REG_IRQ_MASK, REG_TOD_NEXT_SEC};
    foreach (held[i])
      free_reads.push_back(held[i]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    outcome_t idle, busy, swept;
    logic [31:0] current;

    done   = 1'b0;
    passed = 0;
    failed = 0;
    build_lists();
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // A configuration write is held while busy and goes ahead after the
    // time-out, changing nothing and committing nothing before it.
    foreach (held[i]) begin
      read_register(held[i], current);
      config_busy = 1'b0;
      access(1'b1, held[i], current ^ flip(held[i]), -1, idle);
      check(idle.commits == 1 && idle.changes == 1 && idle.commit_at == idle.change_at,
            $sformatf("%s while idle: %0d commits, %0d changes", held_names[i],
                      idle.commits, idle.changes));

      config_busy = 1'b1;
      access(1'b1, held[i], current, -1, busy);
      check(busy.cycles == idle.cycles + TIMEOUT,
            $sformatf("%s with busy stuck: ready after %0d cycles, %0d when idle", held_names[i],
                      busy.cycles, idle.cycles));
      check(busy.commits == 1 && busy.changes == 1,
            $sformatf("%s with busy stuck: %0d commits, %0d changes", held_names[i],
                      busy.commits, busy.changes));
      check(busy.commit_at == idle.commit_at + TIMEOUT && busy.change_at == busy.commit_at,
            $sformatf("%s with busy stuck: committed %0d, changed %0d cycles after the access, %0d when idle",
                      held_names[i], busy.commit_at, busy.change_at, idle.commit_at));
      config_busy = 1'b0;
    end

    // Busy falling after a number of edges: the access reaches the wait two
    // edges after it is accepted, so the write is held for one cycle less
    // than busy stays high, and for 63 at most.
    for (int edges = 0; edges <= TIMEOUT + 8; edges++) begin
      automatic int pick = edges % held.size();
      automatic int held_cycles = edges < 1 ? 0 : (edges - 1 > TIMEOUT ? TIMEOUT : edges - 1);
      read_register(held[pick], current);
      access(1'b1, held[pick], current ^ flip(held[pick]), -1, idle);
      config_busy = 1'b1;
      access(1'b1, held[pick], current, edges, swept);
      check(swept.cycles == idle.cycles + held_cycles && swept.commits == 1 && swept.changes == 1 &&
            swept.commit_at == idle.commit_at + held_cycles && swept.change_at == swept.commit_at,
            $sformatf("%s, busy for %0d edges: ready %0d, committed %0d, changed %0d, expected %0d and %0d",
                      held_names[pick], edges, swept.cycles, swept.commit_at, swept.change_at,
                      idle.cycles + held_cycles, idle.commit_at + held_cycles));
    end

    // Every other write is not held
    foreach (free_writes[i]) begin
      config_busy = 1'b0;
      access(1'b1, free_writes[i], 32'h0, -1, idle);
      config_busy = 1'b1;
      access(1'b1, free_writes[i], 32'h0, -1, busy);
      config_busy = 1'b0;
      check(busy.cycles == idle.cycles && busy.commits == 0,
            $sformatf("%s write with busy high: ready after %0d cycles, %0d when idle",
                      free_write_names[i], busy.cycles, idle.cycles));
    end

    // Reads are never held
    foreach (free_reads[i]) begin
      config_busy = 1'b0;
      access(1'b0, free_reads[i], '0, -1, idle);
      config_busy = 1'b1;
      access(1'b0, free_reads[i], '0, -1, busy);
      config_busy = 1'b0;
      check(busy.cycles == idle.cycles && busy.data === idle.data,
            $sformatf("read %04x with busy high: ready after %0d cycles, %0d when idle",
                      free_reads[i], busy.cycles, idle.cycles));
    end

    done = 1'b1;
  end

endmodule
