-- ============================================================================
-- rsq_messages.m: message model of sprayer, planes and resequencer
-- ============================================================================

-- Scope
--   One flow from one sprayer to one context of one slice, over four lossy
--   in-order planes. Sequence numbers are kept modulo SEQ with the window W
--   scaled down from 65536 and 1024. Each bank has BANK slots, shared with
--   the cells of other contexts, which arrive and leave at any time.
--   Time passes in ticks. A tick is allowed only while the fabric cannot
--   deliver a cell that it holds with a credit, which states that TIMEOUT
--   exceeds the fabric's delay and the credit loop. Egress may stall for
--   any number of ticks.
--
-- Left out
--   The sprayer's transmit store and transmit credits (a plane's queue
--   stands for both), the crossbar and its drops, cells cut short, the
--   pipeline timing of the slice, the tick prescaler, counters, the
--   configuration path and contexts other than the one checked (their
--   cells are counted per bank, not followed). At most CELLS cells, one
--   sprayer restart (reset or parity error) and one slice reset.
--   WAIT_LIMIT is taken as long enough by definition: the model does not
--   check that egress stalls shorter than WAIT_LIMIT never reach it.
--
-- Stated losses (a dropped cell must be one of these)
--   A cell lost by a plane or in a bank at a slice reset. A cell of a
--   sprayer run that has ended. A cell missing at a skip or a fire on
--   WAIT_LIMIT, which after a later slice reset may also leave once out of
--   order. A cell behind a restart mark that was lost or cleared. A cell
--   linked before a restart mark while the context is unsynchronised.

const
  SEQ:          16;
  W:            5;
  BANK:         2;
  FABRIC_DEPTH: 2;
  CELLS:        5;
  SPRAY_RESETS: 1;
  SLICE_RESETS: 1;
  TIMEOUT:      1;
  WAIT_LIMIT:   2;

  -- Rule switches (1 = rule of the specification)
  RESYNC_HOLD:  1;   -- 1: resync wait held while an unseen plane's bank is full; 0: bank E mod 4
  DRAIN_FIRST:  1;   -- 1: fire waits while the head of queue E mod 4 can be decided
  AWAIT_MARK:   1;   -- 1: a mark within W ahead of E or M, or owed by an unseen plane, starts no RESYNC
  STALE_AT_MARK: 1;  -- 1: a restart mark makes every cell linked before it stale; 0: same queue only
  LATE_ANY:     1;   -- 1: a head behind E on any plane is eligible and dropped
  FAR_HEAD:     1;   -- far head outside RESYNC: 1 drop as stale, 0 start RESYNC with it
  MUTATE:       0;   -- 1: deliberately wrong, TIMEOUT counts while the bank is full

type
  seq_t:    0..SEQ-1;
  plane_t:  0..3;
  gid_t:    0..CELLS;
  cell_t:   record
              gid:  gid_t;
              seq:  seq_t;
              mark: boolean;
              stale: boolean;
            end;
  where_t:  enum {UNSENT, FABRIC, LINKED, LOST, DELIVERED, DROPPED, CLEARED};

var
  -- sprayer
  spray_seq:     seq_t;
  restart:       array [plane_t] of boolean;
  next_gid:      1..CELLS+1;
  spray_run:     0..SPRAY_RESETS;

  -- planes and credits
  fabric:        array [plane_t] of array [0..FABRIC_DEPTH-1] of cell_t;
  fabric_count:  array [plane_t] of 0..FABRIC_DEPTH;
  credit:        array [plane_t] of 0..BANK;
  foreign:       array [plane_t] of 0..BANK;

  -- slice context
  queue:         array [plane_t] of array [0..BANK-1] of cell_t;
  queue_count:   array [plane_t] of 0..BANK;
  marked:        array [plane_t] of boolean;
  await:         array [plane_t] of boolean;
  marked_resync: boolean;
  expected:      seq_t;
  highest:       seq_t;
  synced:        boolean;
  resync:        boolean;
  lowest_cand:   seq_t;
  highest_cand:  seq_t;
  seen:          array [plane_t] of boolean;
  t_free:        0..TIMEOUT;
  t_wait:        0..WAIT_LIMIT;
  slice_resets:  0..SLICE_RESETS;

  -- checker state
  where:         array [1..CELLS] of where_t;
  run:           array [1..CELLS] of 0..SPRAY_RESETS;
  exempt:        array [1..CELLS] of boolean;
  last_out:      gid_t;
  mark_gid:      array [plane_t] of gid_t;
  adopted:       boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function in_window(d: seq_t): boolean;
