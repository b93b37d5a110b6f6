-- Link selector pipeline model

-- One rule is one link clock cycle. Every register of the selector takes its next
-- value from the values at the start of the cycle, as in the RTL. The router, the
-- lanes, the accepts and the event timeout are inputs chosen anew in every cycle.

const
  ID_COUNT: 8;
  QUEUE_DEPTH: 2;
  RING: 6;

  -- BROKEN plants one fault (see the protocol models in the selector chapter)
  BROKEN: 0;

type
  id_t: 0..ID_COUNT-1;
  copy_t: 0..1;
  pointer_t: 0..RING-1;
  age_t: 0..4;
  hold_t: enum { NOTHING, CANDIDATE, DAMAGED_CANDIDATE, NEWER };
  part_t: enum { R0, R1, WORD };
  who_t: enum { NOBODY, ROUTER, SELECTOR };
  kind_t: enum { K_GOOD, K_DAMAGED, K_NO_ID, K_DROP, K_NONE };

  -- A good or damaged frame is R0, R1 and one word. A frame that ended before H0 is R0
  -- and R1 with empty set (L = 0), and its R0 holds the ID of the accept.
  entry_t: record
    part: part_t;
    id: id_t;
    damaged: boolean;
    empty: boolean;
  end;

  read_t: record
    who: who_t;
    copy: copy_t;
    address: pointer_t;
    word: entry_t;
  end;

var
  -- accepts, IDs relative to the next accept
  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of id_t;
  expected_gap: boolean;

  -- lanes
  ring: array [copy_t] of array [pointer_t] of entry_t;
  write: array [copy_t] of pointer_t;
  commit_follower: array [copy_t] of pointer_t;
  release_follower: array [copy_t] of pointer_t;

  -- selector registers
  head: array [copy_t] of pointer_t;
  release: array [copy_t] of pointer_t;
  hold: array [copy_t] of hold_t;
  pass: array [copy_t] of boolean;
  offered: boolean;
  placing: boolean;
  placed_copy: copy_t;
  fetch_busy: boolean;
  fetch_r1: boolean;
  fetch_age: age_t;
  fetch_copy: copy_t;
  captured: boolean;
  captured_distance: id_t;
  complete: boolean;
  found: hold_t;
  stays: boolean;
  frame_pos: pointer_t;
  kept: 0..2;
  kept_start: pointer_t;
  late: array [copy_t] of boolean;

  -- read port, one stage per cycle from the address to the decoded word
  stage: array [1..3] of read_t;

  -- router
  router_busy: boolean;
  router_reads: 0..1;
  router_copy: copy_t;
  router_address: pointer_t;
  router_id: id_t;

  -- observer
  last_taken: id_t;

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

function candidate(c: copy_t): boolean;
begin
  return hold[c] = CANDIDATE | hold[c] = DAMAGED_CANDIDATE;
end;

function expected_valid(): boolean;
begin
  return queue_count > 0 & !expected_gap;
end;

function window(): id_t;
begin
  return (queue[queue_count-1] + ID_COUNT - queue[0]) % ID_COUNT;
end;

function wants(c: copy_t): boolean;
begin
  if BROKEN = 7 then
    return present(c) & !pass[c] & hold[c] = NOTHING & expected_valid() & !offered;
  endif;
  return present(c) & (pass[c] | (hold[c] = NOTHING & expected_valid() & !offered));
end;

-- A timeout can expire in any cycle, also while a record read is on its way, but not
-- while a stale frame waits at a head, because a timeout lasts far longer than the
-- reads that skip such a frame
function no_stale_frame(c: copy_t): boolean;
var distance: id_t;
begin
  if hold[c] != NOTHING | !present(c) then return true; endif;
  if ring[c][step(head[c], 1)].empty then return false; endif;
  distance := (ring[c][head[c]].id + ID_COUNT - queue[0]) % ID_COUNT;
  return distance <= window();
end;

procedure shift_ids();
begin
  for k: 0..QUEUE_DEPTH-1 do
    if k < queue_count then queue[k] := (queue[k] + ID_COUNT - 1) % ID_COUNT; endif;
  endfor;
  for c: copy_t do
    for p: pointer_t do
      if !isundefined(ring[c][p].id) then
        ring[c][p].id := (ring[c][p].id + ID_COUNT - 1) % ID_COUNT;
      endif;
    endfor;
  endfor;
  for s: 1..3 do
    if !isundefined(stage[s].word.id) then
      stage[s].word.id := (stage[s].word.id + ID_COUNT - 1) % ID_COUNT;
    endif;
  endfor;
  if !isundefined(router_id) then router_id := (router_id + ID_COUNT - 1) % ID_COUNT; endif;
  if !isundefined(last_taken) then last_taken := (last_taken + ID_COUNT - 1) % ID_COUNT; endif;
