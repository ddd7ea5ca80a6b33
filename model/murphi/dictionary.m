-- one rule firing is one core_clk edge; the reference table is updated in
-- issue order, and every compare must see what it held

const
  SET_COUNT: 2;
  VALUE_COUNT: 3;
  QUEUE_DEPTH: 4;

  -- set to false to reproduce an earlier form of the design
  FORWARD_BOTH_WAYS: true;
  CANCEL_W_AT_RESTART: true;
  BYPASS_FROM_W: true;
  CREDIT_COUNTS_H: true;
  GATE_HOLDS_PIPELINE: true;
  RESTART_SEES_EMPTY_SET: true;

type
  set_index: scalarset(SET_COUNT);
  value: 0..VALUE_COUNT-1;
  cell: 0..VALUE_COUNT;
  way: 0..1;
  occupancy: 0..QUEUE_DEPTH;
  slot_kind: enum { ACCESS, RESTART_ACCESS, RESTART_ONLY, COUNT_ONLY };
  outcome: enum { MISS, HIT_WAY0, HIT_WAY1 };

  slot: record
    valid: boolean;
    kind: slot_kind;
    index: set_index;
    data: value;
    expected: outcome;
    expected_way0: value;
  end;

  update: record
    enable: array [way] of boolean;
    index: set_index;
    victim: way;
    data: array [way] of value;
  end;

var
  reference_valid: array [set_index] of boolean;
  reference_mru: array [set_index] of way;
  reference_ways: array [set_index] of array [way] of value;

  stage_h: slot;
  stage_r: slot;
  read_data: array [way] of cell;
  match_u: boolean;
  match_w: boolean;
  stage_u: update;
  stage_w: update;
  set_valid: array [set_index] of boolean;
  mru: array [set_index] of way;
  macro: array [set_index] of array [way] of cell;
  queue_count: occupancy;

  enable: boolean;

function has_access(kind: slot_kind): boolean;
begin
  return kind = ACCESS | kind = RESTART_ACCESS;
end;

function has_restart(kind: slot_kind): boolean;
begin
  return kind = RESTART_ACCESS | kind = RESTART_ONLY;
end;

function writes(u: update): boolean;
begin
  return u.enable[0] | u.enable[1];
end;

-- a register that bypasses only the way it chose would drop the zero that a
-- first update writes into the other way
function forwards(u: update; w: way): boolean;
begin
  return u.enable[w] & (FORWARD_BOTH_WAYS | u.victim = w);
end;

function busy(): boolean;
begin
  if GATE_HOLDS_PIPELINE then
    return stage_h.valid | stage_r.valid | writes(stage_u) | queue_count > 0;
  else
    return writes(stage_u) | queue_count > 0;
  end;
end;

function idle(): boolean;
begin
  return !stage_h.valid & !stage_r.valid & !writes(stage_u) & queue_count = 0;
end;

procedure clear_update(var u: update);
begin
  u.enable[0] := false;
  u.enable[1] := false;
  undefine u.index;
  undefine u.victim;
  undefine u.data;
end;

procedure clear_slot(var s: slot);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.index;
  undefine s.data;
  undefine s.expected;
  undefine s.expected_way0;
end;

-- sequential table, in issue order
procedure issue(head: slot);
var
  index: set_index;
  data: value;
  way0: value;
  way1: value;
  victim: way;
begin
  if has_restart(head.kind) then
    for s: set_index do
      reference_valid[s] := false;
      reference_mru[s] := 0;
      undefine reference_ways[s];
    end;
  end;

  stage_h := head;
  if !has_access(head.kind) then
    return;
  end;
  index := head.index;
  data := head.data;

  if reference_valid[index] then
    way0 := reference_ways[index][0];
    way1 := reference_ways[index][1];
  else
    way0 := 0;
    way1 := 0;
  end;
  stage_h.expected_way0 := way0;

  if way0 = data then
    stage_h.expected := HIT_WAY0;
    reference_mru[index] := 0;
  elsif way1 = data then
    stage_h.expected := HIT_WAY1;
    reference_mru[index] := 1;
  else
    stage_h.expected := MISS;
    victim := 1 - reference_mru[index];
    if !reference_valid[index] then
      reference_ways[index][1 - victim] := 0;
      reference_valid[index] := true;
    end;
    reference_ways[index][victim] := data;
    reference_mru[index] := victim;
  end;