begin
  return d < W;
end;

function mod_min(a: seq_t; b: seq_t): seq_t;
begin
  if dist(b, a) >= SEQ / 2 then return b; end;
  return a;
end;

function mod_max(a: seq_t; b: seq_t): seq_t;
begin
  if dist(b, a) < SEQ / 2 then return b; end;
  return a;
end;

function bank_full(p: plane_t): boolean;
begin
  return queue_count[p] + foreign[p] = BANK;
end;

function loss_wait(): boolean;
begin
  return synced & !resync & queue_count[expected % 4] = 0
         & dist(highest, expected) > 0 & in_window(dist(highest, expected));
end;

function wait_runs(): boolean;
begin
  return loss_wait() | resync;
end;

function expired(): boolean;
begin
  return t_free >= TIMEOUT | t_wait >= WAIT_LIMIT;
end;

function hold_free(): boolean;
begin
  if MUTATE = 1 then return false; end;
  if resync & RESYNC_HOLD = 1 then
    return exists p: plane_t do !seen[p] & bank_full(p) endexists;
  end;
  return bank_full(expected % 4);
end;

-- fabric holds a cell that it could deliver now
function urgent(): boolean;
begin
  return exists p: plane_t do fabric_count[p] > 0 & credit[p] > 0 endexists;
end;

function all_seen(): boolean;
begin
  return forall p: plane_t do seen[p] endforall;
end;

-- head of queue E mod 4 that 6.1 decides (in RESYNC only unmarked old cells)
function decidable(): boolean;
var h: cell_t;
begin
  if exists p: plane_t do queue_count[p] > 0 & queue[p][0].stale endexists then return true; end;
  if LATE_ANY = 1 & synced & !resync
     & (exists p: plane_t do
          queue_count[p] > 0 & dist(queue[p][0].seq, expected) > SEQ - W endexists) then
    return true;
  end;
  if !synced | queue_count[expected % 4] = 0 then return false; end;
  if !resync then return true; end;
  h := queue[expected % 4][0];
  return !h.mark & (in_window(dist(h.seq, expected)) | dist(h.seq, expected) > SEQ - W);
end;

function quiet(): boolean;
begin
  return !resync
         & (forall p: plane_t do fabric_count[p] = 0 & queue_count[p] = 0 endforall);
end;

-- ============================================================================
-- Procedures
-- ============================================================================

procedure restart_timers();
begin
  t_free := 0;
  t_wait := 0;
end;

-- counts of a wait that does not run are kept at 0
procedure settle();
begin
  if !wait_runs() then
    restart_timers();
  end;
end;

procedure make_stale();
begin
  for q: plane_t do
    for i := 0 to BANK-1 do
      if i < queue_count[q] then queue[q][i].stale := true; end;
    endfor;
  endfor;
end;

procedure candidate(h: seq_t; p: plane_t);
begin
  if !resync then
    resync := true;
    lowest_cand := h;
    highest_cand := h;
    for i: plane_t do seen[i] := false; endfor;
    restart_timers();
  else
    lowest_cand := mod_min(lowest_cand, h);
    highest_cand := mod_max(highest_cand, h);
  end;
  seen[p] := true;
end;

procedure pop_head(p: plane_t);
begin
  for i := 0 to BANK-2 do
    queue[p][i] := queue[p][i+1];
  endfor;
  undefine queue[p][BANK-1];
  queue_count[p] := queue_count[p] - 1;
  assert credit[p] < BANK "credit returned beyond the bank size";
  credit[p] := credit[p] + 1;
