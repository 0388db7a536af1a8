-- ============================================================================
-- rsq_release.m: cycle model of the slice's release pipeline
-- ============================================================================

-- Scope
--   One rule firing is one clock cycle of one slice. Two contexts, four
--   banks of SLOTS slots, sequence numbers modulo SEQ. The cycle holds the
--   bank frame, the receive rows and the fixed append cycle per plane, the
--   pick with its phase mask, the state read and decision in d+1, the
--   pending record written in d+2, the row reads in d+1 and d+2, the free
--   lists, the slot requests and the merge's counts and grants with the
--   spare slot.
--
--   The decision writes the new E, the expired flag and each queue's head
--   and non-empty flag into the pending record, not into the context. A
--   writer of the decided context in d+1 or d+2 (an append or a timer)
--   writes the record as well, so it merges in d+1 and wins in d+2. Every
--   reader in d+2 takes the record, which is written into the context at
--   the end of d+2. The stored state is stale until then.
--
-- Left out
--   Restart marks, resynchronisation and slice reset (the message model
--   covers them), the timer counts (expiry is an input of the cycle), the
--   crossbar, short cells and drops at R3, counters, configuration and
--   egress back-pressure (a grant is only issued when the merge can take
--   the cell). A timer expires only while no cell of its context is in the
--   receive stations, so late cells and their drops are not reached here.
--   One cell at a time is in the receive stations of all planes (so a
--   plane's rows never meet another plane's append in one cycle), only
--   context 0 loses cells and only its timer expires, and the sender keeps
--   every cell within W of E. Context 0 sends CELLS0 cells and context 1
--   CELLS1, so sequence numbers do not wrap. Other slices and the configuration unit are
--   one environment that may take any slot.
--
--   The record holds only the fields that the model keeps, so not M,
--   the resynchronisation state, LOSS[c] or the wait start. The tail is
--   not in it, since only an append writes the tail. With W = 3 only cells
--   E and E + 1 are in flight, and no append of the decided context falls
--   in d+1 or d+2. No timer write changes the record either. So the
--   record's merges and the priority of the writers of d+2 are modelled
--   but not reached, and the model checks the record's readers and its
--   write-back.

const
  SEQ:            8;
  W:              3;
  SLOTS:          2;
  CTXS:           2;
  CELLS0:         6;   -- cells that context 0 sends or loses
  CELLS1:         3;   -- cells that context 1 sends
  MUTATE:         0;   -- 1: deliberately free a released slot after its row 0 read
  MUTATE_RECORD:  0;   -- 1: the pick and slot requests of d+2 take the stored state

type
  seq_t:    0..SEQ-1;
  plane_t:  0..3;
  slot_t:   0..SLOTS-1;
  ctx_t:    0..CTXS-1;
  frame_t:  0..3;
  phase_t:  0..1;
  owner_t:  enum {FREE, TAKEN, LINKED, READING};

  rx_t: record
    busy:  boolean;
    ctx:   ctx_t;
    seq:   seq_t;
    slot:  slot_t;
    age:   0..7;
    rows:  0..2;
  end;

  stage_t: record
    valid: boolean;
    ctx:   ctx_t;
  end;

  read_t: record
    valid: boolean;
    plane: plane_t;
    slot:  slot_t;
    ctx:   ctx_t;
    seq:   seq_t;
    read:  boolean;
  end;

  pending_record_t: record
    valid:       boolean;
    ctx:         ctx_t;
    expected:    seq_t;
    expired:     boolean;
    filled:      array [plane_t] of boolean;
    head:        array [plane_t] of slot_t;
  end;

var
  frame:        frame_t;

  -- per context
  expected:     array [ctx_t] of seq_t;
  next_seq:     array [ctx_t] of seq_t;
  in_flight:    array [ctx_t] of boolean;
  expired:      array [ctx_t] of boolean;
  eligible_q:   array [ctx_t] of boolean;
  head:         array [ctx_t] of array [plane_t] of slot_t;
  tail:         array [ctx_t] of array [plane_t] of slot_t;
  filled:       array [ctx_t] of array [plane_t] of boolean;

  -- per slot
  next:         array [plane_t] of array [slot_t] of slot_t;
  slot_seq:     array [plane_t] of array [slot_t] of seq_t;
  slot_ctx:     array [plane_t] of array [slot_t] of ctx_t;
  written:      array [plane_t] of array [slot_t] of array [0..1] of boolean;
  owner:        array [plane_t] of array [slot_t] of owner_t;
  free:         array [plane_t] of array [slot_t] of boolean;

  -- receive stations per plane
  rx:           array [plane_t] of rx_t;

  -- release pipeline
  decide:         stage_t;
  second:         read_t;
  pending_record: pending_record_t;

  -- slot requests and merge
  pending:      array [phase_t] of 0..CTXS;
  sent:         array [phase_t] of boolean;
  count:        array [phase_t] of 0..CTXS+1;
  grant_merge:  boolean;
  grant_slice:  boolean;
  served_last:  boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function write_cycle(p: plane_t; f: frame_t): boolean;
