-- ----------------------------------------------------------------------------
-- messages.m
-- Message-level model of notices, acquires, fills and the L2 link
-- ----------------------------------------------------------------------------

-- Two lines, one in each of two regions that share region-table index 0, so
-- the table has one entry and every pair of notices collides in it. Data is
-- a version pair per line: p counts this port's stores that the value holds
-- and r counts remote writes. The request wires into the L2 have equal
-- latency, so requests, fill credits and the link request reach the L2 in
-- the order sent and are delivered at once. Fills, request credits and the
-- acknowledge share one ordered channel back to the block.

const
  LINE_COUNT    : 2;
  ENTRY_COUNT   : 2;
  LOAD_SLOTS    : 2;
  L2_QUEUE      : 2;
  FILL_SLOTS    : 1;
  REQUEST_DEPTH : 2;
  BUFFER_DEPTH  : 2;
  WIRE_DEPTH    : 2;
  DOWN_DEPTH    : 5;
  MAX_STORES    : 2;
  MAX_REMOTE    : 2;
  WRITE_BUDGET  : 3;      -- stores and remote writes together
  MAX_RESETS    : 1;

type
  Line        : scalarset(LINE_COUNT);
  Entry       : scalarset(ENTRY_COUNT);
  Slot        : scalarset(LOAD_SLOTS);
  StoreCount  : 0..MAX_STORES;
  RemoteCount : 0..MAX_REMOTE;
  Generation  : 0..MAX_RESETS;

  Value : record
    p : StoreCount;
    r : RemoteCount;
  end;

  RequestKind : enum { READ, STORE };

  Request : record
    kind       : RequestKind;
    entry      : Entry;
    line       : Line;
    p          : StoreCount;
    generation : Generation;
  end;

  DownKind : enum { FILL, CREDIT, ACK_LOW, ACK_HIGH };

  DownMessage : record
    kind       : DownKind;
    entry      : Entry;
    data       : Value;
    generation : Generation;
  end;

  Notice : record
    region : Line;
    r      : RemoteCount;
  end;

  Buffered : record
    region : Line;
    stamp  : boolean;
  end;

  TrackerEntry : record
    busy       : boolean;
    line       : Line;
    sent       : boolean;
    stale      : boolean;
    closed     : boolean;
    generation : Generation;
  end;

  LoadSlot : record
    busy      : boolean;
    line      : Line;
    entry     : Entry;
    need_p    : StoreCount;
    need_r    : RemoteCount;
  end;

  LinkState    : enum { LINK_WAIT_LOW, LINK_WAIT_HIGH, LINK_UP };
  L2State      : enum { L2_UP, L2_DOWN };
  AcquireState : enum { ACQ_IDLE, ACQ_DRAIN, ACQ_WALK, ACQ_DONE };

var
  -- block
  in_reset      : boolean;
  link          : LinkState;
  link_request  : boolean;
  ack_seen      : boolean;
  credits       : 0..L2_QUEUE;
  valid         : array [Line] of boolean;
  data          : array [Line] of Value;
  tracker       : array [Entry] of TrackerEntry;
  requests      : array [0..REQUEST_DEPTH-1] of Request;
  request_count : 0..REQUEST_DEPTH;
  epoch         : boolean;
  table_tag     : Line;
  table_current : boolean;
  table_closing : boolean;
  buffer        : array [0..BUFFER_DEPTH-1] of Buffered;
  buffer_count  : 0..BUFFER_DEPTH;
  filter_valid  : boolean;
  filter_region : Line;
  full_next     : boolean;
  full_this     : boolean;
  acquire       : AcquireState;
  walked        : array [Line] of boolean;

  -- port
  slots         : array [Slot] of LoadSlot;
  store_seq     : array [Line] of StoreCount;
  need_p        : array [Line] of StoreCount;
  stores_used   : StoreCount;

  -- remote writer and notice wires
  remote_used   : RemoteCount;
  wire          : array [0..WIRE_DEPTH-1] of Notice;
  wire_count    : 0..WIRE_DEPTH;

  -- L2
  memory        : array [Line] of Value;
  l2_queue      : array [0..L2_QUEUE-1] of Request;
  l2_count      : 0..L2_QUEUE;
  fill_credits  : 0..FILL_SLOTS;
  l2_state      : L2State;
  down          : array [0..DOWN_DEPTH-1] of DownMessage;
  down_count    : 0..DOWN_DEPTH;

  -- reset budget and checker state
  reset_allowed : boolean;
  resets_used   : Generation;
  generation    : Generation;
  sampled_r     : array [Line] of RemoteCount;
  floor         : array [Line] of RemoteCount;
  floor_pending : array [Line] of RemoteCount;

