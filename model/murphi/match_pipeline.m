--------------------------------------------------------------------------------
-- match_pipeline.m
-- Match pipeline, cycle by cycle, E1 to E6
--------------------------------------------------------------------------------

--------------------------------------------------------------------------------
-- Sizes and fault selection
--------------------------------------------------------------------------------

const
  SLOT_COUNT   : 2;
  PEER_COUNT   : 2;
  CHUNK_COUNT  : 3;
  ENTRY_COUNT  : 2;
  QUEUE_SIZE   : 2;
  HOLD         : 3;

  -- FAULT selects a planted or historical rule for the fault runs (0 is the
  -- committed pipeline): 1 no same-slot hold, 2 result entry taken at E3
  -- without a reservation, 3 a write-back in flight at a job end still writes.
  FAULT        : 0;

type
  slot_t       : 0..SLOT_COUNT-1;
  peer_t       : 0..PEER_COUNT-1;
  chunk_t      : 0..CHUNK_COUNT-1;
  entry_t      : 0..ENTRY_COUNT-1;
  queue_t      : 0..QUEUE_SIZE-1;
  hold_t       : 1..HOLD;
  count_t      : 0..2;

  kind_t       : enum { FLIT, RELEASE };
  slot_state_t : enum { FREE, BUSY, RETIRED };
  action_t     : enum { ISOLATION, ALLOCATE, MERGE, LAST, DUPLICATE, CONFLICT,
                        RELEASE_RETIRE, RELEASE_NONE };
  entry_state_t : enum { UNUSED, RESERVED, TAKEN };

  item_t : record
    kind       : kind_t;
    slot       : slot_t;
    chunk      : chunk_t;
    peer       : peer_t;
  end;

  slot_rec : record
    state      : slot_state_t;
    chunk      : chunk_t;
    mask       : array [peer_t] of boolean;
  end;

  -- E1 holds the item and the state read at its departure, E2 the match
  -- result. The expected action is computed from a reference table that is
  -- updated in departure order, with no pipeline.
  stage_rec : record
    valid      : boolean;
    item       : item_t;
    enabled    : boolean;
    read       : slot_rec;
    action     : action_t;
    expected   : action_t;
    written    : slot_rec;
    entry      : entry_t;
  end;

  -- Slice stages after the partial sum read at E3, written at E6.
  slice_rec : record
    valid      : boolean;
    slot       : slot_t;
    peer       : peer_t;
    first      : boolean;
    last       : boolean;
    read       : array [peer_t] of count_t;
  end;

--------------------------------------------------------------------------------
-- State
--------------------------------------------------------------------------------

var
  queue        : array [queue_t] of item_t;
  queue_count  : 0..QUEUE_SIZE;
  departed     : array [hold_t] of record valid : boolean; slot : slot_t; end;
  e1           : stage_rec;
  e2           : stage_rec;
  slice        : array [1..3] of slice_rec;
  table        : array [slot_t] of slot_rec;
  reference    : array [slot_t] of slot_rec;
  psum         : array [slot_t] of array [peer_t] of count_t;
  entry        : array [entry_t] of entry_state_t;
  completion   : array [entry_t] of entry_t;
  completion_count : 0..ENTRY_COUNT;
  job_enabled  : boolean;

--------------------------------------------------------------------------------
-- Match rules
--------------------------------------------------------------------------------

function match_action(enabled : boolean; it : item_t; s : slot_rec) : action_t;
var
  arrivals : 0..PEER_COUNT;
begin
  if it.kind = RELEASE then
    if !enabled then
      return RELEASE_NONE;
    endif;
    if s.state = BUSY & s.chunk = it.chunk | s.state = FREE
       | s.state = RETIRED & s.chunk < it.chunk then
      return RELEASE_RETIRE;
    endif;
    return RELEASE_NONE;
  endif;

  if !enabled then
    return ISOLATION;
  endif;

  switch s.state
  case FREE:
    return ALLOCATE;
  case RETIRED:
    if it.chunk <= s.chunk then
      return DUPLICATE;
    endif;
    return ALLOCATE;
  case BUSY:
    if it.chunk = s.chunk then
      if s.mask[it.peer] then
        return DUPLICATE;
      endif;
      arrivals := 1;
      for p : peer_t do
        if s.mask[p] then
          arrivals := arrivals + 1;
        endif;
      endfor;
      if arrivals = PEER_COUNT then
        return LAST;
      endif;
      return MERGE;
    elsif it.chunk < s.chunk then
      return DUPLICATE;
    endif;
    return CONFLICT;
  endswitch;
end;

-- New slot value for an action, or the old one when nothing is written.
function next_slot(a : action_t; it : item_t; s : slot_rec) : slot_rec;
var
  n : slot_rec;
begin
  n := s;
  switch a
  case ALLOCATE:
    n.state := BUSY;
    n.chunk := it.chunk;
    for p : peer_t do
      n.mask[p] := (p = it.peer);
    endfor;
  case MERGE:
    n.mask[it.peer] := true;
  case LAST, RELEASE_RETIRE:
    n.state := RETIRED;
    n.chunk := it.chunk;
    undefine n.mask;
  else
  endswitch;
  return n;
