-- Link selector message model

const
  ID_COUNT: 8;
  QUEUE_DEPTH: 2;
  RING: 4;

  -- Every ID is kept relative to the ID of the next accept, so that the model has
  -- one state for all translations of the IDs. An ECR moves the next ID back by
  -- ECR_JUMP against the frames already sent, which stands for a long period.
  ECR_JUMP: 4;

  -- BROKEN plants one fault (see the protocol models in the selector chapter).
  -- LOOSE_ECR makes the jump 1, which stands for a period shorter than the backlog.
  BROKEN: 0;
  LOOSE_ECR: 0;

type
  id_t: 0..ID_COUNT-1;
  copy_t: 0..1;
  pointer_t: 0..RING-1;
  hold_t: enum { NOTHING, CANDIDATE, DAMAGED_CANDIDATE, NEWER };
  kind_t: enum { K_GOOD, K_DAMAGED, K_WRONG_ID, K_NO_ID, K_DROP, K_LATER };

  accept_t: record
    id: id_t;
    epoch: boolean;
  end;

  -- A good frame is a record and one word, a damaged frame a record alone. A frame
  -- that ended before H0 is a damaged record with no_id set (L = 0 in the design),
  -- whose ID field may hold any value. The epoch is a ghost that tells frames of two
  -- ECR periods apart.
  entry_t: record
    is_record: boolean;
    id: id_t;
    damaged: boolean;
    no_id: boolean;
    epoch: boolean;
  end;

var
  -- accept source and the shared queue
  epoch: boolean;
  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of accept_t;
  resync: boolean;

  -- front ends, each holding at most one frame to send later
  owed: array [copy_t] of accept_t;

  -- lanes and rings. Positions are kept relative to the release follower, which
  -- stays at 0, so that rotations of a ring are one state.
  aligned: array [copy_t] of boolean;
  masked: array [copy_t] of boolean;
  ring: array [copy_t] of array [pointer_t] of entry_t;
  write: array [copy_t] of pointer_t;
  commit_follower: array [copy_t] of pointer_t;

  -- selector
  head: array [copy_t] of pointer_t;
  release: array [copy_t] of pointer_t;
  hold: array [copy_t] of hold_t;
  pass: array [copy_t] of boolean;
  offered: boolean;
  placing: boolean;
  missing: boolean;
  kept: copy_t;
  spoiled_offer: boolean;
  spoiled_place: boolean;

  -- router
  router_busy: boolean;
  router_copy: copy_t;
  router_address: pointer_t;
  router_reads: 0..1;

  -- observer
  last_taken: accept_t;

-- Ring arithmetic, modulo the ring as in the design
function ahead(first: pointer_t; last: pointer_t): pointer_t;
begin
  return (last + RING - first) % RING;
end;

function step(p: pointer_t; n: 0..RING): pointer_t;
begin
  return (p + n) % RING;
end;

function present(c: copy_t): boolean;
begin
  return commit_follower[c] != head[c];
end;

function record_at_head(c: copy_t): boolean;
begin
  return !isundefined(ring[c][head[c]].is_record) & ring[c][head[c]].is_record;
end;

function frame_size(c: copy_t): pointer_t;
begin
  if ring[c][head[c]].damaged then return 1; endif;
  return 2;
end;

-- A frame counts only when the commit follower has passed all of it
function complete(c: copy_t): boolean;
begin
  if !present(c) then return false; endif;
  assert record_at_head(c) "record expected at the head";
  if BROKEN = 7 then
    return commit_follower[c] = step(head[c], frame_size(c));
  endif;
  if BROKEN = 5 then return true; endif;
  return ahead(head[c], commit_follower[c]) >= frame_size(c);
end;

function candidate(c: copy_t): boolean;
begin
  return hold[c] = CANDIDATE | hold[c] = DAMAGED_CANDIDATE;
end;

function down(c: copy_t): boolean;
begin
  return hold[c] = NOTHING & (masked[c] | !aligned[c]) & !present(c);
end;

