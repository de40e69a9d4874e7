--------------------------------------------------------------------------------
-- contribution.m
-- Slot protocol of the match rules, message level
--------------------------------------------------------------------------------

--------------------------------------------------------------------------------
-- Sizes and fault selection
--------------------------------------------------------------------------------

const
  SLOT_COUNT   : 2;
  JOB_COUNT    : 2;
  PEER_COUNT   : 2;
  CHUNK_COUNT  : 3;
  ENTRY_COUNT  : 2;
  FABRIC_SIZE  : 2;

  -- FAULT selects a planted or historical rule for the fault runs (0 is the
  -- committed protocol): 1 retired duplicate only on an equal chunk, 2 release
  -- frees a busy slot and ignores any other, 3 peers send without waiting for the
  -- previous result of the slot, 4 a job is enabled again with the same tenant
  -- while old contributions are still in the fabric.
  FAULT        : 0;

type
  slot_t       : 0..SLOT_COUNT-1;
  job_t        : 0..JOB_COUNT-1;
  peer_t       : 0..PEER_COUNT-1;
  chunk_t      : 0..CHUNK_COUNT-1;
  entry_t      : 0..ENTRY_COUNT-1;
  instance_t   : 0..1;
  tenant_t     : 0..1;
  fabric_t     : scalarset(FABRIC_SIZE);

  flit_t : record
    tenant     : tenant_t;
    job        : job_t;
    peer       : peer_t;
    slot       : slot_t;
    chunk      : chunk_t;
    instance   : instance_t;
  end;

  slot_state_t : enum { FREE, BUSY, RETIRED };

  slot_rec : record
    state      : slot_state_t;
    job        : job_t;
    chunk      : chunk_t;
    mask       : array [peer_t] of boolean;
    instance   : instance_t;
  end;

  job_rec : record
    enabled    : boolean;
    tenant     : tenant_t;
    first      : slot_t;
    size       : 1..SLOT_COUNT;
    instance   : instance_t;
  end;

  chunk_rec : record
    finished   : boolean;
    delivered  : boolean;
    abandoned  : boolean;
  end;

  entry_rec : record
    used       : boolean;
    job        : job_t;
    chunk      : chunk_t;
    instance   : instance_t;
  end;

  release_rec : record
    valid      : boolean;
    slot       : slot_t;
    job        : job_t;
    chunk      : chunk_t;
  end;

  lost_rec : record
    valid      : boolean;
    job        : job_t;
    chunk      : chunk_t;
    peer       : peer_t;
  end;

  fabric_rec : record
    valid      : boolean;
    flit       : flit_t;
  end;

--------------------------------------------------------------------------------
-- State
--------------------------------------------------------------------------------

var
  job          : array [job_t] of job_rec;
  peer_next    : array [job_t] of array [peer_t] of 0..CHUNK_COUNT;
  chunk        : array [job_t] of array [chunk_t] of chunk_rec;
  fabric       : array [fabric_t] of fabric_rec;
  slot         : array [slot_t] of slot_rec;
  entry        : array [entry_t] of entry_rec;
  queue        : array [entry_t] of entry_t;
  queue_count  : 0..ENTRY_COUNT;
  release      : release_rec;
  lost         : lost_rec;
  loss_left    : 0..1;
  copy_left    : 0..1;
  end_left     : 0..1;
  enable_left  : 0..1;

--------------------------------------------------------------------------------
-- Helpers
--------------------------------------------------------------------------------

function slot_of(j : job_t; c : chunk_t) : slot_t;
begin
  return job[j].first + (c % job[j].size);
end;

function in_range(j : job_t; s : slot_t) : boolean;
begin
  return s >= job[j].first & s < job[j].first + job[j].size;
end;

function chunk_closed(j : job_t; c : chunk_t) : boolean;
begin
  return chunk[j][c].delivered | chunk[j][c].abandoned;
end;

-- Window rule: a peer sends chunk c only after the previous chunk of the same
-- slot has been delivered or abandoned.
function window_open(j : job_t; c : chunk_t) : boolean;
begin
  if FAULT = 3 | c < job[j].size then
    return true;
  endif;
  return chunk_closed(j, c - job[j].size);
end;

function free_entry_exists() : boolean;
begin
  return exists e : entry_t do !entry[e].used endexists;
end;

procedure clear_slot(s : slot_t);
begin
  slot[s].state := FREE;
  undefine slot[s].job;
  undefine slot[s].chunk;
  undefine slot[s].mask;
  undefine slot[s].instance;
end;

procedure retire_slot(s : slot_t; j : job_t; c : chunk_t);
begin
  slot[s].state := RETIRED;
  slot[s].job := j;
  slot[s].chunk := c;
  undefine slot[s].mask;
  undefine slot[s].instance;