-- ----------------------------------------------------------------------------
-- Channel and state procedures
-- ----------------------------------------------------------------------------

procedure send_down(kind : DownKind);
begin
  assert down_count < DOWN_DEPTH "down channel overflow";
  clear down[down_count];
  undefine down[down_count].entry;
  undefine down[down_count].data;
  undefine down[down_count].generation;
  down[down_count].kind := kind;
  down_count := down_count + 1;
end;

procedure send_fill(entry : Entry; value : Value; fill_generation : Generation);
begin
  send_down(FILL);
  down[down_count - 1].entry := entry;
  down[down_count - 1].data := value;
  down[down_count - 1].generation := fill_generation;
end;

procedure pop_down();
begin
  for i : 0..DOWN_DEPTH-2 do
    down[i] := down[i + 1];
  endfor;
  undefine down[DOWN_DEPTH - 1];
  down_count := down_count - 1;
end;

procedure pop_requests();
begin
  for i : 0..REQUEST_DEPTH-2 do
    requests[i] := requests[i + 1];
  endfor;
  undefine requests[REQUEST_DEPTH - 1];
  request_count := request_count - 1;
end;

procedure pop_l2();
begin
  for i : 0..L2_QUEUE-2 do
    l2_queue[i] := l2_queue[i + 1];
  endfor;
  undefine l2_queue[L2_QUEUE - 1];
  l2_count := l2_count - 1;
end;

procedure pop_buffer();
begin
  for i : 0..BUFFER_DEPTH-2 do
    buffer[i] := buffer[i + 1];
  endfor;
  undefine buffer[BUFFER_DEPTH - 1];
  buffer_count := buffer_count - 1;
end;

procedure pop_wire();
var i : 0..WIRE_DEPTH;
begin
  i := 0;
  while i + 1 < WIRE_DEPTH do
    wire[i] := wire[i + 1];
    i := i + 1;
  endwhile;
  undefine wire[WIRE_DEPTH - 1];
  wire_count := wire_count - 1;
end;

-- The tag of a free entry is never read, so it is dropped from the state.
procedure tidy_table();
begin
  if !table_current & !table_closing then
    undefine table_tag;
  endif;
end;

procedure free_entry(entry : Entry);
begin
  undefine tracker[entry];
  tracker[entry].busy := false;
end;

procedure free_slot(slot : Slot);
begin
  undefine slots[slot];
  slots[slot].busy := false;
end;

function ready() : boolean;
begin
  return !in_reset & acquire = ACQ_IDLE;
end;

function joinable(entry : Entry; line : Line) : boolean;
begin
  return tracker[entry].busy & tracker[entry].line = line
         & !tracker[entry].stale & !tracker[entry].closed;
end;

function credits_in_flight() : 0..DOWN_DEPTH;
var count : 0..DOWN_DEPTH;
begin
  count := 0;
  for i : 0..DOWN_DEPTH-1 do
    if i < down_count then
      if down[i].kind = CREDIT then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function closing_buffered() : boolean;
begin
  return exists i : 0..BUFFER_DEPTH-1 do
    i < buffer_count & buffer[i].stamp != epoch
  endexists;
end;

-- ----------------------------------------------------------------------------
-- Start: link up, caches empty, L2 holding every credit
-- ----------------------------------------------------------------------------