end;

procedure release_head(p: plane_t);
var g: gid_t;
begin
  g := queue[p][0].gid;
  assert where[g] = LINKED "released cell is not linked";
  -- a slice reset forgets E: a cell skipped under WAIT_LIMIT before it may come out once
  assert g > last_out | (exempt[g] & slice_resets > 0)
         "egress order broken (duplicate or reordered cell)";
  where[g] := DELIVERED;
  last_out := g;
  if queue[p][0].mark then marked[p] := false; end;
  pop_head(p);
end;

-- cells behind a lost restart mark, until the restart is adopted
function behind_lost_mark(g: gid_t; p: plane_t): boolean;
begin
  if run[g] != spray_run | mark_gid[p] = 0 then return false; end;
  return where[mark_gid[p]] = LOST | where[mark_gid[p]] = CLEARED;
end;

procedure drop_head(p: plane_t);
var g: gid_t;
begin
  g := queue[p][0].gid;
  if behind_lost_mark(g, p) then exempt[g] := true; end;
  assert exempt[g] | run[g] < spray_run
         "cell dropped that was neither lost nor under a stated loss rule";
  where[g] := DROPPED;
  if queue[p][0].mark then marked[p] := false; end;
  pop_head(p);
end;

procedure advance();
begin
  await[expected % 4] := false;
  expected := (expected + 1) % SEQ;
  restart_timers();
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after reset of both ends"
begin
  spray_seq := 0;
  for p: plane_t do
    restart[p] := false;
    fabric_count[p] := 0;
    credit[p] := BANK;
    foreign[p] := 0;
    queue_count[p] := 0;
    marked[p] := false;
    await[p] := false;
    seen[p] := false;
    undefine fabric[p];
    undefine queue[p];
  endfor;
  next_gid := 1;
  spray_run := 0;
  expected := 0;
  highest := SEQ - 1;
  synced := true;
  resync := false;
  marked_resync := false;
  undefine lowest_cand;
  undefine highest_cand;
  t_free := 0;
  t_wait := 0;
  slice_resets := 0;
  for g: 1..CELLS do
    where[g] := UNSENT;
    run[g] := 0;
    exempt[g] := false;
  endfor;
  last_out := 0;
  for p: plane_t do mark_gid[p] := 0; endfor;
  adopted := true;
end;

-- ============================================================================
-- Sprayer
-- ============================================================================

rule "sprayer sends the flow's next cell"
  next_gid <= CELLS & fabric_count[spray_seq % 4] < FABRIC_DEPTH
==>
var p: plane_t;
begin
  p := spray_seq % 4;
  fabric[p][fabric_count[p]].gid := next_gid;
  fabric[p][fabric_count[p]].seq := spray_seq;
  fabric[p][fabric_count[p]].mark := restart[p];
  fabric[p][fabric_count[p]].stale := false;
  if restart[p] then mark_gid[p] := next_gid; end;
  fabric_count[p] := fabric_count[p] + 1;
  restart[p] := false;
  where[next_gid] := FABRIC;
  run[next_gid] := spray_run;
  next_gid := next_gid + 1;
  spray_seq := (spray_seq + 1) % SEQ;
end;

-- a reset restarts at the flow's initial value; a parity error uses any value
ruleset v: seq_t do
  rule "sprayer reset or parity error"
    spray_run < SPRAY_RESETS & next_gid <= CELLS
  ==>
  begin
    spray_seq := v;
    for p: plane_t do restart[p] := true; endfor;
    spray_run := spray_run + 1;
    adopted := false;
  end;
endruleset;

-- ============================================================================
-- Planes
-- ============================================================================