end;

function writes_state(a : action_t) : boolean;
begin
  return a = ALLOCATE | a = MERGE | a = LAST | a = RELEASE_RETIRE;
end;

function writes_psum(a : action_t) : boolean;
begin
  return a = ALLOCATE | a = MERGE | a = LAST;
end;

--------------------------------------------------------------------------------
-- Helpers
--------------------------------------------------------------------------------

procedure clear_stage(var st : stage_rec);
begin
  st.valid := false;
  undefine st.item;
  undefine st.enabled;
  undefine st.read;
  undefine st.action;
  undefine st.expected;
  undefine st.written;
  undefine st.entry;
end;

procedure clear_slice(var sl : slice_rec);
begin
  sl.valid := false;
  undefine sl.slot;
  undefine sl.peer;
  undefine sl.first;
  undefine sl.last;
  undefine sl.read;
end;

procedure free_slot(var s : slot_rec);
begin
  s.state := FREE;
  undefine s.chunk;
  undefine s.mask;
end;

function unreserved_entry() : boolean;
begin
  return exists e : entry_t do entry[e] = UNUSED endexists;
end;

function slot_held(s : slot_t) : boolean;
begin
  if FAULT = 1 then
    return false;
  endif;
  return exists h : hold_t do departed[h].valid & departed[h].slot = s endexists;
end;

function head_may_leave() : boolean;
begin
  if queue_count = 0 then
    return false;
  endif;
  if slot_held(queue[0].slot) then
    return false;
  endif;
  return queue[0].kind = RELEASE | FAULT = 2 | unreserved_entry();
end;

procedure push_completion(e : entry_t);
begin
  completion[completion_count] := e;
  completion_count := completion_count + 1;
end;

procedure pop_completion();
begin
  entry[completion[0]] := UNUSED;
  for k : entry_t do
    if k + 1 < completion_count then
      completion[k] := completion[k + 1];
    endif;
  endfor;
  completion_count := completion_count - 1;
  undefine completion[completion_count];
end;

--------------------------------------------------------------------------------
-- One core clock edge
--------------------------------------------------------------------------------

-- Every register is updated from its value before the edge. The blocks below
-- run from the back of the pipeline to the front so that each reads the old
-- value of the stage ahead of it.
procedure clock_edge(input_valid : boolean; input : item_t; job_end : boolean;
                     egress_free : boolean);
var
  head : item_t;
  leaving : boolean;
  accept : boolean;
  written : slot_rec;
  s : slot_t;
  fresh : boolean;
begin
  leaving := head_may_leave();
  accept := input_valid & queue_count < QUEUE_SIZE;

  -- Hazard checks on the values before the edge. The item in E2 writes the
  -- state table at this edge and the one in E1 at the next, and the slice
  -- stages write partial sums at this edge and the two after it.
  if leaving then
    s := queue[0].slot;
    assert !(e1.valid & e1.item.slot = s
             & writes_state(match_action(e1.enabled, e1.item, e1.read)))
      "state read with its write-back pending";
    assert !(e2.valid & e2.item.slot = s & writes_state(e2.action))
      "state read with its write-back pending";
  endif;
  if e2.valid & writes_psum(e2.action) & job_enabled then
    for k : 1..3 do
      assert !(slice[k].valid & slice[k].slot = e2.item.slot)
        "partial sum read with its write pending";
    endfor;
  endif;

  -- E6 partial sum write
  if slice[3].valid then
    s := slice[3].slot;
    for p : peer_t do
      if slice[3].first then
        psum[s][p] := (p = slice[3].peer ? 1 : 0);
      elsif p = slice[3].peer then
        psum[s][p] := (slice[3].read[p] = 2 ? 2 : slice[3].read[p] + 1);
      else
        psum[s][p] := slice[3].read[p];
      endif;
    endfor;
    if slice[3].last then
      for p : peer_t do
        assert psum[s][p] = 1 "completed sum does not hold each peer once";
      endfor;
      undefine psum[s];
      cover "sum completed" true;
    endif;
  endif;

  -- E4 and E5 slice stages
  slice[3] := slice[2];
  slice[2] := slice[1];

  -- E3 write-back, result entry and partial sum read
  clear_slice(slice[1]);
  if e2.valid then
    if writes_state(e2.action) & (job_enabled | FAULT = 3) then
      table[e2.item.slot] := e2.written;
    endif;

    if e2.item.kind = FLIT then
      if e2.action = LAST & job_enabled then
        if FAULT = 2 then
          fresh := false;
          for e : entry_t do
            if !fresh & entry[e] = UNUSED then
              fresh := true;
              entry[e] := TAKEN;
              push_completion(e);
            endif;
          endfor;
          assert fresh "last arrival found no result entry";
        else
          assert entry[e2.entry] = RESERVED "last arrival holds no reservation";
          entry[e2.entry] := TAKEN;
          push_completion(e2.entry);
        endif;
        cover "result entry taken" true;
      elsif FAULT != 2 then
        entry[e2.entry] := UNUSED;
      endif;
    endif;

    if writes_psum(e2.action) & job_enabled then
      s := e2.item.slot;
      slice[1].valid := true;
      slice[1].slot := s;
      slice[1].peer := e2.item.peer;
      slice[1].first := (e2.action = ALLOCATE);
      slice[1].last := (e2.action = LAST);
      if e2.action = ALLOCATE then
        undefine slice[1].read;
      else
        slice[1].read := psum[s];
      endif;
    endif;
  endif;

  -- E2 match
  e2 := e1;
  if e1.valid then
    e2.action := match_action(e1.enabled, e1.item, e1.read);
    assert e2.action = e1.expected "match differs from the rules in departure order";
    e2.written := next_slot(e2.action, e1.item, e1.read);
    undefine e2.read;
    undefine e2.expected;
    undefine e2.enabled;
  endif;

  -- E1 departure and state read
  for h := HOLD to 2 by -1 do
    departed[h] := departed[h - 1];
  endfor;
  clear_stage(e1);
  if leaving then
    head := queue[0];
    s := head.slot;

    departed[1].valid := true;
    departed[1].slot := s;
    e1.valid := true;
    e1.item := head;
    e1.enabled := job_enabled;
    e1.read := table[s];
    e1.expected := match_action(job_enabled, head, reference[s]);
    if writes_state(e1.expected) then
      reference[s] := next_slot(e1.expected, head, reference[s]);
    endif;

    if head.kind = FLIT & FAULT != 2 then
      fresh := false;
      for e : entry_t do
        if !fresh & entry[e] = UNUSED then
          fresh := true;
          entry[e] := RESERVED;
          e1.entry := e;
        endif;
      endfor;
    endif;

    if queue_count = 2 then
      queue[0] := queue[1];
    else
      undefine queue[0];
    endif;
    undefine queue[1];
    queue_count := queue_count - 1;
  else
    departed[1].valid := false;
    undefine departed[1].slot;
  endif;

  -- E0 input queue
  if accept then
    queue[queue_count] := input;
    queue_count := queue_count + 1;
  endif;

  -- Egress frees entries on its own
  if egress_free & completion_count > 0 then
    pop_completion();
  endif;

  -- Job end frees every slot of the job at this edge
  if job_end then
    job_enabled := false;
    for k : slot_t do
      free_slot(table[k]);
      free_slot(reference[k]);
    endfor;
    while completion_count > 0 do
      pop_completion();
    endwhile;
  endif;
