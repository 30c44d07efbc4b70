// ============================================================================
// tb_top.sv : self-checking testbench of the whole device
// ============================================================================

`timescale 1ns/1ps

module tb_top;

  import fh_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        ref_clk      = 1'b0;
  logic        reset_n;
  logic        pps          = 1'b0;
  logic        spi_sclk     = 1'b0;
  logic        spi_cs_n     = 1'b1;
  logic        spi_mosi     = 1'b0;
  wire         spi_miso;
  wire         irq_n;

  logic        du_rxc       = 1'b0;
  logic [3:0]  du_rxd       = 4'd0;
  logic        du_rx_ctl    = 1'b0;
  wire         du_mdc;
  wire         du_mdio;
  wire         du_phy_rst_n;
  logic        du_phy_int_n = 1'b1;

  wire  [NUM_PORTS-1:0]   ru_txc;
  wire  [4*NUM_PORTS-1:0] ru_txd;
  wire  [NUM_PORTS-1:0]   ru_tx_ctl;
  wire  [1:0]  ru_mdc;
  wire  [1:0]  ru_mdio;
  wire  [1:0]  ru_phy_rst_n;
  logic [1:0]  ru_phy_int_n = 2'b11;

  // Board pull-ups on the open-drain interrupt and the MDIO lines
  pullup (irq_n);
  pullup (du_mdio);
  pullup (ru_mdio[0]);
  pullup (ru_mdio[1]);

  fh_top dut (.*);

  // ==========================================================================
  // Views into the device
  // ==========================================================================

  // Observation only: the ctl clock and the reset that each register bridge
  // reports, used to time the accesses that follow a reset. The ctl reset is
  // the one thing the testbench forces, because the device has no way to
  // reset ctl alone. A synthesized netlist has none of these names, so the
  // reset items cannot run on it.
`ifndef TB_NETLIST
  `define TB_CTL_CLK          dut.ctl_clk
  `define TB_CTL_RST          dut.ctl_rst
  `define TB_CTL_RESET_CHAIN  dut.clocks.sync_ctl.chain
  `define TB_FAR_IN_RESET     dut.ctl.far_in_reset
  `define TB_BRIDGE_START     dut.ctl.bridge_start
`endif

  // ==========================================================================
  // Options
  // ==========================================================================

  string stream_path;
  string expect_path;
  string capture_path;
  string plant = "";
  real   spi_half_ns   = 50.0;     // SCLK 10 MHz
  real   ctl_reset_at  = -1.0;     // ns from the origin, no ctl reset if negative
  real   drain_limit   = 200_000.0;
  real   timeout_after = 3_000_000.0;
  real   stop_after    = -1.0;      // ns of simulation time, a short run if positive
  string history_arg   = "";        // histories read entry by entry, e.g. 0,1,6
  bit    mdio_on       = 1'b0;      // MDIO frames on the three buses
  bit    irq_on        = 1'b0;      // PHY control, interrupt mask and IRQ_N
  real   latency_limit = -1.0;      // ns, section latency not measured if negative
  bit    resume_on     = 1'b0;      // time to the first copy after a DU loss
  int    reads_near_writer = 0;     // store reads one word behind the writer, at least

  // ==========================================================================
  // Stream
  // ==========================================================================

  localparam int IT_PPS   = 0;
  localparam int IT_FRAME = 1;
  localparam int IT_LOSS  = 2;
  localparam int IT_RESET = 3;
  localparam int IT_END   = 4;
  localparam int IT_WRITE = 5;
  localparam int IT_SLOW  = 6;
  localparam int IT_READ  = 7;

  // Declared ahead of the SPI tasks, because Icarus binds names in order
  int capture_fd;

  localparam int DOMAIN_DU = 0;
  localparam int DOMAIN_DP = 1;
  localparam int DOMAIN_TX = 2;

  int           reg_addr [$];
  int unsigned  reg_data [$];
  real          du_ppm  = 0.0;
  real          ref_ppm = 0.0;
  int unsigned  second_cycles = 125_000_000;
  int           item_kind     [$];
  real          item_time     [$];
  int           item_offset   [$];
  int           item_length   [$];
  int           item_error    [$];
  real          item_duration [$];
  real          item_mhz      [$];
  int           item_domain   [$];
  int           item_address  [$];
  int unsigned  item_value    [$];
  byte unsigned frame_bytes   [$];
  real          end_time = -1.0;
  int unsigned  control_value = 0;
  real          frame_started [$];       // first preamble nibble on the DU pins, by item
  real          du_return = -1.0;        // first RXC edge after the last DU loss

  bit           wanted     [0:65535];
  int           wanted_count = 0;
  logic [31:0]  read_value [0:65535];

  // ==========================================================================
  // Text files
  // ==========================================================================

  // Lines are read into a wide vector rather than a string, because Icarus
  // cuts a string short. The last character read sits in the low byte.
  // Characters are compared with byte constants, which Icarus also needs.
  localparam int LINE_CHARS = 6144;

  localparam logic [7:0] CH_TAB     = 8'h09;
  localparam logic [7:0] CH_LF      = 8'h0A;
  localparam logic [7:0] CH_CR      = 8'h0D;
  localparam logic [7:0] CH_SPACE   = 8'h20;
  localparam logic [7:0] CH_HASH    = 8'h23;
  localparam logic [7:0] CH_PLUS    = 8'h2B;
  localparam logic [7:0] CH_MINUS   = 8'h2D;
  localparam logic [7:0] CH_POINT   = 8'h2E;
  localparam logic [7:0] CH_ZERO    = 8'h30;
  localparam logic [7:0] CH_NINE    = 8'h39;
  localparam logic [7:0] CH_UPPER_A = 8'h41;
  localparam logic [7:0] CH_UPPER_E = 8'h45;
  localparam logic [7:0] CH_UPPER_F = 8'h46;
  localparam logic [7:0] CH_LOWER_A = 8'h61;
  localparam logic [7:0] CH_LOWER_E = 8'h65;
  localparam logic [7:0] CH_LOWER_F = 8'h66;

  logic [8*LINE_CHARS-1:0] line_buffer;
  int    line_length;
  int    line_number;
  int    cursor;
  bit    word_bad;
  string file_name;

  task automatic read_line(input int fd, output bit got);
    line_buffer = '0;
    line_length = $fgets(line_buffer, fd);
    cursor      = 0;
    got         = line_length > 0;
    if (got)
      line_number++;
    if (line_length >= LINE_CHARS - 1)
      $fatal(1, "tb_top: %s:%0d: line longer than %0d characters", file_name, line_number,
             LINE_CHARS - 2);
  endtask

  function automatic logic [7:0] line_char(int index);
    return line_buffer[8*(line_length - 1 - index) +: 8];
  endfunction

  function automatic bit is_blank(logic [7:0] character);
    return character == CH_SPACE || character == CH_TAB || character == CH_LF || character == CH_CR;
  endfunction

  // Bounds of the next word, an empty word at the end of the line or at '#'
  task automatic next_word(output int start, output int stop);
    while (cursor < line_length && is_blank(line_char(cursor)))
      cursor++;
    start = cursor;
    if (cursor < line_length && line_char(cursor) == CH_HASH)
      cursor = line_length;
    while (cursor < line_length && !is_blank(line_char(cursor)))
      cursor++;
    stop = cursor;
    if (start < line_length && line_char(start) == CH_HASH)
      stop = start;
  endtask

  function automatic string word_text(int start, int stop);
    string text;
    text = "";
    for (int i = start; i < stop && i < start + 32; i++)
      text = $sformatf("%s%c", text, line_char(i));
    return text;
  endfunction

  function automatic int hex_digit(logic [7:0] character);
    if (character >= CH_ZERO && character <= CH_NINE)       return 32'(character - CH_ZERO);
    if (character >= CH_LOWER_A && character <= CH_LOWER_F) return 32'(character - CH_LOWER_A) + 10;
    if (character >= CH_UPPER_A && character <= CH_UPPER_F) return 32'(character - CH_UPPER_A) + 10;
    return -1;
  endfunction

  function automatic longint word_hex(int start, int stop);
    longint value;
    value = 0;
    if (start == stop)
      word_bad = 1'b1;
    for (int i = start; i < stop; i++) begin
      if (hex_digit(line_char(i)) < 0)
        word_bad = 1'b1;
      value = value * 16 + hex_digit(line_char(i));
    end
    return value;
  endfunction

  // Decimal with an optional sign, fraction and exponent, as Python writes them
  function automatic real word_real(int start, int stop);
    real    value;
    real    scale;
    bit     negative;
    bit     exponent_negative;
    int     exponent;
    int     i;
    value    = 0.0;
    negative = 1'b0;
    i        = start;
    if (i < stop && (line_char(i) == CH_MINUS || line_char(i) == CH_PLUS)) begin
      negative = line_char(i) == CH_MINUS;
      i++;
    end
    if (i == stop)
      word_bad = 1'b1;
    while (i < stop && line_char(i) >= CH_ZERO && line_char(i) <= CH_NINE) begin
      value = value * 10.0 + (line_char(i) - CH_ZERO);
      i++;
    end
    if (i < stop && line_char(i) == CH_POINT) begin
      i++;
      scale = 0.1;
      while (i < stop && line_char(i) >= CH_ZERO && line_char(i) <= CH_NINE) begin
        value = value + scale * (line_char(i) - CH_ZERO);
        scale = scale / 10.0;
        i++;
      end
    end
    if (i < stop && (line_char(i) == CH_LOWER_E || line_char(i) == CH_UPPER_E)) begin
      i++;
      exponent_negative = 1'b0;
      if (i < stop && (line_char(i) == CH_MINUS || line_char(i) == CH_PLUS)) begin
        exponent_negative = line_char(i) == CH_MINUS;
        i++;
      end
      exponent = 0;
      while (i < stop && line_char(i) >= CH_ZERO && line_char(i) <= CH_NINE) begin
        exponent = exponent * 10 + (line_char(i) - CH_ZERO);
        i++;
      end
      repeat (exponent)
        value = exponent_negative ? value / 10.0 : value * 10.0;
    end
    if (i != stop)
      word_bad = 1'b1;
    return negative ? -value : value;
  endfunction

  task automatic line_error(string text);
    $fatal(1, "tb_top: %s:%0d: %s", file_name, line_number, text);
  endtask

  // ==========================================================================
  // Stream and expect files
  // ==========================================================================

  task automatic read_stream(string path);
    int    fd;
    bit    got;
    int    start;
    int    stop;
    int    rest;
    string kind;
    string domain;
    real   t;
    real   last_t;
    int    error_byte;
    real   duration;
    real   mhz;
    int    length;
    int    address;
    int unsigned value;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_top: cannot open stream %s", path);
    file_name   = path;
    line_number = 0;
    last_t      = -1.0e30;
    forever begin
      read_line(fd, got);
      if (!got)
        break;
      word_bad = 1'b0;
      next_word(start, stop);
      if (start == stop)
        continue;
      kind = word_text(start, stop);
      if (end_time >= 0.0)
        line_error("item after the end item");

      if (kind == "reg") begin
        if (item_kind.size() != 0)
          line_error("register write after traffic");
        next_word(start, stop);
        reg_addr.push_back(int'(word_hex(start, stop)));
        next_word(start, stop);
        reg_data.push_back(32'(word_hex(start, stop)));
        if (reg_addr[reg_addr.size() - 1] == 32'(REG_CONTROL))
          control_value = reg_data[reg_data.size() - 1];

      end else if (kind == "du_ppm" || kind == "ref_ppm") begin
        next_word(start, stop);
        if (kind == "du_ppm") du_ppm  = word_real(start, stop);
        else                  ref_ppm = word_real(start, stop);

      end else if (kind == "second_cycles") begin
        next_word(start, stop);
        second_cycles = int'(word_real(start, stop));

      end else begin
        next_word(start, stop);
        if (kind == "reset") begin
          domain = word_text(start, stop);
          next_word(start, stop);
        end
        t          = word_real(start, stop);
        error_byte = -1;
        duration   = 0.0;
        mhz        = 0.0;
        length     = 0;
        address    = 0;
        value      = 0;
        if (kind == "rxerr") begin
          next_word(start, stop);
          error_byte = int'(word_real(start, stop));
        end else if (kind == "du_loss") begin
          next_word(start, stop);
          duration = word_real(start, stop);
        end else if (kind == "du_slow") begin
          next_word(start, stop);
          duration = word_real(start, stop);
          next_word(start, stop);
          mhz = word_real(start, stop);
          if (mhz < 0.5 || mhz >= 32.0)
            line_error("a slowed DU clock runs at 0.5 to 32 MHz");
        end else if (kind == "read") begin
          next_word(start, stop);
          address = int'(word_hex(start, stop));
        end else if (kind == "write") begin
          next_word(start, stop);
          address = int'(word_hex(start, stop));
          next_word(start, stop);
          value = 32'(word_hex(start, stop));
        end
        if (t < last_t)
          line_error("items are not in time order");
        last_t = t;

        item_time.push_back(t);
        frame_started.push_back(-1.0);
        item_offset.push_back(frame_bytes.size());
        item_error.push_back(error_byte);
        item_duration.push_back(duration);
        item_mhz.push_back(mhz);
        item_domain.push_back(-1);
        item_address.push_back(address);
        item_value.push_back(value);
        if (kind == "pps") begin
          item_kind.push_back(IT_PPS);
        end else if (kind == "end") begin
          item_kind.push_back(IT_END);
          end_time = t;
        end else if (kind == "du_loss") begin
          item_kind.push_back(IT_LOSS);
        end else if (kind == "du_slow") begin
          item_kind.push_back(IT_SLOW);
        end else if (kind == "read") begin
          item_kind.push_back(IT_READ);
        end else if (kind == "write") begin
          item_kind.push_back(IT_WRITE);
        end else if (kind == "reset") begin
          item_kind.push_back(IT_RESET);
          if (domain == "du")      item_domain[item_domain.size() - 1] = DOMAIN_DU;
          else if (domain == "dp") item_domain[item_domain.size() - 1] = DOMAIN_DP;
          else if (domain == "tx") item_domain[item_domain.size() - 1] = DOMAIN_TX;
          else line_error({"unknown reset domain ", domain});
        end else if (kind == "frame" || kind == "rxerr") begin
          item_kind.push_back(IT_FRAME);
          next_word(start, stop);
          if ((stop - start) % 2 != 0 || stop == start)
            line_error("frame with an odd number of hex digits");
          for (int i = start; i < stop; i += 2) begin
            if (hex_digit(line_char(i)) < 0 || hex_digit(line_char(i + 1)) < 0)
              word_bad = 1'b1;
            frame_bytes.push_back(8'(hex_digit(line_char(i)) * 16 + hex_digit(line_char(i + 1))));
          end
          length = (stop - start) / 2;
          if (error_byte >= length)
            line_error("RX_ER byte outside the frame");
        end else begin
          line_error({"unknown item ", kind});
        end
        item_length.push_back(length);
      end

      next_word(start, rest);
      if (word_bad || start != rest)
        line_error("cannot read the line");
    end
    $fclose(fd);
    if (end_time < 0.0)
      $fatal(1, "tb_top: %s has no end item", path);
  endtask

  // Every counter and register that the expect file names is read back
  task automatic read_expect(string path);
    int    fd;
    bit    got;
    int    start;
    int    stop;
    int    count;
    int    address;
    string kind;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_top: cannot open expect file %s", path);
    file_name   = path;
    line_number = 0;
    count       = 0;
    forever begin
      read_line(fd, got);
      if (!got)
        break;
      word_bad = 1'b0;
      next_word(start, stop);
      kind = word_text(start, stop);
      if (kind == "counter" || kind == "counter_range" || kind == "register") begin
        next_word(start, stop);
        address = int'(word_hex(start, stop));
        if (word_bad || address > 16'hFFFF)
          line_error("bad address");
        wanted[address] = 1'b1;
        count++;
      end
    end
    $fclose(fd);
    if (count == 0)
      $fatal(1, "tb_top: %s names no counter or register", path);
    wanted_count = count;
  endtask

  // ==========================================================================
  // Errors
  // ==========================================================================

  // Framing faults stop the run at once. A wrong outcome of a reset or an
  // access is recorded instead, so that the capture is still written and
  // checked, and the run fails at its end.
  int errors = 0;

  task automatic report_error(string text);
    errors++;
    $display("tb_top: ERROR %s", text);
  endtask

  // ==========================================================================
  // Time
  // ==========================================================================

  real origin     = 0.0;
  bit  origin_set = 1'b0;
  bit  configured = 1'b0;
  bit  armed      = 1'b0;

  // The reduction rather than $isunknown, which Icarus gets wrong on a
  // concatenation of part-selects
  function automatic bit has_unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic wait_until(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // ==========================================================================
  // Reference clock
  // ==========================================================================

  // Edges are placed from absolute times, so the offset does not drift with
  // the rounding of each half period.
  task automatic drive_reference();
    real    half;
    longint edge_count;

    half       = 20.0 / (1.0 + ref_ppm * 1.0e-6);
    edge_count = 1;
    forever begin
      wait_until(edge_count * half);
      ref_clk = !ref_clk;
      edge_count++;
    end
  endtask

  // ==========================================================================
  // DU RGMII receive
  // ==========================================================================

  // The data are set a quarter period ahead of each RXC edge, as a PHY with
  // its internal delay presents them. The traffic origin is taken at the
  // first rising edge after the configuration, so frames due at whole
  // multiples of the period start exactly on time.
  function automatic int next_du_item(int from);
    for (int i = from; i < item_kind.size(); i++)
      if (item_kind[i] == IT_FRAME || item_kind[i] == IT_LOSS || item_kind[i] == IT_SLOW)
        return i;
    return item_kind.size();
  endfunction

  task automatic drive_du();
    real        half;
    real        slow_half;
    real        base;
    real        t_edge;
    longint     edge_count;
    int         next;
    int         sending;
    int         position;
    logic [7:0] current;
    bit         error;

    half       = 4.0 / (1.0 + du_ppm * 1.0e-6);
    base       = 3.0;
    edge_count = 0;
    next       = next_du_item(0);
    sending    = -1;
    position   = 0;
    current    = 8'd0;
    error      = 1'b0;

    forever begin
      t_edge = base + edge_count * half;
      wait_until(t_edge - half / 2.0);

      if (edge_count % 2 == 0) begin
        if (!origin_set && configured) begin
          origin     = t_edge;
          origin_set = 1'b1;
        end

        // Loss: the clock stays low, or runs slowly with RX_CTL low, and the
        // frame in progress is abandoned
        if (origin_set && next < item_kind.size() &&
            (item_kind[next] == IT_LOSS || item_kind[next] == IT_SLOW) &&
            t_edge >= origin + item_time[next]) begin
          du_rxd    = 4'd0;
          du_rx_ctl = 1'b0;
          sending   = -1;
          if (item_kind[next] == IT_SLOW) begin
            slow_half = 500.0 / item_mhz[next];
            while ($realtime + 2.0 * slow_half <= origin + item_time[next] + item_duration[next]) begin
              #(slow_half) du_rxc = 1'b1;
              #(slow_half) du_rxc = 1'b0;
            end
          end
          wait_until(origin + item_time[next] + item_duration[next]);
          base       = $realtime + half / 2.0;
          du_return  = base;
          edge_count = 0;
          next       = next_du_item(next + 1);
          continue;
        end

        if (sending < 0 && origin_set && next < item_kind.size() &&
            t_edge >= origin + item_time[next]) begin
          sending  = next;
          position = 0;
          next     = next_du_item(next + 1);
          frame_started[sending] = $realtime;
        end

        if (sending >= 0) begin
          if (position < 7)       current = 8'h55;
          else if (position == 7) current = 8'hD5;
          else                    current = frame_bytes[item_offset[sending] + position - 8];
          error = position >= 8 && item_error[sending] == position - 8;
        end
        du_rxd    = current[3:0];
        du_rx_ctl = sending >= 0;
        wait_until(t_edge);
        du_rxc = 1'b1;

      end else begin
        du_rxd    = current[7:4];
        du_rx_ctl = (sending >= 0) ^ error;
        wait_until(t_edge);
        du_rxc = 1'b0;
        if (sending >= 0) begin
          position++;
          if (position == 8 + item_length[sending]) begin
            sending = -1;
            current = 8'd0;
            error   = 1'b0;
          end
        end
      end
      edge_count++;
    end
  endtask

  // ==========================================================================
  // PPS
  // ==========================================================================

  task automatic drive_pps();
    real width;
    int  following;

    for (int i = 0; i < item_kind.size(); i++) begin
      if (item_kind[i] != IT_PPS)
        continue;
      width = 1000.0;
      following = i + 1;
      while (following < item_kind.size() && item_kind[following] != IT_PPS)
        following++;
      if (following < item_kind.size() && (item_time[following] - item_time[i]) / 2.0 < width)
        width = (item_time[following] - item_time[i]) / 2.0;
      wait_until(origin + item_time[i]);
      pps = 1'b1;
      wait_until(origin + item_time[i] + width);
      pps = 1'b0;
    end
  endtask

  // ==========================================================================
  // SPI master, mode 0
  // ==========================================================================

  task automatic spi_bit(input bit out_bit, output bit in_bit);
    spi_mosi = out_bit;
    #(spi_half_ns);
    if (armed && has_unknown(spi_miso))
      $fatal(1, "tb_top: MISO is unknown while CS_N is low at %.1f ns", $realtime);
    in_bit   = spi_miso;
    spi_sclk = 1'b1;
    #(spi_half_ns);
    spi_sclk = 1'b0;
  endtask

  task automatic spi_shift(input logic [31:0] value, input int bits, output logic [31:0] received);
    bit in_bit;
    received = '0;
    for (int i = bits - 1; i >= 0; i--) begin
      spi_bit(value[i], in_bit);
      received = {received[30:0], in_bit};
    end
  endtask

  task automatic spi_select();
    spi_cs_n = 1'b0;
    #(spi_half_ns);
  endtask

  task automatic spi_deselect();
    #(spi_half_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * spi_half_ns);
  endtask

  task automatic spi_write_burst(input int first, input int count);
    logic [31:0] ignored;
    spi_select();
    spi_shift(32'h02, 8, ignored);
    spi_shift(32'(reg_addr[first]), 16, ignored);
    for (int i = 0; i < count; i++)
      spi_shift(reg_data[first + i], 32, ignored);
    spi_deselect();
  endtask

  task automatic spi_read_burst(input int address, input int count);
    logic [31:0] ignored;
    logic [31:0] value;
    spi_select();
    spi_shift(32'h03, 8, ignored);
    spi_shift(32'(address), 16, ignored);
    spi_shift(32'h0, 16, ignored);
    for (int i = 0; i < count; i++) begin
      spi_shift(32'h0, 32, value);
      read_value[(address + i) & 16'hFFFF] = value;
    end
    spi_deselect();
  endtask

  task automatic spi_read(input int address, output logic [31:0] value);
    spi_read_burst(address, 1);
    value = read_value[address & 16'hFFFF];
  endtask

  // Time of a write of one word, select to deselect
  function automatic real spi_write_ns();
    return spi_half_ns * (2 + 2 * (8 + 16 + 32));
  endfunction

  // Set while an access of the testbench's own or of a timed item holds SPI
  bit spi_busy = 1'b0;

  // A write in traffic, with CS_N rising at t. A reset item written later
  // carries the new CONTROL value.
  task automatic timed_write(input int address, input logic [31:0] value, input real t);
    logic [31:0] ignored;
    if ($realtime > origin + t - spi_write_ns() || spi_busy)
      $fatal(1, "tb_top: the write of %04h at %.1f ns overlaps the SPI access before it",
             address, t);
    wait_until(origin + t - spi_write_ns());
    if (spi_busy)
      $fatal(1, "tb_top: the write of %04h at %.1f ns meets the testbench's own accesses", address, t);
    spi_busy = 1'b1;
    spi_select();
    spi_shift(32'h02, 8, ignored);
    spi_shift(32'(address), 16, ignored);
    spi_shift(value, 32, ignored);
    #(spi_half_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_busy = 1'b0;
    if (address == 32'(REG_CONTROL))
      control_value = value;
    $display("tb_top: wrote %08h to %04h at %.1f ns", value, address, $realtime - origin);
  endtask

  // A read in traffic whose last address bit is clocked in at t. The data
  // phase begins 16 SCLK periods later. The value goes into the capture.

  task automatic timed_read(input int address, input real t);
    logic [31:0] ignored;
    logic [31:0] value;
    real         start;
    start = origin + t - 48.0 * spi_half_ns;
    if ($realtime > start || spi_busy)
      $fatal(1, "tb_top: the read of %04h at %.1f ns overlaps another SPI access", address, t);
    wait_until(start);
    if (spi_busy)
      $fatal(1, "tb_top: the read of %04h at %.1f ns meets the testbench's own accesses", address, t);
    spi_busy = 1'b1;
    spi_select();
    spi_shift(32'h03, 8, ignored);
    spi_shift(32'(address), 16, ignored);
    spi_shift(32'h0, 16, ignored);
    spi_shift(32'h0, 32, value);
    spi_deselect();
    spi_busy = 1'b0;
    $fwrite(capture_fd, "read_at %.1f %04h %08h\n", t, address[15:0], value);
    $display("tb_top: read %08h from %04h at %.1f ns", value, address, t);
  endtask

  // ==========================================================================
  // Start-up and configuration
  // ==========================================================================

  task automatic wait_for_device();
    logic [31:0] value;
    real         limit;

    limit = $realtime + 2_000_000.0;
    spi_read(REG_ID, value);
    while (value !== 32'h4648_4D58) begin
      if ($realtime > limit)
        $fatal(1, "tb_top: ID reads %08h, not 46484d58", value);
      #1000;
      spi_read(REG_ID, value);
    end
    spi_read(REG_STATUS, value);
    while (!(value[STAT_PLL_A_LOCK] && value[STAT_PLL_B_LOCK] && value[STAT_DU_CLOCK]) ||
           value[10:8] != 3'b000) begin
      if ($realtime > limit)
        $fatal(1, "tb_top: STATUS %08h, PLLs, DU clock or domain resets not ready", value);
      #5000;
      spi_read(REG_STATUS, value);
    end
  endtask

  // Writes in file order, a burst wherever the addresses run on
  task automatic configure();
    int first;
    int count;
    first = 0;
    while (first < reg_addr.size()) begin
      count = 1;
      while (first + count < reg_addr.size() &&
             reg_addr[first + count] == reg_addr[first + count - 1] + 1)
        count++;
      spi_write_burst(first, count);
      first += count;
    end
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  logic [31:0] access_value   [4];
  int          access_address [4];
  bit          access_done    [4];

  function automatic string domain_name(int domain);
    case (domain)
      DOMAIN_DU: return "du";
      DOMAIN_DP: return "dp";
      DOMAIN_TX: return "tx";
      default:   return "ctl";
    endcase
  endfunction

  // A counter kept in the domain alone
  function automatic int domain_counter(int domain);
    case (domain)
      DOMAIN_DU: return 32'(REG_RX_COUNTERS) + RXC_FRAMES;
      DOMAIN_DP: return 32'(REG_RX_COUNTERS) + RXC_DUPLICATE;
      default:   return 32'(REG_PORT_BASE) + 32'(PR_COUNTERS) + TXC_FRAMES;
    endcase
  endfunction

  task automatic check_access(input int domain, input int address, input logic [31:0] value);
    if (value[31:16] == 16'hDEAD)
      report_error($sformatf("read of %04h after the %s reset returned %08h", address,
                             domain_name(domain), value));
    access_value[domain]   = value;
    access_address[domain] = address;
    access_done[domain]    = 1'b1;
  endtask

  // A read made 10 us into the first DU loss, while du_rx is still in reset
  task automatic plant_dead_access();
    logic [31:0] value;
    for (int i = 0; i < item_kind.size(); i++)
      if (item_kind[i] == IT_LOSS) begin
        wait_until(origin + item_time[i] + 10_000.0);
        $display("tb_top: planting 'dead_access' at %.1f ns", $realtime - origin);
        spi_read(domain_counter(DOMAIN_DU), value);
        check_access(DOMAIN_DU, domain_counter(DOMAIN_DU), value);
        return;
      end
    $fatal(1, "tb_top: 'dead_access' needs a stream with a DU loss");
  endtask

`ifndef TB_NETLIST

  // Watchers on the ctl clock for the access after a domain reset
  int  watch_domain = -1;
  bit  watch_seen   = 1'b0;
  real watch_end    = 0.0;
  bit  watch_count  = 1'b0;
  int  watch_cycles = 0;

  always @(posedge `TB_CTL_CLK) begin
    if (watch_domain >= 0 && `TB_FAR_IN_RESET[watch_domain]) begin
      watch_seen = 1'b1;
      watch_end  = 0.0;
    end else if (watch_domain >= 0 && watch_seen && watch_end == 0.0) begin
      watch_end = $realtime;
    end
    if (watch_count) begin
      if (watch_domain >= 0 && `TB_BRIDGE_START[watch_domain])
        watch_count = 1'b0;
      else
        watch_cycles++;
    end
  end

  // The soft reset is written so that CS_N rises at t. A read of one of the
  // domain's counters is then loaded up to its last address bit and held, and
  // that SCLK edge is given in the first ctl cycle after the bridge reports
  // the domain out of reset. A reset that is over before the read has been
  // loaded, which a soft reset of a few cycles always is, gets the edge at
  // once. Both distances are printed: from the end of the reset to the edge,
  // and from the edge to the bridge, which the SPI synchronizer and the
  // register decode make a fixed few cycles.
  task automatic domain_reset(input int domain, input real t);
    logic [31:0] ignored;
    logic [31:0] value;
    int          address;
    real         limit;
    real         edge_delay;

    address = domain_counter(domain);
    wait_until(origin + t - spi_write_ns() + 4 * spi_half_ns);
    watch_seen   = 1'b0;
    watch_domain = domain;
    spi_select();
    spi_shift(32'h02, 8, ignored);
    spi_shift(32'(REG_CONTROL), 16, ignored);
    spi_shift(control_value | (32'd1 << domain), 32, ignored);
    #(spi_half_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;

    #(4 * spi_half_ns);
    spi_select();
    spi_shift(32'h03, 8, ignored);
    spi_shift(32'(address >> 1), 15, ignored);
    spi_mosi = address[0];
    #(spi_half_ns);

    limit = $realtime + 20_000.0;
    while (!watch_seen && $realtime < limit)
      @(posedge `TB_CTL_CLK);
    if (!watch_seen)
      $fatal(1, "tb_top: the %s reset written at %.1f ns never reached its bridge",
             domain_name(domain), t);
    while (`TB_FAR_IN_RESET[domain] && $realtime < limit)
      @(posedge `TB_CTL_CLK);
    if (`TB_FAR_IN_RESET[domain])
      $fatal(1, "tb_top: the %s reset written at %.1f ns did not end within 20 us",
             domain_name(domain), t);

    watch_cycles = 0;
    watch_count  = 1'b1;
    edge_delay   = ($realtime - watch_end) / 20.0;
    spi_sclk     = 1'b1;
    #(spi_half_ns);
    spi_sclk = 1'b0;
    spi_shift(32'h0, 16, ignored);
    spi_shift(32'h0, 32, value);
    spi_deselect();
    if (watch_count)
      report_error($sformatf("the read after the %s reset never reached its bridge",
                             domain_name(domain)));
    watch_domain = -1;

    $display("tb_top: %s reset at %.1f ns, read of %04h: SCLK edge %.1f ctl cycles after the bridge",
             domain_name(domain), t, address, edge_delay);
    $display("tb_top:   saw the reset end, request at the bridge %0d cycles after the edge, read %08h",
             watch_cycles, value);
    check_access(domain, address, value);
  endtask

  // Forced, because in the device a ctl reset comes only with a tx reset. The
  // chain is released as the synchronizer would.
  task automatic force_ctl_reset(input bit select_inside);
    @(posedge `TB_CTL_CLK);
    force `TB_CTL_RESET_CHAIN = '1;
    repeat (8) @(posedge `TB_CTL_CLK);
    if (select_inside) begin
      spi_cs_n = 1'b0;
      repeat (4) @(posedge `TB_CTL_CLK);
    end
    release `TB_CTL_RESET_CHAIN;
    while (`TB_CTL_RST)
      @(posedge `TB_CTL_CLK);
  endtask

  task automatic read_id_selected(output logic [31:0] value);
    logic [31:0] ignored;
    #(spi_half_ns);
    spi_shift(32'h03, 8, ignored);
    spi_shift(32'(REG_ID), 16, ignored);
    spi_shift(32'h0, 16, ignored);
    spi_shift(32'h0, 32, value);
    spi_deselect();
  endtask

  // Two resets. A read of ID whose CS_N fell inside the first must be
  // ignored, and one whose CS_N falls in the first ctl cycle after the
  // second must be carried out.
  task automatic ctl_reset(input real t);
    logic [31:0] value;

    wait_until(origin + t);
    force_ctl_reset(plant != "late_select");
    spi_cs_n = 1'b0;
    read_id_selected(value);
    $display("tb_top: ctl reset at %.1f ns, ID read selected inside it: %08h", t, value);
    if (value !== 32'h0)
      report_error($sformatf("a read whose CS_N fell inside the ctl reset returned %08h", value));

    #1000;
    force_ctl_reset(plant == "early_access");
    spi_cs_n = 1'b0;
    read_id_selected(value);
    $display("tb_top: second ctl reset, ID read from the first ctl cycle after it: %08h", value);
    if (value !== 32'h4648_4D58)
      report_error($sformatf("ID read after the ctl reset returned %08h", value));

    for (int i = 0; i < reg_addr.size(); i++)
      if (reg_addr[i] == 32'(REG_HORIZON)) begin
        spi_read(REG_HORIZON, value);
        if (value !== reg_data[i])
          report_error($sformatf("HORIZON reads %08h after the ctl reset, %08h was written",
                                 value, reg_data[i]));
      end
    access_done[3] = 1'b1;
  endtask

`else

  task automatic domain_reset(input int domain, input real t);
    $fatal(1, "tb_top: reset items need the RTL hierarchy, not a netlist");
  endtask

  task automatic ctl_reset(input real t);
    $fatal(1, "tb_top: a ctl reset needs the RTL hierarchy, not a netlist");
  endtask

`endif

  // ==========================================================================
  // Configuration as written by the stream
  // ==========================================================================

  localparam logic [15:0] REG_DROPPED     = 16'h0006;
  localparam logic [15:0] REG_PHY_CONTROL = 16'h0007;
  localparam logic [15:0] REG_MDIO_CMD    = 16'h0010;   // + 2 x bus
  localparam logic [15:0] REG_MDIO_DATA   = 16'h0011;   // + 2 x bus

  function automatic logic [31:0] config_value(input int address);
    logic [31:0] value;
    value = (address == 32'(REG_GUARD)) ? 32'd256 : 32'd0;
    for (int i = 0; i < reg_addr.size(); i++)
      if (reg_addr[i] == address)
        value = reg_data[i];
    return value;
  endfunction

  // Egress eAxC of a message on a port, or -1 if no EAXC_MATCH entry takes it
  function automatic int egress_eaxc(input int port, input logic [15:0] eaxc);
    logic [31:0] entry;
    for (int index = 0; index < 32; index++) begin
      entry = config_value(32'(REG_EAXC_MATCH) + index);
      if (entry[16] && entry[15:0] == eaxc)
        return 32'(config_value(32'(REG_PORT_BASE) + 32'(REG_PORT_STRIDE) * port +
                                32'h0C0 + index) & 32'hFFFF);
    end
    return -1;
  endfunction

  // ==========================================================================
  // Message parser, after the header layout
  // ==========================================================================

  // A frame, destination address to FCS, is copied into the buffer first.
  // Only well-formed messages are taken. Anything else sets parse_fault.
  byte unsigned parse_buffer [2048];
  int           parse_length;
  string        parse_fault;
  bit           parsed_vlan;
  bit           parsed_plane;                 // 1 = C-plane
  bit           parsed_direction;
  bit           parsed_fcs_good;
  bit           parsed_fcs_inverted;
  logic [15:0]  parsed_eaxc;
  logic [15:0]  parsed_payload;
  logic [7:0]   parsed_seq_id;
  logic [7:0]   parsed_frame_id;
  logic [3:0]   parsed_subframe;
  logic [5:0]   parsed_slot;
  logic [5:0]   parsed_symbol;
  int           parsed_length;                // message end, without padding and FCS
  int           parsed_sections;
  logic [11:0]  parsed_section_id [256];
  logic [9:0]   parsed_start_prb  [256];
  logic [7:0]   parsed_num_prb    [256];
  int           parsed_offset     [256];
  int           parsed_size       [256];

  function automatic logic [15:0] buffer16(input int offset);
    return {parse_buffer[offset], parse_buffer[offset + 1]};
  endfunction

  function automatic logic [31:0] buffer_crc(input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ 32'(parse_buffer[i]);
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // A partial copy may run past its payload with zero padding
  bit parse_padded = 1'b0;

  task automatic parse_frame();
    int          vlan_offset;
    int          ecpri;
    int          application;
    int          section;
    int          message_end;
    int          section_bytes;
    int          iq_width;
    logic [7:0]  compression;
    logic [31:0] crc;
    logic [31:0] fcs;
    logic [31:0] uplane_comp;
    logic [31:0] numerology;

    parse_fault     = "";
    parsed_sections = 0;
    if (parse_length < 64 || parse_length > 1522) begin
      parse_fault = $sformatf("frame of %0d bytes", parse_length);
      return;
    end
    crc = buffer_crc(parse_length - 4);
    fcs = {parse_buffer[parse_length - 1], parse_buffer[parse_length - 2],
           parse_buffer[parse_length - 3], parse_buffer[parse_length - 4]};
    parsed_fcs_good     = fcs == crc;
    parsed_fcs_inverted = fcs == ~crc;

    // Ethernet and eCPRI headers
    parsed_vlan = buffer16(12) == 16'h8100;
    vlan_offset = parsed_vlan ? 4 : 0;
    ecpri       = 14 + vlan_offset;
    application = ecpri + 8;
    if (buffer16(12 + vlan_offset) != 16'hAEFE) begin
      parse_fault = "not eCPRI";
      return;
    end
    if (parse_buffer[ecpri][7:4] != 4'd1 || parse_buffer[ecpri][0] ||
        !(parse_buffer[ecpri + 1] == 8'd0 || parse_buffer[ecpri + 1] == 8'd2)) begin
      parse_fault = "unsupported common header";
      return;
    end
    if (parse_buffer[ecpri + 7] != 8'h80) begin
      parse_fault = "fragment";
      return;
    end
    parsed_plane     = parse_buffer[ecpri + 1] == 8'd2;
    parsed_payload   = buffer16(ecpri + 2);
    parsed_eaxc      = buffer16(ecpri + 4);
    parsed_seq_id    = parse_buffer[ecpri + 6];
    message_end      = ecpri + 4 + int'(parsed_payload);
    parsed_length    = message_end;

    // Application header
    numerology       = config_value(32'(REG_NUMEROLOGY));
    parsed_direction = parse_buffer[application][7];
    parsed_frame_id  = parse_buffer[application + 1];
    parsed_subframe  = parse_buffer[application + 2][7:4];
    parsed_slot      = {parse_buffer[application + 2][3:0], parse_buffer[application + 3][7:6]};
    parsed_symbol    = parse_buffer[application + 3][5:0];
    if (parse_buffer[application][6:4] != 3'd1 || (!parsed_plane && !parsed_direction)) begin
      parse_fault = "unsupported application header";
      return;
    end
    if (parsed_subframe > 4'd9 || parsed_symbol > 6'd13 ||
        int'(parsed_slot) >= (numerology[0] ? 2 : 1)) begin
      parse_fault = "field out of range";
      return;
    end
    if (message_end > 1518 || message_end > parse_length - 4 ||
        (message_end != parse_length - 4 && !(message_end < 60 && parse_length == 64)
         && !parse_padded)) begin
      parse_fault = $sformatf("payload size %0d in a frame of %0d bytes", parsed_payload,
                              parse_length);
      return;
    end

    // Sections
    uplane_comp = config_value(32'(REG_UPLANE_COMP));
    if (parsed_plane) begin
      if (!(parse_buffer[application + 5] == 8'd1 || parse_buffer[application + 5] == 8'd3)) begin
        parse_fault = "section type";
        return;
      end
      section_bytes = parse_buffer[application + 5] == 8'd1 ? 8 : 12;
      section       = application + section_bytes;
    end else begin
      section = application + 4;
    end
    while (section < message_end) begin
      if (parsed_sections == 256) begin
        parse_fault = "more than 255 sections";
        return;
      end
      parsed_section_id[parsed_sections] = {parse_buffer[section], parse_buffer[section + 1][7:4]};
      parsed_start_prb[parsed_sections]  = {parse_buffer[section + 1][1:0], parse_buffer[section + 2]};
      parsed_num_prb[parsed_sections]    = parse_buffer[section + 3];
      parsed_offset[parsed_sections]     = section;
      if (parse_buffer[section + 3] == 8'd0) begin
        parse_fault = "numPrb of 0";
        return;
      end
      if (parsed_plane) begin
        if (parse_buffer[section + 6][7]) begin
          parse_fault = "section extension";
          return;
        end
      end else begin
        compression   = uplane_comp[8] ? parse_buffer[section + 4] : uplane_comp[7:0];
        iq_width      = compression[7:4] == 4'd0 ? 16 : int'(compression[7:4]);
        if (compression[3:0] > 4'd1) begin
          parse_fault = "compression method";
          return;
        end
        section_bytes = 4 + (uplane_comp[8] ? 2 : 0) +
                        int'(parse_buffer[section + 3]) * (3 * iq_width + int'(compression[3:0]));
      end
      parsed_size[parsed_sections] = section_bytes;
      section += section_bytes;
      parsed_sections++;
    end
    if (section != message_end) begin
      parse_fault = "sections overrun the payload";
      return;
    end
    if (parsed_plane && int'(parse_buffer[application + 4]) != parsed_sections) begin
      parse_fault = "numberOfSections";
      return;
    end
  endtask

  // ==========================================================================
  // Header histories, as sent and as captured
  // ==========================================================================

  // The ingress history holds one record per section of every DU frame, the
  // egress history of a port one record per copy seen on its wire. Only the
  // last 64 of each are kept, in entry r mod 64 as the device keeps them.
  bit           history_on = 1'b0;
  int           history_list [$];
  int unsigned  ingress_records = 0;
  logic [95:0]  ingress_ring [64];
  logic [95:0]  egress_ring  [NUM_PORTS][64];
  string        egress_fault [NUM_PORTS][64];

  int           message_plane     [$];
  int           message_direction [$];
  int           message_eaxc      [$];
  int           message_time      [$];     // frame id, subframe, slot and symbol
  int           message_sections  [$];
  int           message_item      [$];     // stream item of the frame
  int           message_first     [$];     // first of its sections below
  int           section_offset    [$];     // in the frame
  int           section_size      [$];

  task automatic read_history_list();
    int         value;
    int         digits;
    logic [7:0] character;
    value  = 0;
    digits = 0;
    for (int i = 0; i <= history_arg.len(); i++) begin
      character = (i < history_arg.len()) ? history_arg[i] : 8'h2C;
      if (character == 8'h2C) begin
        if (digits == 0 || value > NUM_PORTS)
          $fatal(1, "tb_top: +histories=%s: give history numbers 0 to %0d", history_arg, NUM_PORTS);
        history_list.push_back(value);
        value  = 0;
        digits = 0;
      end else if (character >= CH_ZERO && character <= CH_NINE) begin
        value = value * 10 + int'(character - CH_ZERO);
        digits++;
      end else begin
        $fatal(1, "tb_top: +histories=%s: give history numbers 0 to %0d", history_arg, NUM_PORTS);
      end
    end
  endtask

  // The parser count in an ingress record restarts at a du_rx reset, and a
  // frame cut by a DU loss leaves an unknown number of records, so both make
  // the ingress history unpredictable here.
  task automatic predict_ingress();
    for (int i = 0; i < item_kind.size(); i++) begin
      if (item_kind[i] == IT_LOSS || item_kind[i] == IT_SLOW ||
          (item_kind[i] == IT_RESET && item_domain[i] == DOMAIN_DU))
        $fatal(1, "tb_top: the history check needs a stream without DU loss or du reset");
      if (item_kind[i] == IT_WRITE)
        $fatal(1, "tb_top: the history check needs a stream without writes in traffic");
      if (item_kind[i] != IT_FRAME)
        continue;
      if (item_error[i] >= 0)
        $fatal(1, "tb_top: the history check needs a stream without RX_ER");
      for (int k = 0; k < item_length[i]; k++)
        parse_buffer[k] = frame_bytes[item_offset[i] + k];
      parse_length = item_length[i];
      parse_frame();
      if (parse_fault == "" && !parsed_fcs_good)
        parse_fault = "bad FCS";
      if (parse_fault != "")
        $fatal(1, "tb_top: the history check needs well-formed frames, frame at %.1f ns: %s",
               item_time[i], parse_fault);

      message_plane.push_back(int'(parsed_plane));
      message_direction.push_back(int'(parsed_direction));
      message_eaxc.push_back(int'(parsed_eaxc));
      message_time.push_back(int'({parsed_frame_id, parsed_subframe, parsed_slot, parsed_symbol}));
      message_sections.push_back(parsed_sections);
      message_item.push_back(i);
      message_first.push_back(section_offset.size());
      for (int s = 0; s < parsed_sections; s++) begin
        section_offset.push_back(parsed_offset[s]);
        section_size.push_back(parsed_size[s]);
      end
      for (int s = 0; s < parsed_sections; s++) begin
        ingress_ring[ingress_records % 64] = {24'd0, 8'(ingress_records), parsed_plane, parsed_eaxc,
                                              parsed_seq_id, parsed_subframe, parsed_slot[0],
                                              parsed_symbol[3:0], parsed_section_id[s],
                                              parsed_start_prb[s], parsed_num_prb[s]};
        ingress_records++;
      end
    end
  endtask

  // A copy comes from a DU message when the message has the same header
  // fields and holds each section of the copy byte for byte
  function automatic bit copy_from(input int port, input int message);
    int  item;
    int  base;
    bit  same;
    bit  found_section;
    if (message_plane[message] != int'(parsed_plane) ||
        message_direction[message] != int'(parsed_direction) ||
        message_time[message] != int'({parsed_frame_id, parsed_subframe, parsed_slot, parsed_symbol}) ||
        egress_eaxc(port, 16'(message_eaxc[message])) != int'(parsed_eaxc))
      return 1'b0;
    item = message_item[message];
    for (int k = 0; k < parsed_sections; k++) begin
      found_section = 1'b0;
      for (int s = message_first[message]; s < message_first[message] + message_sections[message]; s++)
        if (section_size[s] == parsed_size[k]) begin
          base = item_offset[item] + section_offset[s];
          same = 1'b1;
          for (int j = 0; j < parsed_size[k]; j++)
            if (frame_bytes[base + j] != parse_buffer[parsed_offset[k] + j])
              same = 1'b0;
          if (same)
            found_section = 1'b1;
        end
      if (!found_section)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Record of a copy from its own bytes. Whether it is partial comes from
  // the DU message it was made from: fewer sections than that message.
  task automatic note_egress(input int port, input int record);
    int          source_sections;
    int          found;
    bit          partial;
    logic [1:0]  timing_class;
    logic [95:0] entry;

    egress_fault[port][record % 64] = "";
    egress_ring[port][record % 64]  = '0;
    parse_padded = 1'b1;
    parse_frame();
    parse_padded = 1'b0;
    if (parse_fault != "") begin
      egress_fault[port][record % 64] = {"copy not parsed: ", parse_fault};
      return;
    end

    found         = 0;
    source_sections = 0;
    for (int m = 0; m < message_plane.size(); m++)
      if (copy_from(port, m)) begin
        if (found > 0 && message_sections[m] != source_sections) begin
          egress_fault[port][record % 64] = "copy found DU messages of different section counts";
          return;
        end
        source_sections = message_sections[m];
        found++;
      end
    if (found == 0) begin
      egress_fault[port][record % 64] = "copy found no DU message";
      return;
    end
    partial = parsed_sections < source_sections;

    timing_class = !parsed_plane ? 2'd2 : parsed_direction ? 2'd0 : 2'd1;
    entry = {parsed_eaxc, parsed_seq_id, parsed_frame_id, parsed_subframe, parsed_slot,
             parsed_symbol, parsed_section_id[0], parsed_start_prb[0], parsed_num_prb[0],
             11'(partial ? parsed_length : parse_length - 4), timing_class, parsed_plane,
             partial, parsed_vlan,
             !parsed_fcs_good, 1'b0};
    egress_ring[port][record % 64] = entry;
  endtask

  // ==========================================================================
  // RU ports
  // ==========================================================================

  // The monitors watch the pins through these, which the planted faults flip
  logic [4*NUM_PORTS-1:0] plant_txd = '0;
  logic [NUM_PORTS-1:0]   plant_ctl = '0;
  wire  [4*NUM_PORTS-1:0] seen_txd  = ru_txd ^ plant_txd;
  wire  [NUM_PORTS-1:0]   seen_ctl  = ru_tx_ctl ^ plant_ctl;

  real copy_rise   [2048];          // byte of a copy to its first preamble byte
  bit  port_busy   [NUM_PORTS];
  real port_last   [NUM_PORTS];
  int  port_frames [NUM_PORTS];
  int  port_gap    [NUM_PORTS];
  int  port_short  [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : ru
    logic [3:0]   rise_data;
    logic         rise_ctl   = 1'b0;
    real          start_time = 0.0;
    real          rise_time  = 0.0;
    real          wire_free  = 0.0;
    real          byte_rise [2048];
    int           length     = 0;
    int           idle       = 0;
    byte unsigned bytes [2048];

    initial begin
      port_busy[p]   = 1'b0;
      port_last[p]   = 0.0;
      port_frames[p] = 0;
      port_gap[p]    = 1 << 30;
      port_short[p]  = 0;
    end

    always @(posedge seen_ctl[p])
      start_time = $realtime;

    always @(posedge ru_txc[p]) begin
      if (armed && has_unknown({seen_txd[4*p +: 4], seen_ctl[p]}))
        $fatal(1, "tb_top: port %0d TXD or TX_CTL unknown at %.1f ns", p, $realtime);
      rise_data = seen_txd[4*p +: 4];
      rise_ctl  = seen_ctl[p];
      rise_time = $realtime;
    end

    // The pins are watched from the end of the power-on reset, because a
    // random start can leave TX_CTL high until the first edges of the reset.
    always @(negedge ru_txc[p]) begin
      if (armed && has_unknown({seen_txd[4*p +: 4], seen_ctl[p]}))
        $fatal(1, "tb_top: port %0d TXD or TX_CTL unknown at %.1f ns", p, $realtime);
      if (armed && seen_ctl[p] !== rise_ctl)
        $fatal(1, "tb_top: port %0d TX_CTL differs between the halves of a cycle at %.1f ns",
               p, $realtime);

      if (armed && rise_ctl) begin
        if (!port_busy[p]) begin
          port_busy[p] = 1'b1;
          length       = 0;
          if (port_frames[p] > 0) begin
            if (idle < 8)
              $fatal(1, "tb_top: port %0d gap of %0d bytes before the frame at %.1f ns", p,
                     idle, start_time - origin);
            if (idle < port_gap[p])
              port_gap[p] = idle;
            if (idle < 12)
              port_short[p]++;
          end
        end
        if (length >= 2048)
          $fatal(1, "tb_top: port %0d frame at %.1f ns runs past 2048 bytes", p,
                 start_time - origin);
        bytes[length]     = {seen_txd[4*p +: 4], rise_data};
        byte_rise[length] = rise_time;
        length++;
        port_last[p] = $realtime;

      end else begin
        if (port_busy[p]) begin
          if (length < 8)
            $fatal(1, "tb_top: port %0d frame at %.1f ns is %0d bytes long", p,
                   start_time - origin, length);
          for (int i = 0; i < 7; i++)
            if (bytes[i] != 8'h55)
              $fatal(1, "tb_top: port %0d frame at %.1f ns, preamble byte %0d is %02h", p,
                     start_time - origin, i, bytes[i]);
          if (bytes[7] != 8'hD5)
            $fatal(1, "tb_top: port %0d frame at %.1f ns, SFD is %02h", p,
                   start_time - origin, bytes[7]);
          $fwrite(capture_fd, "tx %0d %.1f ", p, start_time - origin);
          for (int i = 8; i < length; i++)
            $fwrite(capture_fd, "%02x", bytes[i]);
          $fwrite(capture_fd, "\n");
          if (history_on) begin
            for (int i = 8; i < length; i++)
              parse_buffer[i - 8] = bytes[i];
            parse_length = length - 8;
            note_egress(p, port_frames[p]);
          end
          if (latency_limit >= 0.0 || resume_on) begin
            for (int i = 8; i < length; i++) begin
              parse_buffer[i - 8] = bytes[i];
              copy_rise[i - 8]    = byte_rise[i] - byte_rise[0];
            end
            parse_length = length - 8;
            if (latency_limit >= 0.0)
              measure_copy(p, start_time, wire_free);
            if (resume_on)
              note_resume(p, start_time);
          end
          port_frames[p]++;
          port_busy[p] = 1'b0;
          wire_free    = $realtime;
          idle = 0;
        end
        if (idle < 1000)
          idle++;
      end
    end
  end

  // Outputs other than the RGMII lines
  always @(posedge ref_clk) begin
    if (armed && has_unknown({ru_txc, irq_n, ru_phy_rst_n, du_phy_rst_n, ru_mdc, du_mdc,
                             ru_mdio, du_mdio}))
      $fatal(1, "tb_top: unknown output at %.1f ns: TXC %b IRQ_N %b PHY resets %b %b MDC %b %b MDIO %b %b",
             $realtime, ru_txc, irq_n, ru_phy_rst_n, du_phy_rst_n, ru_mdc, du_mdc, ru_mdio, du_mdio);
`ifndef VERILATOR
    if (armed && spi_cs_n && spi_miso !== 1'bz)
      $fatal(1, "tb_top: MISO driven (%b) while CS_N is high at %.1f ns", spi_miso, $realtime);
`endif
  end

  task automatic wait_ports_idle();
    bit  busy;
    real limit;
    limit = $realtime + drain_limit;
    forever begin
      busy = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++)
        if (port_busy[p] || $realtime - port_last[p] < 2000.0)
          busy = 1'b1;
      if (!busy)
        break;
      if ($realtime > limit)
        $fatal(1, "tb_top: RU ports still sending %.1f us after the end", drain_limit / 1000.0);
      #200;
    end
  endtask

  // ==========================================================================
  // Register port: single accesses
  // ==========================================================================

  real read_from;
  real read_to;

  task automatic spi_write(input int address, input logic [31:0] value);
    logic [31:0] ignored;
    spi_select();
    spi_shift(32'h02, 8, ignored);
    spi_shift(32'(address), 16, ignored);
    spi_shift(value, 32, ignored);
    spi_deselect();
  endtask

  // The value is sampled during the dummy clocks, between read_from and read_to
  task automatic spi_read_timed(input int address, output logic [31:0] value);
    logic [31:0] ignored;
    spi_select();
    spi_shift(32'h03, 8, ignored);
    spi_shift(32'(address), 16, ignored);
    read_from = $realtime;
    spi_shift(32'h0, 16, ignored);
    read_to = $realtime;
    spi_shift(32'h0, 32, value);
    spi_deselect();
  endtask

  task automatic expect_bits(input string what, input logic [31:0] value, input logic [31:0] mask,
                             input logic [31:0] wanted);
    if ((value & mask) !== (wanted & mask))
      report_error($sformatf("%s reads %08h, expected %08h under mask %08h", what, value,
                             wanted & mask, mask));
  endtask

  task automatic check_read(input string what, input int address, input logic [31:0] mask,
                             input logic [31:0] wanted);
    logic [31:0] value;
    spi_read(address, value);
    expect_bits(what, value, mask, wanted);
  endtask

  // ==========================================================================
  // Header histories: read-back and check
  // ==========================================================================

  // Names of the record fields under a mask of differing bits
  function automatic string field_names(input int history, input logic [95:0] mask);
    string names;
    names = "";
    if (history == 0) begin
      if (|mask[95:72]) names = {names, " zero"};
      if (|mask[71:64]) names = {names, " parser_count"};
      if (mask[63])     names = {names, " plane"};
      if (|mask[62:47]) names = {names, " eaxc"};
      if (|mask[46:39]) names = {names, " sequence_id"};
      if (|mask[38:35]) names = {names, " subframe"};
      if (mask[34])     names = {names, " slot"};
      if (|mask[33:30]) names = {names, " symbol"};
      if (|mask[29:18]) names = {names, " section_id"};
      if (|mask[17:8])  names = {names, " start_prb"};
      if (|mask[7:0])   names = {names, " num_prb"};
    end else begin
      if (|mask[95:80]) names = {names, " eaxc"};
      if (|mask[79:72]) names = {names, " sequence_id"};
      if (|mask[71:64]) names = {names, " frame_id"};
      if (|mask[63:60]) names = {names, " subframe"};
      if (|mask[59:54]) names = {names, " slot"};
      if (|mask[53:48]) names = {names, " symbol"};
      if (|mask[47:36]) names = {names, " section_id"};
      if (|mask[35:26]) names = {names, " start_prb"};
      if (|mask[25:18]) names = {names, " num_prb"};
      if (|mask[17:7])  names = {names, " length"};
      if (|mask[6:5])   names = {names, " class"};
      if (mask[4])      names = {names, " plane"};
      if (mask[3])      names = {names, " partial"};
      if (mask[2])      names = {names, " vlan"};
      if (mask[1])      names = {names, " inverted_fcs"};
      if (mask[0])      names = {names, " underrun"};
    end
    return names;
  endfunction

  task automatic check_histories();
    int          history;
    int unsigned records [NUM_PORTS + 1];
    int unsigned number;
    int          address;
    int          failures;
    int          underrun_address;
    bit          wrapped;
    logic [31:0] value;
    logic [95:0] record;
    logic [95:0] ignore;
    logic [95:0] difference;
    logic [95:0] seen;
    bit          number_differs;
    string       fault;

    records[0] = ingress_records;
    for (int p = 0; p < NUM_PORTS; p++)
      records[p + 1] = port_frames[p];
    spi_read_burst(REG_HIST_COUNT, NUM_PORTS + 1);
    if (plant == "history_count")
      read_value[REG_HIST_COUNT + 16'(history_list[0])] ^= 32'd1;
    for (int h = 0; h <= NUM_PORTS; h++)
      if (read_value[REG_HIST_COUNT + 16'(h)] !== records[h])
        report_error($sformatf("HIST_COUNT[%0d] reads %0d, %0d records were sent", h,
                               read_value[REG_HIST_COUNT + 16'(h)], records[h]));

    wrapped = 1'b0;
    foreach (history_list[i]) begin
      history = history_list[i];
      address = 32'(REG_HIST_BASE) + 256 * history;
      spi_read_burst(address, 256);
      if (plant == "history_record" && i == 0)
        read_value[address + 4 * 3] ^= 32'h40;
      if (plant == "history_data" && i == history_list.size() - 1)
        read_value[address + 4 * 3 + 3] ^= 32'h8;

      // Each port's underrun counter, read back at the end, says whether its
      // copies may carry the underrun bit
      ignore = '0;
      if (history > 0) begin
        underrun_address = 32'(REG_PORT_BASE) + 32'(REG_PORT_STRIDE) * (history - 1) +
                           32'(PR_COUNTERS) + TXC_UNDERRUN;
        if (!wanted[underrun_address] || read_value[underrun_address] != 0)
          ignore[0] = 1'b1;
      end

      failures       = 0;
      difference     = '0;
      number_differs = 1'b0;
      for (int e = 0; e < 64; e++) begin
        // Never written: record 0 with no data, which the validity rule rejects
        number = 0;
        record = '0;
        fault  = "";
        if (records[history] > e) begin
          number = e + 64 * ((records[history] - 1 - e) / 64);
          if (history == 0) begin
            record = ingress_ring[e];
          end else begin
            record = egress_ring[history - 1][e];
            fault  = egress_fault[history - 1][e];
          end
        end
        if (fault != "") begin
          report_error($sformatf("history %0d record %0d: %s", history, number, fault));
          failures++;
          continue;
        end
        seen = {read_value[address + 4 * e + 1], read_value[address + 4 * e + 2],
                read_value[address + 4 * e + 3]};
        if (read_value[address + 4 * e] !== number || ((seen ^ record) & ~ignore) != '0) begin
          failures++;
          difference = difference | ((seen ^ record) & ~ignore);
          if (read_value[address + 4 * e] !== number)
            number_differs = 1'b1;
          if (failures <= 4)
            report_error($sformatf("history %0d entry %0d reads record %0d %08h %08h %08h, expected record %0d %08h %08h %08h",
                                   history, e, read_value[address + 4 * e],
                                   read_value[address + 4 * e + 1], read_value[address + 4 * e + 2],
                                   read_value[address + 4 * e + 3], number, record[95:64],
                                   record[63:32], record[31:0]));
          else
            errors++;
        end
      end
      if (records[history] > 64)
        wrapped = 1'b1;
      fault = "";
      if (number_differs)
        fault = " in the record number";
      if (difference != '0)
        fault = {fault, " in fields", field_names(history, difference)};
      $display("tb_top: history %0d: %0d records, 64 entries read, %0d differ%s", history,
               records[history], failures, fault);
    end
    if (!wrapped)
      report_error("no history read here holds more than 64 records, so the wrap is unchecked");
  endtask

  // ==========================================================================
  // MDIO: one PHY model on each bus
  // ==========================================================================

  // Bus 0 is the DU PHY's, bus 1 that of RU ports 0 to 4, bus 2 that of RU
  // ports 5 to 9. A model answers every PHY address from its own register
  // array. It drives read data phy_read_delay after the rising MDC edge.
  logic [2:0]  phy_drive  = '0;
  logic [2:0]  phy_out    = '1;
  logic [2:0]  plant_mdio = '0;
  logic [2:0]  plant_mdc  = '0;
  wire  [2:0]  mdc_pin    = {ru_mdc[1], ru_mdc[0], du_mdc} ^ plant_mdc;
  wire  [2:0]  seen_mdio  = {ru_mdio[1], ru_mdio[0], du_mdio} ^ plant_mdio;
  real         phy_read_delay = 250.0;

  assign du_mdio    = phy_drive[0] ? phy_out[0] : 1'bz;
  assign ru_mdio[0] = phy_drive[1] ? phy_out[1] : 1'bz;
  assign ru_mdio[1] = phy_drive[2] ? phy_out[2] : 1'bz;

  logic [15:0] phy_registers   [3][1024];   // {PHY address, register}
  int          mdio_frames     [3];
  int          mdc_edges       [3];
  logic [31:0] mdio_bits       [3];         // start to data of the last frame
  int          mdio_preamble   [3];
  real         mdio_first_edge [3];
  real         mdio_last_edge  [3];
  int          mdio_plant_bit  = -1;        // frame bit whose sample is flipped

  for (genvar b = 0; b < 3; b++) begin : phy
    int          position    = -1;          // bits after the preamble, -1 inside it
    int          ones        = 0;
    logic [31:0] bits        = '0;
    logic [15:0] answer      = '0;
    bit          reading     = 1'b0;
    bit          sample;
    real         rise_time   = -1.0e9;
    real         fall_time   = -1.0e9;
    real         change_time = -1.0e9;
    real         frame_start = 0.0;

    initial begin
      mdio_frames[b] = 0;
      mdc_edges[b]   = 0;
      for (int i = 0; i < 1024; i++)
        phy_registers[b][i] = 16'(i * 7 + b);
    end

    // Setup and hold of 10 ns around the rising edge, while the master drives
    always @(seen_mdio[b]) begin
      if (armed && !phy_drive[b] && $realtime - rise_time < 10.0)
        report_error($sformatf("MDIO bus %0d changed %.1f ns after a rising MDC edge", b,
                               $realtime - rise_time));
      change_time = $realtime;
    end

    always @(negedge mdc_pin[b]) begin
      if (armed && $realtime - rise_time < 160.0)
        report_error($sformatf("MDC bus %0d high for %.1f ns", b, $realtime - rise_time));
      fall_time = $realtime;
    end

    always @(posedge mdc_pin[b]) begin
      if (armed) begin
        mdc_edges[b]++;
        if ($realtime - fall_time < 160.0)
          report_error($sformatf("MDC bus %0d low for %.1f ns", b, $realtime - fall_time));
        if ($realtime - rise_time < 399.9)
          report_error($sformatf("MDC bus %0d period of %.1f ns", b, $realtime - rise_time));
        if (!phy_drive[b] && $realtime - change_time < 10.0)
          report_error($sformatf("MDIO bus %0d changed %.1f ns before a rising MDC edge", b,
                                 $realtime - change_time));
        if (has_unknown(seen_mdio[b]))
          $fatal(1, "tb_top: MDIO bus %0d unknown at a rising MDC edge at %.1f ns", b, $realtime);
      end
      rise_time = $realtime;
      sample    = seen_mdio[b];
      if (b == 0 && mdio_frames[0] == 0 && position + 1 == mdio_plant_bit)
        sample = !sample;
      if (b == 0 && mdio_frames[0] == 0 && position < 0 && ones == 20 && plant == "mdio_preamble")
        sample = 1'b0;
      if (b == 0 && plant == "mdio_deaf")
        sample = 1'b1;

      if (position < 0) begin
        if (sample) begin
          if (ones == 0)
            frame_start = $realtime;
          ones++;
        end else begin
          mdio_preamble[b] = ones;
          ones     = 0;
          bits     = '0;
          position = 1;
          reading  = 1'b0;
        end
      end else begin
        bits = {bits[30:0], sample};
        position++;
        if (position == 14) begin
          reading = bits[11:10] == 2'b10;
          answer  = phy_registers[b][bits[9:0]];
          if (plant == "mdio_read_data" && b == 0)
            answer ^= 16'h0100;
        end

        // Turnaround low, then data, each after the edge. The line is let go
        // after the last data bit.
        if (reading && position == 15) begin
          phy_out[b]   <= #(phy_read_delay) 1'b0;
          phy_drive[b] <= #(phy_read_delay) 1'b1;
        end else if (reading && position >= 16 && position <= 31) begin
          phy_out[b]   <= #(phy_read_delay) answer[31 - position];
        end else if (reading && position == 32) begin
          phy_drive[b] <= #(phy_read_delay) 1'b0;
          phy_out[b]   <= #(phy_read_delay) 1'b1;
        end

        if (position == 32) begin
          if (bits[29:28] == 2'b01 && bits[17:16] == 2'b10)
            phy_registers[b][bits[27:18]] = bits[15:0];
          mdio_bits[b]       = bits;
          mdio_first_edge[b] = frame_start;
          mdio_last_edge[b]  = $realtime;
          mdio_frames[b]++;
          position = -1;
        end
      end
    end

    // A glitch just after a rising edge, which the hold check must see, and
    // a short MDC pulse in a low phase
    initial begin
      #1;
      if (b == 0 && plant == "mdio_glitch") begin
        wait (mdc_edges[0] == 40);
        #2 plant_mdio[0] = 1'b1;
        #4 plant_mdio[0] = 1'b0;
      end else if (b == 0 && plant == "mdc_glitch") begin
        wait (mdc_edges[0] == 40);
        @(negedge mdc_pin[0]);
        #100 plant_mdc[0] = 1'b1;
        #50  plant_mdc[0] = 1'b0;
      end
    end
  end

  // One frame through MDIO_CMD, with the busy flag polled until it clears.
  // With try_second, a second command written while busy must be ignored.
  task automatic mdio_frame(input int bus, input bit read, input int phy_address,
                            input int register_address, input logic [15:0] data,
                            input bit try_second);
    logic [31:0] command;
    logic [31:0] value;
    int          frames_before;
    real         t_command;
    real         limit;
    string       frame;

    command       = {15'd0, read, 3'd0, 5'(phy_address), 3'd0, 5'(register_address)};
    frames_before = mdio_frames[bus];
    if (read)
      frame = $sformatf("MDIO bus %0d read of PHY %0d register %0d", bus, phy_address,
                        register_address);
    else
      frame = $sformatf("MDIO bus %0d write of PHY %0d register %0d", bus, phy_address,
                        register_address);

    spi_write(32'(REG_MDIO_CMD) + 2 * bus, command);
    t_command = $realtime - 2.0 * spi_half_ns;
    if (plant == "mdio_early_command")
      t_command -= 1000.0;
    if (plant == "mdio_late_command")
      t_command += 1000.0;

    spi_read_timed(32'(REG_MDIO_CMD) + 2 * bus, value);
    if (plant == "mdio_busy" && bus == 0 && frames_before == 0)
      value[31] = 1'b0;
    expect_bits({frame, ": MDIO_CMD while busy"}, value, 32'h8001_1F1F, {1'b1, command[30:0]});
    spi_read(32'(REG_MDIO_DATA) + 2 * bus, value);
    expect_bits({frame, ": MDIO_DATA while busy"}, value, read ? 32'h8000_0000 : 32'h8000_FFFF,
                {16'h8000, data});

    if (try_second) begin
      spi_write(32'(REG_MDIO_CMD) + 2 * bus,
                {15'd0, !read, 3'd0, 5'(phy_address + 1), 3'd0, 5'd31});
      check_read({frame, ": MDIO_CMD after a command written while busy"},
                  32'(REG_MDIO_CMD) + 2 * bus, 32'h8001_1F1F, {1'b1, command[30:0]});
    end

    // Busy must hold until the frame is over and clear within 64 MDC periods
    // plus one of start-up
    limit = t_command + 60_000.0;
    forever begin
      spi_read_timed(32'(REG_MDIO_CMD) + 2 * bus, value);
      if (!value[31])
        break;
      if (read_from > t_command + 29_040.0) begin
        report_error($sformatf("%s: busy still set %.1f us after the command", frame,
                               (read_from - t_command) / 1000.0));
        if ($realtime > limit)
          return;
      end
    end
    if (mdio_frames[bus] != frames_before + 1) begin
      report_error($sformatf("%s: busy clear after %.1f us, but the PHY saw %0d frames", frame,
                             (read_to - t_command) / 1000.0, mdio_frames[bus] - frames_before));
      return;
    end
    expect_bits({frame, ": MDIO_CMD after the frame"}, value, 32'h8001_1F1F, {1'b0, command[30:0]});
    if (mdio_first_edge[bus] < t_command)
      report_error($sformatf("%s: frame began before the command", frame));
    if (mdio_last_edge[bus] > t_command + 28_600.0)
      report_error($sformatf("%s: last bit %.1f us after the command", frame,
                             (mdio_last_edge[bus] - t_command) / 1000.0));

    // Frame bits as the PHY saw them
    if (mdio_preamble[bus] < 32)
      report_error($sformatf("%s: preamble of %0d bits", frame, mdio_preamble[bus]));
    if (mdio_bits[bus][31:30] != 2'b01)
      report_error($sformatf("%s: start bits %b", frame, mdio_bits[bus][31:30]));
    if (mdio_bits[bus][29:28] != (read ? 2'b10 : 2'b01))
      report_error($sformatf("%s: opcode %b", frame, mdio_bits[bus][29:28]));
    if (mdio_bits[bus][27:23] != 5'(phy_address))
      report_error($sformatf("%s: PHY address %0d", frame, mdio_bits[bus][27:23]));
    if (mdio_bits[bus][22:18] != 5'(register_address))
      report_error($sformatf("%s: register address %0d", frame, mdio_bits[bus][22:18]));
    if (mdio_bits[bus][17:16] != 2'b10)
      report_error($sformatf("%s: turnaround %b", frame, mdio_bits[bus][17:16]));
    if (!read && mdio_bits[bus][15:0] != data)
      report_error($sformatf("%s: data %04h, MDIO_DATA held %04h", frame, mdio_bits[bus][15:0], data));
    if (read)
      check_read({frame, ": MDIO_DATA"}, 32'(REG_MDIO_DATA) + 2 * bus, 32'h8000_FFFF, {16'h0000, data});
  endtask

  task automatic mdio_checks();
    int          phy_address;
    int          write_register;
    int          read_register;
    logic [15:0] data;
    logic [15:0] stored;

    for (int bus = 0; bus < 3; bus++) begin
      phy_address    = 1 + 6 * bus;
      write_register = 4 + bus;
      read_register  = 16 + bus;
      data           = 16'h3C5A ^ 16'(bus << 12);
      stored         = 16'hA5C0 | 16'(bus);
      phy_registers[bus][{5'(phy_address), 5'(read_register)}] = stored;

      spi_write(32'(REG_MDIO_DATA) + 2 * bus, {16'hFFFF, data});
      check_read($sformatf("MDIO_DATA of bus %0d", bus), 32'(REG_MDIO_DATA) + 2 * bus,
                  32'hFFFF_FFFF, {16'h0000, data});
      mdio_frame(bus, 1'b0, phy_address, write_register, data, 1'b1);
      mdio_frame(bus, 1'b1, phy_address, read_register, stored, 1'b0);
      mdio_frame(bus, 1'b1, phy_address, write_register, data, 1'b0);
    end
    for (int bus = 0; bus < 3; bus++)
      if (mdio_frames[bus] != 3)
        report_error($sformatf("MDIO bus %0d carried %0d frames, 3 were commanded", bus,
                               mdio_frames[bus]));
    $display("tb_top: MDIO frames on the DU, left and right buses: %0d %0d %0d", mdio_frames[0],
             mdio_frames[1], mdio_frames[2]);
  endtask

  // ==========================================================================
  // PHY control, interrupt status and mask, IRQ_N
  // ==========================================================================

  logic [2:0] plant_phy_reset = '0;
  logic       plant_irq       = 1'b0;
  wire  [2:0] seen_phy_reset_n = {ru_phy_rst_n[1], ru_phy_rst_n[0], du_phy_rst_n} ^ plant_phy_reset;
  wire        seen_irq_n       = irq_n ^ plant_irq;
  int         irq_assertions   = 0;
  bit         phy_reset_moved  = 1'b0;

  always @(negedge seen_irq_n)
    if (armed)
      irq_assertions++;

  always @(seen_phy_reset_n)
    if (armed && seen_phy_reset_n != 3'b111)
      phy_reset_moved = 1'b1;

  task automatic expect_pins(input string step, input logic [2:0] reset_n, input logic irq_level);
    #300;
    if (seen_phy_reset_n !== reset_n)
      report_error($sformatf("%s: PHY reset pins (right, left, DU) %b, expected %b", step,
                             seen_phy_reset_n, reset_n));
    if (seen_irq_n !== irq_level)
      report_error($sformatf("%s: IRQ_N %b, expected %b", step, seen_irq_n, irq_level));
  endtask

  task automatic irq_checks();
    int assertions_before;

    assertions_before = irq_assertions;
    if (plant == "irq_n")
      plant_irq = 1'b1;
    if (plant == "phy_reset_pin")
      plant_phy_reset[2] = 1'b1;

    // PHY resets: three RW bits, interrupt bits read only
    expect_pins("after power-on", 3'b111, 1'b1);
    check_read("PHY_CONTROL after power-on", REG_PHY_CONTROL, 32'hFFFF_FFFF, 32'h0);
    spi_write(REG_PHY_CONTROL, 32'h0000_0705);
    expect_pins("PHY_CONTROL 005", 3'b010, 1'b1);
    check_read("PHY_CONTROL written 705", REG_PHY_CONTROL, 32'hFFFF_FFFF, 32'h005);
    spi_write(REG_PHY_CONTROL, 32'h0000_0002);
    expect_pins("PHY_CONTROL 002", 3'b101, 1'b1);
    check_read("PHY_CONTROL written 002", REG_PHY_CONTROL, 32'hFFFF_FFFF, 32'h002);
    spi_write(REG_PHY_CONTROL, 32'h0);
    expect_pins("PHY_CONTROL 000", 3'b111, 1'b1);

    // TIME_NEED_SEC is latched from the tx reset at power-on. Every bit is
    // then cleared by a write of ones.
    check_read("IRQ_MASK after power-on", REG_IRQ_MASK, 32'hFFFF_FFFF, 32'h0);
    check_read("IRQ_STATUS after configuration", REG_IRQ_STATUS, 32'hFFFF_FF79, 32'h1);
    spi_write(REG_IRQ_STATUS, 32'h7F);
    check_read("IRQ_STATUS after writing 7f", REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);

    // DU PHY interrupt: latched, masked, unmasked, then cleared
    du_phy_int_n = 1'b0;
    expect_pins("DU PHY interrupt, mask 0", 3'b111, 1'b1);
    check_read("PHY_CONTROL with the DU PHY interrupt", REG_PHY_CONTROL, 32'hFFFF_FFFF, 32'h100);
    check_read("IRQ_STATUS with the DU PHY interrupt", REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h10);
    spi_write(REG_IRQ_MASK, 32'hFF);
    expect_pins("DU PHY interrupt, mask 7f", 3'b111, 1'b0);
    check_read("IRQ_MASK written ff", REG_IRQ_MASK, 32'hFFFF_FFFF, 32'h7F);
    spi_write(REG_IRQ_MASK, 32'h60);
    expect_pins("DU PHY interrupt, mask 60", 3'b111, 1'b1);
    du_phy_int_n = 1'b1;
    check_read("PHY_CONTROL after the DU PHY interrupt", REG_PHY_CONTROL, 32'hFFFF_FFFF, 32'h0);
    spi_write(REG_IRQ_MASK, 32'h10);
    expect_pins("DU PHY interrupt gone, mask 10", 3'b111, 1'b0);
    spi_write(REG_IRQ_STATUS, plant == "irq_write" ? 32'h10 : 32'h00);
    expect_pins("IRQ_STATUS written 00", 3'b111, 1'b0);
    check_read("IRQ_STATUS written 00", REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h10);
    spi_write(REG_IRQ_STATUS, 32'h6F);
    expect_pins("IRQ_STATUS written 6f", 3'b111, 1'b0);
    check_read("IRQ_STATUS written 6f", REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h10);
    spi_write(REG_IRQ_STATUS, 32'h10);
    expect_pins("IRQ_STATUS written 10", 3'b111, 1'b1);
    check_read("IRQ_STATUS written 10", REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);

    // RU PHY interrupts, left unmasked and right masked
    spi_write(REG_IRQ_MASK, 32'h20);
    ru_phy_int_n[1] = 1'b0;
    expect_pins("right PHY interrupt, mask 20", 3'b111, 1'b1);
    check_read("IRQ_STATUS with the right PHY interrupt", REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h40);
    ru_phy_int_n[0] = 1'b0;
    expect_pins("left PHY interrupt, mask 20", 3'b111, 1'b0);
    check_read("PHY_CONTROL with both RU PHY interrupts", REG_PHY_CONTROL, 32'hFFFF_FFFF, 32'h600);
    ru_phy_int_n = 2'b11;
    spi_write(REG_IRQ_STATUS, 32'h20);
    expect_pins("IRQ_STATUS written 20", 3'b111, 1'b1);
    check_read("IRQ_STATUS written 20", REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h40);
    spi_write(REG_IRQ_STATUS, 32'h40);
    spi_write(REG_IRQ_MASK, 32'h0);
    check_read("IRQ_STATUS written 40", REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
    check_read("IRQ_MASK written 0", REG_IRQ_MASK, 32'hFFFF_FFFF, 32'h0);

    if (irq_assertions - assertions_before != 3)
      report_error($sformatf("IRQ_N fell %0d times, 3 unmasked interrupts were raised",
                             irq_assertions - assertions_before));
    $display("tb_top: PHY control and interrupts checked, IRQ_N asserted %0d times",
             irq_assertions - assertions_before);
  endtask

  // ==========================================================================
  // Accesses while du_rx is held in reset by a DU loss
  // ==========================================================================

  // 20 us into the loss du_rx has been in reset for 18 us, and it stays there
  // until the clock has been back for 100 us. Its counters read DEAD, a clear
  // written to one is dropped and counted, and dp counters answer.
  task automatic loss_accesses(input real t_loss);
    logic [31:0] value;
    real         limit;
    real         begin_at;
    int          frames_address;

    // Read items of the stream inside the loss keep their times, so the
    // accesses start once the last of them has ended
    begin_at = t_loss + 20_000.0;
    for (int i = 0; i < item_kind.size(); i++)
      if (item_kind[i] == IT_READ && item_time[i] > t_loss && item_time[i] < t_loss + 100_000.0)
        begin_at = item_time[i] + 110.0 * spi_half_ns > begin_at ?
                   item_time[i] + 110.0 * spi_half_ns : begin_at;

    frames_address = 32'(REG_RX_COUNTERS) + RXC_FRAMES;
    wait_until(origin + begin_at);
    wait (!spi_busy);
    spi_busy = 1'b1;
    if (plant == "loss_late") begin
      spi_read(REG_STATUS, value);
      while (value[8])
        spi_read(REG_STATUS, value);
    end
    $display("tb_top: accesses %.1f us into the DU loss", ($realtime - origin - t_loss) / 1000.0);

    check_read("STATUS in the DU loss", REG_STATUS, 32'h0000_0104, 32'h0000_0100);
    check_read("IRQ_STATUS in the DU loss", REG_IRQ_STATUS, 32'h0000_0008, 32'h0000_0008);
    check_read("DROPPED before the write", REG_DROPPED, 32'hFFFF_FFFF, 32'h0);
    check_read("rx_frames in the DU loss", frames_address, 32'hFFFF_FFFF, 32'hDEAD_0001);
    check_read("rx_malformed in the DU loss", 32'(REG_RX_COUNTERS) + RXC_MALFORMED,
                32'hFFFF_FFFF, 32'hDEAD_0001);
    spi_read(32'(REG_RX_COUNTERS) + RXC_DUPLICATE, value);
    if (value[31:16] == 16'hDEAD)
      report_error($sformatf("rx_duplicate, kept in dp, reads %08h in the DU loss", value));
    spi_write(frames_address, 32'h0);
    check_read("DROPPED after a clear of rx_frames", REG_DROPPED, 32'hFFFF_FFFF, 32'h1);
    if (plant != "dropped_keep")
      spi_write(REG_DROPPED, 32'h1234_5678);
    check_read("DROPPED after it was written", REG_DROPPED, 32'hFFFF_FFFF, 32'h0);
    spi_read(REG_STATUS, value);
    if (!value[8])
      report_error("du_rx left its reset before the accesses in the DU loss were over");

    // The first read after the reset ends is answered again
    limit = $realtime + 300_000.0;
    while (value[8] && $realtime < limit)
      spi_read(REG_STATUS, value);
    if (value[8])
      report_error("du_rx still in reset 300 us after the DU loss accesses");
    spi_read(frames_address, value);
    if (value[31:16] == 16'hDEAD)
      report_error($sformatf("rx_frames reads %08h after the DU loss reset", value));
    spi_busy = 1'b0;
    $display("tb_top: DU loss accesses done, rx_frames %0d after the reset", value);
  endtask

  // ==========================================================================
  // Pins that no stream moves
  // ==========================================================================

  // Streams never write IRQ_MASK, PHY_CONTROL or MDIO_CMD, so without the
  // options IRQ_N, the PHY resets and MDC must stay quiet for the whole run.
  task automatic check_quiet_pins();
    if (!irq_on && irq_assertions != 0)
      report_error($sformatf("IRQ_N asserted %0d times with IRQ_MASK clear", irq_assertions));
    if (!irq_on && phy_reset_moved)
      report_error("a PHY reset pin was asserted, but PHY_CONTROL was never written");
    if (!mdio_on)
      for (int bus = 0; bus < 3; bus++)
        if (mdc_edges[bus] != 0)
          report_error($sformatf("MDC of bus %0d rose %0d times without an MDIO command", bus,
                                 mdc_edges[bus]));
  endtask


  // ==========================================================================
  // Read-back
  // ==========================================================================

  // Bursts run through single unread addresses, which costs less than a new
  // command and address.
  task automatic read_back();
    int first;
    int last;
    first = 0;
    while (first < 65536) begin
      if (!wanted[first]) begin
        first++;
        continue;
      end
      last = first;
      while (last + 1 < 65536 && (wanted[last + 1] || (last + 2 < 65536 && wanted[last + 2])))
        last++;
      spi_read_burst(first, last - first + 1);
      first = last + 1;
    end
    for (int address = 0; address < 65536; address++)
      if (wanted[address])
        $fwrite(capture_fd, "read %04h %08h\n", address[15:0], read_value[address]);
  endtask

  // ==========================================================================
  // Planted faults
  // ==========================================================================

  // Each one breaks what a check watches, to show that the check fails.
  // Changes are made a nanosecond after a TXC edge, so that the next edge
  // samples them cleanly.
  task automatic plant_fault();
    if (plant == "" || plant == "early_access" || plant == "late_select" || plant == "timeout" ||
        plant.substr(0, 6) == "history" || plant.substr(0, 3) == "mdio" || plant == "irq_n" ||
        plant == "irq_write" || plant == "loss_late" || plant == "phy_reset_pin" ||
        plant == "mdc_glitch" || plant == "dropped_keep" || plant == "resume_skip")
      return;
    if (plant == "irq_spurious" || plant == "phy_reset" || plant == "mdc_spurious") begin
      wait (origin_set);
      #20_000;
      $display("tb_top: planting '%s' at %.1f ns", plant, $realtime - origin);
      if (plant == "irq_spurious") begin
        plant_irq = 1'b1;
        #100 plant_irq = 1'b0;
      end else if (plant == "phy_reset") begin
        plant_phy_reset[0] = 1'b1;
        #100 plant_phy_reset[0] = 1'b0;
      end else begin
        spi_write(32'(REG_MDIO_CMD), 32'h0000_0101);
      end
      return;
    end
    if (plant == "dead_access") begin
      wait (origin_set);
      plant_dead_access();
      return;
    end
    if (plant == "busy") begin
      plant_busy();
      return;
    end

    // Unknown levels are checked from the end of reset, so these need no frame
    if (plant == "unknown" || plant == "miso" || plant == "miso_driven") begin
      wait (armed);
      #500;
      $display("tb_top: planting '%s' at %.1f ns", plant, $realtime);
      if (plant == "unknown")
        plant_txd[1] = 1'bx;
      else if (plant == "miso")
        force spi_miso = 1'bx;
      else
        force spi_miso = 1'b0;
      return;
    end

    wait (port_frames[0] > 0);
    @(posedge ru_tx_ctl[0]);
    $display("tb_top: planting '%s' on port 0 at %.1f ns", plant, $realtime - origin);
    if (plant == "preamble") begin
      #1 plant_txd[0] = 1'b1;
      #8 plant_txd[0] = 1'b0;
    end else if (plant == "sfd") begin
      #57 plant_txd[3] = 1'b1;
      #4  plant_txd[3] = 1'b0;
    end else if (plant == "tx_er") begin
      #400 @(posedge ru_txc[0]);
      #1 plant_ctl[0] = 1'b1;
      @(negedge ru_txc[0]);
      #1 plant_ctl[0] = 1'b0;
    end else if (plant == "gap") begin
      #400 @(negedge ru_txc[0]);
      #1 plant_ctl[0] = 1'b1;
      #16 plant_ctl[0] = 1'b0;
    end else if (plant == "hang") begin
      plant_ctl[0] = 1'b1;
    end else begin
      $fatal(1, "tb_top: unknown planted fault '%s'", plant);
    end
  endtask

  // Well-formed 64-byte frames seen on port 0 from shortly before the end
  // item on, so the port never falls idle
  task automatic plant_busy();
    logic [7:0] value;
    wait (origin_set);
    wait_until(origin + end_time - 10_000.0);
    $display("tb_top: planting 'busy' on port 0 at %.1f ns", $realtime - origin);
    forever
      for (int position = 0; position < 8 + 64 + 12; position++) begin
        if (position < 7)       value = 8'h55;
        else if (position == 7) value = 8'hD5;
        else                    value = 8'(position);
        @(negedge ru_txc[0]);
        #1;
        plant_ctl[0]   = position < 72;
        plant_txd[3:0] = value[3:0];
        @(posedge ru_txc[0]);
        #1;
        plant_txd[3:0] = value[7:4];
      end
  endtask


  // ==========================================================================
  // Same-bit latency of every section on the RU wires
  // ==========================================================================

  // Each section of a copy is found by its bytes among the sections of the DU
  // frames, so a copy made of several messages, or padded after its payload,
  // is measured as well. The latency runs from the section's first byte on the
  // DU pins to the same byte on the RU pins.
  logic [31:0] latency_comp;
  int          du_section_item   [$];
  int          du_section_start  [$];
  int          du_section_size   [$];
  int          du_section_index  [$];
  int          du_section_chain  [$];
  int          du_section_head   [65536];   // by the low bits of the key
  int          item_sections  [$];
  int          latency_copies   = 0;
  int          latency_measured = 0;
  real         latency_worst    = -1.0e9;
  string       latency_where    = "";
  int          latency_above    = 0;
  real         frame_worst    [$];
  string       frame_where    [$];
  real         port_worst     [NUM_PORTS];
  string       port_where     [NUM_PORTS];
  int          port_last_item [NUM_PORTS];

  // Icarus takes no default pattern in a declaration
  initial foreach (port_last_item[port]) port_last_item[port] = -1;

  function automatic longint buffer_key(input int start, input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = start; i < start + count; i++) begin
      crc = crc ^ 32'(parse_buffer[i]);
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return {16'd0, 16'(count), crc};
  endfunction

  task automatic index_sections();
    int key;
    latency_comp = config_value(32'(REG_UPLANE_COMP));
    for (int k = 0; k < 65536; k++)
      du_section_head[k] = -1;
    for (int i = 0; i < item_kind.size(); i++) begin
      item_sections.push_back(0);
      frame_worst.push_back(-1.0e9);
      frame_where.push_back("");
      if (item_kind[i] != IT_FRAME || item_error[i] >= 0)
        continue;
      for (int k = 0; k < item_length[i]; k++)
        parse_buffer[k] = frame_bytes[item_offset[i] + k];
      parse_length = item_length[i];
      parse_frame();
      if (parse_fault != "" || !parsed_fcs_good)
        continue;
      item_sections[i] = parsed_sections;
      for (int s = 0; s < parsed_sections; s++) begin
        key = int'(buffer_key(parsed_offset[s], parsed_size[s]) & 64'hFFFF);
        du_section_item.push_back(i);
        du_section_start.push_back(parsed_offset[s]);
        du_section_size.push_back(parsed_size[s]);
        du_section_index.push_back(s);
        du_section_chain.push_back(du_section_head[key]);
        du_section_head[key] = du_section_item.size() - 1;
      end
    end
    if (du_section_item.size() == 0)
      $fatal(1, "tb_top: the latency measurement found no well-formed DU frame");
  endtask

  // Sections of the copy in parse_buffer, bounded by its own ecpriPayload, so
  // padding after the payload is allowed. A count of -1 means unparsed.
  task automatic copy_sections(output int count);
    int          ecpri;
    int          application;
    int          section;
    int          message_end;
    int          width;
    bit          control;
    logic [7:0]  compression;

    count = -1;
    ecpri = buffer16(12) == 16'h8100 ? 18 : 14;
    application = ecpri + 8;
    if (parse_length < application + 8 || buffer16(ecpri - 2) != 16'hAEFE)
      return;
    control     = parse_buffer[ecpri + 1] == 8'd2;
    message_end = ecpri + 4 + int'(buffer16(ecpri + 2));
    if (message_end > parse_length - 4)
      return;
    section = application + (!control ? 4 : parse_buffer[application + 5] == 8'd1 ? 8 : 12);
    count   = 0;
    while (section < message_end && count < 256) begin
      parsed_offset[count] = section;
      if (control) begin
        parsed_size[count] = parse_buffer[application + 5] == 8'd1 ? 8 : 12;
      end else begin
        compression = latency_comp[8] ? parse_buffer[section + 4] : latency_comp[7:0];
        width       = compression[7:4] == 4'd0 ? 16 : int'(compression[7:4]);
        parsed_size[count] = 4 + (latency_comp[8] ? 2 : 0) +
                             int'(parse_buffer[section + 3]) * (3 * width + int'(compression[3:0]));
      end
      section += parsed_size[count];
      count++;
    end
    if (section != message_end)
      count = -1;
  endtask

  task automatic measure_copy(input int port, input real start, input real previous_end);
    int     count;
    int     candidate;
    int     found;
    int     match_count;
    int     item;
    bit     same;
    real    arrival;
    real    latency;
    real    du_byte_ns;
    string  where;

    du_byte_ns = 8.0 / (1.0 + du_ppm * 1.0e-6);
    latency_copies++;
    copy_sections(count);
    if (count <= 0) begin
      report_error($sformatf("latency: the copy on port %0d at %.1f ns has no section that can be parsed",
                             port, start - origin));
      return;
    end
    for (int s = 0; s < count; s++) begin
      found     = -1;
      match_count   = 0;
      candidate = du_section_head[int'(buffer_key(parsed_offset[s], parsed_size[s]) & 64'hFFFF)];
      while (candidate >= 0) begin
        same = du_section_size[candidate] == parsed_size[s];
        for (int j = 0; same && j < parsed_size[s]; j++)
          if (frame_bytes[item_offset[du_section_item[candidate]] + du_section_start[candidate] + j] !=
              parse_buffer[parsed_offset[s] + j])
            same = 1'b0;
        if (same) begin
          found = candidate;
          match_count++;
        end
        candidate = du_section_chain[candidate];
      end
      if (match_count != 1 || frame_started[du_section_item[found]] < 0.0) begin
        report_error($sformatf("latency: section %0d of the copy on port %0d at %.1f ns is found %0d times among the DU sections",
                               s, port, start - origin, match_count));
        continue;
      end

      item    = du_section_item[found];
      arrival = frame_started[item] + (8 + du_section_start[found]) * du_byte_ns;

      // An earlier piece of the same message may still be on the wire, and
      // the port counts as idle for it
      if (previous_end > arrival && port_last_item[port] != item)
        report_error($sformatf("latency: port %0d was still sending at %.1f ns when section %0d of its copy arrived",
                               port, previous_end - origin, s));
      latency = start + copy_rise[parsed_offset[s]] - arrival;
      latency_measured++;
      where = $sformatf("port %0d, section %0d of %0d at byte %0d of the %0d-byte %s-plane frame at %.1f us",
                        port, du_section_index[found], item_sections[item], du_section_start[found],
                        item_length[item], parse_buffer[(buffer16(12) == 16'h8100 ? 18 : 14) + 1] == 8'd2 ? "C" : "U",
                        item_time[item] / 1000.0);
      if (latency > latency_worst) begin
        latency_worst = latency;
        latency_where = where;
      end
      if (latency > latency_limit)
        latency_above++;
      if (latency > frame_worst[item]) begin
        frame_worst[item] = latency;
        frame_where[item] = where;
      end
      if (port_where[port] == "" || latency > port_worst[port]) begin
        port_worst[port] = latency;
        port_where[port] = where;
      end
      port_last_item[port] = item;
    end
  endtask

  task automatic check_latency();
    foreach (frame_worst[item])
      if (frame_where[item] != "")
        $display("tb_top: latency %.3f us, worst of the frame at %.1f us, %s", frame_worst[item] / 1000.0,
                 item_time[item] / 1000.0, frame_where[item]);
    for (int p = 0; p < NUM_PORTS; p++)
      if (port_where[p] != "")
        $display("tb_top: latency of port %0d: worst %.3f us, %s", p, port_worst[p] / 1000.0,
                 port_where[p]);
    if (latency_measured == 0) begin
      report_error("latency: no section was measured");
      return;
    end
    $display("tb_top: latency of %0d sections in %0d copies: worst %.3f us (%s), %0d above the limit of %.3f us",
             latency_measured, latency_copies, latency_worst / 1000.0, latency_where, latency_above,
             latency_limit / 1000.0);
    if (latency_worst > latency_limit)
      report_error($sformatf("latency: %.3f us is above the limit of %.3f us", latency_worst / 1000.0,
                             latency_limit / 1000.0));
  endtask

  // ==========================================================================
  // Resume after a DU loss
  // ==========================================================================

  // The figure of each port runs from the first RXC edge of the returned clock
  // to the first preamble bit of the port's first good copy after it. The
  // requirement allows 1 ms. The DU-loss sequence receives every frame that
  // starts 110 us or more after that edge, and a copy at an idle port leaves
  // within 10 us, which gives the tighter bound from the first such frame.
  localparam real RESUME_REQUIRED_NS = 1_000_000.0;
  localparam real RESUME_RECEIVED_NS = 110_000.0;
  localparam real RESUME_LATENCY_NS  = 10_000.0;

  real resume_first [NUM_PORTS];
  int  resume_item  [NUM_PORTS];
  int  resume_skipped = 0;

  initial
    for (int p = 0; p < NUM_PORTS; p++) begin
      resume_first[p] = -1.0;
      resume_item[p]  = -1;
    end

  // The copy in parse_buffer; its source is the frame sent after the return
  // whose last 32 bytes before the FCS are the same
  task automatic note_resume(input int port, input real start);
    bit same;
    if (du_return < 0.0 || start < du_return || resume_first[port] >= 0.0 || parse_length < 64)
      return;
    if (buffer_crc(parse_length - 4) != {parse_buffer[parse_length - 1], parse_buffer[parse_length - 2],
                                         parse_buffer[parse_length - 3], parse_buffer[parse_length - 4]})
      return;

    // Planted: port 0 overlooks its first two copies, as if it had resumed late
    if (plant == "resume_skip" && port == 0 && resume_skipped < 2) begin
      resume_skipped++;
      return;
    end
    resume_first[port] = start;
    for (int i = 0; i < item_kind.size(); i++) begin
      if (item_kind[i] != IT_FRAME || frame_started[i] < 0.0 || frame_started[i] < du_return ||
          item_length[i] < 64)
        continue;
      same = 1'b1;
      for (int k = 1; same && k <= 32; k++)
        if (frame_bytes[item_offset[i] + item_length[i] - 4 - k] != parse_buffer[parse_length - 4 - k])
          same = 1'b0;
      if (same) begin
        resume_item[port] = i;
        break;
      end
    end
  endtask

  task automatic check_resume();
    real bound;
    real figure;
    int  received;

    received = -1;
    for (int i = 0; i < item_kind.size() && received < 0; i++)
      if (item_kind[i] == IT_FRAME && frame_started[i] >= 0.0 &&
          frame_started[i] >= du_return + RESUME_RECEIVED_NS)
        received = i;
    if (du_return < 0.0 || received < 0) begin
      report_error("resume: the DU sent no frame 110 us or more after its clock returned");
      return;
    end
    bound = frame_started[received] - du_return + RESUME_LATENCY_NS;
    $display("tb_top: resume: DU clock back at %.1f us, first frame due to be received %.3f us later, bound %.3f us",
             (du_return - origin) / 1000.0, (frame_started[received] - du_return) / 1000.0,
             bound / 1000.0);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (resume_first[p] < 0.0) begin
        report_error($sformatf("resume: port %0d sent no good copy after the DU clock returned", p));
        continue;
      end
      figure = resume_first[p] - du_return;
      if (resume_item[p] < 0)
        report_error($sformatf("resume: the first copy of port %0d is of no frame sent after the return", p));
      else
        $display("tb_top: resume: port %0d first copy %.3f us after the return, of the frame that started %.3f us after it",
                 p, figure / 1000.0, (frame_started[resume_item[p]] - du_return) / 1000.0);
      if (figure > RESUME_REQUIRED_NS)
        report_error($sformatf("resume: port %0d took %.3f us, above the 1 ms required", p, figure / 1000.0));
      if (figure > bound)
        report_error($sformatf("resume: port %0d took %.3f us, above the bound of %.3f us", p,
                               figure / 1000.0, bound / 1000.0));
    end
  endtask

  // ==========================================================================
  // Store reads against the writer
  // ==========================================================================

  // The engines carry no wrap bit, so a read is placed in the writer's 15-bit
  // order by its distance from the ring tail. It lies behind the pointer when
  // that distance is below the words in use, which also keeps it off freed
  // words. The request and both pointers are registers of one cycle, and a
  // word written in that cycle reaches its bank before the read does.
  int read_bound_errors = 0;
  int reads_checked     = 0;
  int reads_at_writer   = 0;       // issued one word behind the pointer
  int closest_read      = 1 << 15;

`ifndef TB_NETLIST
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_read_bound
    always @(posedge dut.store.clk) begin
      logic [ADDR_W:0]   used, behind;
      logic [ADDR_W-1:0] address, distance;
      if (!dut.store.rst)
        if (dut.store.g_engine[p].u_engine.req_en) begin
          address  = {dut.store.g_engine[p].u_engine.req_row, dut.store.g_engine[p].u_engine.req_bank};
          used     = dut.store.ring_head - dut.store.ring_tail;
          distance = address - dut.store.ring_tail[ADDR_W-1:0];
          behind   = used - {1'b0, distance};
          reads_checked++;
          if ({1'b0, distance} >= used) begin
            read_bound_errors++;
            if (read_bound_errors <= 5)
              report_error($sformatf("port %0d read word %04h outside the ring's words in use %05h to %05h at %.1f ns",
                                     p, address, dut.store.ring_tail, dut.store.ring_head, $realtime - origin));
          end else begin
            if (behind == 1) reads_at_writer++;
            if (int'(behind) < closest_read) closest_read = int'(behind);
          end
        end
    end
  end
`endif

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  real loss_at              = -1.0;
  int  reset_items          = 0;
  int  write_items          = 0;
  bit  register_checks_done = 1'b0;

  initial begin
    if (!$value$plusargs("stream=%s", stream_path))
      $fatal(1, "tb_top: +stream=PATH is required");
    if (!$value$plusargs("expect=%s", expect_path))
      $fatal(1, "tb_top: +expect=PATH is required");
    if (!$value$plusargs("capture=%s", capture_path))
      $fatal(1, "tb_top: +capture=PATH is required");
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("ctl_reset=%f", ctl_reset_at));
    void'($value$plusargs("spi_half_ns=%f", spi_half_ns));
    void'($value$plusargs("stop_after=%f", stop_after));
    void'($value$plusargs("histories=%s", history_arg));
    void'($value$plusargs("latency=%f", latency_limit));
    void'($value$plusargs("reads_near_writer=%d", reads_near_writer));
    resume_on = $test$plusargs("resume");
    mdio_on = $test$plusargs("mdio");
    irq_on  = $test$plusargs("irq");
    if (plant == "timeout")
      timeout_after = 1000.0;
    if (plant == "mdio_start")  mdio_plant_bit = 2;
    if (plant == "mdio_opcode") mdio_plant_bit = 3;
    if (plant == "mdio_phy")    mdio_plant_bit = 5;
    if (plant == "mdio_reg")    mdio_plant_bit = 10;
    if (plant == "mdio_ta")     mdio_plant_bit = 15;
    if (plant == "mdio_data")   mdio_plant_bit = 20;
    if (plant == "mdio_late")   phy_read_delay = 420.0;

    read_stream(stream_path);
    read_expect(expect_path);

    // The time base reads +second_cycles itself, and the stream says what it must be
    begin
      int unsigned cycles;
      cycles = 125_000_000;
      void'($value$plusargs("second_cycles=%d", cycles));
      if (cycles != second_cycles)
        $fatal(1, "tb_top: +second_cycles=%0d, but the stream gives a second of %0d cycles",
               cycles, second_cycles);
    end
    if (history_arg != "") begin
      history_on = 1'b1;
      read_history_list();
      predict_ingress();
      timeout_after += 1_000_000.0 * history_list.size();
    end
    if (latency_limit >= 0.0)
      index_sections();

    // The read-back after the end item takes one word time for each address
    if (plant != "timeout")
      timeout_after += 64.0 * spi_half_ns * wanted_count;
    for (int i = 0; i < item_kind.size(); i++) begin
      if (item_kind[i] == IT_LOSS && loss_at >= 0.0 && resume_on)
        $fatal(1, "tb_top: +resume needs a stream with one DU loss");
      if ((item_kind[i] == IT_LOSS || item_kind[i] == IT_SLOW) && loss_at < 0.0)
        loss_at = item_time[i];
      if (item_kind[i] == IT_RESET)
        reset_items++;
      if (item_kind[i] == IT_WRITE)
        write_items++;
    end
    if ((mdio_on || irq_on || loss_at >= 0.0) && (reset_items > 0 || ctl_reset_at >= 0.0))
      $fatal(1, "tb_top: the register checks share the SPI port, so they cannot run with reset items");

    // Write items and the DU-loss accesses take turns on the SPI flag, but the
    // MDIO and interrupt checks do not use it
    if ((mdio_on || irq_on) && write_items > 0)
      $fatal(1, "tb_top: the MDIO and interrupt checks share the SPI port, so they cannot run with write items");
    capture_fd = $fopen(capture_path, "w");
    if (capture_fd == 0)
      $fatal(1, "tb_top: cannot write %s", capture_path);
    $fwrite(capture_fd, "# capture of %s\n", stream_path);
    $display("tb_top: %s, %0d register writes, %0d items, end at %.1f us, du %.1f ppm, ref %.1f ppm, second %0d cycles",
             stream_path, reg_addr.size(), item_kind.size(), end_time / 1000.0, du_ppm, ref_ppm,
             second_cycles);

    fork
      drive_reference();
      drive_du();
      plant_fault();
    join_none

    // Power-on reset. RESET_N falls after the first time step, so the reset
    // synchronizers see an edge in a four-state simulation.
    #1;
    reset_n = 1'b0;
    #1000;
    reset_n = 1'b1;
    #2000;
    armed = 1'b1;

    wait_for_device();
    configure();
    configured = 1'b1;
    wait (origin_set);
    $display("tb_top: configured, traffic origin at %.1f ns", origin);

    fork
      drive_pps();
      begin
        wait_until(origin + end_time + timeout_after);
        $fatal(1, "tb_top: simulation time-out %.1f us after the end item",
               timeout_after / 1000.0);
      end
      begin
        if (mdio_on)
          mdio_checks();
        if (irq_on)
          irq_checks();
        if (loss_at >= 0.0 && plant != "dead_access")
          loss_accesses(loss_at);
        register_checks_done = 1'b1;
      end
    join_none

    for (int i = 0; i < item_kind.size(); i++) begin
      if (ctl_reset_at >= 0.0 && !access_done[3] && ctl_reset_at <= item_time[i])
        ctl_reset(ctl_reset_at);
      if (item_kind[i] == IT_RESET)
        domain_reset(item_domain[i], item_time[i]);
      if (item_kind[i] == IT_WRITE)
        timed_write(item_address[i], item_value[i], item_time[i]);
      if (item_kind[i] == IT_READ)
        timed_read(item_address[i], item_time[i]);
    end
    if (ctl_reset_at >= 0.0 && !access_done[3])
      $fatal(1, "tb_top: ctl reset at %.1f ns lies after the end item", ctl_reset_at);

    wait_until(origin + end_time);
    wait (register_checks_done);
    wait_ports_idle();
    read_back();
    if (history_on)
      check_histories();
    if (latency_limit >= 0.0)
      check_latency();
    if (resume_on)
      check_resume();
    check_quiet_pins();

    // An extra release leaves no trace at the pins when its slot was freed
    // anyway, so the count engine's own tally is read
`ifndef TB_NETLIST
    if (dut.store.u_count.underflows != 0)
      report_error($sformatf("%0d count engine passes took more releases than the slot's count",
                             dut.store.u_count.underflows));
    $display("tb_top: %0d store reads, %0d one word behind the writer, closest %0d, %0d outside the ring",
             reads_checked, reads_at_writer, closest_read, read_bound_errors);
    if (reads_at_writer < reads_near_writer)
      report_error($sformatf("%0d store reads one word behind the writer, %0d asked for", reads_at_writer,
                             reads_near_writer));
`else
    if (reads_near_writer > 0)
      report_error("+reads_near_writer needs the store's read engines, which a netlist does not name");
`endif

    for (int domain = 0; domain < 3; domain++)
      if (access_done[domain] && wanted[access_address[domain]] &&
          access_value[domain] > read_value[access_address[domain]])
        report_error($sformatf("%s counter %04h read %0d after its reset but %0d at the end",
                               domain_name(domain), access_address[domain], access_value[domain],
                               read_value[access_address[domain]]));

    for (int p = 0; p < NUM_PORTS; p++)
      if (port_frames[p] > 1 && port_gap[p] < 1000)
        $display("tb_top: port %0d: %0d frames, shortest gap %0d bytes, %0d gaps below 12 bytes",
                 p, port_frames[p], port_gap[p], port_short[p]);
      else
        $display("tb_top: port %0d: %0d frames, no gap below 1000 bytes", p, port_frames[p]);
    $fclose(capture_fd);
    $display("tb_top: done at %.1f us, capture in %s", $realtime / 1000.0, capture_path);
    if (errors != 0)
      $fatal(1, "tb_top: %0d errors", errors);
    $finish;
  end

  initial begin
    #20_000_000;
    if (!origin_set)
      $fatal(1, "tb_top: simulation time-out, not configured after 20 ms");
  end

  // A line every +progress_us of simulated time, for runs of a whole second
  initial begin
    real progress_us;
    if ($value$plusargs("progress_us=%f", progress_us) && progress_us > 0.0)
      forever begin
        #(progress_us * 1000.0);
        $display("tb_top: %.0f us simulated", $realtime / 1000.0);
        $fflush();
      end
  end

  // A short run checks only the pins, with no capture to compare
  initial begin
    #1;
    if (stop_after > 0.0) begin
      wait_until(stop_after);
      $display("tb_top: stopped at %.1f us as asked, no unknown output after reset",
               $realtime / 1000.0);
      $fclose(capture_fd);
      $finish;
    end
  end

endmodule
