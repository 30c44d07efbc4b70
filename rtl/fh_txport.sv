// ============================================================================
// fh_txport.sv : one RU transmit port with its frame FIFO
// ============================================================================

module fh_txport
  import fh_pkg::*;
#(
  parameter int PORT         = 0,
  parameter int GATE_LEAD_NS = 48
) (
  // dp: read engine side of the port FIFO
  input  logic                   dp_clk,
  input  logic                   dp_rst,
  input  logic                   du_flush,
  input  logic [3:0]             flush_epoch,
  input  logic                   pf_write,
  input  logic [71:0]            pf_data,
  output logic [9:0]             pf_free,
  output logic                   pf_ready,

  // ctl: remap table writes
  input  logic                   ctl_clk,
  input  logic                   ctl_rst,
  input  table_write_t           table_write,

  // tx
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clk90,
  input  logic [23:0]            now_ns,
  input  logic                   time_valid,
  input  logic                   time_step,
  input  logic                   hold,
  output logic                   idle,
  input  tx_port_cfg_t           cfg,
  output logic                   header_busy,
  input  logic [15:0]            guard_ns,

  output logic [3:0]             rgmii_txd,
  output logic                   rgmii_tx_ctl,
  output logic                   rgmii_txc,

  output logic [TX_LINE_FLUSHED:0] count_event,
  output logic [LEN_W-1:0]       count_bytes,
  output logic                   hist_write,
  output logic [95:0]            hist_data
);

  // ==========================================================================
  // Port copies of the domain resets
  // ==========================================================================

  // They gate the ready flags of the port's FIFOs
  logic port_rst, port_dp_rst;

  fh_reset_copy tx_reset_copy (.clk(clk),    .rst(rst),    .local_rst(port_rst));
  fh_reset_copy dp_reset_copy (.clk(dp_clk), .rst(dp_rst), .local_rst(port_dp_rst));

  // ==========================================================================
  // Port FIFO and copy records
  // ==========================================================================

  logic        data_ready_dp;
  logic [9:0]  data_space;
  logic        record_ready_dp;
  logic [4:0]  record_space;
  logic        record_write;
  logic        record_bad_dp;

  logic [71:0] word;
  logic        word_empty;
  logic [9:0]  word_count;
  logic        word_take;
  logic        data_ready_tx;
  logic        record_bad;
  logic        record_empty;
  logic        record_take;
  logic        record_ready_tx;

  // The full flags are covered by pf_free, which the read engine checks for
  // a whole copy before its header, and the record count below
  /* verilator lint_off PINCONNECTEMPTY */
  fh_async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) port_fifo (
    .wr_clk   (dp_clk),
    .wr_rst   (port_dp_rst),
    .wr_en    (pf_write),
    .wr_data  (pf_data),
    .wr_full  (),
    .wr_free  (),
    .wr_space (data_space),
    .wr_ready (data_ready_dp),
    .rd_clk   (clk),
    .rd_rst   (port_rst),
    .rd_en    (word_take),
    .rd_data  (word),
    .rd_empty (word_empty),
    .rd_count (word_count),
    .rd_ready (data_ready_tx)
  );

  fh_async_fifo #(.WIDTH(1), .DEPTH_LOG2(4)) record_fifo (
    .wr_clk   (dp_clk),
    .wr_rst   (port_dp_rst),
    .wr_en    (record_write),
    .wr_data  (record_bad_dp),
    .wr_full  (),
    .wr_free  (),
    .wr_space (record_space),
    .wr_ready (record_ready_dp),
    .rd_clk   (clk),
    .rd_rst   (port_rst),
    .rd_en    (record_take),
    .rd_data  (record_bad),
    .rd_empty (record_empty),
    .rd_count (),
    .rd_ready (record_ready_tx)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A header is written only with room for its record and one more, since a
  // record pushed a cycle earlier may not yet show in the free count.
  // pf_ready is registered, because the read engine sits away from the port.
  // Its fall reaches the engine a cycle late, as the engine's registered
  // write already does, and the FIFO refuses a write made in that cycle, so
  // the engine abandons the copy as it does today, one cycle later.
  /* verilator lint_off PROCASSINIT */
  logic port_ready = 1'b0;
  /* verilator lint_on PROCASSINIT */

  (* keep *)
  always_ff @(posedge dp_clk)
    port_ready <= data_ready_dp && record_ready_dp;

  assign pf_ready = port_ready;
  assign pf_free  = (port_ready && record_space >= 5'd2) ? data_space : '0;

  fh_tx_copy_track copy_track (
    .clk          (dp_clk),
    .rst          (port_dp_rst),
    .ready        (pf_ready),
    .write        (pf_write),
    .data         (pf_data),
    .record_write (record_write),
    .record_bad   (record_bad_dp)
  );

  // ==========================================================================
  // Remap table writes, ctl to tx
  // ==========================================================================

  // Writes from the register port are microseconds apart, far longer than
  // one handshake, so a commit never meets a busy crossing.
  logic                            remap_commit;
  logic                            remap_busy;
  logic [EAXC_IDX_W+15:0]          remap_bus;
  logic                            remap_write;

  assign remap_commit = table_write.valid && table_write.table_select == TW_REMAP
                        && table_write.port == PORT_W'(PORT);

  fh_cfg_sync #(.WIDTH(EAXC_IDX_W + 16)) remap_sync (
    .src_clk    (ctl_clk),
    .src_rst    (ctl_rst),
    .src_data   ({table_write.index, table_write.data[15:0]}),
    .src_commit (remap_commit),
    .src_busy   (remap_busy),
    .dst_clk    (clk),
    .dst_rst    (port_rst),
    .dst_data   (remap_bus),
    .dst_update (remap_write)
  );

