-- ============================================================================
-- rsq_release.m: cycle model of the slice's release pipeline
-- ============================================================================

-- Scope
--   One rule firing is one clock cycle of one slice. Two contexts, four
--   banks of SLOTS slots, sequence numbers modulo SEQ. The cycle holds the
--   bank frame, the receive rows and the fixed append cycle per plane, the
--   pick with its phase mask, the state read and write-back in d+1, the
--   row reads in d+1 and d+2, the free lists, the slot requests and the
--   merge's counts and grants with the spare slot.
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

const
  SEQ:     8;
  W:       3;
  SLOTS:   2;
  CTXS:    2;
  CELLS0:  6;   -- cells that context 0 sends or loses
  CELLS1:  3;   -- cells that context 1 sends
  MUTATE:  0;   -- 1: deliberately free a released slot after its row 0 read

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
  decide:       stage_t;
  second:       read_t;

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

function phase_of(c: ctx_t): phase_t;
begin
  return expected[c] % 2;
end;

-- a linked cell ahead of E: the model has no late cells, so M is not kept
function wait_runs(c: ctx_t): boolean;
begin
  return !filled[c][expected[c] % 4]
         & (exists p: plane_t do filled[c][p] endexists);
end;

function eligible(c: ctx_t): boolean;
begin
  return !in_flight[c] & (filled[c][expected[c] % 4] | expired[c]);
end;

function has_free(p: plane_t): boolean;
begin
  return exists s: slot_t do free[p][s] endexists;
end;

function quiet(): boolean;
begin
  return !decide.valid & !second.valid
         & (forall p: plane_t do !rx[p].busy endforall)
         & (forall c: ctx_t do forall p: plane_t do !filled[c][p] endforall endforall);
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
  & (pick = 0 | (grant_slice & (frame = 1 | frame = 3) & eligible(0) & eligible(1)))
  & (expire = 0 | (wait_runs(expire - 1) & !in_flight[expire - 1] & !expired[expire - 1]))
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
  for i: ctx_t do elig[i] := eligible(i); endfor;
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
       & has_free(q) & dist(next_seq[c], expected[c]) < W - 1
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
    if dist(next_seq[c], expected[c]) < W - 1 & next_seq[c] < CELLS0 then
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

  -- d+1: state read, decision, write-back, row 0 read
  if decide.valid then
    c := decide.ctx;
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
        expected[c] := (expected[c] + 1) % SEQ;
        expired[c] := false;
      end;
    else
      assert expired[c] "picked context has neither a head nor an expired timer";
      expected[c] := (expected[c] + 1) % SEQ;
      expired[c] := false;
    end;
    in_flight[c] := false;
  end;

  -- pop of the head (write-back of d+1)
  if popped then
    h := head[pop_c][pop_q];
    if tail[pop_c][pop_q] = h then
      filled[pop_c][pop_q] := false;
      undefine head[pop_c][pop_q];
      undefine tail[pop_c][pop_q];
    else
      head[pop_c][pop_q] := next[pop_q][h];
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
        if filled[c][p] then
          next[p][tail[c][p]] := s;
          tail[c][p] := s;
        else
          filled[c][p] := true;
          head[c][p] := s;
          tail[c][p] := s;
        end;
        if p = expected[c] % 4 then expired[c] := false; end;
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
      expired[i] := true;
    end;
    if !wait_runs(i) & !filled[i][expected[i] % 4] then
      expired[i] := false;
    end;
  endfor;

  -- pick in the phase's frame cycle with a registered grant
  new_decide.valid := false;
  undefine new_decide.ctx;
  if grant_slice & (f = 1 | f = 3) then
    ph := (f - 1) / 2;
    -- round robin: the chosen context if it is eligible, else the other one
    c := pick;
    if !(elig[c] & phase_of(c) = ph) then c := (pick + 1) % CTXS; end;
    if elig[c] & phase_of(c) = ph then
      in_flight[c] := true;
      new_decide.valid := true;
      new_decide.ctx := c;
    end;
  end;

  -- slot requests: one pulse per rising eligibility, sent one per cycle
  for i: ctx_t do
    if elig[i] & !eligible_q[i] then
      assert pending[phase_of(i)] < CTXS "slot request queue overflow";
      pending[phase_of(i)] := pending[phase_of(i)] + 1;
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

invariant "a slot is free, in one place, or read, never two"
  forall p: plane_t do
    forall s: slot_t do
      (free[p][s] = (owner[p][s] = FREE))
      & (owner[p][s] = TAKEN -> (rx[p].busy & rx[p].slot = s))
      -- with two slots per bank a linked slot is the head or the tail of its queue
      & (owner[p][s] = LINKED ->
           (filled[slot_ctx[p][s]][p]
            & (head[slot_ctx[p][s]][p] = s | tail[slot_ctx[p][s]][p] = s)))
    endforall
  endforall;

invariant "queues are well formed"
  forall c: ctx_t do
    forall p: plane_t do
      filled[c][p] ->
        (owner[p][head[c][p]] = LINKED & owner[p][tail[c][p]] = LINKED
         & slot_ctx[p][head[c][p]] = c & slot_ctx[p][tail[c][p]] = c
         & (head[c][p] = tail[c][p] | next[p][head[c][p]] = tail[c][p]))
    endforall
  endforall;

invariant "a queue holds its plane's cells"
  forall c: ctx_t do
    forall p: plane_t do
      filled[c][p] -> (slot_seq[p][head[c][p]] % 4 = p & written[p][head[c][p]][1])
    endforall
  endforall;

invariant "no slot in two queues"
  forall p: plane_t do
    forall s: slot_t do
      !(filled[0][p] & filled[1][p]
        & (head[0][p] = s | tail[0][p] = s) & (head[1][p] = s | tail[1][p] = s))
    endforall
  endforall;

liveness "every linked cell is released or dropped"
  quiet();