begin
  if p % 2 = 0 then return f <= 1; end;
  return f >= 2;
end;

function append_cycle(p: plane_t): frame_t;
begin
  switch p
    case 0: return 2;
    case 1: return 0;
    case 2: return 3;
    else    return 1;
  endswitch;
end;

-- state that the readers see: the pending record in place of its
-- context's fields
function pending_for(c: ctx_t): boolean;
begin
  return pending_record.valid & pending_record.ctx = c;
end;

function seen_expected(c: ctx_t): seq_t;
begin
  if pending_record.valid & pending_record.ctx = c then return pending_record.expected; end;
  return expected[c];
end;

function seen_expired(c: ctx_t): boolean;
begin
  if pending_record.valid & pending_record.ctx = c then return pending_record.expired; end;
  return expired[c];
end;

function seen_filled(c: ctx_t; p: plane_t): boolean;
begin
  if pending_record.valid & pending_record.ctx = c then return pending_record.filled[p]; end;
  return filled[c][p];
end;

function seen_head(c: ctx_t; p: plane_t): slot_t;
begin
  if pending_record.valid & pending_record.ctx = c then return pending_record.head[p]; end;
  return head[c][p];
end;

-- a queue of the context holds a cell
function holds_cells(c: ctx_t): boolean;
begin
  if pending_record.valid & pending_record.ctx = c then
    return exists p: plane_t do pending_record.filled[p] endexists;
  end;
  return exists p: plane_t do filled[c][p] endexists;
end;

-- a linked cell ahead of E: the model has no late cells, so M is not kept
function wait_runs(c: ctx_t): boolean;
begin
  if pending_record.valid & pending_record.ctx = c then
    return !pending_record.filled[pending_record.expected % 4]
           & (exists p: plane_t do pending_record.filled[p] endexists);
  end;
  return !filled[c][expected[c] % 4]
         & (exists p: plane_t do filled[c][p] endexists);
end;

function eligible(c: ctx_t): boolean;
begin
  if pending_record.valid & pending_record.ctx = c then
    return !in_flight[c]
           & (pending_record.filled[pending_record.expected % 4] | pending_record.expired);
  end;
  return !in_flight[c] & (filled[c][expected[c] % 4] | expired[c]);
end;

-- eligibility and phase that the pick and the slot requests take
function pick_eligible(c: ctx_t): boolean;
begin
  if pending_record.valid & pending_record.ctx = c & MUTATE_RECORD != 1 then
    return !in_flight[c]
           & (pending_record.filled[pending_record.expected % 4] | pending_record.expired);
  end;
  return !in_flight[c] & (filled[c][expected[c] % 4] | expired[c]);
end;

function pick_phase(c: ctx_t): phase_t;
begin
  if pending_record.valid & pending_record.ctx = c & MUTATE_RECORD != 1 then
    return pending_record.expected % 2;
  end;
  return expected[c] % 2;
end;

-- A writer of the decided context writes its record as well. In d+1 that
-- merges the write into the record, and in d+2 the writer wins over it.
procedure write_expired(c: ctx_t; value: boolean);
begin
  expired[c] := value;
  if pending_record.valid & pending_record.ctx = c then
    pending_record.expired := value;
  end;
end;

function has_free(p: plane_t): boolean;
begin
  return exists s: slot_t do free[p][s] endexists;
end;

function quiet(): boolean;
begin
  return !decide.valid & !second.valid
         & (forall p: plane_t do !rx[p].busy endforall)
         & (forall c: ctx_t do !holds_cells(c) endforall);
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after reset"
begin
  frame := 0;
  for c: ctx_t do
    expected[c] := 0;
    next_seq[c] := 0;
    in_flight[c] := false;
    expired[c] := false;
    eligible_q[c] := false;
    for p: plane_t do
      undefine head[c][p];
      undefine tail[c][p];
      filled[c][p] := false;
    endfor;
  endfor;
  for p: plane_t do
    for s: slot_t do
      undefine next[p][s];
      undefine slot_seq[p][s];
      undefine slot_ctx[p][s];
      written[p][s][0] := false;
      written[p][s][1] := false;
      owner[p][s] := FREE;
      free[p][s] := true;
    endfor;
    rx[p].busy := false;
    undefine rx[p].ctx;
    undefine rx[p].seq;
    undefine rx[p].slot;
    undefine rx[p].age;
    undefine rx[p].rows;
  endfor;
  decide.valid := false;
  undefine decide.ctx;
  second.valid := false;
  undefine second.plane;
  undefine second.slot;
  undefine second.ctx;
  undefine second.seq;
  undefine second.read;
  undefine pending_record;
  pending_record.valid := false;
  for ph: phase_t do
    pending[ph] := 0;
    sent[ph] := false;
    count[ph] := 0;
  endfor;
  grant_merge := false;
  grant_slice := false;
  served_last := false;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- arrival: 0 none, 1..CTXS the context's next cell, CTXS+1 a loss of context 0