function answered(c: copy_t): boolean;
begin
  return hold[c] != NOTHING | down(c);
end;

-- Timeouts are longer than the crossing, the record reads and a drain, so they expire
-- only when a copy that holds nothing has read every frame written to its ring. A
-- frame that its front end still owes can come after them.
function settled(c: copy_t): boolean;
begin
  return hold[c] != NOTHING | head[c] = write[c];
end;

function expected_valid(): boolean;
begin
  return queue_count > 0 & !resync;
end;

function window(): id_t;
begin
  return (queue[queue_count-1].id + ID_COUNT - queue[0].id) % ID_COUNT;
end;

function queued_later(c: copy_t; p: pointer_t): boolean;
begin
  for k: 0..QUEUE_DEPTH-1 do
    if k > 0 & k < queue_count then
      if queue[k].id = ring[c][p].id & queue[k].epoch = ring[c][p].epoch then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function pending(i: id_t; e: boolean): boolean;
begin
  for k: 0..QUEUE_DEPTH-1 do
    if k < queue_count then
      if queue[k].id = i & queue[k].epoch = e then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Whether every frame not yet passed, and every frame still owed, belongs to an
-- accept in the queue, and every accept in the queue to the current period
function only_pending_frames(): boolean;
var p: pointer_t;
begin
  for c: copy_t do
    if !isundefined(owed[c].id) then
      if !pending(owed[c].id, owed[c].epoch) then return false; endif;
    endif;
    p := head[c];
    while p != write[c] do
      if ring[c][p].is_record then
        if !pending(ring[c][p].id, ring[c][p].epoch) then return false; endif;
      endif;
      p := step(p, 1);
    endwhile;
  endfor;
  for k: 0..QUEUE_DEPTH-1 do
    if k < queue_count then
      if queue[k].epoch != epoch then return false; endif;
    endif;
  endfor;
  return true;
end;

-- Whether nothing but the environment can move: every follower has caught up, no
-- frame can be read or passed, and the router and the front ends are idle
function quiet(): boolean;
begin
  for c: copy_t do
    if commit_follower[c] != write[c] | release[c] != 0 | !isundefined(owed[c].id) then
      return false;
    endif;
    if complete(c) & (pass[c] | hold[c] = NOTHING) then return false; endif;
    if !placing & release[c] != head[c] then return false; endif;
  endfor;
  return !router_busy;
end;

function decision_possible(): boolean;
begin
  if pass[0] | pass[1] then return false; endif;
  return (answered(0) & answered(1))
         | (candidate(0) & !answered(1) & settled(1))
         | (candidate(1) & !answered(0) & settled(0))
         | (settled(0) & settled(1));
end;

procedure clear_ring(c: copy_t);
begin
  write[c] := 0;
  commit_follower[c] := 0;
  head[c] := 0;
  release[c] := 0;
  undefine ring[c];
end;

-- Free the entry at the release follower and renumber the copy's positions
procedure free_entry(c: copy_t);
begin
  for p: pointer_t do
    if p + 1 < RING then
      ring[c][p] := ring[c][p+1];
    else
      undefine ring[c][p];
    endif;
  endfor;
  write[c] := write[c] - 1;
  commit_follower[c] := commit_follower[c] - 1;
  head[c] := (head[c] + RING - 1) % RING;
  release[c] := release[c] - 1;
  if router_busy & router_reads = 1 then
    if router_copy = c then router_address := (router_address + RING - 1) % RING; endif;
  endif;
end;

-- Move every stored ID by n against the next accept
procedure shift_ids(n: id_t);
begin
  for k: 0..QUEUE_DEPTH-1 do
    if k < queue_count then queue[k].id := (queue[k].id + n) % ID_COUNT; endif;
  endfor;
  for c: copy_t do
    for p: pointer_t do
      if !isundefined(ring[c][p].is_record) then
        if ring[c][p].is_record then
          ring[c][p].id := (ring[c][p].id + n) % ID_COUNT;
        endif;
      endif;
    endfor;
  endfor;
  if !isundefined(last_taken.id) then
    last_taken.id := (last_taken.id + n) % ID_COUNT;
  endif;
  for c: copy_t do
    if !isundefined(owed[c].id) then owed[c].id := (owed[c].id + n) % ID_COUNT; endif;
  endfor;