ruleset allow : boolean do
startstate "link up"
begin
  in_reset := false;
  link := LINK_UP;
  link_request := true;
  ack_seen := true;
  credits := L2_QUEUE;
  for l : Line do
    valid[l] := false;
    undefine data[l];
    store_seq[l] := 0;
    need_p[l] := 0;
    memory[l].p := 0;
    memory[l].r := 0;
    sampled_r[l] := 0;
    floor[l] := 0;
    undefine floor_pending[l];
    undefine walked[l];
  endfor;
  for e : Entry do
    free_entry(e);
  endfor;
  for s : Slot do
    free_slot(s);
  endfor;
  undefine requests;
  request_count := 0;
  epoch := false;
  undefine table_tag;
  table_current := false;
  table_closing := false;
  undefine buffer;
  buffer_count := 0;
  filter_valid := false;
  undefine filter_region;
  full_next := false;
  full_this := false;
  acquire := ACQ_IDLE;
  stores_used := 0;
  remote_used := 0;
  undefine wire;
  wire_count := 0;
  undefine l2_queue;
  l2_count := 0;
  fill_credits := FILL_SLOTS;
  l2_state := L2_UP;
  undefine down;
  down_count := 0;
  reset_allowed := allow;
  resets_used := 0;
  generation := 0;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Port requests
-- ----------------------------------------------------------------------------

ruleset l : Line; s : Slot; e : Entry do
  rule "load joins outstanding entry"
    ready() & !valid[l] & !slots[s].busy & joinable(e, l)
  ==>
  begin
    slots[s].busy := true;
    slots[s].line := l;
    slots[s].entry := e;
    slots[s].need_p := need_p[l];
    slots[s].need_r := floor[l];
  endrule;

  rule "load miss allocates entry"
    ready() & !valid[l] & !slots[s].busy & !tracker[e].busy
    & request_count < REQUEST_DEPTH
    & !(exists f : Entry do joinable(f, l) endexists)
  ==>
  begin
    tracker[e].busy := true;
    tracker[e].line := l;
    tracker[e].sent := false;
    tracker[e].stale := false;
    tracker[e].closed := false;
    tracker[e].generation := generation;
    slots[s].busy := true;
    slots[s].line := l;
    slots[s].entry := e;
    slots[s].need_p := need_p[l];
    slots[s].need_r := floor[l];
    clear requests[request_count];
    requests[request_count].kind := READ;
    requests[request_count].entry := e;
    requests[request_count].line := l;
    undefine requests[request_count].p;
    requests[request_count].generation := generation;
    request_count := request_count + 1;
  endrule;
endruleset;

ruleset l : Line do
  rule "store"
    ready() & stores_used < MAX_STORES & request_count < REQUEST_DEPTH
    & stores_used + remote_used < WRITE_BUDGET
  ==>
  begin
    stores_used := stores_used + 1;
    store_seq[l] := store_seq[l] + 1;
    need_p[l] := store_seq[l];
    if valid[l] then
      data[l].p := store_seq[l];
    endif;
    for e : Entry do
      if tracker[e].busy & tracker[e].line = l then
        tracker[e].closed := true;
      endif;
    endfor;
    clear requests[request_count];
    requests[request_count].kind := STORE;
    undefine requests[request_count].entry;
    requests[request_count].line := l;
    requests[request_count].p := store_seq[l];
    requests[request_count].generation := generation;
    request_count := request_count + 1;
  endrule;

  rule "evict"
    valid[l]
  ==>
  begin
    valid[l] := false;
    undefine data[l];
  endrule;
endruleset;

ruleset force : boolean do
  rule "acquire accepted"
    ready()
  ==>
  begin
    assert !table_closing "closing flag left from the previous walk";
    epoch := !epoch;
    table_closing := table_current;
    table_current := false;
    tidy_table();
    full_this := full_next | force;
    full_next := false;
    filter_valid := false;
    undefine filter_region;
    for e : Entry do
      if tracker[e].busy then
        tracker[e].stale := true;
      endif;
    endfor;
    for l : Line do
      floor_pending[l] := sampled_r[l];
      walked[l] := false;
    endfor;
    acquire := ACQ_DRAIN;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Acquire walk
-- ----------------------------------------------------------------------------

rule "walk starts"
  acquire = ACQ_DRAIN & !closing_buffered()
==>
begin
  if full_this then
    for l : Line do
      valid[l] := false;
      undefine data[l];
      walked[l] := true;
    endfor;
    acquire := ACQ_DONE;
  else
    acquire := ACQ_WALK;
  endif;
end;