`ifdef SIM
  always_ff @(posedge ctl_clk)
    if (remap_commit && remap_busy)
      $error("fh_txport %0d: remap write while the previous one is crossing", PORT);
`endif

  // ==========================================================================
  // MAC and pins
  // ==========================================================================

  logic       tx_en;
  logic [7:0] txd;

  // The time, its flags and the guard are shared by all ports, and synthesis
  // merges logic fed by them across ports, so each port takes a copy of its
  // own. The copy of the time is one tx cycle old, so the gate's lead grows
  // by one period to keep every launch at the same instant.
  localparam int TX_PERIOD_NS = 8;

  logic [23:0] now_local;
  logic        time_valid_local;
  logic        time_step_local;
  logic [15:0] guard_local;
  logic        du_flush_sync;
  logic [3:0]  epoch_sync;
  /* verilator lint_off PROCASSINIT */
  logic        du_flush_local = 1'b1;
  logic [3:0]  epoch_local    = '0;
  /* verilator lint_on PROCASSINIT */

  // DU-loss flush and epoch from dp. The epoch is Gray coded and moves at
  // most once a sequence, far apart, so each bit is synchronized alone.
  // Synthesis merges the ports' synchronizers into one, so the values are
  // copied here like the time.
  fh_sync_bit #(.WIDTH(5), .INIT(5'b10000)) sync_du_flush (
    .clk (clk),
    .d   ({du_flush, flush_epoch}),
    .q   ({du_flush_sync, epoch_sync})
  );

  (* keep *)
  always_ff @(posedge clk) begin
    now_local        <= now_ns;
    time_valid_local <= time_valid;
    time_step_local  <= time_step;
    guard_local      <= guard_ns;
    du_flush_local   <= du_flush_sync;
    epoch_local      <= epoch_sync;
  end

  fh_tx_mac #(.GATE_LEAD_NS(GATE_LEAD_NS + TX_PERIOD_NS)) mac (
    .clk          (clk),
    .rst          (port_rst),
    .fifo_ready   (data_ready_tx && record_ready_tx),
    .fifo_word    (word),
    .fifo_empty   (word_empty),
    .fifo_count   (word_count),
    .fifo_pop     (word_take),
    .record_bad   (record_bad),
    .record_empty (record_empty),
    .record_take  (record_take),
    .now_ns       (now_local),
    .time_valid   (time_valid_local),
    .time_step    (time_step_local),
    .hold         (hold),
    .du_flush     (du_flush_local),
    .flush_epoch  (epoch_local),
    .idle         (idle),
    .cfg          (cfg),
    .header_busy  (header_busy),
    .guard_ns     (guard_local),
    .remap_write  (remap_write),
    .remap_index  (remap_bus[EAXC_IDX_W+15:16]),
    .remap_eaxc   (remap_bus[15:0]),
    .tx_en        (tx_en),
    .txd          (txd),
    .count_event  (count_event),
    .count_bytes  (count_bytes),
    .hist_write   (hist_write),
    .hist_data    (hist_data)
  );

  fh_rgmii_tx rgmii (
    .clk          (clk),
    .clk90        (clk90),
    .tx_en        (tx_en),
    .txd          (txd),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txc    (rgmii_txc)
  );

endmodule