end;

procedure write_frame(c: copy_t; k: kind_t);
var free, need: 0..RING;
var p: pointer_t;
begin
  if k = K_GOOD | k = K_DAMAGED | k = K_NO_ID then
    free := (release_follower[c] + RING - write[c] - 1) % RING;
    need := 3;
    if k = K_NO_ID then need := 2; endif;
    if free >= need then
      assert (release[c] + RING - write[c] - 1) % RING >= need
        "lane wrote over an unreleased entry";
      p := write[c];
      ring[c][p].part := R0;
      ring[c][p].id := 0;
      undefine ring[c][p].damaged;
      undefine ring[c][p].empty;
      ring[c][step(p, 1)].part := R1;
      ring[c][step(p, 1)].damaged := k != K_GOOD;
      ring[c][step(p, 1)].empty := k = K_NO_ID;
      undefine ring[c][step(p, 1)].id;
      if need = 3 then
        ring[c][step(p, 2)].part := WORD;
        ring[c][step(p, 2)].id := 0;
        undefine ring[c][step(p, 2)].damaged;
        undefine ring[c][step(p, 2)].empty;
      endif;
      write[c] := step(p, need);
    endif;
  endif;
end;

function frame_end_ok(c: copy_t; length: 0..1): boolean;
begin
  return ahead(head[c], commit_follower[c]) >= 2 + length;
end;

-- One link clock cycle

