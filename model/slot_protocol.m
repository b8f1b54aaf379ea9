-- Slot ownership protocol

const
  LANES: 2;
  SLOTS: 4;
  POSITIONS: 2;
  RETIRE_WIDTH: 2;
  CREDITS: 2;
  FULL: 3;

  -- Ring pointers carry one bit above the slot number, so that a full ring
  -- is told apart from an empty one.
  POINTERS: 2 * SLOTS;

  -- Ring pressure threshold, 16 of 256 slots in the design.
  PRESSURE: 2;

  -- Slot s lives in pair s % PAIRS, word s / PAIRS. Its mutable half is in
  -- macro (word % 2) of the pair, as bit 2 of the slot number picks it in
  -- the design.
  PAIRS: 2;
  MACROS: 2 * PAIRS;

type
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  macro_t: 0..MACROS-1;
  pos_t: 0..POSITIONS-1;
  pointer_t: 0..POINTERS-1;
  count_t: 0..SLOTS;
  seq_t: 0..7;
  cov_t: 0..FULL;
  age_t: 0..2;
  op_t: enum { NONE, ALLOCATE, MERGE };
  life_t: enum { FREE, OPEN, CLOSED };

  -- dist is the primitive ID minus s3_prim, clamped to 0..2
  lane_r: record
    valid: boolean;
    pos: pos_t;
    dist: age_t;
    cov: cov_t;
  end;

  -- stale is a ghost, set when the owner slot closes
  entry_r: record
    valid: boolean;
    owner: slot_t;
    stale: boolean;
    cov: cov_t;
  end;

  write_r: record
    op: op_t;
    slot: slot_t;
    seq: seq_t;
  end;

  bundle_r: record
    valid: boolean;
    write: array [lane_t] of write_r;
    close: array [slot_t] of boolean;
  end;

  -- merged stands for the coverage and second fields that a merge writes
  record_r: record
    life: life_t;
    seq: seq_t;
    merged: boolean;
  end;

  -- One queued merge. seq is a ghost copy of the slot's allocation number,
  -- so a write that lands on a later allocation of the slot is seen.
  queue_r: record
    valid: boolean;
    slot: slot_t;
    seq: seq_t;
  end;

var
  -- merge stage
  held: boolean;
  group: array [lane_t] of lane_r;
  tile_end: boolean;
  end_tile: pos_t;
  entry: array [pos_t] of entry_r;
  open: array [slot_t] of boolean;
  addr: array [slot_t] of pos_t;
  age: array [slot_t] of age_t;
  tail: pointer_t;
  alloc_seq: seq_t;
  expect_merged: array [slot_t] of boolean;

  -- one S3 cycle's bundle to the pending buffer
  bundle: bundle_r;

  -- pending buffer and retirement
  pq: array [slot_t] of record_r;
  queue: array [macro_t] of queue_r;
  starved: boolean;
  head: pointer_t;
  beats: 0..CREDITS;
  read_seq: seq_t;

function disjoint(a: cov_t; b: cov_t): boolean;
begin
  return (a ^ b) = a + b;
end;

function used(t: pointer_t; h: pointer_t): count_t;
begin
  return (t + POINTERS - h) % POINTERS;
end;

function mutable_macro(s: slot_t): macro_t;
begin
  return 2 * (s % PAIRS) + (s / PAIRS) % 2;
end;

-- The starved mode ends when the queues are empty, because it matters only
-- for the merges that wait in them.
procedure clear_queue(m: macro_t);
begin
  queue[m].valid := false;
  undefine queue[m].slot;
  undefine queue[m].seq;
  if forall k: macro_t do !queue[k].valid end then
    starved := false;
  end;
end;

procedure clear_bundle();
begin
  bundle.valid := false;
  for i: lane_t do
    bundle.write[i].op := NONE;
    undefine bundle.write[i].slot;
    undefine bundle.write[i].seq;
  end;
  for s: slot_t do
    bundle.close[s] := false;
  end;
end;

-- The coverage of an entry whose slot has closed is never read again, so it
-- is dropped to keep the state space small.
procedure close_slot(s: slot_t);
begin
  for p: pos_t do
    if entry[p].valid then
      if entry[p].owner = s then
        entry[p].stale := true;
        undefine entry[p].cov;
      end;
    end;
  end;
  open[s] := false;
  undefine addr[s];
  undefine age[s];
  bundle.close[s] := true;
  bundle.valid := true;
end;

-- One merge stage cycle with the group in group[]. The group either waits or
-- passes to the pending buffer.
procedure merge_stage();
var
  lanes: count_t;
  free: count_t;
  first: pointer_t;
  allocated: boolean;
  born: array [slot_t] of boolean;
  born_dist: array [slot_t] of age_t;
  last: age_t;
  p: pos_t;
  s: slot_t;
  n: slot_t;
  owned: boolean;
  consecutive: boolean;
  grown: 0..4;
