// ============================================================================
// fh_port_queue.sv : per-port entry pool, class lists and retimer
// ============================================================================

module fh_port_queue
  import fh_pkg::*;
  import fh_broadcast_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       cmd_valid,
  input  qcmd_t                      cmd,
  output logic                       busy,

  input  logic                       flush_all,      // DU loss, store resets
  input  logic                       flush_release,  // tx reset or time invalid
  output logic                       flushed,

  input  window_t [NUM_CLASSES-1:0]  window,
  input  logic [AIR_W-1:0]           now,

  /* verilator lint_off PROCASSINIT */
  output logic                       cp_valid        = 1'b0,
  /* verilator lint_on PROCASSINIT */
  input  logic                       cp_ready,
  output logic [35:0]                cp_entry,
  input  logic                       engine_idle,

  output logic                       rel_valid,
  input  logic                       rel_ready,
  output logic [SLOT_W-1:0]          rel_slot,

  /* verilator lint_off PROCASSINIT */
  output logic                       ev_q_full       = 1'b0,
  output logic                       ev_out_of_order = 1'b0,
  output logic                       ev_msg_empty    = 1'b0,
  output logic                       ev_flushed      = 1'b0,
  output logic                       ev_bad_frame    = 1'b0,
  output logic                       ev_late_queue   = 1'b0
  /* verilator lint_on PROCASSINIT */
);

  localparam int CMD_DEPTH  = 16;
  // The filter can still deliver seven commands after busy is raised: two
  // lag stages, compare, merge and the two stall registers.
  localparam int BUSY_LEVEL = 7;

  logic flush_any;
  assign flush_any = flush_all || flush_release;

  // ==========================================================================
  // Command FIFO
  // ==========================================================================

  // The head command is read from the memory through its own pointer and
  // stays in place until taken. cmd_stored leaves it out, so the head's
  // entry is overwritten only when 15 more commands wait behind it.
  qcmd_t      cmd_memory [CMD_DEPTH];
  logic [4:0] cmd_write_pointer;
  logic [4:0] cmd_read_pointer;
  logic [3:0] cmd_head_pointer;
  logic [4:0] cmd_stored;
  logic       cmd_present;
  logic       cmd_take;
  qcmd_t      head_cmd;

  assign cmd_stored = cmd_write_pointer - cmd_read_pointer;
  assign head_cmd   = cmd_memory[cmd_head_pointer];

  always_ff @(posedge clk) begin
    if (cmd_valid)
      cmd_memory[cmd_write_pointer[3:0]] <= cmd;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_write_pointer <= '0;
      cmd_read_pointer  <= '0;
      cmd_present       <= 1'b0;
      busy              <= 1'b0;
    end else begin
      cmd_write_pointer <= cmd_write_pointer + 5'(cmd_valid);
      if (!cmd_present || cmd_take) begin
        cmd_present <= cmd_stored != 0;
        if (cmd_stored != 0) begin
          cmd_head_pointer <= cmd_read_pointer[3:0];
          cmd_read_pointer <= cmd_read_pointer + 5'd1;
        end
      end
      busy <= cmd_stored + 5'(cmd_present) >= 5'(BUSY_LEVEL);
    end
  end

  // ==========================================================================
  // Entry pool and link RAM
  // ==========================================================================

  // A head entry keeps its 11-bit slot across both RAMs: bits 2:0 in the
  // pool word in place of the class, which its list implies, and bits 10:3
  // in the spare upper bits of its link word.
  //   pool head word  {partial, slot[2:0], air_time, addr}
  //   link word       {slot[10:3] on a head, else 0, next}
  // Port A only writes. Port B of the pool RAM reads for the walker alone.
  // Port B of the link RAM also reads for the free-list pop, in cycles when
  // the walker starts no read. The walker copies both words into flops,
  // because the block RAM's unregistered output is too slow to drive its
  // decisions.

  logic [35:0] pool_memory [QUEUE_ENTRIES];
  logic [17:0] link_memory [QUEUE_ENTRIES];

  logic              pool_write;
  logic [QIDX_W-1:0] pool_write_address;
  logic [35:0]       pool_write_data;
  logic              link_write;
  logic [QIDX_W-1:0] link_address_a;
  logic [17:0]       link_write_data;
  logic              pop_read;
  logic              walk_read;
  logic [QIDX_W-1:0] walk_address;
  logic [QIDX_W-1:0] link_address_b;
  logic [35:0]       pool_read_b;
  logic [35:0]       walk_pool;
  logic [17:0]       link_read_b;
  logic [17:0]       walk_link;

  always_ff @(posedge clk) begin
    if (pool_write)
      pool_memory[pool_write_address] <= pool_write_data;
    if (walk_read)
      pool_read_b <= pool_memory[walk_address];
  end

  always_ff @(posedge clk) begin
    if (link_write)
      link_memory[link_address_a] <= link_write_data;
    link_read_b <= link_memory[link_address_b];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [35:0] head_word(input logic partial, input qc_open_t copy);
    return {partial, copy.slot[2:0], copy.air_time, copy.addr};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [35:0] extent_word(input logic [LEN_W-1:0] offset,
                                              input logic [LEN_W-1:0] length,
                                              input logic last,
                                              input logic [LEN_W-1:0] wire_length);
    return 36'(qe_extent_t'{kind: QE_EXTENT, offset: offset, length: length,
                            last: last, wire_length: wire_length});
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  typedef enum logic [3:0] {
    I_IDLE,
    I_ALLOC,
    I_ALLOC_WAIT,
    I_FINISH,
    I_FINISH_FIRST,
    I_FINISH_SHAPE,
    I_COMMIT,
    I_RESOLVE
  } insert_state_t;

  typedef enum logic [1:0] {
    PURPOSE_HEAD,
    PURPOSE_SHAPE,
    PURPOSE_EXTENT,
    PURPOSE_WHOLE
  } purpose_t;

  typedef enum logic [2:0] {
    RESOLVE_FULL,
    RESOLVE_EMPTY,
    RESOLVE_DROP,
    RESOLVE_FLUSHED,
    RESOLVE_SILENT
  } resolve_t;

  typedef enum logic [3:0] {
    W_IDLE,
    W_TAKE,
    W_HEAD_OUT,
    W_READ,
    W_CAPTURE,
    W_STEP,
    W_OUT,
    W_DONE
  } walk_state_t;

  typedef enum logic [1:0] {
    MODE_SERVE,
    MODE_LATE,
    MODE_FLUSH
  } walk_mode_t;

  insert_state_t insert_state;
  purpose_t      purpose;
  resolve_t      resolution;
  walk_state_t   walk_state;
  walk_mode_t    walk_mode;

  // free list and never-used entries
  logic [QIDX_W-1:0] free_head;
  logic [QIDX_W-1:0] free_tail;
  // One entry is left after a pop when the popped entry precedes the tail.
  // The predecessor is kept rather than compared with the popped entry's
  // link, which leaves the block RAM too late.
  logic [QIDX_W-1:0] free_before_tail;
  logic [QIDX_W:0]   fresh;
  // allocation conditions kept as flops and set from the list pointers
  logic              free_many;        // two or more on the free list
  logic              free_one;
  logic              fresh_left;
  logic              fresh_two;        // two or more never used
  logic              reset_done;

  // copy in build
  qc_open_t          current;
  logic              building;
  logic              touched;      // met a flush
  logic              full_failed;
  logic              chain_valid;
  logic [QIDX_W-1:0] chain_head;
  logic [QIDX_W-1:0] chain_shape;
  logic [QIDX_W-1:0] chain_last;
  logic [QIDX_W-1:0] chain_previous;   // entry before chain_last
  logic              pending_valid;
  logic [QIDX_W-1:0] pending_index;
  logic [LEN_W-1:0]  pending_offset;
  logic [LEN_W-1:0]  pending_length;
  logic [LEN_W-1:0]  new_offset;
  logic [LEN_W-1:0]  new_length;
  logic              finish_after;
  /* verilator lint_off UNUSEDSIGNAL */
  qc_partial_t       shape;            // final extent fields unused here
  /* verilator lint_on UNUSEDSIGNAL */

  // pieces of a split copy
  logic              chain_partial;
  logic              header_first;     // the piece's header extent goes first
  logic [LEN_W-1:0]  header_end;
  logic              pending_first;    // the pending extent is the piece's first
  logic [QIDX_W-1:0] first_index;
  logic [LEN_W-1:0]  first_offset;
  logic [LEN_W-1:0]  first_length;
  logic              piece_last;       // the piece in build returns the share
  logic              split_queued;     // an earlier piece is queued, with 2 entries reserved
  logic              marker_build;
  logic              marker_next;      // a release marker follows the resolution
  logic              release_share;
  logic              free_two;

  // class lists
  logic [NUM_CLASSES-1:0]             head_valid;
  logic [NUM_CLASSES-1:0][AIR_W-1:0]  head_air;

  // Copies in the class lists that a flush counts, so markers are left out.
  // A piece stays in the count until the walker passes its shape.
  logic [QIDX_W:0]   queued_copies;
  logic              copy_queued;
  logic              copy_taken;
  logic              lists_drop;
  logic              drop_count;
  logic              copy_more;
  logic              copy_fewer;

  // walker
  logic [1:0]        chosen_class;
  walk_mode_t        chosen_mode;
  logic [1:0]        taken_class;
  logic [QIDX_W-1:0] taken_index;
  logic              taken_partial;
  logic              taken_refill;
  logic              walk_first;
  logic              walk_refill;
  logic [QIDX_W-1:0] walk_last;
  logic [QIDX_W-1:0] walk_previous;    // entry before walk_address in the copy

  // The chain to free stays in taken_index and walk_last, which no walk
  // changes before the insert side has taken it.
  logic              free_request;
  logic [QIDX_W-1:0] free_request_head;
  logic [QIDX_W-1:0] free_request_tail;

  assign free_request_head = taken_index;
  assign free_request_tail = walk_last;

  logic              walk_release_valid;
  logic [SLOT_W-1:0] walk_release_slot;
  logic              insert_release_valid;
  logic [SLOT_W-1:0] insert_release_slot;

  logic [1:0]        settle;

  // release FIFO
  logic [SLOT_W-1:0] release_memory [4];
  logic [2:0]        release_write_pointer;
  logic [2:0]        release_read_pointer;
  logic              release_full;
  logic              release_empty;
  logic              release_push;

  // ==========================================================================
  // Class heads and tails in LUT RAM
  // ==========================================================================

  // The retimer needs every head's air time at once, so those stay in
  // flops. The rest of a head is read only for the chosen class. A commit
  // to an empty class and a refill of another class can write heads in the
  // same cycle, so each has its own memory and a flag per class tells
  // which one holds the head.
  typedef struct packed {
    logic [QIDX_W-1:0] index;
    logic              partial;
    logic [SLOT_W-1:0] slot;
    logic [ADDR_W-1:0] addr;
  } head_t;

  typedef struct packed {
    logic [QIDX_W-1:0] index;          // last entry of the tail copy
    logic [7:0]        upper;          // slot[10:3] kept in a whole copy's link
    logic [AIR_W-1:0]  air;
  } tail_t;

  (* ram_style = "distributed" *) head_t             head_committed [4];
  (* ram_style = "distributed" *) head_t             head_refilled  [4];
  (* ram_style = "distributed" *) tail_t             tail_memory    [4];
  (* ram_style = "distributed" *) logic [QIDX_W-1:0] tail_first     [4];

  logic [NUM_CLASSES-1:0] head_from_walk;
  logic                   head_commit_write;
  logic                   head_refill_write;
  logic                   tail_write;
  head_t                  chosen_head;
  tail_t                  commit_tail;

  // ==========================================================================
  // Retimer
  // ==========================================================================

  logic [AIR_W-1:0] now_local;
  logic             drop_valid;
  logic [1:0]       drop_class;
  logic             serve_valid;
  logic [1:0]       serve_class;

  (* keep *)
  always_ff @(posedge clk)
    now_local <= now;

  fh_retimer retimer (
    .clk         (clk),
    .head_valid  (head_valid),
    .head_air    (head_air),
    .window      (window),
    .now         (now_local),
    .drop_valid  (drop_valid),
    .drop_class  (drop_class),
    .serve_valid (serve_valid),
    .serve_class (serve_class)
  );

  // ==========================================================================
  // Insert side decisions
  // ==========================================================================

  logic              alloc_needs_read;
  logic              alloc_now;
  logic [QIDX_W-1:0] alloc_now_index;
  logic              action_go;
  logic [QIDX_W-1:0] action_index;
  logic              pool_reset_go;
  logic              free_request_go;
  logic [NUM_CLASSES-1:0] class_empty;
  logic [NUM_CLASSES-1:0] class_add;
  logic [NUM_CLASSES-1:0] class_remove;
  logic [1:0]        commit_class;
  logic              commit_link;
  logic              commit_go;
  logic [AIR_W-1:0]  order_difference;
  logic              head_single;

  always_comb begin
    alloc_needs_read = free_many;
    alloc_now        = 1'b0;
    alloc_now_index  = free_head;
    if (free_one) begin
      alloc_now = 1'b1;
    end else if (!free_many && fresh_left) begin
      alloc_now       = 1'b1;
      alloc_now_index = fresh[QIDX_W-1:0];
    end

    pop_read     = insert_state == I_ALLOC && alloc_needs_read && walk_state != W_READ;
    action_go    = (insert_state == I_ALLOC && !alloc_needs_read && alloc_now)
                   || insert_state == I_ALLOC_WAIT;
    // In I_ALLOC_WAIT free_head still holds the entry just popped
    action_index = alloc_now_index;

    pool_reset_go   = insert_state == I_IDLE && flush_any && !reset_done
                      && walk_state == W_IDLE && &class_empty && !free_request;
    free_request_go = insert_state == I_IDLE && !pool_reset_go && free_request;
    cmd_take        = insert_state == I_IDLE && !pool_reset_go && !free_request
                      && cmd_present;

    free_two = free_many || (free_one && fresh_left) || fresh_two;

    commit_class = current.tclass;
    commit_tail  = tail_memory[commit_class];
    chosen_head  = head_from_walk[chosen_class] ? head_refilled[chosen_class]
                                                : head_committed[chosen_class];
    // the chosen class holds one copy when its head is also its tail
    head_single  = chosen_head.index == tail_first[chosen_class];
    // A piece that keeps the share must leave the 2 reserved entries free. A
    // marker is queued in a tx flush or invalid time too, and is walked off
    // behind its pieces.
    commit_go    = insert_state == I_COMMIT
                   && (marker_build ? !flush_all : !flush_any && (piece_last || free_two));
    commit_link  = commit_go && !class_empty[commit_class];
    order_difference = current.air_time - commit_tail.air;

    // A class never gains and loses a copy in the same cycle, because the
    // walker waits out I_COMMIT.
    for (int c = 0; c < NUM_CLASSES; c++) begin
      class_add[c]    = commit_go && commit_class == 2'(c);
      class_remove[c] = walk_state == W_TAKE && insert_state != I_COMMIT
                        && insert_state != I_RESOLVE && chosen_class == 2'(c);
    end
  end

  // ==========================================================================
  // Port A of both RAMs
  // ==========================================================================

  // The enables carry every condition. Address and data follow from the
  // insert state and purpose alone and are don't-care without a write.
  always_comb begin
    pool_write = (action_go && (purpose == PURPOSE_HEAD || purpose == PURPOSE_WHOLE
                                || (purpose == PURPOSE_EXTENT && pending_valid)))
                 || insert_state == I_FINISH || insert_state == I_FINISH_FIRST
                 || insert_state == I_FINISH_SHAPE;

    link_write = (action_go && purpose != PURPOSE_HEAD)
                 || (insert_state == I_IDLE && free_request_go && (free_many || free_one))
                 || commit_link
                 || (insert_state == I_RESOLVE && !insert_release_valid && chain_valid
                     && (free_many || free_one));

    case (insert_state)
      I_FINISH: begin
        pool_write_address = pending_index;
        pool_write_data    = extent_word(pending_offset, pending_length, 1'b1,
                                         pending_first ? shape.wire_length : '0);
      end
      I_FINISH_FIRST: begin
        pool_write_address = first_index;
        pool_write_data    = extent_word(first_offset, first_length, 1'b0, shape.wire_length);
      end
      I_FINISH_SHAPE: begin
        pool_write_address = chain_shape;
        if (marker_build)
          pool_write_data = 36'(qe_shape_t'{kind: QE_SHAPE, default: '0});
        else
          pool_write_data = 36'(qe_shape_t'{kind: QE_SHAPE, length: shape.copy_length,
                                            sections: shape.sections, extents: shape.extents,
                                            first_piece: shape.first_piece,
                                            keep_share: !shape.last_piece, spare: '0});
      end
      default: begin
        if (purpose == PURPOSE_EXTENT) begin
          pool_write_address = pending_index;
          pool_write_data    = extent_word(pending_offset, pending_length, 1'b0, '0);
        end else begin
          pool_write_address = action_index;
          pool_write_data    = head_word(purpose == PURPOSE_HEAD, current);
        end
      end
    endcase

    case (insert_state)
      I_IDLE: begin
        link_address_a  = free_tail;
        link_write_data = {8'd0, free_request_head};
      end
      I_RESOLVE: begin
        link_address_a  = free_tail;
        link_write_data = {8'd0, chain_head};
      end
      I_COMMIT: begin
        link_address_a  = commit_tail.index;
        link_write_data = {commit_tail.upper, chain_head};
      end
      default: begin
        case (purpose)
          PURPOSE_WHOLE: begin
            link_address_a  = action_index;
            link_write_data = {current.slot[10:3], {QIDX_W{1'b0}}};
          end
          PURPOSE_SHAPE: begin
            link_address_a  = chain_last;
            link_write_data = {current.slot[10:3], action_index};
          end
          default: begin
            link_address_a  = chain_last;
            link_write_data = {8'd0, action_index};
          end
        endcase
      end
    endcase
  end

  // ==========================================================================
  // Walker decisions
  // ==========================================================================

  logic       take;
  logic [1:0] take_class;
  walk_mode_t take_mode;
  logic       settled;
  logic       walk_is_last;
  logic       walk_is_shape;
  logic       walk_defer;              // a dropped piece's release waits for its shape
  /* verilator lint_off UNUSEDSIGNAL */
  qe_extent_t walk_extent;             // kind and last bit only
  qe_shape_t  walk_shape;
  /* verilator lint_on UNUSEDSIGNAL */

  // The engine's flag is registered again, because the engine sits across
  // the die.
  logic engine_idle_local;
  logic release_waits;

  always_ff @(posedge clk)
    engine_idle_local <= engine_idle;

  // A dropped later piece or marker can follow a piece of its copy that is
  // still in the read engine, so its release waits until the engine has
  // returned every read.
  assign release_waits = !walk_shape.keep_share && !walk_shape.first_piece
                         && !engine_idle_local && !flush_all;

  // A shape of no extents is a release marker, the last entry of its chain
  assign settled       = settle == 2'd3;
  assign walk_extent   = qe_extent_t'(walk_pool);
  assign walk_shape    = qe_shape_t'(walk_pool);
  assign walk_is_shape = walk_shape.kind == QE_SHAPE;
  assign walk_is_last  = (walk_extent.kind == QE_EXTENT && walk_extent.last)
                         || (walk_is_shape && walk_shape.extents == '0);

  always_comb begin
    take       = 1'b0;
    take_class = 2'd0;
    take_mode  = MODE_SERVE;
    if (walk_state == W_IDLE && !free_request && !walk_release_valid && !flush_all) begin
      if (flush_release) begin
        take_mode = MODE_FLUSH;
        if (head_valid[0]) begin
          take = 1'b1; take_class = 2'd0;
        end else if (head_valid[1]) begin
          take = 1'b1; take_class = 2'd1;
        end else if (head_valid[2]) begin
          take = 1'b1; take_class = 2'd2;
        end
      end else if (settled && drop_valid && head_valid[drop_class]) begin
        take       = 1'b1;
        take_class = drop_class;
        take_mode  = MODE_LATE;
      end else if (settled && serve_valid && head_valid[serve_class] && cp_ready) begin
        take       = 1'b1;
        take_class = serve_class;
        take_mode  = MODE_SERVE;
      end
    end

    // A class tail can be the entry the commit links, so no walker read
    // shares a cycle with I_COMMIT
    walk_read      = walk_state == W_READ && insert_state != I_COMMIT;
    link_address_b = pop_read ? free_head : walk_address;
  end

  // ==========================================================================
  // Flush count
  // ==========================================================================

  // A DU loss resets the store, so no entry needs a walk to be freed. Once
  // the walker is idle the class lists are dropped whole and their copies
  // are counted at one a cycle, where a walk takes nine cycles for each
  // whole copy. The count waits out I_RESOLVE, whose own flush count shares
  // the strobe.
  always_comb begin
    copy_queued = commit_go && (!chain_partial || (!marker_build && shape.extents != '0));
    copy_taken  = (walk_state == W_TAKE && insert_state != I_COMMIT
                   && insert_state != I_RESOLVE && !chosen_head.partial)
                  || (walk_state == W_STEP && !walk_refill && !walk_first && walk_is_shape
                      && walk_shape.extents != '0
                      && !(walk_defer && (insert_state == I_RESOLVE || release_waits)));
    lists_drop  = flush_all && walk_state == W_IDLE && !free_request;
    drop_count  = lists_drop && queued_copies != '0 && insert_state != I_RESOLVE;
    copy_more   = copy_queued && !copy_taken;
    copy_fewer  = !copy_queued && (copy_taken || drop_count);
  end

  // ==========================================================================
  // Head and tail writes
  // ==========================================================================

  assign tail_write        = commit_go;
  assign head_commit_write = commit_go && class_empty[commit_class];
  assign head_refill_write = walk_state == W_STEP && walk_refill;

  always_ff @(posedge clk) begin
    if (tail_write) begin
      tail_memory[commit_class] <= '{index: chain_last,
                                     upper: chain_partial ? 8'd0 : current.slot[10:3],
                                     air:   current.air_time};
      tail_first[commit_class]  <= chain_head;
    end
    if (head_commit_write)
      head_committed[commit_class] <= '{index: chain_head, partial: chain_partial,
                                        slot: current.slot, addr: current.addr};
    if (head_refill_write)
      head_refilled[taken_class] <= '{index: walk_address, partial: walk_pool[35],
                                      slot: {walk_link[17:10], walk_pool[34:32]},
                                      addr: walk_pool[13:0]};
  end

  // A class never has its head committed and refilled in one cycle
  always_ff @(posedge clk)
    for (int c = 0; c < NUM_CLASSES; c++)
      if (head_refill_write && taken_class == 2'(c))
        head_air[c] <= walk_pool[31:14];
      else if (head_commit_write && commit_class == 2'(c))
        head_air[c] <= current.air_time;

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // views of one command payload
  /* verilator lint_off UNUSEDSIGNAL */
  qc_open_t    cmd_open;
  qc_extent_t  cmd_extent;
  qc_partial_t cmd_partial;
  qc_end_t     cmd_end;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cmd_open    = qc_open_t'(head_cmd.payload);
  assign cmd_extent  = qc_extent_t'(head_cmd.payload);
  assign cmd_partial = qc_partial_t'(head_cmd.payload);
  assign cmd_end     = qc_end_t'(head_cmd.payload);

  always_ff @(posedge clk) begin
    ev_q_full       <= 1'b0;
    ev_out_of_order <= 1'b0;
    ev_msg_empty    <= 1'b0;
    ev_flushed      <= 1'b0;
    ev_bad_frame    <= 1'b0;
    ev_late_queue   <= 1'b0;

    if (rst) begin
      insert_state         <= I_IDLE;
      walk_state           <= W_IDLE;
      fresh                <= '0;
      free_many            <= 1'b0;
      free_one             <= 1'b0;
      fresh_left           <= 1'b1;
      fresh_two            <= 1'b1;
      reset_done           <= 1'b0;
      building             <= 1'b0;
      chain_valid          <= 1'b0;
      class_empty          <= '1;
      head_valid           <= '0;
      free_request         <= 1'b0;
      walk_release_valid   <= 1'b0;
      walk_defer           <= 1'b0;
      insert_release_valid <= 1'b0;
      cp_valid             <= 1'b0;
      settle               <= '0;
      queued_copies        <= '0;
    end else begin

      if (settle != 2'd3)
        settle <= settle + 2'd1;

      for (int c = 0; c < NUM_CLASSES; c++)
        if (class_add[c])
          class_empty[c] <= 1'b0;
        else if (class_remove[c])
          class_empty[c] <= head_single;

      // one adder for plus or minus one, since a drop never meets the others
      queued_copies <= queued_copies + {{QIDX_W{copy_fewer}}, copy_more || copy_fewer};
      if (lists_drop) begin
        class_empty <= '1;
        head_valid  <= '0;
      end
      if (drop_count)
        ev_flushed <= 1'b1;

      if (!flush_any)
        reset_done <= 1'b0;

      // ----------------------------------------------------------------------
      // Insert side
      // ----------------------------------------------------------------------

      case (insert_state)

        I_IDLE: begin
          if (pool_reset_go) begin
            fresh       <= '0;
            free_many   <= 1'b0;
            free_one    <= 1'b0;
            fresh_left  <= 1'b1;
            fresh_two   <= 1'b1;
            chain_valid <= 1'b0;
            reset_done  <= 1'b1;
            if (building)
              touched <= 1'b1;
          end else if (free_request_go) begin
            if (!free_many && !free_one)
              free_head <= free_request_head;
            free_tail        <= free_request_tail;
            free_before_tail <= taken_partial ? walk_previous : free_tail;
            // a partial copy holds a head and a shape at least
            free_many    <= free_many || free_one || taken_partial;
            free_one     <= !free_many && !free_one && !taken_partial;
            free_request <= 1'b0;
          end else if (cmd_take) begin
            case (head_cmd.op)
              QC_OPEN, QC_OPEN_WHOLE: begin
                current       <= cmd_open;
                building      <= 1'b1;
                touched       <= flush_any;
                full_failed   <= 1'b0;
                chain_valid   <= 1'b0;
                pending_valid <= 1'b0;
                split_queued  <= 1'b0;
                marker_build  <= 1'b0;
                marker_next   <= 1'b0;
                header_first  <= 1'b0;
                piece_last    <= 1'b1;
                release_share <= 1'b1;
                if (head_cmd.op == QC_OPEN_WHOLE) begin
                  if (flush_any) begin
                    resolution   <= RESOLVE_FLUSHED;
                    insert_state <= I_RESOLVE;
                  end else begin
                    purpose      <= PURPOSE_WHOLE;
                    insert_state <= I_ALLOC;
                  end
                end
              end

              QC_EXTENT: begin
                new_offset   <= cmd_extent.offset;
                new_length   <= cmd_extent.length;
                header_first <= cmd_extent.with_header;
                header_end   <= cmd_extent.header_end;
                finish_after <= 1'b0;
                if (flush_any)
                  touched <= 1'b1;
                if (!flush_any && !touched && !full_failed) begin
                  purpose      <= chain_valid ? PURPOSE_EXTENT : PURPOSE_HEAD;
                  insert_state <= I_ALLOC;
                end
              end

              // A piece dropped for room keeps the share for the copy's later
              // pieces. The last piece of a split copy that finds no room is
              // replaced by a marker.
              QC_PARTIAL: begin
                shape         <= cmd_partial;
                new_offset    <= cmd_partial.offset;
                new_length    <= cmd_partial.length;
                header_first  <= cmd_partial.with_header && cmd_partial.extent_valid;
                header_end    <= cmd_partial.header_end;
                finish_after  <= 1'b1;
                piece_last    <= cmd_partial.last_piece;
                release_share <= cmd_partial.last_piece && !split_queued;
                marker_next   <= cmd_partial.last_piece && split_queued && !flush_all;
                if (flush_any || touched) begin
                  touched      <= 1'b1;
                  resolution   <= RESOLVE_FLUSHED;
                  insert_state <= I_RESOLVE;
                end else if (full_failed) begin
                  resolution   <= RESOLVE_FULL;
                  insert_state <= I_RESOLVE;
                end else if (cmd_partial.extent_valid) begin
                  marker_next  <= 1'b0;
                  purpose      <= chain_valid ? PURPOSE_EXTENT : PURPOSE_HEAD;
                  insert_state <= I_ALLOC;
                end else if (chain_valid) begin
                  marker_next  <= 1'b0;
                  insert_state <= I_FINISH;
                end else begin
                  resolution   <= RESOLVE_EMPTY;
                  insert_state <= I_RESOLVE;
                end
              end

              QC_WHOLE: begin
                if (flush_any || touched) begin
                  resolution   <= RESOLVE_FLUSHED;
                  insert_state <= I_RESOLVE;
                end else begin
                  purpose      <= PURPOSE_WHOLE;
                  insert_state <= I_ALLOC;
                end
              end

              // An empty remainder after a split is counted nowhere
              QC_EMPTY: begin
                piece_last    <= 1'b1;
                resolution    <= cmd_end.split ? RESOLVE_SILENT : RESOLVE_EMPTY;
                marker_next   <= split_queued && !flush_all;
                release_share <= !split_queued;
                insert_state  <= I_RESOLVE;
              end

              // The open piece counts as a bad frame unless it is an empty
              // remainder
              default: begin
                piece_last    <= 1'b1;
                if (cmd_end.split && !cmd_end.piece_passed)
                  resolution <= RESOLVE_SILENT;
                else
                  resolution <= (flush_any || touched) ? RESOLVE_FLUSHED : RESOLVE_DROP;
                marker_next   <= split_queued && !flush_all;
                release_share <= !split_queued;
                insert_state  <= I_RESOLVE;
              end
            endcase
          end
        end

        // --------------------------------------------------------------------
        I_ALLOC: begin
          if (alloc_needs_read) begin
            if (pop_read) begin
              free_many    <= free_head != free_before_tail;
              free_one     <= free_head == free_before_tail;
              insert_state <= I_ALLOC_WAIT;
            end
          end else if (alloc_now) begin
            if (free_one) begin
              free_one   <= 1'b0;
            end else begin
              fresh      <= fresh + 1'b1;
              fresh_left <= fresh != (QIDX_W+1)'(QUEUE_ENTRIES - 1);
              fresh_two  <= fresh_two && fresh != (QIDX_W+1)'(QUEUE_ENTRIES - 2);
            end
          end else begin
            full_failed <= 1'b1;
            if (marker_build) begin
              // The reservation makes this unreachable. The share is
              // returned rather than lost.
              resolution    <= RESOLVE_SILENT;
              release_share <= 1'b1;
              marker_next   <= 1'b0;
              insert_state  <= I_RESOLVE;
            end else if (purpose == PURPOSE_WHOLE || finish_after) begin
              resolution    <= RESOLVE_FULL;
              release_share <= piece_last && !split_queued;
              marker_next   <= piece_last && split_queued;
              insert_state  <= I_RESOLVE;
            end else begin
              insert_state <= I_IDLE;
            end
          end
        end

        I_ALLOC_WAIT: begin
          free_head <= link_read_b[QIDX_W-1:0];
        end

        // --------------------------------------------------------------------
        I_FINISH: begin
          insert_state <= pending_first ? I_FINISH_SHAPE : I_FINISH_FIRST;
        end

        I_FINISH_FIRST: begin
          insert_state <= I_FINISH_SHAPE;
        end

        I_FINISH_SHAPE: begin
          insert_state <= I_COMMIT;
        end

        I_COMMIT: begin
          if (!commit_go) begin
            resolution   <= flush_any ? RESOLVE_FLUSHED : RESOLVE_FULL;
            if (flush_any)
              touched <= 1'b1;
            if (marker_build)
              resolution <= RESOLVE_SILENT;
            release_share <= piece_last && !split_queued;
            marker_next   <= piece_last && split_queued && !marker_build && !flush_all;
            insert_state  <= I_RESOLVE;
          end else begin
            if (class_empty[commit_class]) begin
              head_valid[commit_class]   <= 1'b1;
              head_from_walk[commit_class] <= 1'b0;
              settle                     <= '0;
            end else if (!marker_build) begin
              // The class shares one window, so comparing air times compares
              // the openings.
              ev_out_of_order <= order_difference[AIR_W-1];
            end
            chain_valid   <= 1'b0;
            pending_valid <= 1'b0;
            full_failed   <= 1'b0;
            marker_build  <= 1'b0;
            building      <= !piece_last;
            split_queued  <= split_queued || !piece_last;
            insert_state  <= I_IDLE;
          end
        end

        // --------------------------------------------------------------------
        I_RESOLVE: begin
          if (!insert_release_valid) begin
            if (chain_valid) begin
              if (!free_many && !free_one)
                free_head <= chain_head;
              free_tail        <= chain_last;
              free_before_tail <= chain_head != chain_last ? chain_previous : free_tail;
              free_many  <= free_many || free_one || chain_head != chain_last;
              free_one   <= !free_many && !free_one && chain_head == chain_last;
            end
            chain_valid          <= 1'b0;
            pending_valid        <= 1'b0;
            full_failed          <= 1'b0;
            building             <= !piece_last;
            insert_release_valid <= !flush_all && release_share;
            insert_release_slot  <= current.slot;
            ev_q_full            <= resolution == RESOLVE_FULL;
            ev_msg_empty         <= resolution == RESOLVE_EMPTY;
            ev_flushed           <= resolution == RESOLVE_FLUSHED;
            // the frame ended bad before the piece's shape was fixed
            ev_bad_frame         <= resolution == RESOLVE_DROP;
            if (marker_next) begin
              marker_next   <= 1'b0;
              marker_build  <= 1'b1;
              building      <= 1'b1;
              piece_last    <= 1'b1;
              finish_after  <= 1'b1;
              purpose       <= PURPOSE_HEAD;
              insert_state  <= I_ALLOC;
            end else begin
              insert_state  <= I_IDLE;
            end
          end
        end

        default: insert_state <= I_IDLE;
      endcase

      // allocation actions, in I_ALLOC or I_ALLOC_WAIT
      if (action_go) begin
        case (purpose)
          PURPOSE_HEAD: begin
            chain_valid   <= 1'b1;
            chain_partial <= 1'b1;
            chain_head    <= action_index;
            chain_last    <= action_index;
            purpose       <= PURPOSE_SHAPE;
            insert_state  <= I_ALLOC;
          end
          PURPOSE_SHAPE: begin
            chain_shape    <= action_index;
            chain_previous <= chain_last;
            chain_last     <= action_index;
            purpose        <= PURPOSE_EXTENT;
            insert_state   <= marker_build ? I_FINISH_SHAPE : I_ALLOC;
          end
          PURPOSE_EXTENT: begin
            chain_previous <= chain_last;
            chain_last     <= action_index;
            pending_valid  <= 1'b1;
            pending_index  <= action_index;
            pending_first  <= !pending_valid;
            pending_offset <= header_first ? '0 : new_offset;
            pending_length <= header_first ? header_end : new_length;
            header_first   <= 1'b0;
            if (!pending_valid) begin
              first_index  <= action_index;
              first_offset <= header_first ? '0 : new_offset;
              first_length <= header_first ? header_end : new_length;
            end
            insert_state   <= header_first ? I_ALLOC : finish_after ? I_FINISH : I_IDLE;
          end
          default: begin
            chain_valid   <= 1'b1;
            chain_partial <= 1'b0;
            chain_head    <= action_index;
            chain_last    <= action_index;
            pending_valid <= 1'b0;
            insert_state  <= I_COMMIT;
          end
        endcase
      end

      // ----------------------------------------------------------------------
      // Walker
      // ----------------------------------------------------------------------

      case (walk_state)

        // The choice is registered and carried out a cycle later. Only the
        // walker clears a head, so the chosen one is still there.
        W_IDLE: begin
          if (take) begin
            chosen_class <= take_class;
            chosen_mode  <= take_mode;
            walk_state   <= W_TAKE;
          end
        end

        // No take while the insert side commits or resolves, so a class never
        // gains and loses its head in one cycle and two flush counts never
        // meet.
        W_TAKE: begin
          if (insert_state != I_COMMIT && insert_state != I_RESOLVE) begin
            taken_class   <= chosen_class;
            taken_index   <= chosen_head.index;
            taken_partial <= chosen_head.partial;
            taken_refill  <= !head_single;
            head_valid[chosen_class]  <= 1'b0;
            settle        <= '0;
            walk_mode     <= chosen_mode;
            walk_first    <= 1'b1;
            walk_refill   <= 1'b0;
            walk_address  <= chosen_head.index;
            walk_defer    <= 1'b0;
            if (chosen_mode == MODE_SERVE) begin
              cp_valid   <= 1'b1;
              cp_entry   <= 36'(qe_head_t'{
                              kind:     chosen_head.partial ? QE_PARTIAL : QE_WHOLE,
                              tclass:   chosen_class,
                              air_time: head_air[chosen_class],
                              addr:     chosen_head.addr});
              walk_state <= W_HEAD_OUT;
            end else if (chosen_head.partial) begin
              // A piece may keep the share and a marker is not counted, which
              // its shape entry tells.
              walk_defer         <= 1'b1;
              walk_release_slot  <= chosen_head.slot;
              walk_state         <= W_READ;
            end else begin
              walk_release_valid <= !flush_all;
              walk_release_slot  <= chosen_head.slot;
              ev_late_queue      <= chosen_mode == MODE_LATE;
              ev_flushed         <= chosen_mode == MODE_FLUSH;
              walk_state         <= W_READ;
            end
          end
        end

        // A DU loss resets the store, so a copy is walked off without the
        // engine. A whole copy the engine has not taken is counted here, and
        // a piece at its shape, which the engine never gets.
        W_HEAD_OUT: begin
          if (cp_ready || (flush_all && insert_state != I_RESOLVE)) begin
            cp_valid   <= 1'b0;
            walk_state <= W_READ;
            if (flush_all) begin
              walk_mode  <= MODE_FLUSH;
              walk_defer <= taken_partial;
            end
            if (!cp_ready)
              ev_flushed <= !taken_partial;
          end
        end

        W_READ: begin
          if (walk_read)
            walk_state <= W_CAPTURE;
        end

        W_CAPTURE: begin
          walk_pool  <= pool_read_b;
          walk_link  <= link_read_b;
          walk_state <= W_STEP;
        end

        W_STEP: begin
          if (walk_refill) begin
            head_valid[taken_class]   <= 1'b1;
            head_from_walk[taken_class] <= 1'b1;
            settle                    <= '0;
            walk_state                <= W_IDLE;
          end else if (walk_first) begin
            walk_first <= 1'b0;
            if (taken_partial) begin
              walk_address  <= walk_link[QIDX_W-1:0];
              walk_previous <= walk_address;
              walk_state    <= W_READ;
            end else begin
              walk_last  <= walk_address;
              walk_state <= W_DONE;
            end
          end else if (walk_mode == MODE_SERVE) begin
            cp_valid   <= 1'b1;
            cp_entry   <= walk_pool;
            walk_state <= W_OUT;
          end else if (walk_defer && walk_is_shape) begin
            // held while the insert side resolves, so two flush counts never meet
            if (insert_state != I_RESOLVE && !release_waits) begin
              walk_defer         <= 1'b0;
              walk_release_valid <= !flush_all && !walk_shape.keep_share;
              ev_late_queue      <= walk_mode == MODE_LATE && walk_shape.extents != '0;
              ev_flushed         <= walk_mode == MODE_FLUSH && walk_shape.extents != '0;
              if (walk_is_last) begin
                walk_last  <= walk_address;
                walk_state <= W_DONE;
              end else begin
                walk_address  <= walk_link[QIDX_W-1:0];
                walk_previous <= walk_address;
                walk_state    <= W_READ;
              end
            end
          end else if (walk_is_last) begin
            walk_last  <= walk_address;
            walk_state <= W_DONE;
          end else begin
            walk_address  <= walk_link[QIDX_W-1:0];
            walk_previous <= walk_address;
            walk_state    <= W_READ;
          end
        end

        W_OUT: begin
          if (cp_ready || (flush_all && insert_state != I_RESOLVE)) begin
            cp_valid <= 1'b0;
            if (flush_all)
              walk_mode <= MODE_FLUSH;
            if (!cp_ready)
              ev_flushed <= walk_is_shape && walk_shape.extents != '0;
            if (walk_is_last) begin
              walk_last  <= walk_address;
              walk_state <= W_DONE;
            end else begin
              walk_address  <= walk_link[QIDX_W-1:0];
              walk_previous <= walk_address;
              walk_state    <= W_READ;
            end
          end
        end

        // The last link of a copy is read before its chain is freed, because
        // it may point at the next copy of the class.
        W_DONE: begin
          free_request         <= 1'b1;
          if (taken_refill) begin
            walk_refill  <= 1'b1;
            walk_address <= walk_link[QIDX_W-1:0];
            walk_state   <= W_READ;
          end else begin
            walk_state   <= W_IDLE;
          end
        end

        default: walk_state <= W_IDLE;
      endcase

      // ----------------------------------------------------------------------
      // Releases
      // ----------------------------------------------------------------------

      if (flush_all) begin
        walk_release_valid   <= 1'b0;
        insert_release_valid <= 1'b0;
      end else if (!release_full) begin
        if (walk_release_valid)
          walk_release_valid <= 1'b0;
        else if (insert_release_valid)
          insert_release_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Release FIFO
  // ==========================================================================


  assign release_full  = release_write_pointer - release_read_pointer == 3'd4;
  assign release_empty = release_write_pointer == release_read_pointer;
  assign release_push  = !flush_all && !release_full
                         && (walk_release_valid || insert_release_valid);

  always_ff @(posedge clk) begin
    if (release_push)
      release_memory[release_write_pointer[1:0]] <= walk_release_valid ? walk_release_slot
                                                                       : insert_release_slot;
  end

  always_ff @(posedge clk) begin
    if (rst || flush_all) begin
      release_write_pointer <= '0;
      release_read_pointer  <= '0;
    end else begin
      release_write_pointer <= release_write_pointer + 3'(release_push);
      release_read_pointer  <= release_read_pointer + 3'(rel_valid && rel_ready);
    end
  end

  assign rel_valid = !release_empty && !flush_all;
  assign rel_slot  = release_memory[release_read_pointer[1:0]];

  // ==========================================================================
  // Flush status
  // ==========================================================================

  assign flushed = flush_any && reset_done && !cmd_present && cmd_stored == 0
                   && insert_state == I_IDLE
                   && !building && walk_state == W_IDLE && !free_request && queued_copies == '0
                   && release_empty && !walk_release_valid && !insert_release_valid;

`ifndef SYNTHESIS
  // ==========================================================================
  // Entry counts for the assertions and the testbench
  // ==========================================================================

  logic [QIDX_W:0]                  free_count;
  logic [QIDX_W:0]                  chain_entries;
  logic [QIDX_W:0]                  walk_entries;
  logic [QIDX_W:0]                  free_request_entries;
  logic [NUM_CLASSES-1:0][QIDX_W:0] class_count;
  walk_state_t                      walk_state_last;

  always_ff @(posedge clk) begin
    walk_state_last <= walk_state;

    if (action_go)
      chain_entries <= purpose == PURPOSE_HEAD || purpose == PURPOSE_WHOLE
                       ? (QIDX_W+1)'(1) : chain_entries + 1'b1;

    if (walk_state == W_TAKE && insert_state != I_COMMIT && insert_state != I_RESOLVE)
      walk_entries <= 1;
    else if (walk_state == W_READ
             && (walk_state_last == W_STEP || walk_state_last == W_OUT))
      walk_entries <= walk_entries + 1'b1;
    if (walk_state == W_DONE)
      free_request_entries <= walk_entries;

    for (int c = 0; c < NUM_CLASSES; c++)
      class_count[c] <= class_count[c] + (QIDX_W+1)'(class_add[c])
                        - (QIDX_W+1)'(class_remove[c]);
    if (lists_drop)
      class_count <= '0;

    if (pool_reset_go)
      free_count <= '0;
    else if (free_request_go)
      free_count <= free_count + free_request_entries;
    else if (pop_read)
      free_count <= free_count - 1'b1;
    else if (insert_state == I_ALLOC && !alloc_needs_read && free_one)
      free_count <= '0;
    else if (insert_state == I_RESOLVE && !insert_release_valid && chain_valid)
      free_count <= free_count + chain_entries;

    if (rst) begin
      free_count   <= '0;
      class_count  <= '0;
      walk_entries <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(cmd_valid && cmd_stored + 5'(cmd_present) == 5'(CMD_DEPTH)))
        else $error("fh_port_queue: command FIFO overflow");
      assert (walk_entries <= (QIDX_W+1)'(QUEUE_ENTRIES))
        else $error("fh_port_queue: runaway walk");
      // A port-B read never meets a port-A write of the same entry, because
      // the walker reads only queued entries and never in I_COMMIT, and port
      // A writes only the copy in build, a class tail in I_COMMIT, or free
      // ones.
      assert (!(link_write && link_address_a == link_address_b && (walk_read || pop_read)))
        else $error("fh_port_queue: link RAM read and write meet at %0d", link_address_b);
      assert (!(pool_write && pool_write_address == walk_address && walk_read))
        else $error("fh_port_queue: pool RAM read and write meet at %0d", walk_address);
      assert (free_many == (free_count >= 2) && free_one == (free_count == 1)
              && fresh_left == (fresh < (QIDX_W+1)'(QUEUE_ENTRIES)))
        else $error("fh_port_queue: allocation flags out of step");
      for (int c = 0; c < NUM_CLASSES; c++)
        assert (class_empty[c] == (class_count[c] == 0))
          else $error("fh_port_queue: class %0d empty flag out of step", c);
      if (walk_state == W_IDLE)
        for (int c = 0; c < NUM_CLASSES; c++)
          assert (head_valid[c] == (class_count[c] != 0))
            else $error("fh_port_queue: class %0d head cache out of step", c);
      assert (!(walk_state == W_IDLE && !flush_all && &class_empty && queued_copies != 0))
        else $error("fh_port_queue: %0d copies counted in empty class lists", queued_copies);
    end
  end
`endif

endmodule