end;

procedure allocate(s : slot_t; f : flit_t);
begin
  assert f.instance != job[f.job].instance | !chunk[f.job][f.chunk].abandoned
         | release.valid & release.job = f.job & release.chunk = f.chunk
    "released chunk allocates a slot again";
  slot[s].state := BUSY;
  slot[s].job := f.job;
  slot[s].chunk := f.chunk;
  for p : peer_t do
    slot[s].mask[p] := (p = f.peer);
  endfor;
  slot[s].instance := f.instance;
  cover "allocate" true;
end;

procedure push_completion(j : job_t; c : chunk_t; i : instance_t);
var
  found : boolean;
begin
  found := false;
  for e : entry_t do
    if !found & !entry[e].used then
      found := true;
      entry[e].used := true;
      entry[e].job := j;
      entry[e].chunk := c;
      entry[e].instance := i;
      queue[queue_count] := e;
      queue_count := queue_count + 1;
      cover "result entry reused" exists k : job_t do exists c : chunk_t do chunk[k][c].delivered endexists endexists;
    endif;
  endfor;
  assert found "last arrival found no result entry";
end;

procedure complete(s : slot_t);
var
  j : job_t;
  c : chunk_t;
begin
  j := slot[s].job;
  c := slot[s].chunk;

  -- data, order and single completion
  assert slot[s].instance = job[j].instance "chunk of an ended job instance completed";
  for p : peer_t do
    assert slot[s].mask[p] "completed chunk misses a peer";
  endfor;
  assert !chunk[j][c].finished "chunk completed twice";
  for later : chunk_t do
    if later > c & slot_of(j, later) = s then
      assert !chunk[j][later].finished "chunks of a slot completed out of order";
    endif;
  endfor;

  chunk[j][c].finished := true;
  push_completion(j, c, slot[s].instance);
  retire_slot(s, j, c);
  cover "retire" true;
end;