begin
  lanes := 0;
  for i: lane_t do
    if group[i].valid then
      lanes := lanes + 1;
      last := group[i].dist;
    end;
  end;
  free := SLOTS - used(tail, head);
  first := head;

  -- lanes in stream order
  if free >= lanes then
    allocated := false;
    for t: slot_t do
      born[t] := false;
      undefine born_dist[t];
    end;

    for i: lane_t do
      if group[i].valid then
        p := group[i].pos;
        owned := false;
        consecutive := false;
        if entry[p].valid then
          s := entry[p].owner;
          if open[s] then
            owned := addr[s] = p;
          end;
          if owned then
            consecutive := ((group[i].dist = 1 & age[s] = 0)
                           | (group[i].dist = 0 & age[s] = 1))
                         & disjoint(entry[p].cov, group[i].cov);
          end;
        end;

        if owned & consecutive then
          -- merge
          assert !entry[p].stale "merge reaches a closed or reused slot";
          bundle.write[i].op := MERGE;
          bundle.write[i].slot := s;
          expect_merged[s] := true;
          entry[p].cov := entry[p].cov + group[i].cov;
          close_slot(s);
        else
          -- split or first quad
          if owned then
            close_slot(s);
          end;
          n := tail % SLOTS;
          assert pq[n].life = FREE & !open[n] "allocation takes a slot still in the ring";
          bundle.write[i].op := ALLOCATE;
          bundle.write[i].slot := n;
          bundle.write[i].seq := alloc_seq;
          open[n] := true;
          addr[n] := p;
          born[n] := true;
          born_dist[n] := group[i].dist;
          expect_merged[n] := false;
          entry[p].valid := true;
          entry[p].owner := n;
          entry[p].stale := false;
          entry[p].cov := group[i].cov;
          if group[i].cov = FULL
             | (tail = head & beats = 0 & !allocated) then
            close_slot(n);
          end;
          allocated := true;
          tail := (tail + 1) % POINTERS;
          alloc_seq := (alloc_seq + 1) % 8;
        end;
      end;

    end;

    -- tile end after the last lane
    if tile_end then
      for t: slot_t do
        if open[t] then
          if addr[t] = end_tile then
            close_slot(t);
          end;
        end;
      end;
      entry[end_tile].valid := false;
      undefine entry[end_tile].owner;
      undefine entry[end_tile].stale;
      undefine entry[end_tile].cov;
    end;

    -- ageing against the last primitive of the group
    if lanes > 0 then
      for t: slot_t do
        if open[t] then
          if born[t] then
            grown := last - born_dist[t];
          else
            grown := age[t] + last;
          end;
          if grown >= 2 then
            close_slot(t);
          else
            age[t] := grown;
          end;
        end;
      end;
    end;
    bundle.valid := true;
    held := false;
  else
    held := true;
  end;

  -- ring pressure, after the merges of the group
  if free < PRESSURE | free < lanes then
    for k := 0 to RETIRE_WIDTH - 1 do
      if open[(first + k) % SLOTS] then
        close_slot((first + k) % SLOTS);
      end;
    end;
  end;

  if !held then
    for i: lane_t do
      group[i].valid := false;
      undefine group[i].pos;
      undefine group[i].dist;
      undefine group[i].cov;
    end;
    tile_end := false;
    undefine end_tile;
  end;
end;

-- Pending buffer writes and closes of one merge stage cycle. The bundle is
-- empty on a cycle that sends nothing, and the queues can still drain.
procedure pending_buffer();
var
  s: slot_t;
  m: macro_t;
  taken: array [macro_t] of boolean;
begin
  for k: macro_t do
    taken[k] := false;
  end;

  -- allocations first, on both macros of their pair
  for i: lane_t do
    if bundle.write[i].op = ALLOCATE then
      s := bundle.write[i].slot;
      assert pq[s].life = FREE "allocation of a slot that is not free";
      pq[s].life := OPEN;
      pq[s].seq := bundle.write[i].seq;
      pq[s].merged := false;
      taken[2 * (s % PAIRS)] := true;
      taken[2 * (s % PAIRS) + 1] := true;
    end;
  end;

  -- merges, direct on a free macro with an empty queue, else queued
  for i: lane_t do
    if bundle.write[i].op = MERGE then
      s := bundle.write[i].slot;
      m := mutable_macro(s);
      assert pq[s].life = OPEN "merge into a slot that is not open";
      assert !pq[s].merged "second merge into one slot";
      if taken[m] | queue[m].valid then
        assert !queue[m].valid "merge meets a full queue";
        queue[m].valid := true;
        queue[m].slot := s;
        queue[m].seq := pq[s].seq;
      else
        pq[s].merged := true;
        taken[m] := true;
      end;
    end;
  end;

  -- Drain a queue only on a macro without a direct write in this cycle. In
  -- starved mode no queue drains, as when every lane allocates in every
  -- cycle.
  if !starved then
    for k: macro_t do
      if !taken[k] & queue[k].valid then
        s := queue[k].slot;
        assert pq[s].life != FREE "queued merge reaches a free slot";
        assert pq[s].seq = queue[k].seq "queued merge reaches a reused slot";
        pq[s].merged := true;
        clear_queue(k);
      end;
    end;
  end;

  -- closes in the same cycle
  for t: slot_t do
    if bundle.close[t] then
      assert pq[t].life = OPEN "close of a slot that is not open";
      pq[t].life := CLOSED;
    end;
  end;
  clear_bundle();