end;

startstate "after core reset"
begin
  for s: set_index do
    reference_valid[s] := false;
    reference_mru[s] := 0;
    undefine reference_ways[s];
    set_valid[s] := false;
    mru[s] := 0;
    for w: way do
      macro[s][w] := VALUE_COUNT;
    end;
  end;
  clear_slot(stage_h);
  clear_slot(stage_r);
  undefine read_data;
  match_u := false;
  match_w := false;
  clear_update(stage_u);
  clear_update(stage_w);
  queue_count := 0;
  enable := true;
end;

procedure edge(head: slot; pop: boolean; next_enable: boolean);
var
    credit: boolean;
    in_flight: 0..2;
    way_data: array [way] of value;
    first: boolean;
    current_mru: way;
    hit0: boolean;
    hit1: boolean;
    result: outcome;
    victim: way;
    next_r: slot;
    next_read: array [way] of cell;
    next_match_u: boolean;
    next_match_w: boolean;
    next_u: update;
    next_w: update;
    push: boolean;
  begin
    -- issue credit from registers only
    in_flight := 0;
    if stage_h.valid & CREDIT_COUNTS_H then
      in_flight := in_flight + 1;
    end;
    if stage_r.valid then
      in_flight := in_flight + 1;
    end;
    credit := QUEUE_DEPTH - queue_count > in_flight;

    -- a formatter that takes a record in every cycle leaves at most one
    -- queued at an edge
    if head.valid & !credit & queue_count <= 1 then
      error "issue stalls while the output keeps up";
    end;

    -- the lane clock gate: a closed gate holds every register of the lane
    if enable | busy() then

      -- C: bypass select and compare
      clear_update(next_u);
      push := stage_r.valid;
      if stage_r.valid then
        if has_restart(stage_r.kind) & RESTART_SEES_EMPTY_SET then
          first := true;
          current_mru := 0;
        elsif has_access(stage_r.kind) then
          first := !set_valid[stage_r.index];
          current_mru := mru[stage_r.index];
        end;

        if has_access(stage_r.kind) then
          for w: way do
            if has_restart(stage_r.kind) then
              way_data[w] := 0;
            elsif match_u & forwards(stage_u, w) then
              way_data[w] := stage_u.data[w];
            elsif BYPASS_FROM_W & match_w & forwards(stage_w, w) then
              way_data[w] := stage_w.data[w];
            elsif set_valid[stage_r.index] then
              if read_data[w] = VALUE_COUNT then
                error "compare uses an unknown macro word";
              end;
              way_data[w] := read_data[w];
            else
              way_data[w] := 0;
            end;
          end;

          hit0 := way_data[0] = stage_r.data;
          hit1 := !hit0 & way_data[1] = stage_r.data;
          if hit0 then
            result := HIT_WAY0;
          elsif hit1 then
            result := HIT_WAY1;
          else
            result := MISS;
          end;
          if result != stage_r.expected then
            error "hit or miss differs from the sequential table";
          end;
          if way_data[0] != stage_r.expected_way0 then
            error "way 0 differs from the sequential table";
          end;
        end;

        -- set-valid and MRU flops; a restart clears them before its own access
        if has_restart(stage_r.kind) then
          for s: set_index do
            set_valid[s] := false;
            mru[s] := 0;
          end;
        end;
        if has_access(stage_r.kind) then
          if result = HIT_WAY0 then
            mru[stage_r.index] := 0;
          elsif result = HIT_WAY1 then
            mru[stage_r.index] := 1;
          else
            victim := 1 - current_mru;
            next_u.enable[victim] := true;
            next_u.enable[1 - victim] := first;
            next_u.index := stage_r.index;
            next_u.victim := victim;
            next_u.data[victim] := stage_r.data;
            if first then
              next_u.data[1 - victim] := 0;
            end;
            mru[stage_r.index] := victim;
            set_valid[stage_r.index] := true;
          end;
        end;
      end;

      -- W takes U, less the writes that precede a restart completing C now
      next_w := stage_u;
      if stage_r.valid & CANCEL_W_AT_RESTART then
        if has_restart(stage_r.kind) then
          clear_update(next_w);
        end;
      end;
      if !writes(next_w) then
        clear_update(next_w);
      end;

      -- R: the macros read H's set at this edge, and a word written at the
      -- same edge reads as unknown
      clear_slot(next_r);
      undefine next_read;
      next_match_u := false;
      next_match_w := false;
      if stage_h.valid then
        next_r := stage_h;
        if stage_h.kind = ACCESS then
          for w: way do
            if stage_u.enable[w] & stage_u.index = stage_h.index then
              next_read[w] := VALUE_COUNT;
            else
              next_read[w] := macro[stage_h.index][w];
            end;
          end;
          if stage_r.valid then
            if has_access(stage_r.kind) then
              next_match_u := stage_h.index = stage_r.index;
            end;
          end;
          if writes(stage_u) then
            next_match_w := stage_h.index = stage_u.index;
          end;
        end;
      end;

      -- U writes the macros at this edge
      for w: way do
        if stage_u.enable[w] then
          macro[stage_u.index][w] := stage_u.data[w];
        end;
      end;

      -- record queue
      if push & queue_count = QUEUE_DEPTH then
        error "record queue overflows";
      end;
      if pop then
        queue_count := queue_count - 1;
      end;
      if push then
        queue_count := queue_count + 1;
      end;

      -- H
      if head.valid & credit then
        issue(head);
      else
        clear_slot(stage_h);
      end;

      stage_r := next_r;
      read_data := next_read;
      match_u := next_match_u;
      match_w := next_match_w;
      stage_u := next_u;
      stage_w := next_w;
    end;

    enable := next_enable;

    -- an invalid set's macro words are never used, so they are kept unknown
    for s: set_index do
      if !set_valid[s] & !(writes(stage_u) & stage_u.index = s) then
        for w: way do
          macro[s][w] := VALUE_COUNT;
        end;
      end;
    end;
  end;

