// ============================================================================
// fh_filter.sv : per-port section filter and extent merge
// ============================================================================

module fh_filter
  import fh_pkg::*;
  import fh_broadcast_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              table_write,
  input  logic [5:0]        table_address,   // {FILTER_B, index}
  input  logic [26:0]       table_data,

  input  logic              port_enable,
  input  bcast_t            bcast,

  output logic              lookup_valid,
  output logic              lookup_candidate,

  /* verilator lint_off PROCASSINIT */
  output logic              cmd_valid    = 1'b0,
  output qcmd_t             cmd,

  output logic              sec_straddle = 1'b0,
  output logic              sec_filtered = 1'b0
  /* verilator lint_on PROCASSINIT */
);

  // ==========================================================================
  // Broadcast lag
  // ==========================================================================

  // Two registers per port let the placer stretch the broadcast across the
  // die. Every port lags the builder by the same number of cycles. keep
  // stops synthesis merging the ten identical copies into one.
  /* verilator lint_off PROCASSINIT */
  logic [2:0]              lag_kind [2] = '{EV_NONE, EV_NONE};
  /* verilator lint_on PROCASSINIT */
  logic                    lag_candidate [2];
  logic [EV_PAYLOAD_W-1:0] lag_payload [2];

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      lag_kind[0] <= EV_NONE;
      lag_kind[1] <= EV_NONE;
    end else begin
      lag_kind[0] <= bcast.kind;
      lag_kind[1] <= lag_kind[0];
    end
    lag_candidate[0] <= bcast.candidates[PORT];
    lag_candidate[1] <= lag_candidate[0];
    lag_payload[0]   <= bcast.payload;
    lag_payload[1]   <= lag_payload[0];
  end

  logic [2:0]              kind;
  logic                    candidate;
  logic [EV_PAYLOAD_W-1:0] payload;

  assign kind      = lag_kind[1];
  assign candidate = lag_candidate[1];
  assign payload   = lag_payload[1];

  // ==========================================================================
  // Filter table
  // ==========================================================================

  // Words 0 to 31 hold FILTER_A {full, enable_c, enable_u, section_hi, section_lo},
  // words 32 to 63 hold FILTER_B {full, prb_hi, prb_lo}.
  (* ram_style = "block", no_rw_check *)
  logic [26:0] table_memory [64];
  logic [5:0]  table_read_address;
  logic [26:0] table_read_data;

  initial begin
    for (int i = 0; i < 64; i++)
      table_memory[i] = '0;
  end

  always_ff @(posedge clk) begin
    table_read_data <= table_memory[table_read_address];
  end

  // ==========================================================================
  // Entry look-up
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  ev_lookup_t  lookup;                 // spare bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  lookup_step;
  logic        lookup_plane;
  logic [26:0] entry_a;

  logic [11:0] section_lo;
  logic [11:0] section_hi;
  logic [9:0]  prb_lo;
  logic [9:0]  prb_hi;
  logic        whole_by_config;

  assign lookup = ev_lookup_t'(payload);

  always_ff @(posedge clk) begin
    lookup_valid <= 1'b0;
    if (rst) begin
      lookup_step <= '0;
    end else begin
      lookup_step <= {lookup_step[1:0], kind == EV_LOOKUP};
      if (kind == EV_LOOKUP) begin
        table_read_address <= {1'b0, lookup.index};
        lookup_plane       <= lookup.plane;
      end
      if (lookup_step[0])
        table_read_address[5] <= 1'b1;
      if (lookup_step[1])
        entry_a <= table_read_data;
      if (lookup_step[2]) begin
        section_hi <= entry_a[23:12];
        section_lo <= entry_a[11:0];
        prb_hi     <= table_read_data[19:10];
        prb_lo     <= table_read_data[9:0];
        whole_by_config <= entry_a[26] && table_read_data[26];
        lookup_candidate <= port_enable && (lookup_plane == PLANE_C ? entry_a[25] : entry_a[24]);
        lookup_valid     <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Table writes
  // ==========================================================================

  // A write waits while a look-up reads the table, because a read in the
  // cycle of a write to the same word returns undefined data on this RAM.
  // The look-up then also reads both words of its index between two writes.
  // Address and data hold until the next write, which the crossing from ctl
  // delivers nine cycles later at the earliest.
  /* verilator lint_off PROCASSINIT */
  logic write_waiting = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic write_now;

  assign write_now = (table_write || write_waiting) && lookup_step[1:0] == '0;

  always_ff @(posedge clk) begin
    write_waiting <= (table_write || write_waiting) && !write_now;
    if (write_now)
      table_memory[table_address] <= table_data;
  end

  // ==========================================================================
  // Section compare
  // ==========================================================================

  // A piece closes at the section that carries it SPLIT_SPAN bytes past its
  // first passing section, so no passing section waits longer for its shape.
  localparam int SPLIT_SPAN = 680;
  localparam int MIN_DATA   = 60;
  // The first piece ends no earlier than 80 bytes after its frame's last FCS
  // byte would, so its status is at the MAC before its own FCS.
  localparam int STATUS_LEAD = 80;
  // Its FCS also follows its last data word by 24 bytes, the time for the
  // metadata re-read and trailer behind that word.
  localparam int TRAIL_LEAD  = 24;

  // three terms with one carry chain
  function automatic logic [12:0] sum3(input logic [12:0] a, input logic [12:0] b,
                                       input logic [12:0] c);
    return (a ^ b ^ c) + {a[11:0] & b[11:0] | a[11:0] & c[11:0] | b[11:0] & c[11:0], 1'b0};
  endfunction

  // views of one payload
  /* verilator lint_off UNUSEDSIGNAL */
  ev_open_t    incoming_open;
  ev_section_t section;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] section_end;

  assign incoming_open = ev_open_t'(payload);
  assign section       = ev_section_t'(payload);
  assign section_end   = 11'(section.start_prb) + 11'(section.num_prb) - 11'd1;

  // frame length plus each lead, taken from the OPEN ahead of the sections
  logic [12:0] lead_status;
  logic [12:0] lead_trail;
  logic [12:0] lead_trail_less;
  logic [12:0] lead_short;

  always_ff @(posedge clk) begin
    if (kind == EV_OPEN) begin
      lead_status     <= 13'(incoming_open.frame_length) + 13'(STATUS_LEAD);
      lead_trail      <= 13'(incoming_open.frame_length) + 13'(STATUS_LEAD - TRAIL_LEAD);
      lead_trail_less <= 13'(incoming_open.frame_length) + 13'(STATUS_LEAD - TRAIL_LEAD + 2);
      lead_short      <= 13'(incoming_open.frame_length) + 13'(STATUS_LEAD - MIN_DATA);
    end
  end

  /* verilator lint_off PROCASSINIT */
  logic [2:0]              compare_kind = EV_NONE;
  /* verilator lint_on PROCASSINIT */
  logic                    compare_candidate;
  logic [EV_PAYLOAD_W-1:0] compare_payload;
  logic                    in_range;
  logic                    prb_inside;
  logic                    overlap;
  logic [LEN_W-1:0]        compare_end;

  // Section terms of the piece-length sums, so the merge adds one more
  // term at most. Signed values are 13 bits wide.
  logic                    long_section;
  logic [LEN_W-1:0]        length_trail;
  logic [12:0]             room_short;
  logic [12:0]             room_trail;
  logic [LEN_W-1:0]        status_length;
  logic                    status_ahead;
  logic                    status_long;
  logic [12:0]             status_room;
  logic [12:0]             status_room_less;

  always_ff @(posedge clk) begin
    if (rst)
      compare_kind <= EV_NONE;
    else
      compare_kind <= kind;
    compare_candidate <= candidate;
    compare_payload   <= payload;
    compare_end <= section.offset + section.length;
    in_range <= section.section_id >= section_lo && section.section_id <= section_hi;
    prb_inside   <= section.start_prb >= prb_lo && section_end <= 11'(prb_hi);
    overlap  <= section.start_prb <= prb_hi && section_end >= 11'(prb_lo);

    long_section     <= section.length >= LEN_W'(SPLIT_SPAN);
    length_trail     <= section.length + LEN_W'(TRAIL_LEAD);
    room_short       <= 13'(MIN_DATA) - 13'(section.length);
    room_trail       <= 13'(MIN_DATA - TRAIL_LEAD) - 13'(section.length);
    status_length    <= lead_status[LEN_W-1:0] - section.offset;
    status_ahead     <= lead_status > 13'(section.offset);
    status_long      <= lead_short > 13'(section.offset);
    status_room      <= lead_trail - 13'(section.offset);
    status_room_less <= sum3(lead_trail_less, ~13'(section.offset), ~13'(section.length));
  end

  // ==========================================================================
  // Pieces and extent merge
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  ev_open_t    open_event;
  ev_section_t current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pass;

  assign open_event = ev_open_t'(compare_payload);
  assign current    = ev_section_t'(compare_payload);
  assign pass       = in_range && prb_inside;

  logic             building;
  logic             first_section;
  logic             extent_open;
  logic [LEN_W-1:0] extent_start;
  logic [LEN_W-1:0] extent_end;
  logic [7:0]       passed;
  logic             any_failed;
  logic [6:0]       extents;
  logic [LEN_W-1:0] copy_length;
  logic             piece_first;
  logic             piece_header;      // a later piece's header extent is sent
  logic [LEN_W:0]   piece_limit;       // split point of the piece's first passing section
  logic [LEN_W-1:0] header_end;

  // the header run counts as open before the first section
  logic             run_open;
  logic [LEN_W-1:0] run_start;
  logic [LEN_W-1:0] run_end;
  logic [LEN_W-1:0] run_length;
  logic [LEN_W-1:0] new_start;
  logic [LEN_W-1:0] new_length;
  logic [LEN_W-1:0] copy_base;
  logic [LEN_W-1:0] copied;
  logic [LEN_W-1:0] copied_trail;
  logic             copied_short;
  logic             trail_short;
  logic             status_first;
  logic             piece_passes;
  logic             split;
  logic             need_header;
  logic [LEN_W-1:0] short_length;
  logic [LEN_W-1:0] first_length;
  logic [LEN_W-1:0] wire_length;
  logic [7:0]       sections_after;
  logic [6:0]       extents_after;

  // The piece holds the header and every passing section, so its length is
  // summed section by section rather than extent by extent. Each sum or
  // compare below takes one carry chain, with the section's own terms
  // prepared in the compare stage, and holds for frames under 2048 bytes.
  always_comb begin
    run_open     = first_section || extent_open;
    run_start    = first_section ? '0 : extent_start;
    run_end      = first_section ? current.offset : extent_end;
    run_length   = run_end - run_start;
    new_start    = run_open ? run_start : current.offset;
    new_length   = compare_end - new_start;
    piece_passes = passed != 0 || pass;
    split        = piece_passes && !current.last
                   && (passed == 0 ? long_section : {1'b0, compare_end} >= piece_limit);
    need_header  = !piece_first && !piece_header;
    sections_after = passed + 8'(pass);
    extents_after  = extents + {5'd0, (pass || run_open) && need_header,
                                (pass || run_open) != need_header};

    // copied, and copied plus the trail, against 60 bytes and the status length
    copy_base    = first_section ? current.offset : copy_length;
    copied       = copy_base + (pass ? current.length : '0);
    copied_trail = copy_base + (pass ? length_trail : LEN_W'(TRAIL_LEAD));
    copied_short = $signed({2'b0, copy_base}) < $signed(pass ? room_short : 13'(MIN_DATA));
    trail_short  = $signed({2'b0, copy_base})
                   < $signed(pass ? room_trail : 13'(MIN_DATA - TRAIL_LEAD));
    status_first = status_ahead && status_long
                   && $signed(pass ? status_room_less : status_room) > $signed({2'b0, copy_base});

    short_length = copied_short ? LEN_W'(MIN_DATA) : copied;
    first_length = trail_short ? LEN_W'(MIN_DATA) : copied_trail;
    if (!piece_first)
      wire_length = short_length;
    else if (status_first)
      wire_length = status_length;
    else
      wire_length = first_length;
  end

  always_ff @(posedge clk) begin
    cmd_valid    <= 1'b0;
    sec_straddle <= 1'b0;
    sec_filtered <= 1'b0;

    if (rst) begin
      building <= 1'b0;
    end else begin
      case (compare_kind)

        EV_OPEN: begin
          building <= 1'b0;
          if (compare_candidate) begin
            cmd_valid     <= 1'b1;
            cmd.op        <= whole_by_config ? QC_OPEN_WHOLE : QC_OPEN;
            cmd.payload   <= QC_PAYLOAD_W'(qc_open_t'{
                               tclass:     open_event.tclass,
                               air_time:   open_event.air_time,
                               addr:       open_event.addr,
                               slot:       open_event.slot,
                               spare:      '0});
            building      <= !whole_by_config;
            first_section <= 1'b1;
            extent_open   <= 1'b0;
            passed        <= '0;
            any_failed    <= 1'b0;
            extents       <= '0;
            copy_length   <= '0;
            piece_first   <= 1'b1;
            piece_header  <= 1'b0;
          end
        end

        EV_SECTION: begin
          if (building) begin
            sec_straddle  <= !pass && in_range && overlap;
            sec_filtered  <= !pass && !(in_range && overlap);
            first_section <= 1'b0;
            passed        <= sections_after;
            any_failed    <= any_failed || !pass;
            copy_length   <= copied;
            if (first_section)
              header_end <= current.offset;
            if (passed == 0 && pass)
              piece_limit <= {1'b0, current.offset} + (LEN_W+1)'(SPLIT_SPAN);

            if (pass) begin
              // Sections are contiguous, so a passing section always joins
              // an open run.
              extent_open  <= 1'b1;
              extent_start <= new_start;
              extent_end   <= compare_end;
            end else begin
              extent_open  <= 1'b0;
            end

            if (current.last || split) begin
              cmd_valid <= 1'b1;
              if (!piece_passes) begin
                cmd.op      <= QC_EMPTY;
                cmd.payload <= QC_PAYLOAD_W'(qc_end_t'{split: !piece_first,
                                                       piece_passed: 1'b0, spare: '0});
              end else if (piece_first && !any_failed && pass && current.last) begin
                cmd.op <= QC_WHOLE;
              end else begin
                cmd.op      <= QC_PARTIAL;
                cmd.payload <= QC_PAYLOAD_W'(qc_partial_t'{
                                 extent_valid: pass || run_open,
                                 offset:       pass ? new_start : run_start,
                                 length:       pass ? new_length : run_length,
                                 with_header:  need_header,
                                 header_end:   header_end,
                                 copy_length:  copied,
                                 sections:     sections_after,
                                 extents:      extents_after,
                                 wire_length:  wire_length,
                                 first_piece:  piece_first,
                                 last_piece:   current.last,
                                 spare:        '0});
              end
            end else if (!pass && run_open) begin
              cmd_valid    <= 1'b1;
              cmd.op       <= QC_EXTENT;
              cmd.payload  <= QC_PAYLOAD_W'(qc_extent_t'{
                                offset: run_start, length: run_length,
                                with_header: need_header, header_end: header_end,
                                spare: '0});
              extents      <= extents + (need_header ? 7'd2 : 7'd1);
              piece_header <= 1'b1;
            end

            // a later piece starts with the header alone
            if (current.last) begin
              building <= 1'b0;
            end else if (split) begin
              piece_first  <= 1'b0;
              piece_header <= 1'b0;
              passed       <= '0;
              extents      <= '0;
              extent_open  <= 1'b0;
              copy_length  <= first_section ? current.offset : header_end;
            end
          end
        end

        EV_END: begin
          if (building) begin
            building    <= 1'b0;
            cmd_valid   <= 1'b1;
            cmd.op      <= QC_DROP;
            cmd.payload <= QC_PAYLOAD_W'(qc_end_t'{split: !piece_first,
                                                   piece_passed: passed != 0, spare: '0});
          end
        end

        default: ;
      endcase
    end
  end

`ifndef SYNTHESIS
  // Extents rely on each section starting where the previous one ended.
  logic [LEN_W-1:0] expected_offset;
  always_ff @(posedge clk) begin
    if (compare_kind == EV_SECTION && building && !first_section)
      assert (current.offset == expected_offset)
        else $error("fh_filter %0d: section at %0d, expected %0d", PORT,
                    current.offset, expected_offset);
    if (compare_kind == EV_SECTION)
      expected_offset <= current.offset + current.length;
  end

  // piece shape by the plain sums
  logic [LEN_W-1:0] plain_frame_length;
  logic [LEN_W-1:0] plain_piece_start;
  logic [LEN_W-1:0] plain_copied;
  logic [LEN_W-1:0] plain_span;
  logic             plain_split;
  logic [LEN_W:0]   plain_lead_end;
  logic [LEN_W:0]   plain_status_length;
  logic [LEN_W-1:0] plain_short_length;
  logic [LEN_W-1:0] plain_first_length;
  logic [LEN_W-1:0] plain_wire_length;

  always_comb begin
    plain_copied = (first_section ? current.offset : copy_length)
                   + (pass ? current.length : '0);
    plain_span   = compare_end - (passed == 0 ? current.offset : plain_piece_start);
    plain_split  = piece_passes && plain_span >= LEN_W'(SPLIT_SPAN) && !current.last;

    plain_lead_end      = {1'b0, plain_frame_length} + (LEN_W+1)'(STATUS_LEAD);
    plain_status_length = plain_lead_end - {1'b0, current.offset};
    plain_short_length  = plain_copied < LEN_W'(MIN_DATA) ? LEN_W'(MIN_DATA) : plain_copied;
    plain_first_length  = plain_copied + LEN_W'(TRAIL_LEAD) < plain_short_length
                          ? plain_short_length : plain_copied + LEN_W'(TRAIL_LEAD);
    if (!piece_first)
      plain_wire_length = plain_short_length;
    else if (plain_lead_end > {1'b0, current.offset}
             && plain_status_length > {1'b0, plain_first_length})
      plain_wire_length = plain_status_length[LEN_W-1:0];
    else
      plain_wire_length = plain_first_length;
  end

  always_ff @(posedge clk) begin
    if (compare_kind == EV_OPEN && compare_candidate)
      plain_frame_length <= open_event.frame_length;
    if (compare_kind == EV_SECTION && building && passed == 0 && pass)
      plain_piece_start <= current.offset;
    if (compare_kind == EV_SECTION && building)
      assert (copied == plain_copied && split == plain_split
              && wire_length == plain_wire_length)
        else $error("fh_filter %0d: piece at %0d copied %0d/%0d split %0d/%0d wire %0d/%0d",
                    PORT, current.offset, copied, plain_copied, split, plain_split,
                    wire_length, plain_wire_length);
  end
`endif

endmodule
