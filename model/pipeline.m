-- ----------------------------------------------------------------------------
-- pipeline.m
-- Cycle model of the notice writer, region table and walk
-- ----------------------------------------------------------------------------

-- One rule is one clock edge. Its parameters are the inputs sampled at that
-- edge: a notice, an acquire request and one line event. Every register of
-- the notice path, the writer, the flag flops and the walk is modelled with
-- the edge at which it loads in the RTL. Request control is reduced to its
-- ready register and the completion launch. The walk covers SETS sets of
-- WAYS ways, so the sweep ends SETS - 1 edges after the first set where the
-- block has 127.

const
  SETS        : 4;      -- sets swept
  LINE_SETS   : 3;      -- sets that hold a line
  WAYS        : 1;
  REGIONS     : 3;
  INDEXES     : 2;
  DEPTH       : 5;      -- head register and four array entries
  AGE_LIMIT   : 4;      -- pushes remembered, so the head age limit
  WAIT_LIMIT  : 4;
  READ_START  : 3;      -- first walk tag read, edges after acceptance
  DONE_BOUND  : 11;     -- READ_START + (SETS - 1) + 5, 3 + 127 + 5 = 135 in the block
  STARVE_MAX  : 8;
  STALL_MAX   : 3;

type
  Region    : 0..REGIONS-1;
  Index     : 0..INDEXES-1;
  Way       : 0..WAYS-1;
  SetId     : 0..SETS-1;
  LineSet   : 0..LINE_SETS-1;
  Cycle     : 0..DONE_BOUND+1;
  HeadState : enum { H_READY, H_CHECKING, H_WAITING };
  Kind      : enum { K_CURRENT, K_CLOSING, K_CLOSING_ONLY };
  Operation : enum { OP_NONE, OP_WRITE, OP_READ };

  NoticeRecord : record
    valid  : boolean;
    region : Region;
    stamp  : boolean;
  end;

  Buffered : record
    region : Region;
    stamp  : boolean;
  end;

  Head : record
    valid  : boolean;
    region : Region;
    stamp  : boolean;
    state  : HeadState;
  end;

  Compare : record
    valid  : boolean;
    index  : Index;
    stamp  : boolean;
    kind   : Kind;
    same   : boolean;
  end;

  Entry : record
    tag     : Region;
    current : boolean;
    closing : boolean;
  end;

  Stage : record
    live   : boolean;
    set    : SetId;
    valid  : array [Way] of boolean;
    enable : array [Way] of boolean;
    data   : array [Way] of Region;
  end;


var
  epoch        : boolean;
  incoming     : NoticeRecord;
  filter_valid : boolean;
  filter_region: Region;
  head         : Head;
  fifo         : array [0..DEPTH-2] of Buffered;
  fifo_count   : 0..DEPTH-1;
  pushes       : array [0..AGE_LIMIT-1] of boolean;
  compare1     : Compare;
  compare2     : Compare;
  table        : array [Index] of Entry;
  full_next    : boolean;
  full_this    : boolean;
  wait_count   : 0..WAIT_LIMIT;
  notice_ready : boolean;

  req_ready    : boolean;
  rc_pending   : boolean;
  rc_launch    : boolean;
  starve       : 0..STARVE_MAX;
  stall        : 0..STALL_MAX;

  walk_active  : boolean;
  walk_cycle   : Cycle;
  tag_read     : Stage;
  tag_out      : Stage;
  stage1       : Stage;
  stage2       : Stage;
  stage3       : Stage;
  clear_stage  : Stage;
  acquire_done : boolean;
  full_pulse   : boolean;

  valid        : array [LineSet] of array [Way] of boolean;
  noticed      : array [Region] of boolean;   -- noticed in the current epoch
  closing_noticed : array [Region] of boolean;

-- ----------------------------------------------------------------------------
-- Fixed line placement: the region of each way's line, and the hash
-- ----------------------------------------------------------------------------