-- expire: 1 the timer of context 0 expires
-- take: the merge gives a slot that it may give to this slice
-- pick: context chosen by the round robin among the eligible ones
ruleset arrival: 0..CTXS+1; expire: 0..1; take: boolean; pick: ctx_t do
rule "clock"
  -- inputs that change nothing in this cycle are not enumerated
  (!take | frame = 1 | frame = 3)
  & (pick = 0 | (grant_slice & (frame = 1 | frame = 3) & pick_eligible(0) & pick_eligible(1)))
  & (expire = 0 | (wait_runs(expire - 1) & !in_flight[expire - 1] & !seen_expired(expire - 1)))
==>
var
  f:          frame_t;
  c:          ctx_t;
  q:          plane_t;
  s:          slot_t;
  h:          slot_t;
  d:          seq_t;
  ph:         phase_t;
  elig:       array [ctx_t] of boolean;
  elig_phase: array [ctx_t] of phase_t;
  carried:    boolean;
  linked:     boolean;
  new_second: read_t;
  new_decide: stage_t;
  freed:      boolean;
  freed_p:    plane_t;
  freed_s:    slot_t;
  popped:     boolean;
  pop_c:      ctx_t;
  pop_q:      plane_t;
begin
  f := frame;
  for i: ctx_t do
    elig[i] := pick_eligible(i);
    elig_phase[i] := pick_phase(i);
  endfor;
  -- a record from the last cycle: this cycle is its d+2
  carried := pending_record.valid;
  freed := false;
  popped := false;
  undefine freed_p;
  undefine freed_s;
  undefine pop_c;
  undefine pop_q;

  -- sender: next cell of a context, lost or at R3 with a slot
  if arrival >= 1 & arrival <= CTXS then
    c := arrival - 1;
    q := next_seq[c] % 4;
    if (forall p: plane_t do !rx[p].busy endforall)
       & has_free(q) & dist(next_seq[c], seen_expected(c)) < W - 1
       & next_seq[c] < (c = 0 ? CELLS0 : CELLS1) then
      s := 0;
      while !free[q][s] do s := s + 1; end;
      free[q][s] := false;
      assert owner[q][s] = FREE "slot taken from the free list is owned";
      owner[q][s] := TAKEN;
      written[q][s][0] := false;
      written[q][s][1] := false;
      rx[q].busy := true;
      rx[q].ctx := c;
      rx[q].seq := next_seq[c];
      rx[q].slot := s;
      rx[q].age := 0;
      rx[q].rows := 0;
      next_seq[c] := (next_seq[c] + 1) % SEQ;
    end;
  elsif arrival > CTXS then
    c := arrival - CTXS - 1;
    if dist(next_seq[c], seen_expected(c)) < W - 1 & next_seq[c] < CELLS0 then
      next_seq[c] := (next_seq[c] + 1) % SEQ;
    end;
  end;

  -- d+2: row 1 read, slot freed after it
  if second.valid then
    assert !write_cycle(second.plane, f) "row 1 read outside a read cycle";
    if second.read then
      assert written[second.plane][second.slot][1] "row 1 read before it was written";
      assert slot_seq[second.plane][second.slot] = second.seq
             & slot_ctx[second.plane][second.slot] = second.ctx
             "row 1 read from a slot that holds another cell";
    end;
    if MUTATE = 0 then
      freed := true;
      freed_p := second.plane;
      freed_s := second.slot;
    end;
  end;
  new_second.valid := false;

  -- d+1: state read, decision into the pending record, row 0 read
  if decide.valid then
    c := decide.ctx;
    assert !carried "decision in the cycle of a pending record";
    pending_record.valid := true;
    pending_record.ctx := c;
    pending_record.expected := expected[c];
    pending_record.expired := expired[c];
    for p: plane_t do
      pending_record.filled[p] := filled[c][p];
      if filled[c][p] then pending_record.head[p] := head[c][p]; end;
    endfor;
    q := expected[c] % 4;
    assert !write_cycle(q, f) "row 0 read outside a read cycle";
    if filled[c][q] then
      h := head[c][q];
      assert owner[q][h] = LINKED "head slot is not linked";
      d := dist(slot_seq[q][h], expected[c]);
      if d = 0 then
        assert written[q][h][0] "row 0 read before it was written";
        assert slot_ctx[q][h] = c "released cell belongs to another context";
        new_second.read := true;
      end;
      assert d < W | d > SEQ - W "head outside the window";
      if d = 0 | d > SEQ - W then
        -- release or late drop: pop the head
        popped := true;
        pop_c := c;
        pop_q := q;
        owner[q][h] := READING;
        new_second.valid := true;
        new_second.plane := q;
        new_second.slot := h;
        new_second.ctx := c;
        new_second.seq := slot_seq[q][h];
        if d != 0 then new_second.read := false; end;
        if MUTATE = 1 then
          owner[q][h] := FREE;
          free[q][h] := true;
        end;
      end;
      if d < W then
        pending_record.expected := (expected[c] + 1) % SEQ;
        pending_record.expired := false;
      end;
    else
      assert expired[c] "picked context has neither a head nor an expired timer";
      pending_record.expected := (expected[c] + 1) % SEQ;
      pending_record.expired := false;
    end;
    -- the in-flight mark clears at the end of d+1
    in_flight[c] := false;
  end;

  -- pop of the head, into the record
  if popped then
    h := head[pop_c][pop_q];
    if tail[pop_c][pop_q] = h then
      pending_record.filled[pop_q] := false;
      undefine pending_record.head[pop_q];
    else
      pending_record.head[pop_q] := next[pop_q][h];
    end;
    undefine next[pop_q][h];
  end;

  -- receive stations: rows into the bank's write cycles, append at the plane's cycle
  for p: plane_t do
    if rx[p].busy then
      s := rx[p].slot;
      if rx[p].rows = 0 & write_cycle(p, f) then
        written[p][s][0] := true;
        rx[p].rows := 1;
      elsif rx[p].rows = 1 & rx[p].age >= 2 & write_cycle(p, f) then
        written[p][s][1] := true;
        rx[p].rows := 2;
      elsif rx[p].rows = 2 & f = append_cycle(p) then
        c := rx[p].ctx;
        slot_seq[p][s] := rx[p].seq;
        slot_ctx[p][s] := c;
        assert owner[p][s] = TAKEN "appended slot is not taken";
        owner[p][s] := LINKED;
        -- the queue as the readers see it, after a pop of this cycle
        linked := seen_filled(c, p);
        if linked then
          next[p][tail[c][p]] := s;
        else
          head[c][p] := s;
        end;
        filled[c][p] := true;
        tail[c][p] := s;
        if pending_for(c) then
          pending_record.filled[p] := true;
          if !linked then pending_record.head[p] := s; end;
        end;
        if p = seen_expected(c) % 4 then write_expired(c, false); end;
        rx[p].busy := false;
        undefine rx[p].ctx;
        undefine rx[p].seq;
        undefine rx[p].slot;
        undefine rx[p].age;
        undefine rx[p].rows;
      end;
      -- a row waits at most two cycles, the append at most three more
      if rx[p].busy then
        assert rx[p].rows >= 1 | rx[p].age < 2 "row 0 waited more than two cycles";
        assert rx[p].rows = 2 | rx[p].age < 4 "row 1 waited more than two cycles";
        assert rx[p].age < 7 "append waited more than three cycles";
        rx[p].age := rx[p].age + 1;
      end;
    end;
  endfor;

  -- slot freed after its row 1 read
  if freed then
    assert owner[freed_p][freed_s] = READING "freed slot is not being read";
    owner[freed_p][freed_s] := FREE;
    free[freed_p][freed_s] := true;
  end;

  -- timers of the waiting contexts
  for i: ctx_t do
    -- TIMEOUT is far longer than the receive stations
    if expire = i + 1 & wait_runs(i) & !in_flight[i]
       & !(exists p: plane_t do rx[p].busy & rx[p].ctx = i endexists) then
      write_expired(i, true);
    end;
    -- no wait runs and queue E mod 4 is empty, so no queue holds a cell
    if !holds_cells(i) then
      write_expired(i, false);
    end;
  endfor;

  -- pick in the phase's frame cycle with a registered grant
  new_decide.valid := false;
  undefine new_decide.ctx;
  if grant_slice & (f = 1 | f = 3) then
    ph := (f - 1) / 2;
    -- round robin: the chosen context if it is eligible, else the other one
    c := pick;
    if !(elig[c] & elig_phase[c] = ph) then c := (pick + 1) % CTXS; end;
    if elig[c] & elig_phase[c] = ph then
      in_flight[c] := true;
      new_decide.valid := true;
      new_decide.ctx := c;
    end;
  end;

  -- slot requests: one pulse per rising eligibility, sent one per cycle
  for i: ctx_t do
    if elig[i] & !eligible_q[i] then
      assert pending[elig_phase[i]] < CTXS "slot request queue overflow";
      pending[elig_phase[i]] := pending[elig_phase[i]] + 1;
    end;
    eligible_q[i] := elig[i];
  endfor;
  for j: phase_t do
    if sent[j] then
      assert count[j] < CTXS + 1 "merge count overflow";
      count[j] := count[j] + 1;
    end;
    sent[j] := false;
  endfor;
  if pending[0] > 0 then
    pending[0] := pending[0] - 1;
    sent[0] := true;
  elsif pending[1] > 0 then
    pending[1] := pending[1] - 1;
    sent[1] := true;
  end;

  -- merge: grant for the pick two cycles ahead
  grant_slice := grant_merge;
  grant_merge := false;
  if f = 3 | f = 1 then
    ph := (f + 1) % 4 / 2;
    if count[ph] > 0 then
      if take then
        count[ph] := count[ph] - 1;
        grant_merge := true;
        served_last := true;
      else
        served_last := false;
      end;
    elsif served_last & take then
      grant_merge := true;
    elsif !take then
      served_last := false;
    end;
  end;

  -- d+2: the record into its context
  if carried then
    c := pending_record.ctx;
    expected[c] := pending_record.expected;
    expired[c] := pending_record.expired;
    for p: plane_t do
      filled[c][p] := pending_record.filled[p];
      if filled[c][p] then
        head[c][p] := pending_record.head[p];
      else
        undefine head[c][p];
        undefine tail[c][p];
      end;
    endfor;
    undefine pending_record;
    pending_record.valid := false;
  end;

  decide := new_decide;
  second := new_second;
  if !second.valid then
    undefine second.plane;
    undefine second.slot;
    undefine second.ctx;
    undefine second.seq;
    undefine second.read;
  end;
  frame := (f + 1) % 4;
