-- one rule firing is one core_clk edge

const
  LANE_COUNT: 2;
  FIFO_DEPTH: 2;
  SERIAL_COUNT: 4;

  -- set to false to reproduce an earlier form of the design
  GATE_HOLDS_HANDSHAKE: true;
  LOAD_AT_ANY_EDGE: true;
  DIV_SYNC_AFTER_RESET: true;

type
  lane_id: 0..LANE_COUNT-1;
  phase_value: 0..1;
  serial: 0..SERIAL_COUNT-1;
  fifo_index: 0..FIFO_DEPTH-1;
  fifo_level: 0..FIFO_DEPTH;
  packer_state: enum { EMPTY, FILLING, CLOSING };
  lane_action: enum { IDLE, APPEND, CLOSE };
  happening: enum { NOTHING, CORE_RESET_TOGGLE, TRACE_PIN_TOGGLE,
                    TRACE_ENABLE_TOGGLE, LANE_ENABLE_TOGGLE, DIV_SYNC,
                    SYNC_DUE };
  word_kind: enum { SYNC_WORD, LANE_WORD };

  word: record
    kind: word_kind;
    source: lane_id;
    number: serial;
  end;

  -- serial numbers belong to the checker; they count from the last word
  -- that the lane sent, which is 0 between edges
  lane_state: record
    enable: boolean;
    packer: packer_state;
    offered: boolean;
    offered_number: serial;
    next_number: serial;
    grant: boolean;
    grant_number: serial;
    grant_done: boolean;
    request_done: boolean;
    last_sent: serial;
  end;

var
  phase: phase_value;
  core_reset: boolean;
  trace_pin_low: boolean;
  trace_stage1: boolean;
  trace_reset: boolean;
  trace_reset_acted: boolean;
  trace_enable: boolean;
  lanes: array [lane_id] of lane_state;

  pointer: lane_id;
  previous_enable: boolean;
  restart_request: boolean;
  fifo: array [fifo_index] of word;
  fifo_count: fifo_level;
  first_after_reset: boolean;

procedure clear_fifo_tail();
begin
  for i: fifo_index do
    if i >= fifo_count then
      undefine fifo[i];
    end;
  end;
end;

function relative(number: serial; base: serial): serial;
begin
  return (number + SERIAL_COUNT - base) % SERIAL_COUNT;
end;

procedure renumber(n: lane_id);
var
  base: serial;
begin
  base := lanes[n].last_sent;
  if lanes[n].offered then
    lanes[n].offered_number := relative(lanes[n].offered_number, base);
  end;
  if lanes[n].grant then
    lanes[n].grant_number := relative(lanes[n].grant_number, base);
  end;
  lanes[n].next_number := relative(lanes[n].next_number, base);
  for i: fifo_index do
    if i < fifo_count then
      if fifo[i].kind = LANE_WORD & fifo[i].source = n then
        fifo[i].number := relative(fifo[i].number, base);
      end;
    end;
  end;
  lanes[n].last_sent := 0;
end;

function queued(n: lane_id; number: serial): boolean;
begin
  for i: fifo_index do
    if i < fifo_count then
      if fifo[i].kind = LANE_WORD then
        if fifo[i].source = n & fifo[i].number = number then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure lane_edge(n: lane_id; action: lane_action; half_edge: boolean;
                    half_edge_last: boolean; request: boolean);
var
  enabled: boolean;
  busy: boolean;
  gate_open: boolean;