-- Set 0 holds a line of region 0, set 1 of region 2 and set 2 of region 1.
function line_region(set : SetId; way : Way) : Region;
begin
  if set = 0 then
    return 0;
  elsif set = 1 then
    return 2;
  else
    return 1;
  endif;
end;

function line_valid(set : SetId; way : Way) : boolean;
begin
  if set < LINE_SETS then
    return valid[set][way];
  else
    return false;
  endif;
end;

-- Regions 0 and 1 share index 0, region 2 has index 1.
function index_of(region : Region) : Index;
begin
  if region = 2 then return 1; else return 0; endif;
end;

procedure kill_stage(var stage : Stage);
begin
  undefine stage;
  stage.live := false;
end;

function closing_pending() : boolean;
begin
  return (incoming.valid & incoming.stamp != epoch)
       | (head.valid & head.stamp != epoch)
       | (exists i : 0..DEPTH-2 do i < fifo_count & fifo[i].stamp != epoch endexists)
       | (compare1.valid & compare1.stamp != epoch)
       | (compare2.valid & compare2.stamp != epoch);
end;

function closing_unwritten() : boolean;
begin
  return (incoming.valid & incoming.stamp != epoch)
       | (head.valid & head.stamp != epoch)
       | (exists i : 0..DEPTH-2 do i < fifo_count & fifo[i].stamp != epoch endexists);
end;

function buffer_count() : 0..DEPTH;
begin
  if head.valid then
    return fifo_count + 1;
  else
    return 0;
  endif;
end;

-- The buffer holds the latest pushes, so every buffered notice is at most
-- AGE_LIMIT edges old when the buffer holds no more notices than were
-- pushed in the last AGE_LIMIT edges.
function head_young() : boolean;
var recent : 0..AGE_LIMIT;
begin
  recent := 0;
  for i : 0..AGE_LIMIT-1 do
    if pushes[i] then
      recent := recent + 1;
    endif;
  endfor;
  return buffer_count() <= recent;
end;

startstate
begin
  epoch := false;
  undefine incoming;
  incoming.valid := false;
  filter_valid := false;
  undefine filter_region;
  undefine head;
  head.valid := false;
  undefine fifo;
  fifo_count := 0;
  for i : 0..AGE_LIMIT-1 do
    pushes[i] := false;
  endfor;
  undefine compare1;
  compare1.valid := false;
  undefine compare2;
  compare2.valid := false;
  for i : Index do
    undefine table[i].tag;
    table[i].current := false;
    table[i].closing := false;
  endfor;
  full_next := false;
  full_this := false;
  wait_count := 0;
  notice_ready := true;
  req_ready := true;
  rc_pending := false;
  rc_launch := false;
  starve := 0;
  stall := 0;
  walk_active := false;
  undefine walk_cycle;
  kill_stage(tag_read);
  kill_stage(tag_out);
  kill_stage(stage1);
  kill_stage(stage2);
  kill_stage(stage3);
  kill_stage(clear_stage);
  acquire_done := false;
  full_pulse := false;
  for s : LineSet do
    for w : Way do
      valid[s][w] := false;
    endfor;
  endfor;
  for r : Region do
    noticed[r] := false;
    closing_noticed[r] := false;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- notice: 0 none, 1..REGIONS region notice-1
-- request: 0 none, 1 acquire, 2 acquire with the force-full bit
-- event: 0 none, 1..LINE_SETS install or evict line event-1
ruleset notice : 0..REGIONS; request : 0..2; event : 0..LINE_SETS*WAYS do
rule "edge"
  (request = 0 | req_ready)
  & (event = 0 | !walk_active)
