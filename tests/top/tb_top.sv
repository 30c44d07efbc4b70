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

  // ==========================================================================
  // Stream
  // ==========================================================================

  localparam int IT_PPS   = 0;
  localparam int IT_FRAME = 1;
  localparam int IT_LOSS  = 2;
  localparam int IT_RESET = 3;
  localparam int IT_END   = 4;

  localparam int DOMAIN_DU = 0;
  localparam int DOMAIN_DP = 1;
  localparam int DOMAIN_TX = 2;

  int           reg_addr [$];
  int unsigned  reg_data [$];
  real          du_ppm  = 0.0;
  real          ref_ppm = 0.0;
  int           item_kind     [$];
  real          item_time     [$];
  int           item_offset   [$];
  int           item_length   [$];
  int           item_error    [$];
  real          item_duration [$];
  int           item_domain   [$];
  byte unsigned frame_bytes   [$];
  real          end_time = -1.0;
  int unsigned  control_value = 0;

  bit           wanted     [0:65535];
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
    int    length;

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

      end else begin
        next_word(start, stop);
        if (kind == "reset") begin
          domain = word_text(start, stop);
          next_word(start, stop);
        end
        t          = word_real(start, stop);
        error_byte = -1;
        duration   = 0.0;
        length     = 0;
        if (kind == "rxerr") begin
          next_word(start, stop);
          error_byte = int'(word_real(start, stop));
        end else if (kind == "du_loss") begin
          next_word(start, stop);
          duration = word_real(start, stop);
        end
        if (t < last_t)
          line_error("items are not in time order");
        last_t = t;

        item_time.push_back(t);
        item_offset.push_back(frame_bytes.size());
        item_error.push_back(error_byte);
        item_duration.push_back(duration);
        item_domain.push_back(-1);
        if (kind == "pps") begin
          item_kind.push_back(IT_PPS);
        end else if (kind == "end") begin
          item_kind.push_back(IT_END);
          end_time = t;
        end else if (kind == "du_loss") begin
          item_kind.push_back(IT_LOSS);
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
      if (item_kind[i] == IT_FRAME || item_kind[i] == IT_LOSS)
        return i;
    return item_kind.size();
  endfunction

  task automatic drive_du();
    real        half;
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

        // Loss: the clock stays low and the frame in progress is abandoned
        if (origin_set && next < item_kind.size() && item_kind[next] == IT_LOSS &&
            t_edge >= origin + item_time[next]) begin
          du_rxd    = 4'd0;
          du_rx_ctl = 1'b0;
          sending   = -1;
          wait_until(origin + item_time[next] + item_duration[next]);
          base       = $realtime + half / 2.0;
          edge_count = 0;
          next       = next_du_item(next + 1);
          continue;
        end

        if (sending < 0 && origin_set && next < item_kind.size() &&
            t_edge >= origin + item_time[next]) begin
          sending  = next;
          position = 0;
          next     = next_du_item(next + 1);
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
  // RU ports
  // ==========================================================================

  // The monitors watch the pins through these, which the planted faults flip
  logic [4*NUM_PORTS-1:0] plant_txd = '0;
  logic [NUM_PORTS-1:0]   plant_ctl = '0;
  wire  [4*NUM_PORTS-1:0] seen_txd  = ru_txd ^ plant_txd;
  wire  [NUM_PORTS-1:0]   seen_ctl  = ru_tx_ctl ^ plant_ctl;

  int  capture_fd;
  bit  port_busy   [NUM_PORTS];
  real port_last   [NUM_PORTS];
  int  port_frames [NUM_PORTS];
  int  port_gap    [NUM_PORTS];
  int  port_short  [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : ru
    logic [3:0]   rise_data;
    logic         rise_ctl   = 1'b0;
    real          start_time = 0.0;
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
    end

    always @(negedge ru_txc[p]) begin
      if (armed && has_unknown({seen_txd[4*p +: 4], seen_ctl[p]}))
        $fatal(1, "tb_top: port %0d TXD or TX_CTL unknown at %.1f ns", p, $realtime);
      if (seen_ctl[p] !== rise_ctl)
        $fatal(1, "tb_top: port %0d TX_CTL differs between the halves of a cycle at %.1f ns",
               p, $realtime);

      if (rise_ctl) begin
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
        bytes[length] = {seen_txd[4*p +: 4], rise_data};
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
          port_frames[p]++;
          port_busy[p] = 1'b0;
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
    if (plant == "" || plant == "early_access" || plant == "late_select" || plant == "timeout")
      return;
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
  // Main sequence
  // ==========================================================================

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
    if (plant == "timeout")
      timeout_after = 1000.0;

    read_stream(stream_path);
    read_expect(expect_path);
    capture_fd = $fopen(capture_path, "w");
    if (capture_fd == 0)
      $fatal(1, "tb_top: cannot write %s", capture_path);
    $fwrite(capture_fd, "# capture of %s\n", stream_path);
    $display("tb_top: %s, %0d register writes, %0d items, end at %.1f us, du %.1f ppm, ref %.1f ppm",
             stream_path, reg_addr.size(), item_kind.size(), end_time / 1000.0, du_ppm, ref_ppm);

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
    join_none

    for (int i = 0; i < item_kind.size(); i++) begin
      if (ctl_reset_at >= 0.0 && !access_done[3] && ctl_reset_at <= item_time[i])
        ctl_reset(ctl_reset_at);
      if (item_kind[i] == IT_RESET)
        domain_reset(item_domain[i], item_time[i]);
    end
    if (ctl_reset_at >= 0.0 && !access_done[3])
      $fatal(1, "tb_top: ctl reset at %.1f ns lies after the end item", ctl_reset_at);

    wait_until(origin + end_time);
    wait_ports_idle();
    read_back();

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