begin
  enabled := trace_enable & lanes[n].enable;
  busy := lanes[n].offered | lanes[n].packer != EMPTY;
  gate_open := core_reset | enabled | (GATE_HOLDS_HANDSHAKE & busy);

  if !gate_open then
    -- a lane with its clock stopped is disabled, so it may ignore a restart
    if request & half_edge_last then
      lanes[n].request_done := true;
    end;
    return;
  end;

  if core_reset then
    -- the serial number of a word that is lost here is given to the next word
    if lanes[n].offered
       & lanes[n].offered_number != lanes[n].last_sent
       & !queued(n, lanes[n].offered_number) then
      lanes[n].next_number := lanes[n].offered_number;
    end;
    lanes[n].offered := false;
    undefine lanes[n].offered_number;
    lanes[n].packer := EMPTY;
    if half_edge_last then
      if lanes[n].grant then
        lanes[n].grant_done := true;
      end;
      if request then
        lanes[n].request_done := true;
      end;
    end;
    return;
  end;

  -- grant and restart request, taken once in the cycle after a half edge
  if half_edge_last & lanes[n].grant then
    if !lanes[n].offered then
      error "grant reaches an empty offered register";
    end;
    if lanes[n].offered_number != lanes[n].grant_number then
      error "grant reaches another word";
    end;
    if lanes[n].grant_done then
      error "grant taken twice";
    end;
    lanes[n].grant_done := true;
    lanes[n].offered := false;
    undefine lanes[n].offered_number;
  end;

  if half_edge_last & request then
    if lanes[n].request_done then
      error "restart request taken twice";
    end;
    lanes[n].request_done := true;
  end;

  -- packer
  if action = APPEND & enabled & lanes[n].packer = EMPTY then
    lanes[n].packer := FILLING;
  elsif action = CLOSE & lanes[n].packer = FILLING then
    lanes[n].packer := CLOSING;
  end;

  if lanes[n].packer = CLOSING & !lanes[n].offered & (LOAD_AT_ANY_EDGE | half_edge) then
    lanes[n].offered := true;
    lanes[n].offered_number := lanes[n].next_number;
    lanes[n].next_number := (lanes[n].next_number + 1) % SERIAL_COUNT;
    lanes[n].packer := EMPTY;
  end;
end;

procedure output_edge(ready: boolean; sync_event: boolean; in_reset: boolean;
                      offered: array [lane_id] of boolean;
                      offered_number: array [lane_id] of serial);
var
  room: boolean;
  sync_due: boolean;
  candidate: lane_id;
  found: boolean;
  head: word;
begin
  if trace_reset then
    -- words in the FIFO are lost, and the checker counts them as sent,
    -- unless the lane still offers the same word and will send it again
    for i: fifo_index do
      if i < fifo_count then
        if fifo[i].kind = LANE_WORD then
          if !(lanes[fifo[i].source].offered
               & lanes[fifo[i].source].offered_number = fifo[i].number) then
            lanes[fifo[i].source].last_sent := fifo[i].number;
          end;
        end;
      end;
    end;
    fifo_count := 0;
    clear_fifo_tail();
    for n: lane_id do
      lanes[n].grant := false;
      undefine lanes[n].grant_number;
      lanes[n].grant_done := true;
      lanes[n].request_done := true;
    end;
    restart_request := false;
    previous_enable := false;
    pointer := 0;
    first_after_reset := true;
    return;
  end;

  -- a grant or a restart request is high for exactly one half cycle
  for n: lane_id do
    if lanes[n].grant & !lanes[n].grant_done then
      error "grant ends before its lane took it";
    end;
    if restart_request & !lanes[n].request_done then
      error "restart request ends before a lane took it";
    end;
    lanes[n].grant := false;
    undefine lanes[n].grant_number;
  end;
  restart_request := false;

  room := fifo_count < FIFO_DEPTH;

  -- trace port
  if ready & fifo_count > 0 then
    head := fifo[0];
    if head.kind = LANE_WORD then
      if head.number != (lanes[head.source].last_sent + 1) % SERIAL_COUNT then
        error "lane word lost, repeated or out of order at the trace port";
      end;
      lanes[head.source].last_sent := head.number;
    end;
    for i: fifo_index do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifo_count := fifo_count - 1;
    clear_fifo_tail();
  end;

  -- one sync word or one lane word per half cycle
  if !room then
    return;
  end;
  sync_due := trace_enable & (!previous_enable | sync_event);
  previous_enable := trace_enable;

  if sync_due then
    fifo[fifo_count].kind := SYNC_WORD;
    undefine fifo[fifo_count].source;
    undefine fifo[fifo_count].number;
    fifo_count := fifo_count + 1;
    restart_request := true;
    for n: lane_id do
      lanes[n].request_done := false;
    end;
    first_after_reset := false;
    return;
  end;

  found := false;
  for k: lane_id do
    if !found then
      candidate := (pointer + k) % LANE_COUNT;
      if offered[candidate] & !in_reset then
        found := true;
      end;
    end;
  end;
  if found then
    if first_after_reset & trace_enable then
      error "first word after trace reset is not a sync word";
    end;
    fifo[fifo_count].kind := LANE_WORD;
    fifo[fifo_count].source := candidate;
    fifo[fifo_count].number := offered_number[candidate];
    fifo_count := fifo_count + 1;
    lanes[candidate].grant := true;
    lanes[candidate].grant_number := offered_number[candidate];
    lanes[candidate].grant_done := false;
    pointer := (candidate + 1) % LANE_COUNT;
    first_after_reset := false;
  end;