end;

-- Move the head past its frame, whose contents nobody reads again
procedure advance(c: copy_t);
var size: pointer_t;
begin
  size := frame_size(c);
  undefine ring[c][head[c]];
  if size = 2 then undefine ring[c][step(head[c], 1)]; endif;
  head[c] := step(head[c], size);
end;

procedure pop_queue();
begin
  queue[0] := queue[1];
  undefine queue[1];
  queue_count := queue_count - 1;
end;

procedure forget_event();
begin
  offered := false;
  placing := false;
  spoiled_offer := false;
  spoiled_place := false;
  undefine missing;
  undefine kept;
  for c: copy_t do
    hold[c] := NOTHING;
    pass[c] := false;
  endfor;
end;

-- Write one frame into a lane's ring as the lane does, cutting it at a full ring
procedure write_frame(c: copy_t; i: id_t; a: accept_t; damaged: boolean);
var free, need, used: 0..RING;
begin
  free := RING - 1 - write[c];
  if BROKEN = 2 then free := RING - write[c]; endif;
  need := 2;
  if damaged then need := 1; endif;
  used := 0;
  if free >= need then
    used := need;
  elsif free >= 1 then
    used := 1;
  endif;
  if used > 0 then
    assert write[c] + used < RING "lane wrote past its free entries";
    ring[c][write[c]].is_record := true;
    ring[c][write[c]].id := i;
    ring[c][write[c]].damaged := damaged | used < need;
    ring[c][write[c]].no_id := false;
    ring[c][write[c]].epoch := a.epoch;
    if used = 2 then
      ring[c][write[c] + 1].is_record := false;
    endif;
    write[c] := write[c] + used;
  endif;
end;

-- Write the record of a frame that a K27.7 ended before H0. Its ID field is taken to
-- be the ID of the accept whose frame follows, which is what the design's ID 0 is for
-- the first accept after an ECR.
procedure write_no_id(c: copy_t; a: accept_t);
begin
  if write[c] < RING - 1 then
    ring[c][write[c]].is_record := true;
    ring[c][write[c]].id := a.id;
    ring[c][write[c]].damaged := true;
    ring[c][write[c]].no_id := true;
    ring[c][write[c]].epoch := a.epoch;
    write[c] := write[c] + 1;
  endif;
end;

procedure send(c: copy_t; k: kind_t; a: accept_t);
begin
  if aligned[c] & !masked[c] then
    switch k
    case K_GOOD: write_frame(c, a.id, a, false);
    case K_DAMAGED: write_frame(c, a.id, a, true);
    case K_WRONG_ID: write_frame(c, (a.id + 1) % ID_COUNT, a, true);
    case K_NO_ID:
      write_no_id(c, a);
      write_frame(c, a.id, a, false);
    else
    endswitch;
  endif;
end;

-- Decide E with the holdings as they stand
procedure decide();
var choice: 0..2;
begin
  choice := 2;
  if hold[0] = CANDIDATE then choice := 0;
  elsif hold[1] = CANDIDATE then choice := 1;
  elsif hold[0] = DAMAGED_CANDIDATE then choice := 0;
  elsif hold[1] = DAMAGED_CANDIDATE then choice := 1;
  endif;
  missing := choice = 2;
  if choice != 2 then
    kept := choice;
  else
    undefine kept;
  endif;
  offered := true;
end;

-- Accept source and front ends. Each accept sends its frame on both lanes at once,
-- and the commit followers give every skew between the copies.

-- Lane A sends frames with a wrong ID, and frames behind one without an ID into an
-- empty ring, the only ring that holds both whole. Lane B sends damaged frames with
-- the right ID.
function sent_kind(c: copy_t; k: kind_t): boolean;
begin
  return (c = 0 & k != K_DAMAGED & (k != K_NO_ID | write[0] = 0))
         | (c = 1 & k != K_WRONG_ID & k != K_NO_ID);