ruleset index: set_index; data: value; restart: boolean; pop: boolean;
        next_enable: boolean do
  rule "core_clk edge, access issued"
    enable & (!pop | queue_count > 0)
  ==>
  var
    head: slot;
  begin
    clear_slot(head);
    head.valid := true;
    if restart then
      head.kind := RESTART_ACCESS;
    else
      head.kind := ACCESS;
    end;
    head.index := index;
    head.data := data;
    edge(head, pop, next_enable);
  end;
end;

-- choice 0 offers nothing, 1 a restart alone, 2 pending counts alone
ruleset choice: 0..2; pop: boolean; next_enable: boolean do
  rule "core_clk edge, no access"
    (choice = 0 | enable) & (!pop | queue_count > 0)
  ==>
  var
    head: slot;
  begin
    clear_slot(head);
    if choice = 1 then
      head.valid := true;
      head.kind := RESTART_ONLY;
    elsif choice = 2 then
      head.valid := true;
      head.kind := COUNT_ONLY;
    end;
    edge(head, pop, next_enable);
  end;
end;

invariant "idle table equals the sequential table"
  idle() -> forall s: set_index do
    (set_valid[s] = reference_valid[s]) & (mru[s] = reference_mru[s])
    & (!set_valid[s] | ((macro[s][0] = reference_ways[s][0])
                         & (macro[s][1] = reference_ways[s][1])))
  end;

invariant "the lane clock stops only with the pipeline empty"
  (enable | busy()) | idle();