end;

startstate "both resets asserted"
begin
  phase := 0;
  core_reset := true;
  trace_pin_low := true;
  trace_stage1 := true;
  trace_reset := true;
  trace_reset_acted := false;
  trace_enable := false;
  for n: lane_id do
    lanes[n].enable := false;
    lanes[n].packer := EMPTY;
    lanes[n].offered := false;
    undefine lanes[n].offered_number;
    lanes[n].next_number := 1;
    lanes[n].grant := false;
    undefine lanes[n].grant_number;
    lanes[n].grant_done := true;
    lanes[n].request_done := true;
    lanes[n].last_sent := 0;
  end;
  pointer := 0;
  previous_enable := false;
  restart_request := false;
  fifo_count := 0;
  clear_fifo_tail();
  first_after_reset := true;
end;

-- actions that change nothing are left out to keep the rule count down
function useful(n: lane_id; action: lane_action): boolean;
begin
  switch action
  case APPEND:
    return !core_reset & trace_enable & lanes[n].enable & lanes[n].packer = EMPTY;
  case CLOSE:
    return !core_reset & lanes[n].packer = FILLING;
  else
    return true;
  end;
end;

-- the debug domain is reduced to its enables, which may change at any half
-- edge; dbg_rst_n is taken as low whenever div_sync is
ruleset action0: lane_action; action1: lane_action; input: happening;
        target: lane_id; ready: boolean do
  rule "core_clk edge"
    useful(0, action0) & useful(1, action1)
    & (input = LANE_ENABLE_TOGGLE | target = 0)
    & (!ready | fifo_count > 0)
    & (phase = 1 | (!ready & input != SYNC_DUE & input != TRACE_ENABLE_TOGGLE
                    & input != LANE_ENABLE_TOGGLE))
    & (input != TRACE_PIN_TOGGLE | !trace_pin_low | trace_reset_acted)
    & (input != DIV_SYNC | (trace_pin_low & (trace_reset_acted | !DIV_SYNC_AFTER_RESET)))
  ==>
  var
    half_edge: boolean;
    half_edge_last: boolean;
    request: boolean;
    in_reset: boolean;
    offered: array [lane_id] of boolean;
    offered_number: array [lane_id] of serial;
  begin
    half_edge := phase = 1;
    half_edge_last := phase = 0;
    request := restart_request;
    in_reset := core_reset;
    for n: lane_id do
      offered[n] := lanes[n].offered;
      if lanes[n].offered then
        offered_number[n] := lanes[n].offered_number;
      else
        undefine offered_number[n];
      end;
    end;

    -- lanes first, since they read the grants as they were before the edge;
    -- the output stage reads the saved lane registers
    lane_edge(0, action0, half_edge, half_edge_last, request);
    lane_edge(1, action1, half_edge, half_edge_last, request);

    if half_edge then
      output_edge(ready, input = SYNC_DUE, in_reset, offered, offered_number);
    end;

    -- reset synchronizer of the trace domain; the reset has acted once it
    -- has cleared the output stage with the pin still low behind it
    if half_edge then
      if trace_reset & trace_stage1 & trace_pin_low then
        trace_reset_acted := true;
      end;
      trace_reset := trace_stage1;
      trace_stage1 := trace_pin_low;
    end;

    switch input
    case CORE_RESET_TOGGLE:
      core_reset := !core_reset;
    case TRACE_PIN_TOGGLE:
      trace_pin_low := !trace_pin_low;
      trace_reset_acted := false;
    case TRACE_ENABLE_TOGGLE:
      trace_enable := !trace_enable;
    case LANE_ENABLE_TOGGLE:
      lanes[target].enable := !lanes[target].enable;
    else
    end;

    if input = DIV_SYNC then
      phase := 1;
    else
      phase := 1 - phase;
    end;

    for n: lane_id do
      renumber(n);
    end;
  end;
end;

invariant "a closed word waits only behind a full offered register"
  forall n: lane_id do
    (phase = 1 & !core_reset & lanes[n].packer = CLOSING) -> lanes[n].offered
  end;

liveness "every word leaves the block"
  fifo_count = 0 & forall n: lane_id do
    !lanes[n].offered & lanes[n].packer = EMPTY
  end;