end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

-- Invariants read the state that the readers see, with the pending record
-- in place of its context's fields
invariant "a slot is free, in one place, or read, never two"
  forall p: plane_t do
    forall s: slot_t do
      (free[p][s] = (owner[p][s] = FREE))
      & (owner[p][s] = TAKEN -> (rx[p].busy & rx[p].slot = s))
      -- with two slots per bank a linked slot is the head or the tail of its queue
      & (owner[p][s] = LINKED ->
           (seen_filled(slot_ctx[p][s], p)
            & (seen_head(slot_ctx[p][s], p) = s | tail[slot_ctx[p][s]][p] = s)))
    endforall
  endforall;

invariant "queues are well formed"
  forall c: ctx_t do
    forall p: plane_t do
      seen_filled(c, p) ->
        (owner[p][seen_head(c, p)] = LINKED & owner[p][tail[c][p]] = LINKED
         & slot_ctx[p][seen_head(c, p)] = c & slot_ctx[p][tail[c][p]] = c
         & (seen_head(c, p) = tail[c][p] | next[p][seen_head(c, p)] = tail[c][p]))
    endforall
  endforall;

invariant "a queue holds its plane's cells"
  forall c: ctx_t do
    forall p: plane_t do
      seen_filled(c, p) -> (slot_seq[p][seen_head(c, p)] % 4 = p & written[p][seen_head(c, p)][1])
    endforall
  endforall;

invariant "no slot in two queues"
  forall p: plane_t do
    forall s: slot_t do
      !(seen_filled(0, p) & seen_filled(1, p)
        & (seen_head(0, p) = s | tail[0][p] = s) & (seen_head(1, p) = s | tail[1][p] = s))
    endforall
  endforall;

-- Written at the end of d+2, the next pick cycle, so a record never
-- outlives that cycle or meets a decision
invariant "a record is pending only in the cycle after its decision"
  pending_record.valid ->
    (!decide.valid & (frame = 1 | frame = 3) & !in_flight[pending_record.ctx]);

-- A request is raised on the eligibility that the requests saw, and only a
-- pick ends the eligibility, so a request never follows a stale state
invariant "a context stays eligible from its slot request to its pick"
  forall c: ctx_t do
    eligible_q[c] -> (eligible(c) | in_flight[c])
  endforall;

liveness "every linked cell is released or dropped"
  quiet();