ruleset ka: kind_t; kb: kind_t; grow_a: 0..1; grow_b: 0..1; router_acts: boolean;
        timeout: boolean do
  rule "cycle"
    (ka = K_NONE) = (kb = K_NONE) & kb != K_DAMAGED & kb != K_NO_ID
    & (ka = K_NONE | (queue_count < QUEUE_DEPTH & commit_follower[0] = write[0]
                      & commit_follower[1] = write[1]))
    & (grow_a = 0 | commit_follower[0] != write[0])
    & (grow_b = 0 | commit_follower[1] != write[1])
    & (!timeout | (expected_valid() & !offered & no_stale_frame(0) & no_stale_frame(1)))
  ==>
  var request: boolean;
  var own_issue: boolean;
  var choice: 0..2;
  var address: pointer_t;
  var mux: copy_t;
  var decoded: read_t;
  var take, release_event, decide, classify: boolean;
  var n_head, n_release: array [copy_t] of pointer_t;
  var n_hold: array [copy_t] of hold_t;
  var n_pass: array [copy_t] of boolean;
  var length: 0..1;
  var r0, r1: entry_t;
  var distance: id_t;
  begin
    -- router inputs
    request := router_acts & router_busy & router_reads = 1;
    take := router_acts & !router_busy & offered;
    release_event := router_acts & router_busy & router_reads = 0 & stage[1].who != ROUTER
                     & stage[2].who != ROUTER & stage[3].who != ROUTER;

    -- word in the decode register this cycle
    decoded := stage[3];

    -- selector choice of a record read
    choice := 2;
    if !fetch_busy then
      if present(0) & pass[0] & BROKEN != 7 then choice := 0;
      elsif present(1) & pass[1] & BROKEN != 7 then choice := 1;
      elsif wants(0) & wants(1) then choice := 1 - fetch_copy;
      elsif wants(0) then choice := 0;
      elsif wants(1) then choice := 1;
      endif;
    endif;

    own_issue := !request & fetch_busy & (fetch_age = 0 | (fetch_age = 3 & !fetch_r1));

    n_head := head;
    n_hold := hold;
    n_pass := pass;
    classify := false;

    -- consume the selector's word, and act on R1 one cycle after it arrives
    if fetch_busy & fetch_age = 3 then
      if fetch_r1 then address := step(head[fetch_copy], 1); else address := head[fetch_copy]; endif;
      assert decoded.who = SELECTOR & decoded.copy = fetch_copy & decoded.address = address
        "selector took a word of another read";
      assert !isundefined(decoded.word.part) "read returned the wrong word";
      if !fetch_r1 then
        assert decoded.word.part = R0 "read returned the wrong word";
      else
        assert decoded.word.part = R1 "read returned the wrong word";
        if decoded.word.empty then length := 0; else length := 1; endif;
        complete := frame_end_ok(fetch_copy, length);
        found := NOTHING;
        if captured then
          if captured_distance = 0 & (!decoded.word.empty | BROKEN = 8) then
            if decoded.word.damaged then found := DAMAGED_CANDIDATE; else found := CANDIDATE; endif;
          elsif !decoded.word.damaged & captured_distance <= window() then
            found := NEWER;
          endif;
        endif;
        stays := (found = CANDIDATE | found = DAMAGED_CANDIDATE) & !pass[fetch_copy];
        if stays then
          frame_pos := step(head[fetch_copy], 2);
        else
          frame_pos := step(head[fetch_copy], 2 + length);
        endif;
      endif;
    endif;

    if fetch_busy & fetch_age = 4 & complete then
      if !stays & pass[fetch_copy] then
        n_head[fetch_copy] := frame_pos;
        n_pass[fetch_copy] := false;
      elsif !pass[fetch_copy] & hold[fetch_copy] = NOTHING & expected_valid() & !offered & captured
            & stays = (found = CANDIDATE | found = DAMAGED_CANDIDATE) then
        classify := true;
        n_hold[fetch_copy] := found;
        if found = NOTHING then n_head[fetch_copy] := frame_pos; endif;
      endif;
    endif;

    -- check the router's word
    if decoded.who = ROUTER then
      assert decoded.copy = router_copy & decoded.address = router_address
        "router got a word of another read";
      assert !isundefined(decoded.word.part) & decoded.word.part = WORD
        & decoded.word.id = router_id
        "read returned the wrong word";
    endif;

    -- decision, from the holdings at the start of the cycle, and never in the cycle
    -- that a classification changes them
    decide := expected_valid() & !offered & !pass[0] & !pass[1]
              & (!classify | BROKEN = 4)
              & ((hold[0] != NOTHING & hold[1] != NOTHING) | timeout);

    -- release pointers follow the heads while no taken event awaits its release
    n_release := release;
    for c: copy_t do
      if !placing | BROKEN = 1 then n_release[c] := head[c]; endif;
    endfor;

    -- read port: the ring gives the word of the address two cycles back, which is
    -- selected and decoded now, then every stage moves on
    if !isundefined(stage[2].who) then
      if stage[2].who != NOBODY then
        if fetch_busy & (fetch_age = 2 | (BROKEN = 3 & fetch_age = 3)) then
          mux := fetch_copy;
        else
          mux := placed_copy;
        endif;
        stage[2].word := ring[mux][stage[2].address];
      endif;
    endif;
    stage[3] := stage[2];
    stage[2] := stage[1];
    if request then
      assert ahead(release[router_copy], router_address) < ahead(release[router_copy], write[router_copy])
        "router read a released entry";
      stage[1].who := ROUTER;
      stage[1].copy := router_copy;
      stage[1].address := router_address;
      undefine stage[1].word;
    elsif own_issue then
      stage[1].who := SELECTOR;
      stage[1].copy := fetch_copy;
      if fetch_age = 3 | fetch_r1 then
        stage[1].address := step(head[fetch_copy], 1);
      else
        stage[1].address := head[fetch_copy];
      endif;
      undefine stage[1].word;
    else
      stage[1].who := NOBODY;
      undefine stage[1].copy;
      undefine stage[1].address;
      undefine stage[1].word;
    endif;

    -- record read state
    if fetch_busy & fetch_age = 4 then
      fetch_busy := false;
      undefine fetch_r1;
      undefine fetch_age;
      undefine complete;
      undefine found;
      undefine stays;
      undefine frame_pos;
    elsif fetch_busy & fetch_age = 3 & fetch_r1 then
      fetch_age := 4;
    elsif fetch_busy & fetch_age = 3 then
      captured := expected_valid() & !offered;
      if captured then
        captured_distance := (decoded.word.id + ID_COUNT - queue[0]) % ID_COUNT;
      else
        undefine captured_distance;
      endif;
      fetch_r1 := true;
      if own_issue then fetch_age := 1; else fetch_age := 0; endif;
    elsif fetch_busy & fetch_age = 0 then
      if own_issue then fetch_age := 1; endif;
    elsif fetch_busy then
      fetch_age := fetch_age + 1;
      if BROKEN = 2 & fetch_age = 2 & fetch_r1 then fetch_age := 3; endif;
    elsif choice != 2 then
      fetch_busy := true;
      fetch_r1 := false;
      fetch_copy := choice;
      fetch_age := 0;
    endif;

    -- decide, take and release
    if decide then
      offered := true;
      kept := 2;
      if hold[0] = CANDIDATE then kept := 0;
      elsif hold[1] = CANDIDATE then kept := 1;
      elsif hold[0] = DAMAGED_CANDIDATE then kept := 0;
      elsif hold[1] = DAMAGED_CANDIDATE then kept := 1;
      endif;
      if kept != 2 then kept_start := step(head[kept], 2); else undefine kept_start; endif;
      for c: copy_t do late[c] := hold[c] = NOTHING; endfor;
    endif;
    expected_gap := false;
    if take then
      for c: copy_t do
        assert !(late[c] & candidate(c)) "entry outcome differs from the holding";
      endfor;
      if !isundefined(last_taken) then
        assert queue[0] = (last_taken + 1) % ID_COUNT "entry out of order";
      endif;
      last_taken := queue[0];
      router_busy := true;
      router_reads := 0;
      if kept != 2 then placed_copy := kept; endif;
      if kept != 2 then
        if ring[kept][head[kept]].id != queue[0] | ring[kept][step(head[kept], 1)].empty then
          assert false "kept frame is not a frame of E";
        endif;
        if !ring[kept][step(head[kept], 1)].damaged then
          router_reads := 1;
          router_copy := kept;
          router_address := kept_start;
          router_id := queue[0];
        endif;
      endif;
      for c: copy_t do
        n_pass[c] := candidate(c);
        n_hold[c] := NOTHING;
      endfor;
      offered := false;
      placing := true;
      captured := false;
      undefine captured_distance;
      undefine kept;
      undefine kept_start;
      undefine late;
      if BROKEN != 6 then
        if queue_count > 1 then queue[0] := queue[1]; else undefine queue[0]; endif;
        undefine queue[1];
        queue_count := queue_count - 1;
      endif;
      expected_gap := true;
    endif;
    if request then
      router_reads := 0;
    endif;
    if release_event then
      assert placing "release while no event is taken";
      placing := false;
      router_busy := false;
      undefine router_copy;
      undefine router_address;
      undefine router_id;
    endif;

    head := n_head;
    release := n_release;
    hold := n_hold;
    pass := n_pass;

    -- lanes: release follower, commit follower and new frames
    for c: copy_t do
      if release_follower[c] != release[c] | (BROKEN = 5 & release_follower[c] != head[c]) then
        assert release_follower[c] != release[c] "lane freed an unreleased entry";
        undefine ring[c][release_follower[c]];
        release_follower[c] := step(release_follower[c], 1);
      endif;
    endfor;
    if grow_a = 1 then commit_follower[0] := step(commit_follower[0], 1); endif;
    if grow_b = 1 then commit_follower[1] := step(commit_follower[1], 1); endif;
    if ka != K_NONE then
      queue[queue_count] := 0;
      queue_count := queue_count + 1;
      write_frame(0, ka);
      write_frame(1, kb);
      shift_ids();
    endif;
  end;