ruleset p: plane_t do

  rule "plane loses its oldest cell"
    fabric_count[p] > 0
  ==>
  begin
    where[fabric[p][0].gid] := LOST;
    for i := 0 to FABRIC_DEPTH-2 do fabric[p][i] := fabric[p][i+1]; endfor;
    undefine fabric[p][FABRIC_DEPTH-1];
    fabric_count[p] := fabric_count[p] - 1;
    settle();
  end;

  rule "plane delivers a cell with a credit"
    fabric_count[p] > 0 & credit[p] > 0
  ==>
  var c: cell_t;
      d: seq_t;
  begin
    c := fabric[p][0];
    for i := 0 to FABRIC_DEPTH-2 do fabric[p][i] := fabric[p][i+1]; endfor;
    undefine fabric[p][FABRIC_DEPTH-1];
    fabric_count[p] := fabric_count[p] - 1;
    credit[p] := credit[p] - 1;

    assert queue_count[p] + foreign[p] < BANK "cell arrives at a full bank";
    assert c.seq % 4 = p "cell on the wrong plane";
    queue[p][queue_count[p]] := c;
    queue_count[p] := queue_count[p] + 1;
    where[c.gid] := LINKED;

    -- classify
    d := dist(c.seq, expected);
    if c.mark & AWAIT_MARK = 1 & synced & !resync
       & (await[p] | in_window(d)
          | (in_window(dist(highest, expected)) & in_window(dist(c.seq, highest)))) then
      -- mark of the restart already taken, or owed by a plane the fire did not see
      marked[p] := true;
      await[p] := false;
      if !in_window(dist(highest, expected)) | d > dist(highest, expected) then
        highest := c.seq;
      end;
    elsif !c.mark & AWAIT_MARK = 1 & synced & await[p] & !resync then
      -- plane still owes its restart mark: an unmarked cell is of the old run
      queue[p][queue_count[p]-1].stale := true;
    elsif c.mark & STALE_AT_MARK = 1 then
      await[p] := false;
      if !marked_resync then
        -- first mark of a restart: every cell linked before it is of the old run
        make_stale();
        queue[p][queue_count[p]-1].stale := false;
        -- stated loss: after a slice reset old and new runs look alike
        if !synced then
          for q: plane_t do
            for i := 0 to BANK-1 do
              if i < queue_count[q] then
                if queue[q][i].stale then exempt[queue[q][i].gid] := true; end;
              end;
            endfor;
          endfor;
        end;
        resync := false;
        marked_resync := true;
      end;
      candidate(c.seq, p);
    elsif STALE_AT_MARK = 1 & marked_resync & !seen[p] then
      queue[p][queue_count[p]-1].stale := true;
      if !synced then exempt[c.gid] := true; end;
      -- stated loss: cells behind a lost restart mark until the fire
      if mark_gid[p] != 0 then
        if run[c.gid] = spray_run & where[mark_gid[p]] = LOST then
          exempt[c.gid] := true;
        end;
      end;
    elsif STALE_AT_MARK = 1 & marked_resync then
      highest_cand := mod_max(highest_cand, c.seq);
    elsif !synced then
      candidate(c.seq, p);
    elsif c.mark then
      marked[p] := true;
      await[p] := false;
      candidate(c.seq, p);
    elsif resync & marked[p] then
      highest_cand := mod_max(highest_cand, c.seq);
    elsif !in_window(d) & d <= SEQ - W then
      candidate(c.seq, p);
    elsif in_window(d) then
      if !in_window(dist(highest, expected)) | d > dist(highest, expected) then
        highest := c.seq;
      end;
    end;
    settle();
  end;

  rule "cell of another context arrives"
    credit[p] > 0
  ==>
  begin
    assert queue_count[p] + foreign[p] < BANK "cell arrives at a full bank";
    credit[p] := credit[p] - 1;
    foreign[p] := foreign[p] + 1;
  end;

  rule "cell of another context leaves"
    foreign[p] > 0
  ==>
  begin
    foreign[p] := foreign[p] - 1;
    credit[p] := credit[p] + 1;
  end;

endruleset;

-- ============================================================================
-- Resequencer
-- ============================================================================

rule "tick"
  wait_runs() & !urgent() & !(t_wait = WAIT_LIMIT & t_free = TIMEOUT)
==>
begin
  if t_wait < WAIT_LIMIT then t_wait := t_wait + 1; end;
  if hold_free() then
    t_free := 0;
  elsif t_free < TIMEOUT then
    t_free := t_free + 1;
  end;