==>
var accept        : boolean;
var epoch_next    : boolean;
var walk_enable   : array [Way] of boolean;
var walk_data     : array [Way] of Region;
var copies_free   : 0..WAYS;
var operation     : Operation;
var kind          : Kind;
var index         : Index;
var pop           : boolean;
var set_current   : array [Index] of boolean;
var set_closing   : array [Index] of boolean;
var to_next       : boolean;
var to_this       : boolean;
var filtered      : boolean;
var push          : boolean;
var flush         : boolean;
var done_now      : boolean;
var full_now      : boolean;
var new_head      : Head;
var new_fifo      : array [0..DEPTH-2] of Buffered;
var new_count     : 0..DEPTH-1;
var next_compare1 : Compare;
var busy_after    : boolean;
var event_set     : LineSet;
var event_way     : Way;
var ready_now     : boolean;
var stored        : boolean;
begin
  accept := request != 0 & req_ready;

  -- Ready from the registers of this cycle: no walk, and the head young
  -- enough for the walk to start in time
  ready_now := !walk_active & !accept & !acquire_done & head_young();
  if accept then
    epoch_next := !epoch;
  else
    epoch_next := epoch;
  endif;
  for i : Index do
    set_current[i] := false;
    set_closing[i] := false;
  endfor;
  to_next := false;
  to_this := false;
  pop := false;
  undefine next_compare1;
  next_compare1.valid := false;

  -- Walk reads of the region copies this cycle
  copies_free := 0;
  for w : Way do
    walk_enable[w] := false;
    undefine walk_data[w];
    if stage1.live then
      if stage1.valid[w] & table[index_of(line_region(stage1.set, w))].closing then
        walk_enable[w] := true;
        walk_data[w] := table[index_of(line_region(stage1.set, w))].tag;
      endif;
    endif;
    if !walk_enable[w] then
      copies_free := copies_free + 1;
    endif;
  endfor;
  if stage1.live & stage1.set = 0 & !full_this then
    assert !closing_unwritten() "walk reads the table before a closing notice is written";
  endif;

  -- Compare result from the registered copy data
  if compare2.valid then
    index := compare2.index;
    if compare2.kind = K_CLOSING_ONLY then
      assert head.valid & head.state = H_CHECKING "compare result without its head";
      if compare2.same then
        if compare2.stamp = epoch_next then
          set_current[index] := true;
        else
          set_closing[index] := true;
        endif;
        pop := true;
      else
        head.state := H_WAITING;
      endif;
    elsif !compare2.same then
      if compare2.stamp = epoch_next then
        to_next := true;
      else
        to_this := true;
      endif;
    endif;
  endif;

  -- Table writer at the head
  operation := OP_NONE;
  if head.valid & !pop then
    index := index_of(head.region);
    if head.state = H_WAITING then
      if !table[index].closing then
        assert !table[index].current "waiting notice meets a current entry";
        operation := OP_WRITE;
      endif;
    elsif head.state = H_READY then
      if !table[index].current & !table[index].closing then
        operation := OP_WRITE;
      elsif head.stamp != epoch then
        assert !table[index].current "closing notice meets a current entry";
        operation := OP_READ;
        kind := K_CLOSING;
      elsif table[index].current then
        operation := OP_READ;
        kind := K_CURRENT;
      else
        operation := OP_READ;
        kind := K_CLOSING_ONLY;
      endif;
    endif;
    if operation = OP_WRITE & copies_free = WAYS then
      table[index].tag := head.region;
      if head.stamp = epoch_next then
        set_current[index] := true;
      else
        set_closing[index] := true;
      endif;
      pop := true;
    elsif operation = OP_READ & copies_free > 0 then
      next_compare1.valid := true;
      next_compare1.index := index;
      next_compare1.stamp := head.stamp;
      next_compare1.kind := kind;
      next_compare1.same := table[index].tag = head.region;
      if kind = K_CLOSING_ONLY then
        head.state := H_CHECKING;
      else
        pop := true;
      endif;
    endif;
  endif;

  -- A head outside a walk moves within a few cycles
  if head.valid & !pop & !walk_active then
    assert stall < STALL_MAX "notice head stalls outside a walk";
    stall := stall + 1;
  else
    stall := 0;
  endif;

  -- Recent-region filter and buffer push
  filtered := incoming.valid & incoming.stamp = epoch
              & filter_valid & filter_region = incoming.region;
  push := incoming.valid & !filtered;

  -- Wait W: a buffer too old after a walk turns into the flag
  flush := false;
  if !walk_active & !head_young() then
    if wait_count = WAIT_LIMIT - 1 then
      assert head.state = H_READY "flush of a notice under compare";
      assert !closing_unwritten() "flush of a closing notice";
      flush := true;
      wait_count := 0;
      to_next := true;
    else
      wait_count := wait_count + 1;
    endif;
  else
    wait_count := 0;
  endif;

  -- Next buffer contents
  undefine new_head;
  new_head.valid := false;
  undefine new_fifo;
  new_count := 0;
  if !flush then
    if head.valid & !pop then
      new_head := head;
      for i : 0..DEPTH-2 do
        if i < fifo_count then
          new_fifo[i] := fifo[i];
        endif;
      endfor;
      new_count := fifo_count;
    elsif fifo_count > 0 then
      new_head.valid := true;
      new_head.region := fifo[0].region;
      new_head.stamp := fifo[0].stamp;
      new_head.state := H_READY;
      for i : 0..DEPTH-3 do
        if i + 1 < fifo_count then
          new_fifo[i] := fifo[i + 1];
        endif;
      endfor;
      new_count := fifo_count - 1;
    endif;
  endif;
  stored := false;
  if push then
    if !new_head.valid then
      new_head.valid := true;
      new_head.region := incoming.region;
      new_head.stamp := incoming.stamp;
      new_head.state := H_READY;
      stored := true;
    elsif new_count < DEPTH - 1 then
      new_fifo[new_count].region := incoming.region;
      new_fifo[new_count].stamp := incoming.stamp;
      new_count := new_count + 1;
      stored := true;
    elsif incoming.stamp = epoch_next then
      to_next := true;
    else
      to_this := true;
    endif;
  endif;

  -- Filter insert, cleared by an acceptance
  if accept then
    filter_valid := false;
    undefine filter_region;
  elsif push & incoming.stamp = epoch then
    filter_valid := true;
    filter_region := incoming.region;
  endif;

  -- Walk completion
  done_now := false;
  full_now := false;
  if walk_active & !acquire_done then
    if full_this & !closing_pending() then
      full_now := true;
      done_now := true;
    elsif stage3.live & stage3.set = SETS - 1 then
      assert !full_this & !closing_pending() "sweep ends before the flag settles";
      done_now := true;
    endif;
  endif;

  -- Flag flops
  for i : Index do
    if accept then
      assert !table[i].closing "closing flag left at acceptance";
      table[i].closing := table[i].current | set_closing[i];
      table[i].current := set_current[i];
    else
      if done_now then
        assert !set_closing[i] "closing flag set at the walk end";
        table[i].closing := false;
      else
        table[i].closing := table[i].closing | set_closing[i];
      endif;
      table[i].current := table[i].current | set_current[i];
    endif;
  endfor;

  -- Full-invalidate flags
  if accept then
    full_this := full_next | request = 2 | to_this;
    full_next := to_next;
  elsif done_now then
    assert !to_this "conflict for an acquire already done";
    full_this := false;
    full_next := full_next | to_next;
  else
    full_this := full_this | to_this;
    full_next := full_next | to_next;
  endif;

  -- Lines: clears registered last edge, then this edge's events
  if full_pulse then
    for s : LineSet do
      for w : Way do
        valid[s][w] := false;
      endfor;
    endfor;
  endif;
  if clear_stage.live then
    for w : Way do
      if clear_stage.enable[w] then
        assert clear_stage.set < LINE_SETS "clear of an empty set";
        valid[clear_stage.set][w] := false;
      endif;
    endfor;
  endif;
  -- Regions noticed per epoch; a notice at the acceptance edge is closing
  if notice != 0 then
    noticed[notice - 1] := true;
  endif;
  if accept then
    for r : Region do
      closing_noticed[r] := noticed[r];
      noticed[r] := false;
    endfor;
  endif;

  -- Request control samples the completion: the walk clears every valid
  -- line of a region noticed in the closing epoch, fresh or not
  if acquire_done then
    for s : LineSet do
      for w : Way do
        assert !(valid[s][w] & closing_noticed[line_region(s, w)])
          "line of a closed region survives the acquire";
      endfor;
    endfor;
    for r : Region do
      closing_noticed[r] := false;
    endfor;
    rc_launch := true;
  elsif rc_launch then
    rc_launch := false;
    rc_pending := false;
  endif;

  -- Fills and evictions outside the walk
  if event != 0 then
    event_set := (event - 1) / WAYS;
    event_way := (event - 1) % WAYS;
    valid[event_set][event_way] := !valid[event_set][event_way];
  endif;

  -- Walk pipeline
  if done_now then
    assert walk_cycle + 1 <= DONE_BOUND "acquire done too late";
    if full_now then
      kill_stage(clear_stage);
    else
      clear_stage := stage3;
      for w : Way do
        if stage3.enable[w] then
          clear_stage.enable[w] := stage3.data[w] = line_region(stage3.set, w);
        endif;
      endfor;
    endif;
    kill_stage(tag_read);
    kill_stage(tag_out);
    kill_stage(stage1);
    kill_stage(stage2);
    kill_stage(stage3);
    walk_active := false;
    undefine walk_cycle;
  elsif walk_active then
    if walk_cycle < DONE_BOUND + 1 then
      walk_cycle := walk_cycle + 1;
    endif;
    assert walk_cycle <= DONE_BOUND "walk runs past its bound";
    clear_stage := stage3;
    if stage3.live then
      for w : Way do
        if stage3.enable[w] then
          clear_stage.enable[w] := stage3.data[w] = line_region(stage3.set, w);
        endif;
      endfor;
    endif;
    stage3 := stage2;
    stage2 := stage1;
    if stage1.live then
      for w : Way do
        stage2.enable[w] := walk_enable[w];
        if walk_enable[w] then
          stage2.data[w] := walk_data[w];
        else
          undefine stage2.data[w];
        endif;
      endfor;
    endif;
    stage1 := tag_out;
    if tag_out.live then
      for w : Way do
        stage1.valid[w] := line_valid(tag_out.set, w);
      endfor;
    endif;
    tag_out := tag_read;
    if walk_cycle >= READ_START & walk_cycle < READ_START + SETS & !full_this then
      tag_read.live := true;
      tag_read.set := walk_cycle - READ_START;
    else
      kill_stage(tag_read);
    endif;
  else
    kill_stage(clear_stage);
  endif;
  if accept then
    walk_active := true;
    walk_cycle := 0;
    rc_pending := true;
  endif;
  acquire_done := done_now;
  full_pulse := full_now;

  -- Registers of the notice path
  head := new_head;
  fifo := new_fifo;
  fifo_count := new_count;
  compare2 := compare1;
  compare1 := next_compare1;
  if notice != 0 then
    incoming.valid := true;
    incoming.region := notice - 1;
    incoming.stamp := epoch;
  else
    undefine incoming;
    incoming.valid := false;
  endif;
  epoch := epoch_next;

  -- The tag of a free entry is never read again unless a compare is in
  -- flight on it, so it is dropped from the state.
  for i : Index do
    if !table[i].current & !table[i].closing
       & !(compare1.valid & compare1.index = i)
       & !(compare2.valid & compare2.index = i) then
      undefine table[i].tag;
    endif;
  endfor;

  for i : 1..AGE_LIMIT-1 do
    pushes[AGE_LIMIT - i] := pushes[AGE_LIMIT - i - 1];
  endfor;
  pushes[0] := stored;
  req_ready := notice_ready & !rc_pending & !accept;
  notice_ready := ready_now;

  -- An acquire is never starved for long
  if !walk_active & !rc_pending & !notice_ready then
    assert starve < STARVE_MAX "acquire starved";
    starve := starve + 1;
  else
    starve := 0;
  endif;
end;
endruleset;

