-- ============================================================================
-- buffer_protocol.m : payload store frame, copy and release protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PORTS       : 2;
  SLOTS       : 3;
  RING        : 8;    -- store words
  MAX_DATA    : 2;    -- data words per frame, after the metadata word
  CLASSES     : 2;
  QUEUE_DEPTH : 2;
  FIFO_DEPTH  : 2;

  -- 0 none, 1 second release, 2 reclaim ignores count,
  -- 3 read ignores the writer pointer, 4 retimer serves the class tail
  PLANTED_BUG : 0;

-- Ports and classes are symmetric because the count engine may take the
-- FIFOs in any order, which covers the fixed priority of the RTL.
type
  port_t   : scalarset(PORTS);
  class_t  : scalarset(CLASSES);
  slot_t   : 0..SLOTS-1;
  addr_t   : 0..RING-1;
  length_t : 1..MAX_DATA;
  offset_t : 0..MAX_DATA;

  status_t : enum { PENDING, GOOD, BAD };

  -- Frame table entry, metadata word and share bits. The share bits are a
  -- checking aid: a bit is set for a candidate port and cleared when the
  -- count engine applies that port's release.
  frame_t : record
    used   : boolean;
    start  : addr_t;
    count  : 0..PORTS;
    length : length_t;
    status : status_t;
    share  : array [port_t] of boolean;
  end;

  -- The slot field is a checking aid. The RTL learns the slot from the
  -- metadata word.
  entry_t : record
    addr : addr_t;
    slot : slot_t;
  end;

  queue_t : record
    fill  : 0..QUEUE_DEPTH;
    entry : array [0..QUEUE_DEPTH-1] of entry_t;
  end;

  fifo_t : record
    fill : 0..FIFO_DEPTH;
    slot : array [0..FIFO_DEPTH-1] of slot_t;
  end;

  engine_phase_t : enum { IDLE, META, DATA, FINAL };

  engine_t : record
    phase  : engine_phase_t;
    drop   : boolean;    -- read the metadata word, then release
    class  : class_t;
    start  : addr_t;
    slot   : slot_t;
    offset : offset_t;   -- data word to read next
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- Addresses are kept relative to the start of the tail frame and slot
-- numbers relative to the tail slot. The reclaimer rotates both when it
-- frees the tail. Ring and slot arithmetic is modular in the RTL, so the
-- rotation only merges states that differ in ring position.
var
  resets     : boolean;   -- DU loss and tx reset can occur in this run
  ingress    : enum { OPEN, CLOSING };

  ring_head  : addr_t;
  write_ptr  : addr_t;
  slots_used : 0..SLOTS;
  writing    : boolean;
  words      : 0..MAX_DATA;   -- data words written in the current frame
  offer      : array [port_t] of boolean;

  frame      : array [slot_t] of frame_t;
  queue      : array [port_t] of array [class_t] of queue_t;
  engine     : array [port_t] of engine_t;
  release    : array [port_t] of fifo_t;
  flushing   : array [port_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function ring_add(a : addr_t; n : 0..RING) : addr_t;
begin
  return (a + n) % RING;
end;

function ring_distance(first : addr_t; last : addr_t) : addr_t;
begin
  return (last + RING - first) % RING;
end;

function last_slot() : slot_t;
begin
  return slots_used - 1;
end;

-- Words between the head and the start of the tail frame
function free_words() : 0..RING;
begin
  if slots_used = 0 then
    return RING;
  end;
  return ring_distance(ring_head, frame[0].start);
end;

function used_words() : 0..SLOTS * (MAX_DATA + 1);
var n : 0..SLOTS * (MAX_DATA + 1);
begin
  n := 0;
  for s : slot_t do
    if frame[s].used then
      n := n + frame[s].length + 1;
    end;
  end;
  return n;
end;

function shares(s : slot_t) : 0..PORTS;
var n : 0..PORTS;
begin
  n := 0;
  for p : port_t do
    if frame[s].share[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

function readable(a : addr_t) : boolean;
begin
  return a != write_ptr | PLANTED_BUG = 3;
end;

-- Any copy, queue entry, release or offer of port p for slot s
function holds_slot(p : port_t; s : slot_t) : boolean;
begin
  if engine[p].phase != IDLE & engine[p].slot = s then
    return true;
  end;
  for c : class_t do
    for i : 0..QUEUE_DEPTH-1 do
      if i < queue[p][c].fill & queue[p][c].entry[i].slot = s then
        return true;
      end;
    end;
  end;
  for i : 0..FIFO_DEPTH-1 do
    if i < release[p].fill & release[p].slot[i] = s then
      return true;
    end;
  end;
  return offer[p] & slots_used > 0 & s = last_slot();
end;

procedure post_release(p : port_t; s : slot_t);
begin
  assert release[p].fill < FIFO_DEPTH "release FIFO overflow";
  release[p].slot[release[p].fill] := s;
  release[p].fill := release[p].fill + 1;
end;

procedure pop_release(p : port_t);
begin
  for i : 1..FIFO_DEPTH-1 do
    if i < release[p].fill then
      release[p].slot[i-1] := release[p].slot[i];
    end;
  end;
  release[p].fill := release[p].fill - 1;
  undefine release[p].slot[release[p].fill];
end;

procedure pop_queue(p : port_t; c : class_t);
begin
  for i : 1..QUEUE_DEPTH-1 do
    if i < queue[p][c].fill then
      queue[p][c].entry[i-1] := queue[p][c].entry[i];
    end;
  end;
  queue[p][c].fill := queue[p][c].fill - 1;
  undefine queue[p][c].entry[queue[p][c].fill];
end;

procedure stop_engine(p : port_t);
begin
  undefine engine[p];
  engine[p].phase := IDLE;
end;

procedure clear_frame(s : slot_t);
begin
  undefine frame[s];
  frame[s].used := false;
  for p : port_t do
    frame[s].share[p] := false;
  end;
end;

-- Store read by port p, checked against the frame that owns the word
procedure check_read(p : port_t; s : slot_t; a : addr_t);
var offset : addr_t;
begin
  assert frame[s].used "read of a free slot";
  assert frame[s].share[p] "read by a port without a share";
  offset := ring_distance(frame[s].start, a);
  assert offset <= frame[s].length "read outside the frame";
  assert frame[s].status != PENDING
       | (writing & s = last_slot() & offset <= words)
       "read of an unwritten word";
end;

-- Rotate addresses by n words and slot numbers by one slot
procedure rotate(n : addr_t);
var old : frame_t;
begin
  old := frame[0];
  for s : 0..SLOTS-2 do
    frame[s] := frame[s+1];
  end;
  frame[SLOTS-1] := old;
  for s : slot_t do
    if frame[s].used then
      frame[s].start := ring_distance(n, frame[s].start);
    end;
  end;

  ring_head := ring_distance(n, ring_head);
  write_ptr := ring_distance(n, write_ptr);

  for p : port_t do
    for c : class_t do
      for i : 0..QUEUE_DEPTH-1 do
        if i < queue[p][c].fill then
          queue[p][c].entry[i].addr := ring_distance(n, queue[p][c].entry[i].addr);
          queue[p][c].entry[i].slot := (queue[p][c].entry[i].slot + SLOTS - 1) % SLOTS;
        end;
      end;
    end;
    if engine[p].phase != IDLE then
      engine[p].start := ring_distance(n, engine[p].start);
      engine[p].slot  := (engine[p].slot + SLOTS - 1) % SLOTS;
    end;
    for i : 0..FIFO_DEPTH-1 do
      if i < release[p].fill then
        release[p].slot[i] := (release[p].slot[i] + SLOTS - 1) % SLOTS;
      end;
    end;
  end;
end;

procedure reset_store();
begin
  ring_head  := 0;
  write_ptr  := 0;
  slots_used := 0;
  writing    := false;
  undefine words;
  for s : slot_t do
    clear_frame(s);
  end;
  for p : port_t do
    offer[p] := false;
    for c : class_t do
      undefine queue[p][c];
      queue[p][c].fill := 0;
    end;
    stop_engine(p);
    undefine release[p];
    release[p].fill := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset with_resets : boolean do
  startstate "start"
  begin
    resets  := with_resets;
    ingress := OPEN;
    reset_store();
    for p : port_t do
      flushing[p] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Builder and writer
-- ----------------------------------------------------------------------------

-- One word is always left free. A full ring would put the writer pointer
-- on the start of the tail frame, and its readers would stall there.
-- A frame that finds no slot or too little space is dropped whole and
-- changes no state, so it has no rule.
ruleset length : length_t; picked : port_t; spread : 0..2 do
  rule "accept frame"
    ingress = OPEN & !writing
    & forall p : port_t do !offer[p] endforall
    & slots_used < SLOTS & free_words() > length + 1
  ==>
  var s : slot_t;
  begin
    s := slots_used;

    -- no live word reused
    for t : slot_t do
      if frame[t].used then
        for i : 0..MAX_DATA do
          if i <= length then
            assert ring_distance(frame[t].start, ring_add(ring_head, i))
                   > frame[t].length "allocation overlaps a live frame";
          end;
        end;
      end;
    end;

    -- table entry, candidates none, one or every port
    frame[s].used  := true;
    frame[s].start := ring_head;
    frame[s].count := 0;
    for p : port_t do
      frame[s].share[p] := spread = 2 | (spread = 1 & p = picked);
      if frame[s].share[p] then
        frame[s].count := frame[s].count + 1;
      end;
    end;

    -- metadata word
    frame[s].length := length;
    frame[s].status := PENDING;
    write_ptr := ring_add(write_ptr, 1);
    words     := 0;
    writing   := true;

    -- offers only after both
    for p : port_t do
      offer[p] := frame[s].share[p];
    end;

    ring_head  := ring_add(ring_head, length + 1);
    slots_used := slots_used + 1;
  end;
end;

-- The last data word stays behind the pointer until the status is in
-- the metadata word.
rule "write data word"
  writing & words + 1 < frame[last_slot()].length
==>
begin
  words     := words + 1;
  write_ptr := ring_add(write_ptr, 1);
end;

ruleset good : boolean do
  rule "end of frame"
    writing
    & (!good | (words + 1 = frame[last_slot()].length
                & forall p : port_t do !offer[p] endforall))
  ==>
  begin
    frame[last_slot()].status := good ? GOOD : BAD;
    write_ptr := ring_head;
    writing   := false;
    undefine words;
  end;
end;

-- ----------------------------------------------------------------------------
-- Copy offers
-- ----------------------------------------------------------------------------

ruleset p : port_t; c : class_t do
  rule "enqueue copy"
    offer[p] & ingress = OPEN & !flushing[p]
    & frame[last_slot()].status != BAD
    & queue[p][c].fill < QUEUE_DEPTH
  ==>
  var s : slot_t;
  begin
    s := last_slot();
    assert frame[s].used "enqueue of a free slot";
    assert frame[s].share[p] "enqueue to a port that is not a candidate";
    queue[p][c].entry[queue[p][c].fill].addr := frame[s].start;
    queue[p][c].entry[queue[p][c].fill].slot := s;
    queue[p][c].fill := queue[p][c].fill + 1;
    offer[p] := false;
  end;
end;

-- Queue full, no section left after filtering, frame ended bad or port
-- in reset
ruleset p : port_t do
  rule "refuse copy"
    offer[p] & release[p].fill < FIFO_DEPTH
  ==>
  begin
    post_release(p, last_slot());
    offer[p] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Retimer
-- ----------------------------------------------------------------------------

-- A late or flushed head also goes through the read engine, which reads
-- the metadata word for the slot number and then releases it.
ruleset p : port_t; c : class_t; late : boolean do
  rule "serve class head"
    ingress = OPEN & engine[p].phase = IDLE & queue[p][c].fill > 0
    & (late | !flushing[p])
  ==>
  var i : 0..QUEUE_DEPTH-1;
  begin
    i := 0;
    if PLANTED_BUG = 4 then
      i := queue[p][c].fill - 1;
    end;

    engine[p].phase  := META;
    engine[p].drop   := late;
    engine[p].class  := c;
    engine[p].start  := queue[p][c].entry[i].addr;
    engine[p].slot   := queue[p][c].entry[i].slot;
    engine[p].offset := 1;

    if i = 0 then
      pop_queue(p, c);
    else
      queue[p][c].fill := i;
      undefine queue[p][c].entry[i];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Read engine
-- ----------------------------------------------------------------------------

ruleset p : port_t do
  rule "read metadata word"
    engine[p].phase = META & readable(engine[p].start)
    & release[p].fill < FIFO_DEPTH
  ==>
  var s : slot_t;
  begin
    s := engine[p].slot;
    check_read(p, s, engine[p].start);
    assert frame[s].start = engine[p].start "entry points at another frame";

    if engine[p].drop | flushing[p] | frame[s].status = BAD then
      post_release(p, s);
      stop_engine(p);
    else
      engine[p].phase := DATA;
    end;
  end;

  rule "read data word"
    engine[p].phase = DATA
    & readable(ring_add(engine[p].start, engine[p].offset))
  ==>
  var s : slot_t;
  begin
    s := engine[p].slot;
    check_read(p, s, ring_add(engine[p].start, engine[p].offset));
    if engine[p].offset = frame[s].length then
      engine[p].phase := FINAL;
      undefine engine[p].offset;
    else
      engine[p].offset := engine[p].offset + 1;
    end;
  end;

  -- The metadata word is read again for the final status.
  rule "read status and release"
    engine[p].phase = FINAL
    & release[p].fill + (PLANTED_BUG = 1 ? 1 : 0) < FIFO_DEPTH
  ==>
  var s : slot_t;
  begin
    s := engine[p].slot;
    check_read(p, s, engine[p].start);
    assert frame[s].status != PENDING "final status read before frame end";
    post_release(p, s);
    if PLANTED_BUG = 1 then
      post_release(p, s);
    end;
    stop_engine(p);
  end;

  -- tx reset: a copy is abandoned once its slot number is known
  rule "abandon copy"
    flushing[p] & (engine[p].phase = DATA | engine[p].phase = FINAL)
    & release[p].fill < FIFO_DEPTH
  ==>
  begin
    post_release(p, engine[p].slot);
    stop_engine(p);
  end;
end;

-- ----------------------------------------------------------------------------
-- Count engine and reclaimer
-- ----------------------------------------------------------------------------

ruleset first : port_t do
  rule "count engine pass"
    release[first].fill > 0
  ==>
  var s : slot_t;
      n : 0..PORTS;
  begin
    s := release[first].slot[0];

    -- merge equal heads
    n := 0;
    for p : port_t do
      if release[p].fill > 0 & release[p].slot[0] = s then
        assert frame[s].used "release for a free slot";
        assert frame[s].share[p] "release from a port without a share";
        frame[s].share[p] := false;
        pop_release(p);
        n := n + 1;
      end;
    end;

    assert frame[s].count >= n "release at count zero";
    frame[s].count := frame[s].count - n;
  end;
end;

rule "reclaim tail slot"
  slots_used > 0 & frame[0].status != PENDING
  & (frame[0].count = 0 | PLANTED_BUG = 2)
==>
begin
  assert frame[0].used "tail slot already free";
  for p : port_t do
    assert !frame[0].share[p] "slot freed while a port holds a share";
    assert !holds_slot(p, 0) "slot freed while still referenced";
  end;
  rotate(frame[0].length + 1);
  clear_frame(SLOTS-1);
  slots_used := slots_used - 1;
end;

-- ----------------------------------------------------------------------------
-- DU loss
-- ----------------------------------------------------------------------------

-- The frame in progress is aborted with a bad status and the pointer is
-- moved past it, so a port reading it can always finish.
rule "DU link lost"
  resets & ingress = OPEN
==>
begin
  ingress := CLOSING;
  if writing then
    frame[last_slot()].status := BAD;
    write_ptr := ring_head;
    writing   := false;
    undefine words;
  end;
  for p : port_t do
    offer[p] := false;
  end;
end;

-- Release FIFOs are emptied with the store. A release left in one would
-- reach a slot of the next allocation.
rule "DU flush and reopen"
  ingress = CLOSING
  & forall p : port_t do engine[p].phase = IDLE endforall
==>
begin
  reset_store();
  ingress := OPEN;
end;

-- ----------------------------------------------------------------------------
-- tx reset of one port
-- ----------------------------------------------------------------------------

ruleset p : port_t do
  rule "tx reset asserted"
    resets & forall q : port_t do !flushing[q] endforall
  ==>
  begin
    flushing[p] := true;
  end;

  rule "tx reset flushed"
    flushing[p] & engine[p].phase = IDLE
    & forall c : class_t do queue[p][c].fill = 0 endforall
  ==>
  begin
    flushing[p] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "count equals shares held"
  forall s : slot_t do
    frame[s].used -> frame[s].count = shares(s)
  endforall;

invariant "slots used from the tail"
  forall s : slot_t do
    frame[s].used = (s < slots_used)
  endforall;

invariant "frames fill the ring from the tail"
  (slots_used = 0 ? 0 : RING - free_words()) = used_words();

invariant "class launch order"
  forall p : port_t do
    forall c : class_t do
      (queue[p][c].fill = 2 ->
         queue[p][c].entry[0].slot < queue[p][c].entry[1].slot)
      & ((engine[p].phase != IDLE & engine[p].class = c
          & queue[p][c].fill > 0) ->
         engine[p].slot < queue[p][c].entry[0].slot)
    endforall
  endforall;

invariant "quiescent store drains"
  (ingress = OPEN & !writing
   & forall p : port_t do
       !offer[p] & engine[p].phase = IDLE & release[p].fill = 0
       & forall c : class_t do queue[p][c].fill = 0 endforall
     endforall)
  -> forall s : slot_t do
       frame[s].used -> (frame[s].count = 0 & frame[s].status != PENDING)
     endforall;