endruleset;

startstate
begin
  queue_count := 0;
  undefine queue;
  expected_gap := false;
  for c: copy_t do
    undefine ring[c];
    write[c] := 0;
    commit_follower[c] := 0;
    release_follower[c] := 0;
    head[c] := 0;
    release[c] := 0;
    hold[c] := NOTHING;
    pass[c] := false;
  endfor;
  offered := false;
  placing := false;
  placed_copy := 0;
  fetch_busy := false;
  undefine fetch_r1;
  undefine fetch_age;
  fetch_copy := 0;
  captured := false;
  undefine captured_distance;
  undefine complete;
  undefine found;
  undefine stays;
  undefine frame_pos;
  undefine kept;
  undefine kept_start;
  undefine late;
  for s: 1..3 do
    stage[s].who := NOBODY;
    undefine stage[s].copy;
    undefine stage[s].address;
    undefine stage[s].word;
  endfor;
  router_busy := false;
  router_reads := 0;
  undefine router_copy;
  undefine router_address;
  undefine router_id;
  undefine last_taken;
end;

invariant "head between release and commit follower"
  forall c: copy_t do
    ahead(release[c], head[c]) <= ahead(release[c], commit_follower[c])
  endforall;

invariant "no deadlock"
  (expected_valid() & !offered & !fetch_busy & !router_busy
   & stage[1].who = NOBODY & stage[2].who = NOBODY & stage[3].who = NOBODY
   & commit_follower[0] = write[0] & commit_follower[1] = write[1]
   & !wants(0) & !wants(1))
  -> (!pass[0] & !pass[1]);