ruleset l : Line do
  rule "walk visits line"
    acquire = ACQ_WALK & !walked[l]
  ==>
  begin
    if valid[l] & table_closing & table_tag = l then
      valid[l] := false;
      undefine data[l];
    endif;
    walked[l] := true;
    if forall m : Line do walked[m] endforall then
      acquire := ACQ_DONE;
    endif;
  endrule;
endruleset;

rule "acquire completes"
  acquire = ACQ_DONE
==>
begin
  table_closing := false;
  tidy_table();
  full_this := false;
  for l : Line do
    floor[l] := floor_pending[l];
    undefine floor_pending[l];
    undefine walked[l];
  endfor;
  acquire := ACQ_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Remote writer and notice path
-- ----------------------------------------------------------------------------

ruleset l : Line do
  rule "remote write"
    remote_used < MAX_REMOTE & wire_count < WIRE_DEPTH
    & stores_used + remote_used < WRITE_BUDGET
  ==>
  begin
    remote_used := remote_used + 1;
    memory[l].r := memory[l].r + 1;
    wire[wire_count].region := l;
    wire[wire_count].r := memory[l].r;
    wire_count := wire_count + 1;
  endrule;
endruleset;

rule "notice sampled"
  wire_count > 0
==>
var region : Line;
begin
  region := wire[0].region;
  sampled_r[region] := wire[0].r;
  pop_wire();
  if in_reset then
    -- forwarded, not recorded
  elsif filter_valid & filter_region = region then
    -- already recorded in this epoch
  elsif buffer_count = BUFFER_DEPTH then
    full_next := true;
    filter_valid := true;
    filter_region := region;
  else
    buffer[buffer_count].region := region;
    buffer[buffer_count].stamp := epoch;
    buffer_count := buffer_count + 1;
    filter_valid := true;
    filter_region := region;
  endif;
end;

-- A current notice that meets an entry flagged only in the closing epoch
-- with another region waits at the head until the walk ends.
rule "table writer"
  buffer_count > 0
  & !(buffer[0].stamp = epoch & table_closing & !table_current
      & table_tag != buffer[0].region)
==>
var region : Line;
begin
  region := buffer[0].region;
  if buffer[0].stamp != epoch then
    assert acquire = ACQ_DRAIN "closing notice outside an acquire";
    assert !table_current "closing notice meets a current entry";
    if !table_closing then
      table_tag := region;
      table_closing := true;
    elsif table_tag != region then
      full_this := true;
    endif;
  else
    if !table_current & !table_closing then
      table_tag := region;
      table_current := true;
    elsif table_current then
      if table_tag != region then
        full_next := true;
      endif;
    else
      table_current := true;
    endif;
  endif;
  pop_buffer();
end;

-- The wait W has run out: the buffer turns into the full-invalidate flag.
rule "notice wait expires"
  buffer_count > 0 & acquire = ACQ_IDLE
==>
begin
  assert !closing_buffered() "closing notice left after the walk";
  undefine buffer;
  buffer_count := 0;
  full_next := true;
end;

-- ----------------------------------------------------------------------------
-- L2 request channel
-- ----------------------------------------------------------------------------

rule "request sent"
  !in_reset & link = LINK_UP & credits > 0 & request_count > 0
==>
begin
  assert l2_state = L2_UP "request reaches an L2 that is not up";
  assert l2_count < L2_QUEUE "L2 queue overflow";
  if requests[0].kind = READ then
    tracker[requests[0].entry].sent := true;
  endif;
  l2_queue[l2_count] := requests[0];
  l2_count := l2_count + 1;
  credits := credits - 1;
  pop_requests();
end;

rule "L2 serves read"
  l2_state = L2_UP & l2_count > 0 & l2_queue[0].kind = READ & fill_credits > 0
==>
begin
  fill_credits := fill_credits - 1;
  send_fill(l2_queue[0].entry, memory[l2_queue[0].line], l2_queue[0].generation);
  send_down(CREDIT);
  pop_l2();
end;

rule "L2 serves store"
  l2_state = L2_UP & l2_count > 0 & l2_queue[0].kind = STORE
==>
begin
  assert l2_queue[0].p > memory[l2_queue[0].line].p "stores out of order";
  memory[l2_queue[0].line].p := l2_queue[0].p;
  send_down(CREDIT);
  pop_l2();
end;