end;

-- The commit followers catch up within microseconds, long before the IDs could
-- wrap, so they have caught up before the next accept
ruleset ka: kind_t; kb: kind_t do
  rule "accept, with a frame on each lane"
    !resync & queue_count < QUEUE_DEPTH & isundefined(owed[0].id) & isundefined(owed[1].id)
    & commit_follower[0] = write[0] & commit_follower[1] = write[1]
    & sent_kind(0, ka) & sent_kind(1, kb)
  ==>
  var a: accept_t;
  begin
    a.id := 0;
    a.epoch := epoch;
    queue[queue_count] := a;
    queue_count := queue_count + 1;
    if ka = K_LATER then owed[0] := a; else send(0, ka, a); endif;
    if kb = K_LATER then owed[1] := a; else send(1, kb, a); endif;
    shift_ids(ID_COUNT - 1);
  end;
endruleset;

-- An ECR comes long after the stale frames of the period before it have gone
rule "ECR"
  !resync & (LOOSE_ECR = 1 | only_pending_frames())
==>
begin
  if LOOSE_ECR = 1 then shift_ids(1); else shift_ids(ECR_JUMP); endif;
  epoch := !epoch;
end;

ruleset c: copy_t; k: kind_t do
  rule "front end sends a frame it owed"
    !isundefined(owed[c].id) & k != K_LATER & sent_kind(c, k)
  ==>
  begin
    send(c, k, owed[c]);
    undefine owed[c];
  end;
endruleset;

ruleset c: copy_t do
  rule "commit follower steps"
    commit_follower[c] != write[c]
  ==>
  begin
    commit_follower[c] := commit_follower[c] + 1;
  end;

  rule "release follower steps"
    release[c] != 0
  ==>
  begin
    assert release[c] <= write[c] "release beyond the written entries";
    free_entry(c);
  end;

  rule "lane loses or regains alignment"
    c = 1
  ==>
  begin
    aligned[c] := !aligned[c];
  end;

  rule "host masks or unmasks the lane"
    c = 0
  ==>
  begin
    masked[c] := !masked[c];
  end;

  rule "lane side reset"
    write[c] != 0
  ==>
  begin
    if offered & !missing then
      if kept = c then spoiled_offer := true; endif;
    endif;
    if router_busy & router_reads = 1 then
      if router_copy = c then spoiled_place := true; endif;
    endif;
    clear_ring(c);
    hold[c] := NOTHING;
    pass[c] := false;
  end;
endruleset;

-- The crossing resets as a unit and the timing unit resyncs
rule "link domain reset"
  queue_count != 0 | write[0] != 0 | write[1] != 0
==>
begin
  for c: copy_t do clear_ring(c); endfor;
  forget_event();
  queue_count := 0;
  undefine queue;
  router_busy := false;
  router_reads := 0;
  undefine router_copy;
  undefine router_address;
  undefine last_taken;
  resync := true;
end;

rule "resync ends at an ECR"
  resync
==>
begin
  resync := false;
  epoch := !epoch;
end;

-- Selector

ruleset c: copy_t do
  rule "pass the frame of the taken event"
    pass[c] & complete(c)
  ==>
  begin
    advance(c);
    pass[c] := false;
  end;

  rule "drain a masked ring"
    (masked[c] | resync) & hold[c] = NOTHING & !pass[c] & complete(c)
  ==>
  begin
    advance(c);
  end;

  rule "classify the head frame"
    expected_valid() & !offered & hold[c] = NOTHING & !pass[c] & !masked[c] & complete(c)
  ==>
  var r: entry_t;
  var distance: id_t;
  begin
    r := ring[c][head[c]];
    distance := (r.id + ID_COUNT - queue[0].id) % ID_COUNT;
    if r.no_id & BROKEN != 8 then
      advance(c);
    elsif distance = 0 then
      if r.damaged then hold[c] := DAMAGED_CANDIDATE; else hold[c] := CANDIDATE; endif;
    elsif (!r.damaged | BROKEN = 3) & distance <= window() then
      hold[c] := NEWER;
    else
      advance(c);
    endif;
  end;

  rule "release follows the head"
    (!placing | BROKEN = 1) & release[c] != head[c]
  ==>
  begin
    release[c] := head[c];
  end;
