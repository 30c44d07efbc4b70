// ============================================================================
// tb_rx.sv : DU MAC and section parser testbench
// ============================================================================

`timescale 1ps / 1ps

module tb_rx;
  import fh_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic rx_clk = 1'b0;
  logic dp_clk = 1'b0;

  initial forever #4000 rx_clk = ~rx_clk;

  initial begin
    #2700;
    forever #(5555 + $urandom_range(0, 200)) dp_clk = ~dp_clk;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                 rx_rst = 1'b1;
  logic                 dp_rst = 1'b1;
  logic [3:0]           rgmii_rxd = '0;
  logic                 rgmii_rx_ctl = 1'b0;
  logic [8:0]           cfg_uplane_comp = 9'h091;
  logic                 cfg_numerology = 1'b1;
  logic                 ingress_open = 1'b1;
  logic [RXC_COUNT-1:0] count_event;
  logic [13:0]          count_bytes;
  logic [7:0]           count_sections;
  logic                 hist_write;
  logic [71:0]          hist_data;
  logic                 data_rd_en = 1'b0;
  rx_word_t             data_rd_word;
  logic                 data_rd_empty;
  logic [9:0]           data_rd_count;
  logic                 data_rd_ready;
  logic                 rec_rd_en = 1'b0;
  logic [71:0]          rec_rd_data;
  logic                 rec_rd_empty;
  logic [9:0]           rec_rd_count;
  logic                 rec_rd_ready;

  fh_rx dut (.*);

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("FAIL t=%0t %s", $time, what);
    end
  endfunction

  // ==========================================================================
  // Expected output, loaded from the frame file
  // ==========================================================================

  typedef struct {
    int          tag;
    logic [71:0] data;
  } item_t;

  typedef struct {
    int                   tag;
    logic [RXC_COUNT-1:0] events;
    int                   bytes;
    int                   sections;
  } count_t;

  item_t  expect_record [$];
  item_t  expect_word   [$];
  item_t  expect_history[$];
  count_t expect_count  [$];
  bit     may_drop      [int];

  typedef enum {
    C_CFG, C_FRAME, C_WAIT_DRAIN, C_WAIT_FRAMES, C_PAUSE, C_RESET_DP, C_RESET_RX,
    C_RESET_DP_IDLE, C_RESET_RX_IDLE, C_END
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    int            a;
    int            b;
    int            c;
    int            d;
    int            tag;
    logic [8:0]    wire_bytes [$];
  } command_t;

  command_t commands [$];

  task automatic load(input string path);
    int     fd;
    string  word;
    int     tag, count, gap, gate, gate_at, drop;
    logic [71:0] value;
    int     bytes, sections;
    logic [8:0] wire_byte;
    command_t command;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1, "no frame file");
    end
    while ($fscanf(fd, "%s", word) == 1) begin
      command.kind = C_END;
      command.a    = 0;
      command.b    = 0;
      command.c    = 0;
      command.d    = 0;
      command.tag  = 0;
      command.wire_bytes.delete();
      case (word)
        "CFG": begin
          void'($fscanf(fd, "%h %d", command.a, command.b));
          command.kind = C_CFG;
          commands.push_back(command);
        end
        "FRAME": begin
          void'($fscanf(fd, "%d %d %d %d %d %d", tag, count, gap, gate, gate_at, drop));
          command.kind = C_FRAME;
          command.tag  = tag;
          command.a    = gap;
          command.b    = gate;
          command.c    = gate_at;
          for (int i = 0; i < count; i++) begin
            void'($fscanf(fd, "%h", wire_byte));
            command.wire_bytes.push_back(wire_byte);
          end
          may_drop[tag] = drop != 0;
          commands.push_back(command);
        end
        "EXP_R": begin
          void'($fscanf(fd, "%d %h", tag, value));
          expect_record.push_back('{tag, value});
        end
        "EXP_W": begin
          void'($fscanf(fd, "%d %h", tag, value));
          expect_word.push_back('{tag, value});
        end
        "EXP_H": begin
          void'($fscanf(fd, "%d %h", tag, value));
          expect_history.push_back('{tag, value});
        end
        "EXP_C": begin
          void'($fscanf(fd, "%d %h %d %d", tag, value, bytes, sections));
          expect_count.push_back('{tag, RXC_COUNT'(value), bytes, sections});
        end
        "WAIT_DRAIN":  begin command.kind = C_WAIT_DRAIN;  commands.push_back(command); end
        "WAIT_FRAMES": begin command.kind = C_WAIT_FRAMES; commands.push_back(command); end
        "PAUSE_READ": begin
          void'($fscanf(fd, "%d", command.a));
          command.kind = C_PAUSE;
          commands.push_back(command);
        end
        "RESET_DP", "RESET_RX": begin
          void'($fscanf(fd, "%d %d", command.a, command.b));
          command.kind = word == "RESET_DP" ? C_RESET_DP : C_RESET_RX;
          commands.push_back(command);
        end
        "RESET_DP_IDLE", "RESET_RX_IDLE": begin
          void'($fscanf(fd, "%d", command.a));
          command.kind = word == "RESET_DP_IDLE" ? C_RESET_DP_IDLE : C_RESET_RX_IDLE;
          commands.push_back(command);
        end
        "END": begin command.kind = C_END; commands.push_back(command); end
        default: begin
          $display("FAIL unknown word %s in frame file", word);
          failed++;
        end
      endcase
    end
    $fclose(fd);
  endtask

  // Items still owed for frames already sent, other than those allowed to
  // go missing
  int last_sent = -1;

  function automatic int owed(input item_t queue [$]);
    int n = 0;
    foreach (queue[i])
      if (queue[i].tag <= last_sent && !may_drop[queue[i].tag])
        n++;
    return n;
  endfunction

  function automatic int owed_counts();
    int n = 0;
    foreach (expect_count[i])
      if (expect_count[i].tag <= last_sent && !may_drop[expect_count[i].tag])
        n++;
    return n;
  endfunction

  // ==========================================================================
  // RGMII driver
  // ==========================================================================

  // Low nibble and RX_DV ahead of the rising edge, high nibble and
  // RX_DV xor RX_ER ahead of the falling edge.
  task automatic send_byte(input logic [7:0] value, input logic dv, input logic er);
    @(negedge rx_clk);
    #1000;
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = dv;
    @(posedge rx_clk);
    #1000;
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = dv ^ er;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) send_byte(8'h00, 1'b0, 1'b0);
  endtask

  task automatic pulse_dp_reset(input int cycles);
    @(negedge dp_clk) dp_rst <= 1'b1;
    repeat (cycles) @(negedge dp_clk);
    dp_rst <= 1'b0;
  endtask

  task automatic pulse_rx_reset(input int cycles);
    @(negedge rx_clk) rx_rst <= 1'b1;
    repeat (cycles) @(negedge rx_clk);
    rx_rst <= 1'b0;
  endtask

  // ==========================================================================
  // Reader on the dp side
  // ==========================================================================

  bit pause_read = 1'b0;
  bit force_read = 1'b0;

  always @(posedge dp_clk) begin
    data_rd_en <= force_read || (!pause_read && $urandom_range(0, 99) < 70);
    rec_rd_en  <= force_read || (!pause_read && $urandom_range(0, 99) < 70);
  end

  // Nothing is taken in the first dp cycle after the dp reset ends
  logic dp_rst_q = 1'b1;

  always @(posedge dp_clk) begin
    if (dp_rst_q && !dp_rst) begin
      check(!data_rd_ready && !rec_rd_ready, "FIFO read side ready in first cycle after dp reset");
      check(!(data_rd_en && !data_rd_empty) && !(rec_rd_en && !rec_rd_empty),
            "read taken in first cycle after dp reset");
    end
    dp_rst_q <= dp_rst;
  end

  // Nothing is written in the first du_rx cycle after the du_rx reset ends
  logic rx_rst_q = 1'b1;

  always @(posedge rx_clk) begin
    if (rx_rst_q && !rx_rst)
      check(!dut.data_wr_ready && !dut.rec_wr_ready,
            "FIFO write side ready in first cycle after du_rx reset");
    rx_rst_q <= rx_rst;
  end

  // ==========================================================================
  // Record checker
  // ==========================================================================

  bit record_in_frame = 1'b0;
  int record_tag;
  bit rec_ready_q = 1'b0;

  // Frames lost to a reset, per stream, so the reset cases are seen to bite
  int lost_records = 0;
  int lost_words   = 0;
  int lost_events  = 0;
  int closed_after_reset = 0;

  function automatic void drop_items(ref item_t queue [$], input int tag, ref int lost);
    if (queue.size() > 0 && queue[0].tag == tag)
      lost++;
    while (queue.size() > 0 && queue[0].tag == tag)
      void'(queue.pop_front());
  endfunction

  always @(posedge dp_clk) begin
    if (rec_rd_en && !rec_rd_empty) begin
      if (!record_in_frame) begin
        while (expect_record.size() > 0 && expect_record[0].data != rec_rd_data
               && may_drop[expect_record[0].tag])
          drop_items(expect_record, expect_record[0].tag, lost_records);
        if (expect_record.size() == 0) begin
          check(1'b0, $sformatf("unexpected record %h", rec_rd_data));
        end else begin
          check(expect_record[0].data == rec_rd_data,
                $sformatf("frame %0d first record %h, expected %h", expect_record[0].tag,
                          rec_rd_data, expect_record[0].data));
          record_tag = expect_record[0].tag;
          record_in_frame = rec_rd_data[71:70] != REC_END;
          void'(expect_record.pop_front());
        end
      end else begin
        if (expect_record.size() == 0 || expect_record[0].tag != record_tag) begin
          check(1'b0, $sformatf("frame %0d extra record %h", record_tag, rec_rd_data));
        end else begin
          check(expect_record[0].data == rec_rd_data,
                $sformatf("frame %0d record %h, expected %h", record_tag, rec_rd_data,
                          expect_record[0].data));
          void'(expect_record.pop_front());
        end
        if (rec_rd_data[71:70] == REC_END)
          record_in_frame = 1'b0;
      end
    end

    // A flush under a frame: the rest must never arrive
    if (rec_ready_q && !rec_rd_ready && record_in_frame) begin
      check(may_drop[record_tag], $sformatf("records of frame %0d cut by a flush", record_tag));
      drop_items(expect_record, record_tag, lost_records);
      record_in_frame = 1'b0;
    end
    rec_ready_q <= rec_rd_ready;
  end

  // ==========================================================================
  // Data word checker
  // ==========================================================================

  bit word_in_frame = 1'b0;
  int word_tag;
  bit data_ready_q = 1'b0;

  always @(posedge dp_clk) begin
    if (data_rd_en && !data_rd_empty) begin
      if (!word_in_frame) begin
        while (expect_word.size() > 0 && expect_word[0].data != data_rd_word
               && may_drop[expect_word[0].tag])
          drop_items(expect_word, expect_word[0].tag, lost_words);
        if (expect_word.size() == 0) begin
          check(1'b0, $sformatf("unexpected word %h", data_rd_word));
        end else begin
          check(expect_word[0].data == data_rd_word && data_rd_word.first,
                $sformatf("frame %0d first word %h, expected %h", expect_word[0].tag,
                          data_rd_word, expect_word[0].data));
          word_tag = expect_word[0].tag;
          word_in_frame = !data_rd_word.last;
          void'(expect_word.pop_front());
        end
      end else begin
        if (expect_word.size() == 0 || expect_word[0].tag != word_tag) begin
          check(1'b0, $sformatf("frame %0d extra word %h", word_tag, data_rd_word));
        end else begin
          check(expect_word[0].data == data_rd_word,
                $sformatf("frame %0d word %h, expected %h", word_tag, data_rd_word,
                          expect_word[0].data));
          void'(expect_word.pop_front());
        end
        if (data_rd_word.last)
          word_in_frame = 1'b0;
      end
    end

    if (data_ready_q && !data_rd_ready && word_in_frame) begin
      check(may_drop[word_tag], $sformatf("words of frame %0d cut by a flush", word_tag));
      drop_items(expect_word, word_tag, lost_words);
      word_in_frame = 1'b0;
    end
    data_ready_q <= data_rd_ready;
  end

  // ==========================================================================
  // Counter event and history checkers
  // ==========================================================================

  localparam logic [RXC_COUNT-1:0] CLOSED_EVENTS =
      (RXC_COUNT'(1) << RXC_FRAMES) | (RXC_COUNT'(1) << RXC_BYTES) | (RXC_COUNT'(1) << RXC_CLOSED);

  always @(posedge rx_clk) begin
    if (count_event != '0) begin
      automatic bit matched = 1'b0;
      while (!matched && expect_count.size() > 0) begin
        automatic count_t front = expect_count[0];
        automatic bit same = count_event == front.events && int'(count_bytes) == front.bytes
                   && (!count_event[RXC_SECTIONS] || int'(count_sections) == front.sections);
        if (same || (may_drop[front.tag] && count_event == CLOSED_EVENTS
                     && int'(count_bytes) == front.bytes)) begin
          if (!same)
            closed_after_reset++;
          matched = 1'b1;
          check(1'b1, "");
          void'(expect_count.pop_front());
        end else if (may_drop[front.tag]) begin
          lost_events++;
          void'(expect_count.pop_front());
        end else begin
          check(1'b0, $sformatf("frame %0d events %h bytes %0d sections %0d, expected %h %0d %0d",
                                front.tag, count_event, count_bytes, count_sections,
                                front.events, front.bytes, front.sections));
          void'(expect_count.pop_front());
          matched = 1'b1;
        end
      end
      if (!matched)
        check(1'b0, $sformatf("unexpected events %h", count_event));
    end
  end

  logic [7:0] history_number = 0;

  always @(posedge rx_clk) begin
    if (rx_rst) begin
      history_number = 0;
    end else if (hist_write) begin
      check(hist_data[71:64] == history_number,
            $sformatf("history number %0d, expected %0d", hist_data[71:64], history_number));
      history_number++;
      while (expect_history.size() > 0 && expect_history[0].data[63:0] != hist_data[63:0]
             && may_drop[expect_history[0].tag])
        void'(expect_history.pop_front());
      if (expect_history.size() == 0) begin
        check(1'b0, $sformatf("unexpected history entry %h", hist_data));
      end else begin
        check(expect_history[0].data[63:0] == hist_data[63:0],
              $sformatf("frame %0d history %h, expected %h", expect_history[0].tag,
                        hist_data[63:0], expect_history[0].data[63:0]));
        void'(expect_history.pop_front());
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_drained(input string what);
    int waited = 0;
    while ((owed(expect_record) + owed(expect_word) + owed(expect_history) + owed_counts()) > 0
           && waited < 40000) begin
      @(posedge rx_clk);
      waited++;
    end
    check(waited < 40000, $sformatf("%s: output still owed (records %0d, words %0d, history %0d, events %0d)",
                                    what, owed(expect_record), owed(expect_word),
                                    owed(expect_history), owed_counts()));
    if (waited >= 40000) begin
      if (expect_record.size() > 0)  $display("  next record:  frame %0d %h", expect_record[0].tag, expect_record[0].data);
      if (expect_word.size() > 0)    $display("  next word:    frame %0d %h", expect_word[0].tag, expect_word[0].data);
      if (expect_history.size() > 0) $display("  next history: frame %0d", expect_history[0].tag);
      if (expect_count.size() > 0)   $display("  next events:  frame %0d %h", expect_count[0].tag, expect_count[0].events);
    end
    repeat (400) @(posedge rx_clk);
  endtask

  task automatic run_frame(input command_t command, input int reset_kind, input int reset_at,
                           input int reset_cycles);
    int count = command.wire_bytes.size();

    // The gate closes only once the frame before has left the MAC pipeline,
    // since a drop under a frame still in it marks that frame instead.
    if (command.b == 1) begin
      idle(16);
      ingress_open <= 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      if (command.b == 2 && i == command.c)
        ingress_open <= 1'b0;
      if (reset_kind != 0 && i == reset_at) begin
        if (reset_kind == 1)
          fork pulse_dp_reset(reset_cycles); join_none
        else
          fork pulse_rx_reset(reset_cycles); join_none
      end
      send_byte(command.wire_bytes[i][7:0], 1'b1, command.wire_bytes[i][8]);
    end
    idle(command.a);
    ingress_open <= 1'b1;
  endtask

  initial begin
    string path;
    static int reset_kind = 0;
    static int reset_at = 0;
    static int reset_cycles = 0;

    if (!$value$plusargs("frames=%s", path))
      path = "frames.txt";
    load(path);

    repeat (5) @(posedge rx_clk);
    rx_rst <= 1'b0;
    repeat (3) @(posedge dp_clk);
    dp_rst <= 1'b0;
    idle(100);
    check(data_rd_ready && rec_rd_ready && dut.data_wr_ready, "FIFOs ready after power-up");

    foreach (commands[n]) begin
      case (commands[n].kind)
        C_CFG: begin
          idle(20);
          cfg_uplane_comp = 9'(commands[n].a);
          cfg_numerology  = commands[n].b[0];
          idle(4);
        end
        C_FRAME: begin
          run_frame(commands[n], reset_kind, reset_at, reset_cycles);
          last_sent = commands[n].tag;
          reset_kind = 0;
        end
        C_WAIT_DRAIN:  wait_drained("drain");
        C_WAIT_FRAMES: begin
          while (owed_counts() > 0) idle(1);
          idle(20);
        end
        C_PAUSE: pause_read = commands[n].a != 0;
        C_RESET_DP, C_RESET_RX: begin
          reset_kind   = commands[n].kind == C_RESET_DP ? 1 : 2;
          reset_at     = commands[n].a;
          reset_cycles = commands[n].b;
        end
        C_RESET_DP_IDLE: begin
          force_read = 1'b1;
          pulse_dp_reset(commands[n].a);
          repeat (4) @(posedge dp_clk);
          force_read = 1'b0;
        end
        C_RESET_RX_IDLE: begin
          // The next frame starts on the wire in the first cycle after the
          // reset ends.
          @(negedge rx_clk) rx_rst <= 1'b1;
          repeat (commands[n].a - 1) @(negedge rx_clk);
          rx_rst <= 1'b0;
        end
        default: begin
          wait_drained("end");
        end
      endcase
    end

    foreach (expect_record[i])
      check(may_drop[expect_record[i].tag], $sformatf("frame %0d record missing", expect_record[i].tag));
    foreach (expect_word[i])
      check(may_drop[expect_word[i].tag], $sformatf("frame %0d word missing", expect_word[i].tag));
    foreach (expect_history[i])
      check(may_drop[expect_history[i].tag], $sformatf("frame %0d history missing", expect_history[i].tag));
    foreach (expect_count[i])
      check(may_drop[expect_count[i].tag], $sformatf("frame %0d events missing", expect_count[i].tag));

    $display("frames lost to resets: records %0d, words %0d, events %0d, counted closed %0d",
             lost_records, lost_words, lost_events, closed_after_reset);
    check(lost_records > 0 && lost_words > 0 && closed_after_reset + lost_events > 0,
          "no reset case took effect");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "DU MAC and parser testbench failed");
    $finish;
  end

  initial begin
    #(200_000_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