procedure drop_queue_entry(position : entry_t);
begin
  entry[queue[position]].used := false;
  undefine entry[queue[position]].job;
  undefine entry[queue[position]].chunk;
  undefine entry[queue[position]].instance;
  for k : entry_t do
    if k >= position & k + 1 < queue_count then
      queue[k] := queue[k + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

--------------------------------------------------------------------------------
-- Match of one contribution
--------------------------------------------------------------------------------

-- A contribution dropped against an older chunk rule must belong to a chunk
-- that is already finished or abandoned, otherwise that chunk can never end.
procedure check_older_drop(f : flit_t);
begin
  assert f.instance != job[f.job].instance | chunk[f.job][f.chunk].finished
         | chunk[f.job][f.chunk].abandoned
    "contribution of an open chunk dropped as a duplicate";
end;

procedure match(f : flit_t);
var
  s : slot_t;
  arrivals : 0..PEER_COUNT;
begin
  s := f.slot;

  -- isolation
  if !job[f.job].enabled | job[f.job].tenant != f.tenant | !in_range(f.job, s) then
    cover "isolation drop" true;
    return;
  endif;

  switch slot[s].state
  case FREE:
    allocate(s, f);

  case RETIRED:
    if slot[s].job = f.job & f.chunk = slot[s].chunk then
      cover "duplicate of retired chunk" true;
    elsif slot[s].job = f.job & f.chunk < slot[s].chunk & FAULT != 1 then
      check_older_drop(f);
      cover "duplicate of older retired chunk" true;
    else
      allocate(s, f);
    endif;

  case BUSY:
    if slot[s].job = f.job & slot[s].chunk = f.chunk then
      if slot[s].mask[f.peer] then
        cover "duplicate of busy chunk" true;
      else
        assert slot[s].instance = f.instance "contribution of another job instance merged";
        slot[s].mask[f.peer] := true;
        cover "merge" true;
        arrivals := 0;
        for p : peer_t do
          if slot[s].mask[p] then
            arrivals := arrivals + 1;
          endif;
        endfor;
        if arrivals = PEER_COUNT then
          complete(s);
        endif;
      endif;
    elsif slot[s].job = f.job & f.chunk < slot[s].chunk then
      check_older_drop(f);
      cover "duplicate of older busy chunk" true;
    else
      cover "conflict" true;
    endif;
  endswitch;
end;

--------------------------------------------------------------------------------
-- Release of a slot
--------------------------------------------------------------------------------

procedure apply_release();
var
  s : slot_t;
  j : job_t;
  c : chunk_t;
begin
  s := release.slot;
  j := release.job;
  c := release.chunk;

  if slot[s].state = BUSY & slot[s].job = j & slot[s].chunk = c then
    cover "release of busy chunk" true;
    if FAULT = 2 then
      clear_slot(s);
    else
      retire_slot(s, j, c);
    endif;
  elsif slot[s].state = FREE | (slot[s].state = RETIRED & slot[s].job = j & slot[s].chunk < c) then
    cover "release ahead of first arrival" true;
    if FAULT != 2 then
      retire_slot(s, j, c);
    endif;
  else
    cover "release without effect" true;
  endif;

  release.valid := false;
  undefine release.slot;
  undefine release.job;
  undefine release.chunk;
end;

--------------------------------------------------------------------------------
-- Start
--------------------------------------------------------------------------------

startstate
begin
  -- Job 1 starts disabled and can only come in through the one enable, so that
  -- two jobs meet on a slot only through a job end.
  for j : job_t do
    job[j].enabled := (j = 0);
    job[j].tenant := j;
    job[j].first := j;
    job[j].size := 1;
    job[j].instance := 0;
    for p : peer_t do
      peer_next[j][p] := 0;
    endfor;
    for c : chunk_t do
      chunk[j][c].finished := false;
      chunk[j][c].delivered := false;
      chunk[j][c].abandoned := false;
    endfor;
  endfor;

  for b : fabric_t do
    fabric[b].valid := false;
    undefine fabric[b].flit;
  endfor;

  for s : slot_t do
    clear_slot(s);
  endfor;

  for e : entry_t do
    entry[e].used := false;
    undefine entry[e].job;
    undefine entry[e].chunk;
    undefine entry[e].instance;
  endfor;
  undefine queue;
  queue_count := 0;

  release.valid := false;
  undefine release.slot;
  undefine release.job;
  undefine release.chunk;

  lost.valid := false;
  undefine lost.job;
  undefine lost.chunk;
  undefine lost.peer;

  loss_left := 1;
  copy_left := 1;
  end_left := 1;
  enable_left := 1;
end;

--------------------------------------------------------------------------------
-- Peers
--------------------------------------------------------------------------------

ruleset j : job_t; p : peer_t; b : fabric_t do

  rule "peer sends next chunk"
    job[j].enabled & peer_next[j][p] < CHUNK_COUNT & !fabric[b].valid
    & window_open(j, peer_next[j][p]) & !chunk[j][peer_next[j][p]].abandoned
  ==>
  var
    c : chunk_t;
  begin
    c := peer_next[j][p];
    fabric[b].valid := true;
    fabric[b].flit.tenant := job[j].tenant;
    fabric[b].flit.job := j;
    fabric[b].flit.peer := p;
    fabric[b].flit.slot := slot_of(j, c);
    fabric[b].flit.chunk := c;
    fabric[b].flit.instance := job[j].instance;
    peer_next[j][p] := c + 1;
  end;

end;

ruleset j : job_t; p : peer_t do

  rule "peer skips abandoned chunk"
    job[j].enabled & peer_next[j][p] < CHUNK_COUNT & chunk[j][peer_next[j][p]].abandoned
  ==>
  begin
    peer_next[j][p] := peer_next[j][p] + 1;
  end;

end;

ruleset j : job_t; p : peer_t; c : chunk_t; b : fabric_t do

  -- A peer resends on a timeout until the result arrives, except the one
  -- contribution that is presumed lost.
  rule "peer resends contribution"
    job[j].enabled & c < peer_next[j][p] & !chunk_closed(j, c) & !fabric[b].valid
    & !(lost.valid & lost.job = j & lost.chunk = c & lost.peer = p)
  ==>
  begin
    fabric[b].valid := true;
    fabric[b].flit.tenant := job[j].tenant;
    fabric[b].flit.job := j;
    fabric[b].flit.peer := p;
    fabric[b].flit.slot := slot_of(j, c);
    fabric[b].flit.chunk := c;
    fabric[b].flit.instance := job[j].instance;
  end;

end;

--------------------------------------------------------------------------------
-- Fabric
--------------------------------------------------------------------------------

ruleset b : fabric_t do

  rule "fabric delivers contribution"
    fabric[b].valid & free_entry_exists()
  ==>
  var
    f : flit_t;
  begin
    f := fabric[b].flit;
    fabric[b].valid := false;
    undefine fabric[b].flit;
    match(f);
  end;

  rule "fabric presumes contribution lost"
    fabric[b].valid & loss_left = 1 & fabric[b].flit.instance = job[fabric[b].flit.job].instance
    & job[fabric[b].flit.job].enabled & !chunk_closed(fabric[b].flit.job, fabric[b].flit.chunk)
  ==>
  begin
    loss_left := 0;
    lost.valid := true;
    lost.job := fabric[b].flit.job;
    lost.chunk := fabric[b].flit.chunk;
    lost.peer := fabric[b].flit.peer;
  end;

  rule "fabric loses contribution"
    fabric[b].valid & lost.valid & fabric[b].flit.instance = job[lost.job].instance
    & fabric[b].flit.job = lost.job & fabric[b].flit.chunk = lost.chunk
    & fabric[b].flit.peer = lost.peer
  ==>
  begin
    fabric[b].valid := false;
    undefine fabric[b].flit;
  end;

end;

ruleset b : fabric_t; copy : fabric_t do

  rule "fabric duplicates contribution"
    fabric[b].valid & !fabric[copy].valid & copy_left = 1
  ==>
  begin
    copy_left := 0;
    fabric[copy] := fabric[b];
  end;

end;

--------------------------------------------------------------------------------
-- Engine release and egress
--------------------------------------------------------------------------------

rule "engine applies release"
  release.valid
==>
begin
  apply_release();
end;

rule "egress sends head chunk"
  queue_count > 0
==>
var
  e : entry_t;
begin
  e := queue[0];
  if entry[e].instance = job[entry[e].job].instance then
    chunk[entry[e].job][entry[e].chunk].delivered := true;
  endif;
  drop_queue_entry(0);
end;

--------------------------------------------------------------------------------
-- Host
--------------------------------------------------------------------------------

-- The host releases only a chunk that has a presumed lost contribution, and only
-- after the previous chunk of its slot is closed. It abandons the chunk at once.
ruleset j : job_t; c : chunk_t do

  rule "host releases chunk"
    job[j].enabled & !release.valid & lost.valid & lost.job = j & lost.chunk = c
    & !chunk_closed(j, c) & window_open(j, c)
  ==>
  begin
    chunk[j][c].abandoned := true;
    release.valid := true;
    release.slot := slot_of(j, c);
    release.job := j;
    release.chunk := c;
  end;

end;

ruleset j : job_t do

  rule "host ends job"
    job[j].enabled & end_left = 1
  ==>
  var
    position : 0..ENTRY_COUNT;
  begin
    end_left := 0;
    job[j].enabled := false;

    for s : slot_t do
      if in_range(j, s) then
        clear_slot(s);
      endif;
    endfor;

    position := 0;
    while position < queue_count do
      if entry[queue[position]].job = j then
        drop_queue_entry(position);
        cover "completed chunk discarded" true;
      else
        position := position + 1;
      endif;
    endwhile;

    if release.valid & release.job = j then
      release.valid := false;
      undefine release.slot;
      undefine release.job;
      undefine release.chunk;
    endif;

    if lost.valid & lost.job = j then
      lost.valid := false;
      undefine lost.job;
      undefine lost.chunk;
      undefine lost.peer;
    endif;

    for p : peer_t do
      peer_next[j][p] := 0;
    endfor;
    for c : chunk_t do
      chunk[j][c].finished := false;
      chunk[j][c].delivered := false;
      chunk[j][c].abandoned := false;
    endfor;
  end;

end;

ruleset j : job_t; t : tenant_t; first : slot_t; size : 1..SLOT_COUNT do

  rule "host enables job again"
    !job[j].enabled & enable_left = 1 & first + size <= SLOT_COUNT
    & forall k : job_t do
        k = j | !job[k].enabled
        | first + size <= job[k].first | job[k].first + job[k].size <= first
      endforall
    & (FAULT = 4 | t != job[j].tenant
       | !exists b : fabric_t do fabric[b].valid & fabric[b].flit.job = j endexists)
  ==>
  begin
    cover "job enabled again with same tenant" t = job[j].tenant;
    enable_left := 0;
    job[j].enabled := true;
    job[j].tenant := t;
    job[j].first := first;
    job[j].size := size;
    job[j].instance := 1;
  end;

end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "slot holds one chunk"
  forall s : slot_t do forall r : slot_t do
    s = r | slot[s].state != BUSY | slot[r].state != BUSY
    | slot[s].job != slot[r].job | slot[s].chunk != slot[r].chunk
    | slot[s].instance != slot[r].instance
  endforall endforall;

invariant "result entry owned by one chunk"
  forall e : entry_t do
    entry[e].used = exists k : entry_t do k < queue_count & queue[k] = e endexists
  endforall
  & forall k : entry_t do forall m : entry_t do
      k >= queue_count | m >= queue_count | k = m | queue[k] != queue[m]
    endforall endforall;

invariant "slot of enabled job holds its own job"
  forall s : slot_t do
    slot[s].state = FREE | job[slot[s].job].enabled & in_range(slot[s].job, s)
  endforall;

ruleset j : job_t do
  liveness "every chunk is delivered or abandoned"
    !job[j].enabled | forall c : chunk_t do chunk_closed(j, c) endforall;
end;