end;

startstate
begin
  held := false;
  for i: lane_t do
    group[i].valid := false;
  end;
  tile_end := false;
  for p: pos_t do
    entry[p].valid := false;
  end;
  for s: slot_t do
    open[s] := false;
    pq[s].life := FREE;
  end;
  for m: macro_t do
    queue[m].valid := false;
  end;
  starved := false;
  tail := 0;
  alloc_seq := 0;
  clear_bundle();
  head := 0;
  beats := 0;
  read_seq := 0;
end;

-- new group at the merge stage: lane 0 valid, lane 1 at the other position
-- and not older
ruleset pos0: pos_t; dist0: age_t; cov0: 1..FULL;
        valid1: boolean; step1: age_t; cov1: 1..FULL do
  rule "merge stage takes a group"
    !held & dist0 + step1 <= 2 & (valid1 | (step1 = 0 & cov1 = 1))
  ==>
  begin
    group[0].valid := true;
    group[0].pos := pos0;
    group[0].dist := dist0;
    group[0].cov := cov0;
    group[1].valid := valid1;
    if valid1 then
      group[1].pos := 1 - pos0;
      group[1].dist := dist0 + step1;
      group[1].cov := cov1;
    end;
    merge_stage();
    pending_buffer();
  end;
end;

-- tile end on a group without valid lanes
ruleset tile: pos_t do
  rule "merge stage takes a tile end"
    !held
  ==>
  begin
    tile_end := true;
    end_tile := tile;
    merge_stage();
    pending_buffer();
  end;
end;

rule "merge stage retries its group"
  held
==>
begin
  merge_stage();
  pending_buffer();
end;

-- bubble at the merge stage
rule "merge stage idles"
  !held
==>
begin
  merge_stage();
  pending_buffer();
end;

-- starved mode, as if every lane allocated from now on
rule "write ports stay taken"
  !starved & exists m: macro_t do queue[m].valid end
==>
begin
  starved := true;
end;

-- Read up to RETIRE_WIDTH closed slots from the head. Each read takes a
-- queued merge of its slot from the queue into the record.
rule "retirement reads"
  beats < CREDITS & pq[head % SLOTS].life = CLOSED
==>
var
  s: slot_t;
  m: macro_t;
  stop: boolean;
  taken: 0..RETIRE_WIDTH;
begin
  stop := false;
  taken := 0;
  for k := 0 to RETIRE_WIDTH - 1 do
    s := (head + k) % SLOTS;
    if !stop & pq[s].life = CLOSED then
      m := mutable_macro(s);
      if queue[m].valid then
        if queue[m].slot = s then
          pq[s].merged := true;
          clear_queue(m);
        end;
      end;
      assert pq[s].seq = read_seq "record out of allocation order";
      assert pq[s].merged = expect_merged[s]
        "record coverage differs from its merges";
      read_seq := (read_seq + 1) % 8;
      pq[s].life := FREE;
      undefine pq[s].seq;
      undefine pq[s].merged;
      undefine expect_merged[s];
      taken := taken + 1;
    else
      stop := true;
    end;
  end;
  head := (head + taken) % POINTERS;
  beats := beats + 1;
end;

rule "dispatch"
  beats > 0
==>
begin
  beats := beats - 1;
end;

-- one owner position for every open slot
invariant "open slot owned by its position"
  forall s: slot_t do
    open[s] -> (entry[addr[s]].valid & entry[addr[s]].owner = s
                & !entry[addr[s]].stale)
  end;

invariant "one owner position"
  forall p: pos_t do forall q: pos_t do
    (p != q & entry[p].valid & entry[q].valid) ->
      (entry[p].stale | entry[q].stale | entry[p].owner != entry[q].owner)
  end end;

invariant "ring holds at most SLOTS slots"
  used(tail, head) <= SLOTS;

liveness "held group passes" !held;

liveness "ring drains" head = tail & beats = 0;
