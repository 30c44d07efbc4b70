-- ============================================================================
-- count_engine.m : frame table count engine and reclaimer, per cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PORTS      : 2;
  SLOTS      : 3;
  FIFO_DEPTH : 2;
  MAX_COUNT  : 3;     -- 2-bit count field
  NO_SLOT    : SLOTS;
  NO_ALLOC   : 4;

  -- 0 none, 1 reclaimer keeps a colliding read,
  -- 2 merged pass subtracts one
  PLANTED_BUG : 0;

  -- reclaimer discards a read hit by a count write in the issue cycle
  -- (0), up to one cycle later (1) or up to the decision cycle (2)
  DISCARD_WINDOW : 2;

type
  port_t  : 0..PORTS-1;
  slot_t  : 0..SLOTS-1;
  count_t : 0..MAX_COUNT;

  -- Share of one port in one slot, a checking aid: held by a candidate,
  -- queued in its release FIFO, merged into a pass, or applied (NONE)
  share_t : enum { NONE, HELD, QUEUED, MERGED };

  fifo_t : record
    fill : 0..FIFO_DEPTH;
    slot : array [0..FIFO_DEPTH-1] of slot_t;
  end;

  -- pass cycle to run next, 0 to 3
  pass_stage_t : enum { START, WAIT, DATA, WRITE };

  -- The count is sampled in the issue cycle and carried to cycle 2, where
  -- the RAM output register presents it.

  pass_t : record
    stage  : pass_stage_t;
    slot   : slot_t;
    merged : 1..PORTS;
    data   : count_t;
  end;

  -- 0 idle, 1 read issued last cycle, 2 data valid this cycle. One read
  -- is in flight at a time, because a second read of the tail would
  -- address the next slot once the first one frees it.
  reclaim_t : record
    stage   : 0..2;
    data    : count_t;
    discard : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- Slot numbers are relative to the tail slot, and the reclaimer rotates
-- them when it frees the tail.
var
  table      : array [slot_t] of count_t;
  share      : array [slot_t] of array [port_t] of share_t;
  slots_used : 0..SLOTS;
  committed  : 0..SLOTS;     -- frames the writer has finished
  release    : array [port_t] of fifo_t;
  pass       : pass_t;
  reclaim    : reclaim_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- Releases not yet written back
function owed(s : slot_t) : 0..PORTS;
var n : 0..PORTS;
begin
  n := 0;
  for p : port_t do
    if share[s][p] != NONE then
      n := n + 1;
    end;
  end;
  return n;
end;

function may_post(p : port_t; s : 0..NO_SLOT) : boolean;
begin
  return s = NO_SLOT
       | (s < slots_used & share[s][p] = HELD
          & release[p].fill < FIFO_DEPTH);
end;

function tail_read_issued(alloc : 0..NO_ALLOC) : boolean;
begin
  return reclaim.stage = 0 & committed > 0 & alloc = NO_ALLOC;
end;

function count_write_to_tail() : boolean;
begin
  return pass.stage = WRITE & pass.slot = 0;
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

procedure rotate();
begin
  for s : 0..SLOTS-2 do
    if s + 1 < slots_used then
      table[s] := table[s+1];
    else
      undefine table[s];
    end;
    share[s] := share[s+1];
  end;
  undefine table[SLOTS-1];
  for p : port_t do
    share[SLOTS-1][p] := NONE;
    for i : 0..FIFO_DEPTH-1 do
      if i < release[p].fill then
        release[p].slot[i] := (release[p].slot[i] + SLOTS - 1) % SLOTS;
      end;
    end;
  end;
  if pass.stage != START then
    pass.slot := (pass.slot + SLOTS - 1) % SLOTS;
  end;
  slots_used := slots_used - 1;
  committed  := committed - 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "power-on"
begin
  undefine table;
  for s : slot_t do
    for p : port_t do
      share[s][p] := NONE;
    end;
  end;
  slots_used := 0;
  committed  := 0;
  for p : port_t do
    undefine release[p];
    release[p].fill := 0;
  end;
  undefine pass;
  pass.stage := START;
  undefine reclaim;
  reclaim.stage := 0;
end;

-- ----------------------------------------------------------------------------
-- One dp cycle
-- ----------------------------------------------------------------------------