-- ----------------------------------------------------------------------------
-- Link handshake
-- ----------------------------------------------------------------------------

rule "L2 sees link request low"
  l2_state = L2_UP & !link_request
==>
begin
  undefine l2_queue;
  l2_count := 0;
  fill_credits := 0;
  send_down(ACK_LOW);
  l2_state := L2_DOWN;
end;

rule "L2 sees link request high"
  l2_state = L2_DOWN & link_request
==>
begin
  send_down(ACK_HIGH);
  for i : 1..L2_QUEUE do
    send_down(CREDIT);
  endfor;
  l2_state := L2_UP;
end;

rule "block raises link request"
  !in_reset & link = LINK_WAIT_LOW & !ack_seen
==>
begin
  link_request := true;
  link := LINK_WAIT_HIGH;
end;


-- ----------------------------------------------------------------------------
-- Fill channel into the block
-- ----------------------------------------------------------------------------

rule "block receives"
  down_count > 0
==>
var message : DownMessage;
var line : Line;
begin
  message := down[0];
  pop_down();
  switch message.kind
  case ACK_LOW:
    ack_seen := false;
  case ACK_HIGH:
    ack_seen := true;
    -- Credits may follow the acknowledge at once, so the link is up from
    -- the edge that samples it.
    if !in_reset & link = LINK_WAIT_HIGH then
      assert fill_credits = 0 "fill credits left over the reset";
      link := LINK_UP;
      fill_credits := FILL_SLOTS;
    endif;
  case CREDIT:
    if !in_reset & link = LINK_UP then
      assert credits < L2_QUEUE "request credit overflow";
      credits := credits + 1;
    endif;
  case FILL:
    if !in_reset & link = LINK_UP then
      assert tracker[message.entry].busy "fill for an idle entry";
      assert tracker[message.entry].sent "fill before its read";
      assert message.generation = tracker[message.entry].generation
        "fill from before the reset";
      line := tracker[message.entry].line;
      for s : Slot do
        if slots[s].busy & slots[s].entry = message.entry then
          assert message.data.p >= slots[s].need_p "load misses an older store";
          assert message.data.r >= slots[s].need_r "load sees data older than an acquire";
          free_slot(s);
        endif;
      endfor;
      if !tracker[message.entry].stale & !tracker[message.entry].closed then
        valid[line] := true;
        data[line] := message.data;
      endif;
      free_entry(message.entry);
      assert fill_credits < FILL_SLOTS "fill credit overflow";
      fill_credits := fill_credits + 1;
    endif;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Reset of the block alone
-- ----------------------------------------------------------------------------

rule "block reset asserted"
  reset_allowed & !in_reset & resets_used < MAX_RESETS
==>
begin
  in_reset := true;
  resets_used := resets_used + 1;
  generation := generation + 1;
  link := LINK_WAIT_LOW;
  link_request := false;
  credits := 0;
  for l : Line do
    valid[l] := false;
    undefine data[l];
    -- stores still queued may be dropped with the link
    need_p[l] := memory[l].p;
    undefine floor_pending[l];
    undefine walked[l];
  endfor;
  for e : Entry do
    free_entry(e);
  endfor;
  for s : Slot do
    free_slot(s);
  endfor;
  undefine requests;
  request_count := 0;
  epoch := false;
  table_current := false;
  table_closing := false;
  tidy_table();
  undefine buffer;
  buffer_count := 0;
  filter_valid := false;
  undefine filter_region;
  full_next := false;
  full_this := false;
  acquire := ACQ_IDLE;
end;

rule "block reset released"
  in_reset
==>
begin
  in_reset := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no valid line predates a closed notice"
  forall l : Line do
    valid[l] -> data[l].r >= floor[l]
  endforall;

invariant "a load hit sees the latest store"
  forall l : Line do
    valid[l] -> data[l].p >= need_p[l]
  endforall;

invariant "credits are conserved while the link is up"
  (link = LINK_UP & l2_state = L2_UP & !in_reset)
  -> credits + l2_count + credits_in_flight() = L2_QUEUE;

-- One drain property covers both: every acquire completes and every load
-- is answered, from every reachable state.
liveness "block drains"
  acquire = ACQ_IDLE & forall s : Slot do !slots[s].busy endforall;
