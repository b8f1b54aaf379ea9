-- S3, S4 and R0 pipeline

const
  SLOTS: 4;
  POSITIONS: 2;
  POINTERS: 2 * SLOTS;
  RETIRE_WIDTH: 2;
  PRESSURE: 2;
  IDLE_TIMEOUT: 2;

type
  slot_t: 0..SLOTS-1;
  pos_t: 0..POSITIONS-1;
  pointer_t: 0..POINTERS-1;
  count_t: 0..SLOTS;
  age_t: 0..2;
  idle_t: 0..IDLE_TIMEOUT;
  op_t: enum { NONE, ALLOCATE, MERGE };

  -- Scoreboard entry. Every quad carries the same partial coverage, so the
  -- coverage of an entry is told by merged alone.
  value_r: record
    owner: slot_t;
    merged: boolean;
  end;

  -- Both positions sit in one bank, so a group carries one quad and the
  -- history registers need their index compare. The position is also the
  -- tile slot.
  stage_r: record
    valid: boolean;
    pos: pos_t;
    dist: age_t;
    data: value_r;
    tile_end: boolean;
    tile: pos_t;
  end;

  history_r: record
    valid: boolean;
    index: pos_t;
    data: value_r;
  end;

  bundle_r: record
    op: op_t;
    slot: slot_t;
    close: array [slot_t] of boolean;
  end;

var
  -- front end and merge stage
  s2: stage_r;
  s3: stage_r;
  history: array [1..3] of history_r;
  fresh: boolean;
  macro: array [pos_t] of value_r;
  entry_valid: array [pos_t] of boolean;
  open: array [slot_t] of boolean;
  addr: array [slot_t] of pos_t;
  age: array [slot_t] of age_t;
  tail: pointer_t;
  idle: idle_t;

  -- S4 register and pending buffer flags
  s4: bundle_r;
  closed: array [slot_t] of boolean;
  head: pointer_t;
  retire_busy: boolean;

  -- ghosts: entry values as decided at S3, and slots with a write in flight
  shadow: array [pos_t] of value_r;
  unwritten: array [slot_t] of boolean;

function used(t: pointer_t; h: pointer_t): count_t;
begin
  return (t + POINTERS - h) % POINTERS;
end;

procedure close_slot(s: slot_t; var next: bundle_r);
begin
  open[s] := false;
  undefine addr[s];
  undefine age[s];
  next.close[s] := true;
end;

procedure clear_stage(var stage: stage_r);
begin
  stage.valid := false;
  undefine stage.pos;
  undefine stage.dist;
  undefine stage.data;
  stage.tile_end := false;
  undefine stage.tile;
end;

startstate
begin
  clear_stage(s2);
  clear_stage(s3);
  for k: 1..3 do
    history[k].valid := false;
    undefine history[k].index;
    undefine history[k].data;
  end;
  fresh := false;
  for p: pos_t do
    macro[p].owner := 0;
    macro[p].merged := false;
    shadow[p].owner := 0;
    shadow[p].merged := false;
    entry_valid[p] := false;
  end;
  for s: slot_t do
    open[s] := false;
    closed[s] := false;
    unwritten[s] := false;
  end;
  tail := 0;
  idle := 0;
  s4.op := NONE;
  for s: slot_t do
    s4.close[s] := false;
  end;
  head := 0;
  retire_busy := false;
end;