-- alloc is the candidate mask of a new frame, or NO_ALLOC. post0 and post1
-- are the slots that ports 0 and 1 release this cycle, or NO_SLOT.
-- garbage is the word returned by a read that meets a write on the other
-- port.
ruleset alloc : 0..NO_ALLOC; commit : boolean;
        post0 : 0..NO_SLOT; post1 : 0..NO_SLOT; garbage : count_t do
  rule "dp clock"
    (alloc = NO_ALLOC | slots_used < SLOTS)
    & (!commit | committed < slots_used)
    & may_post(0, post0) & may_post(1, post1)
    & (garbage = 0 | (tail_read_issued(alloc) & count_write_to_tail()))
  ==>
  var alloc_slot : slot_t;
      write_slot : slot_t;
      pick       : slot_t;
      merged     : 0..PORTS;
      found      : boolean;
      free_tail  : boolean;
  begin
    -- port A write
    if alloc != NO_ALLOC then
      alloc_slot := slots_used;
      assert !(pass.stage = WRITE & pass.slot = alloc_slot)
             "two writes to one table word";
    end;

    -- reclaimer on port A
    free_tail := false;
    switch reclaim.stage
    case 0:
      if tail_read_issued(alloc) then
        reclaim.stage   := 1;
        reclaim.data    := count_write_to_tail() ? garbage : table[0];
        reclaim.discard := count_write_to_tail() & PLANTED_BUG != 1;
      end;
    case 1:
      reclaim.stage   := 2;
      reclaim.discard := reclaim.discard
                       | (count_write_to_tail() & DISCARD_WINDOW >= 1);
    case 2:
      free_tail := !reclaim.discard & reclaim.data = 0
                 & !(count_write_to_tail() & DISCARD_WINDOW >= 2);
      undefine reclaim;
      reclaim.stage := 0;
    end;

    -- count engine on port B
    switch pass.stage
    case START:
      found := false;
      for p : port_t do
        if !found & release[p].fill > 0 then
          found := true;
          pick  := release[p].slot[0];
        end;
      end;
      if found then
        assert !(alloc != NO_ALLOC & alloc_slot = pick)
               "count read meets a table write";

        -- merge equal heads
        merged := 0;
        for p : port_t do
          if release[p].fill > 0 & release[p].slot[0] = pick then
            share[pick][p] := MERGED;
            pop_release(p);
            merged := merged + 1;
          end;
        end;

        pass.stage  := WAIT;
        pass.slot   := pick;
        pass.merged := merged;
        pass.data   := table[pick];
      end;
    case WAIT:
      pass.stage := DATA;
    case DATA:
      pass.stage := WRITE;
    case WRITE:
      write_slot := pass.slot;
      assert pass.data >= pass.merged "count underflow";
      assert pass.data = owed(write_slot) "lost release";
      if PLANTED_BUG = 2 & pass.merged > 1 then
        table[write_slot] := pass.data - 1;
      else
        table[write_slot] := pass.data - pass.merged;
      end;
      for p : port_t do
        if share[write_slot][p] = MERGED then
          share[write_slot][p] := NONE;
        end;
      end;
      undefine pass;
      pass.stage := START;
    end;

    -- port releases
    if post0 != NO_SLOT then
      share[post0][0] := QUEUED;
      release[0].slot[release[0].fill] := post0;
      release[0].fill := release[0].fill + 1;
    end;
    if post1 != NO_SLOT then
      share[post1][1] := QUEUED;
      release[1].slot[release[1].fill] := post1;
      release[1].fill := release[1].fill + 1;
    end;

    -- builder allocation, seen by the ports next cycle
    if alloc != NO_ALLOC then
      table[alloc_slot] := 0;
      for p : port_t do
        if (alloc / (p + 1)) % 2 = 1 then
          share[alloc_slot][p] := HELD;
          table[alloc_slot] := table[alloc_slot] + 1;
        end;
      end;
      slots_used := slots_used + 1;
    end;

    if commit then
      committed := committed + 1;
    end;

    -- free the tail last, once every other update is in place
    if free_tail then
      assert slots_used > 0 & committed > 0 "reclaim of a free slot";
      assert table[0] = 0 "slot reclaimed at nonzero count";
      assert owed(0) = 0 "slot reclaimed with releases outstanding";
      rotate();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "table count equals releases owed"
  forall s : slot_t do
    s < slots_used -> table[s] = owed(s)
  endforall;

invariant "free slots hold no share"
  forall s : slot_t do
    s >= slots_used -> owed(s) = 0
  endforall;