end;

rule "resynchronisation fires"
  resync & (all_seen() | expired()) & !(DRAIN_FIRST = 1 & decidable())
==>
var was_synced: boolean;
begin
  -- after a slice reset the planes that already gave their mark are unknown
  was_synced := synced;
  expected := lowest_cand;
  highest := highest_cand;
  synced := true;
  resync := false;
  undefine lowest_cand;
  undefine highest_cand;
  if marked_resync then adopted := true; end;
  -- a fire on WAIT_LIMIT: cells still held on unseen planes are a stated loss
  if !all_seen() & t_free < TIMEOUT then
    for p: plane_t do
      for i := 0 to FABRIC_DEPTH-1 do
        if !seen[p] & i < fabric_count[p] then exempt[fabric[p][i].gid] := true; end;
      endfor;
    endfor;
  end;
  for p: plane_t do
    await[p] := marked_resync & was_synced & !seen[p];
    seen[p] := false;
  endfor;
  marked_resync := false;
  restart_timers();
  settle();
end;

rule "decision on the head of queue E mod 4"
  decidable()
==>
var q: plane_t;
    h: cell_t;
    d: seq_t;
begin
  q := expected % 4;
  for p: plane_t do
    if queue_count[p] > 0 then
      if queue[p][0].stale then q := p; end;
      if LATE_ANY = 1 & synced & !resync
         & dist(queue[p][0].seq, expected) > SEQ - W then q := p; end;
    end;
  endfor;
  h := queue[q][0];
  d := dist(h.seq, expected);
  if h.stale then
    drop_head(q);
  elsif !resync & !h.mark & marked[q] then
    drop_head(q);
  elsif d = 0 then
    release_head(q);
    advance();
  elsif in_window(d) then
    advance();
  elsif d > SEQ - W then
    drop_head(q);
  elsif FAR_HEAD = 1 then
    drop_head(q);
  else
    candidate(h.seq, q);
  end;
  settle();
end;

rule "timeout skips E"
  loss_wait() & expired()
==>
begin
  if t_free < TIMEOUT then
    -- a wait longer than WAIT_LIMIT: the missing cell is a stated loss
    for p: plane_t do
      for i := 0 to FABRIC_DEPTH-1 do
        if i < fabric_count[p] & fabric[p][i].seq = expected then
          exempt[fabric[p][i].gid] := true;
        end;
      endfor;
    endfor;
  end;
  advance();
  settle();
end;

-- ============================================================================
-- Slice reset
-- ============================================================================

rule "slice reset"
  slice_resets < SLICE_RESETS
==>
begin
  for p: plane_t do
    for i := 0 to BANK-1 do
      if i < queue_count[p] then
        where[queue[p][i].gid] := CLEARED;
      end;
    endfor;
    undefine queue[p];
    queue_count[p] := 0;
    foreign[p] := 0;
    credit[p] := BANK;
    marked[p] := false;
    await[p] := false;
    seen[p] := false;
  endfor;
  slice_resets := slice_resets + 1;
  synced := false;
  resync := false;
  marked_resync := false;
  expected := 0;
  highest := SEQ - 1;
  undefine lowest_cand;
  undefine highest_cand;
  restart_timers();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits conserved"
  forall p: plane_t do credit[p] + queue_count[p] + foreign[p] = BANK endforall;

invariant "queue holds its plane's cells in order"
  forall p: plane_t do
    forall i: 0..BANK-1 do
      i < queue_count[p] ->
        (queue[p][i].seq % 4 = p & where[queue[p][i].gid] = LINKED
         & (i = 0 | queue[p][i-1].gid < queue[p][i].gid))
    endforall
  endforall;

invariant "fabric holds sent cells"
  forall p: plane_t do
    forall i: 0..FABRIC_DEPTH-1 do
      i < fabric_count[p] -> where[fabric[p][i].gid] = FABRIC
    endforall
  endforall;

liveness "a quiet state with empty queues is reachable"
  quiet();