-- One clock cycle. quad picks the group that reaches S2: 0 a bubble, 1 and 2
-- a tile end of tile 0 or 1 without a quad, 3 to 6 a quad of the same or the
-- next primitive. stall is queue_nearly_full.
ruleset quad: 0..6; stall: boolean do
  rule "clock"
    true
  ==>
  var
    incoming: stage_r;
    forward: value_r;
    free: count_t;
    first: pointer_t;
    waiting: boolean;
    owned: boolean;
    merge: boolean;
    p: pos_t;
    s: slot_t;
    n: slot_t;
    grown: 0..4;
    next: bundle_r;
    write: history_r;
    taken: 0..RETIRE_WIDTH;
    stop: boolean;
  begin
    -- S2 read, before this cycle's macro write
    clear_stage(incoming);
    if quad = 1 | quad = 2 then
      incoming.tile_end := true;
      incoming.tile := quad - 1;
    elsif quad >= 3 then
      incoming.valid := true;
      incoming.pos := (quad - 3) % 2;
      incoming.dist := (quad - 3) / 2;
      incoming.data := macro[incoming.pos];
    end;

    -- S3 forwarding, newest first
    if s3.valid then
      forward := s3.data;
      for k := 3 to 1 by -1 do
        if history[k].valid then
          if history[k].index = s3.pos then
            forward := history[k].data;
          end;
        end;
      end;
      if entry_valid[s3.pos] then
        assert forward = shadow[s3.pos] "S3 sees a stale scoreboard entry";
      end;
    end;

    -- S3 decision
    next.op := NONE;
    undefine next.slot;
    for t: slot_t do
      next.close[t] := false;
    end;
    write.valid := false;
    undefine write.index;
    undefine write.data;
    free := SLOTS - used(tail, head);
    first := head;
    waiting := s3.valid & (free < 1 | stall);

    if s3.valid & !waiting then
      p := s3.pos;
      owned := false;
      merge := false;
      if entry_valid[p] then
        s := forward.owner;
        if open[s] then
          owned := addr[s] = p;
        end;
        if owned then
          merge := ((s3.dist = 1 & age[s] = 0) | (s3.dist = 0 & age[s] = 1))
                   & !forward.merged;
        end;
      end;

      if merge then
        next.op := MERGE;
        next.slot := s;
        unwritten[s] := true;
        shadow[p].merged := true;
        close_slot(s, next);
      else
        if owned then
          close_slot(s, next);
        end;
        n := tail % SLOTS;
        assert !open[n] & !closed[n]
          "allocation takes a slot still in the ring";
        next.op := ALLOCATE;
        next.slot := n;
        unwritten[n] := true;
        open[n] := true;
        addr[n] := p;
        age[n] := 0;
        entry_valid[p] := true;
        shadow[p].owner := n;
        shadow[p].merged := false;
        if tail = head & !retire_busy then
          close_slot(n, next);
        end;
        tail := (tail + 1) % POINTERS;
      end;
      write.valid := true;
      write.index := p;
      write.data := shadow[p];

      -- ageing, the new slot already has age 0
      for t: slot_t do
        if open[t] & !(next.op = ALLOCATE & next.slot = t) then
          grown := age[t] + s3.dist;
          if grown >= 2 then
            close_slot(t, next);
          else
            age[t] := grown;
          end;
        end;
      end;
    end;

    -- tile end carried by a group without a quad
    if !s3.valid & s3.tile_end then
      for t: slot_t do
        if open[t] then
          if addr[t] = s3.tile then
            close_slot(t, next);
          end;
        end;
      end;
      entry_valid[s3.tile] := false;
    end;

    -- idle time-out
    if s3.valid then
      idle := 0;
    elsif idle + 1 = IDLE_TIMEOUT then
      for t: slot_t do
        if open[t] then
          close_slot(t, next);
        end;
      end;
      idle := 0;
    else
      idle := idle + 1;
    end;

    -- ring pressure, also while waiting
    if free < PRESSURE | (s3.valid & free < 1) then
      for k := 0 to RETIRE_WIDTH - 1 do
        if open[(first + k) % SLOTS] then
          close_slot((first + k) % SLOTS, next);
        end;
      end;
    end;

    -- R0 on the flags as they were at the start of the cycle
    taken := 0;
    stop := false;
    for k := 0 to RETIRE_WIDTH - 1 do
      s := (head + k) % SLOTS;
      if !stop & closed[s] then
        assert !unwritten[s] "slot read before its last write";
        closed[s] := false;
        taken := taken + 1;
      else
        stop := true;
      end;
    end;
    head := (head + taken) % POINTERS;
    retire_busy := taken > 0;

    -- S4 writes of the previous S3 decision
    if s4.op != NONE then
      unwritten[s4.slot] := false;
    end;
    for t: slot_t do
      if s4.close[t] then
        closed[t] := true;
      end;
    end;

    -- scoreboard write, once, in the first cycle of a group in H1
    if fresh then
      macro[history[1].index] := history[1].data;
    end;

    -- registers
    s4 := next;
    if waiting then
      fresh := false;
    else
      history[3] := history[2];
      history[2] := history[1];
      history[1] := write;
      fresh := write.valid;
      s3 := s2;
      s2 := incoming;
    end;
  end;
end;

invariant "open slot owned by its position"
  forall s: slot_t do
    open[s] -> (entry_valid[addr[s]] & shadow[addr[s]].owner = s)
  end;