endruleset;

rule "decide: both copies answered"
  expected_valid() & !offered & !pass[0] & !pass[1] & answered(0) & answered(1)
==>
begin
  decide();
end;

rule "decide: skew timeout"
  expected_valid() & !offered & !pass[0] & !pass[1]
  & ((candidate(0) & !answered(1) & settled(1)) | (candidate(1) & !answered(0) & settled(0)))
==>
begin
  decide();
end;

rule "decide: event timeout"
  expected_valid() & !offered & !pass[0] & !pass[1] & settled(0) & settled(1)
==>
begin
  decide();
end;

-- Router

rule "router takes the entry"
  offered & !router_busy & !resync & queue_count > 0
==>
var start: pointer_t;
begin
  if !isundefined(last_taken.id) then
    assert queue[0].id = (last_taken.id + 1) % ID_COUNT | queue[0].epoch != last_taken.epoch
      "entry out of order";
  endif;
  last_taken := queue[0];
  router_busy := true;
  router_reads := 0;
  if !missing then
    start := head[kept];
    if BROKEN = 4 then start := head[1 - kept]; endif;
    if !spoiled_offer then
      assert !isundefined(ring[kept][start].is_record) & ring[kept][start].is_record
        "kept frame is not a frame record";
      if !ring[kept][start].damaged then
        assert ring[kept][start].id = queue[0].id & ring[kept][start].epoch = queue[0].epoch
          "kept frame is not a frame of E";
      endif;
    endif;
    router_copy := kept;
    router_address := start;
    router_reads := 1;
  endif;
  for c: copy_t do
    pass[c] := candidate(c);
    hold[c] := NOTHING;
  endfor;
  offered := false;
  placing := true;
  spoiled_place := spoiled_offer;
  spoiled_offer := false;
  undefine missing;
  undefine kept;
  if BROKEN != 6 then pop_queue(); endif;
end;

rule "router reads the kept frame and releases the event"
  router_busy
==>
var c: copy_t;
var a: pointer_t;
begin
  if router_reads = 1 & !spoiled_place then
    c := router_copy;
    a := router_address;
    assert ahead(release[c], a) < ahead(release[c], write[c]) "router read a released entry";
  endif;
  assert placing "release while no event is taken";
  placing := false;
  spoiled_place := false;
  router_busy := false;
  router_reads := 0;
  undefine router_copy;
  undefine router_address;
end;

startstate
begin
  epoch := false;
  queue_count := 0;
  undefine queue;
  resync := false;
  for c: copy_t do
    aligned[c] := true;
    masked[c] := false;
    clear_ring(c);
    undefine owed[c];
  endfor;
  forget_event();
  router_busy := false;
  router_reads := 0;
  undefine router_copy;
  undefine router_address;
  undefine last_taken;
end;

invariant "NEWER frame belongs to a later pending accept"
  forall c: copy_t do
    hold[c] = NEWER -> queued_later(c, head[c])
  endforall;

invariant "good candidate belongs to E"
  forall c: copy_t do
    (hold[c] = CANDIDATE & expected_valid())
      -> (ring[c][head[c]].id = queue[0].id & ring[c][head[c]].epoch = queue[0].epoch)
  endforall;

invariant "candidate has an ID"
  forall c: copy_t do
    candidate(c) -> !ring[c][head[c]].no_id
  endforall;

invariant "head between release and commit follower"
  forall c: copy_t do
    ahead(release[c], head[c]) <= ahead(release[c], commit_follower[c])
  endforall;

invariant "no deadlock"
  (expected_valid() & !offered & quiet()) -> decision_possible();