end;

--------------------------------------------------------------------------------
-- Start
--------------------------------------------------------------------------------

startstate
begin
  undefine queue;
  queue_count := 0;
  for h : hold_t do
    departed[h].valid := false;
    undefine departed[h].slot;
  endfor;
  clear_stage(e1);
  clear_stage(e2);
  for k : 1..3 do
    clear_slice(slice[k]);
  endfor;
  for s : slot_t do
    free_slot(table[s]);
    free_slot(reference[s]);
  endfor;
  undefine psum;
  for e : entry_t do
    entry[e] := UNUSED;
  endfor;
  undefine completion;
  completion_count := 0;
  job_enabled := true;
end;

--------------------------------------------------------------------------------
-- Inputs of one cycle
--------------------------------------------------------------------------------

-- A chunk always maps to slot chunk mod 2, so that slot 0 sees chunks 0 and 2.
ruleset c : chunk_t; p : peer_t; egress_free : boolean do
  rule "flit arrives"
    true
  ==>
  var
    it : item_t;
  begin
    it.kind := FLIT;
    it.slot := c % SLOT_COUNT;
    it.chunk := c;
    it.peer := p;
    clock_edge(true, it, false, egress_free);
  end;
end;

ruleset c : chunk_t; egress_free : boolean do
  rule "release arrives"
    true
  ==>
  var
    it : item_t;
  begin
    it.kind := RELEASE;
    it.slot := c % SLOT_COUNT;
    it.chunk := c;
    undefine it.peer;
    clock_edge(true, it, false, egress_free);
  end;
end;

ruleset egress_free : boolean do
  rule "no input"
    true
  ==>
  var
    it : item_t;
  begin
    undefine it;
    clock_edge(false, it, false, egress_free);
  end;

  rule "job ends"
    job_enabled
  ==>
  var
    it : item_t;
  begin
    undefine it;
    clock_edge(false, it, true, egress_free);
  end;
end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "result entries agree with reservations and completions"
  forall e : entry_t do
    (entry[e] = TAKEN) = (exists k : entry_t do k < completion_count & completion[k] = e endexists)
  endforall
  & forall e : entry_t do
      entry[e] != RESERVED | FAULT = 2
      | (e1.valid & e1.item.kind = FLIT & e1.entry = e)
      | (e2.valid & e2.item.kind = FLIT & e2.entry = e)
    endforall;

invariant "ended job holds no slot"
  job_enabled | e1.valid | e2.valid
  | forall s : slot_t do table[s].state = FREE endforall;

liveness "pipeline drains"
  queue_count = 0 & !e1.valid & !e2.valid
  & forall k : 1..3 do !slice[k].valid endforall;
