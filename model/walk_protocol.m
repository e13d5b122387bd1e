-- ============================================================================
-- walk_protocol.m : walk queue, directory cache and AXI messages
-- ============================================================================

-- ---- sizes -----------------------------------------------------------------
const
  LINES      : 3;
  WAYS       : 2;
  ENTRIES    : 2;
  RECORDS    : 2;
  WT_PLACES  : 2;
  BEATS      : 2;
  REQUESTS   : 4;
  UPDATES    : 2;
  FAULTS     : 1;

  -- fixes that the first runs called for; false brings the counterexample back
  AW_IN_ORDER : true;

type
  line_t     : 0..LINES-1;
  way_t      : 0..WAYS-1;
  entry_t    : 0..ENTRIES-1;
  record_t   : 0..RECORDS-1;
  place_t    : 0..WT_PLACES-1;
  request_t  : 0..REQUESTS-1;
  value_t    : 0..UPDATES;
  pair_t     : 0..1;
  beat_t     : 0..BEATS;

  -- directory lookup ids: walk entries first, then write-through places
  lookup_t   : 0..ENTRIES+WT_PLACES-1;

  -- AXI read ids: walk entries, then the directory miss entry
  read_t     : 0..ENTRIES;

  op_t       : enum { LOOKUP, UPDATE };
  status_t   : enum { HIT, FILLED, UNMAPPED, BUS_ERROR, REFUSED };
  pointer_t  : enum { PTR_HOST, PTR_FLASH, PTR_ABSENT };
  far_t      : enum { FAR_FLASH, FAR_ABSENT };
  answer_t   : enum { DIR_OK_HOST, DIR_OK_FLASH, DIR_UNMAPPED, DIR_BUS_ERROR };

  walk_state_t : enum { E_FREE, E_DIR_WAIT, E_AR_WAIT, E_FETCH, E_REPLAY };
  wt_state_t   : enum { W_FREE, W_DIR_WAIT, W_READY, W_OUT };
  req_state_t  : enum { R_IDLE, R_WAIT, R_DONE };

  way_rec : record
    valid   : boolean;
    line    : line_t;
    value   : value_t;
    flash   : boolean;
    claimed : boolean;
    owner   : entry_t;
    pinned  : boolean;
  end;

  entry_rec : record
    state   : walk_state_t;
    line    : line_t;
    flash   : boolean;
    victim  : way_t;
    failed  : boolean;
    data    : value_t;
    count   : 0..RECORDS;
    parked  : array [record_t] of request_t;
  end;

  place_rec : record
    state   : wt_state_t;
    line    : line_t;
    value   : value_t;
  end;

  request_rec : record
    state   : req_state_t;
    op      : op_t;
    line    : line_t;
    value   : value_t;
    seq     : request_t;
  end;

  read_rec : record
    busy    : boolean;
    beats   : beat_t;
    failed  : boolean;
  end;


var
  -- slice
  way        : array [way_t] of way_rec;
  entry      : array [entry_t] of entry_rec;
  place      : array [place_t] of place_rec;
  reserved   : 0..WT_PLACES;

  -- directory cache and its channels
  dir_fifo   : array [lookup_t] of lookup_t;
  dir_count  : 0..ENTRIES+WT_PLACES;
  dir_valid  : boolean;
  dir_pair   : pair_t;
  miss_busy  : boolean;
  miss_pair  : pair_t;
  miss_wait  : array [lookup_t] of boolean;
  miss_done  : boolean;
  miss_answer : answer_t;
  pointer    : array [pair_t] of pointer_t;

  -- AXI slave
  host       : array [line_t] of value_t;
  read       : array [read_t] of read_rec;
  wt_order   : array [place_t] of place_t;
  wt_count   : 0..WT_PLACES;
  aw_fifo    : array [place_t] of place_t;
  aw_count   : 0..WT_PLACES;

  -- reference and stimulus
  request    : array [request_t] of request_rec;
  issued     : 0..REQUESTS;
  updates    : 0..UPDATES;
  faults     : 0..FAULTS;
  accepted   : array [line_t] of 0..REQUESTS;
  answered   : array [line_t] of 0..REQUESTS;
  ref        : array [line_t] of value_t;
  lost       : array [line_t] of boolean;

-- ============================================================================
-- functions and procedures
-- ============================================================================

function pair_of(l : line_t) : pair_t;
begin
  if l = LINES-1 then return 1; else return 0; endif;
end;

procedure clear_way(w : way_t);
begin
  way[w].valid := false;
  undefine way[w].line;
  undefine way[w].value;
  undefine way[w].flash;
end;

procedure free_entry(e : entry_t);
begin
  entry[e].state := E_FREE;
  undefine entry[e].line;
  undefine entry[e].flash;
  undefine entry[e].victim;
  undefine entry[e].failed;
  undefine entry[e].data;
  entry[e].count := 0;
  undefine entry[e].parked;
end;

procedure free_place(p : place_t);
var k : 0..WT_PLACES;
begin
  k := 0;
  for i : place_t do
    if i < wt_count then
      if wt_order[i] != p then
        wt_order[k] := wt_order[i];
        k := k + 1;
      endif;
    endif;
  endfor;
  assert k + 1 = wt_count "freed place missing from the order";
  undefine wt_order[k];
  wt_count := k;
  place[p].state := W_FREE;
  undefine place[p].line;
  undefine place[p].value;
end;

function free_places() : 0..WT_PLACES;
var n : 0..WT_PLACES;
begin
  n := 0;
  for p : place_t do
    if place[p].state = W_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function entry_of(l : line_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if entry[e].state != E_FREE & entry[e].line = l then return e; endif;
  endfor;
  return ENTRIES;
end;

function way_of(l : line_t) : 0..WAYS;
begin
  for w : way_t do
    if way[w].valid & way[w].line = l then return w; endif;
  endfor;
  return WAYS;
end;

function wt_pending(l : line_t) : boolean;
begin
  return exists p : place_t do place[p].state != W_FREE & place[p].line = l endexists;
end;

function oldest_unissued() : 0..WT_PLACES;
begin
  for i : place_t do
    if i < wt_count then
      if place[wt_order[i]].state != W_OUT then return wt_order[i]; endif;
    endif;
  endfor;
  return WT_PLACES;
end;

-- answer one request and check it against the reference
procedure answer(r : request_t; s : status_t; v : value_t);
var l : line_t;
begin
  l := request[r].line;
  assert request[r].state = R_WAIT "answer to a request not waiting";
  assert request[r].seq = answered[l] "line answered out of acceptance order";
  answered[l] := answered[l] + 1;

  switch s
  case HIT, FILLED:
    assert lost[l] | v = ref[l] "answer is not the latest accepted value";
    if request[r].op = UPDATE then ref[l] := request[r].value; endif;
  case UNMAPPED:
    cover "request answered unmapped" true;
    assert pointer[pair_of(l)] = PTR_ABSENT "unmapped answer for a mapped segment";
  case REFUSED:
    cover "update refused" true;
    assert request[r].op = UPDATE & pointer[pair_of(l)] = PTR_FLASH "refusal of a host line";
  case BUS_ERROR:
    cover "request answered bus error" true;
    assert faults > 0 "bus error without a fault";
  endswitch;

  request[r].state := R_DONE;
  undefine request[r].op;
  undefine request[r].line;
  undefine request[r].value;
  undefine request[r].seq;
end;

-- The spine queue in front of the directory is not modelled: every walk entry
-- and write-through place has at most one lookup in it.
procedure send_lookup(id : lookup_t);
begin
  assert dir_count < ENTRIES + WT_PLACES "directory queue overflow";
  dir_fifo[dir_count] := id;
  dir_count := dir_count + 1;
end;

-- write-through starts from a hit or a replayed update
procedure start_write(l : line_t; v : value_t);
var done : boolean;
begin
  done := false;
  for p : place_t do
    if !done & place[p].state = W_FREE then
      place[p].state := W_DIR_WAIT;
      place[p].line := l;
      place[p].value := v;
      wt_order[wt_count] := p;
      wt_count := wt_count + 1;
      send_lookup(ENTRIES + p);
      done := true;
    endif;
  endfor;
  assert done "write-through place missing after admission";
end;

-- B error and failed write-through lookup
-- A pinned way keeps its data, because the parked requests of its walk still
-- replay against it after the tag is cleared.
procedure write_failed(p : place_t);
var w : 0..WAYS;
begin
  w := way_of(place[p].line);
  cover "failed write-through on a line whose walk still replays"
    w != WAYS & way[w].pinned;
  if w != WAYS then
    if way[w].pinned then
      way[w].valid := false;
      undefine way[w].line;
    else
      clear_way(w);
    endif;
  endif;
  lost[place[p].line] := true;
  free_place(p);
end;

procedure answer_all(e : entry_t; s : status_t);
var r : request_t;
begin
  for i : record_t do
    if i < entry[e].count then
      r := entry[e].parked[i];
      if request[r].op = UPDATE then reserved := reserved - 1; endif;
      answer(r, s, 0);
    endif;
  endfor;
end;

function pointer_answer(q : pair_t) : answer_t;
begin
  switch pointer[q]
  case PTR_HOST:  return DIR_OK_HOST;
  case PTR_FLASH: return DIR_OK_FLASH;
  else            return DIR_UNMAPPED;
  endswitch;
end;

function lookup_line(id : lookup_t) : line_t;
begin
  if id < ENTRIES then
    return entry[id].line;
  else
    return place[id-ENTRIES].line;
  endif;
end;

-- ============================================================================
-- directory answers, checked against the state that receives them
-- ============================================================================

procedure walk_answer(e : entry_t; a : answer_t);
begin
  assert entry[e].state = E_DIR_WAIT "directory answer to a walk not waiting";
  switch a
  case DIR_OK_HOST:
    entry[e].flash := false;
    entry[e].state := E_AR_WAIT;
  case DIR_OK_FLASH:
    entry[e].flash := true;
    entry[e].state := E_AR_WAIT;
  case DIR_UNMAPPED:
    answer_all(e, UNMAPPED);
    free_entry(e);
  case DIR_BUS_ERROR:
    answer_all(e, BUS_ERROR);
    free_entry(e);
  endswitch;
end;

procedure write_answer(p : place_t; a : answer_t);
begin
  assert place[p].state = W_DIR_WAIT "directory answer to a write-through not waiting";
  if a = DIR_OK_HOST then
    place[p].state := W_READY;
  else
    write_failed(p);
  endif;
end;

procedure deliver(id : lookup_t; a : answer_t);
begin
  if id < ENTRIES then
    walk_answer(id, a);
  else
    write_answer(id - ENTRIES, a);
  endif;
end;

-- ============================================================================
-- start: lines 0 and 1 share a host segment pair, line 2 has the far pair
-- ============================================================================

ruleset far : far_t do
startstate "reset"
begin
  for w : way_t do
    clear_way(w);
    way[w].claimed := false;
    undefine way[w].owner;
    way[w].pinned := false;
  endfor;
  for e : entry_t do free_entry(e); endfor;
  for p : place_t do
    place[p].state := W_FREE;
    undefine place[p].line;
    undefine place[p].value;
  endfor;
  reserved := 0;

  undefine dir_fifo;
  dir_count := 0;
  dir_valid := false;
  undefine dir_pair;
  miss_busy := false;
  undefine miss_pair;
  miss_done := false;
  undefine miss_answer;
  for i : lookup_t do
    miss_wait[i] := false;
  endfor;
  pointer[0] := PTR_HOST;
  if far = FAR_FLASH then pointer[1] := PTR_FLASH; else pointer[1] := PTR_ABSENT; endif;

  for l : line_t do
    host[l] := 0;
    ref[l] := 0;
    lost[l] := false;
    accepted[l] := 0;
    answered[l] := 0;
  endfor;
  for a : read_t do
    read[a].busy := false;
    read[a].beats := 0;
    read[a].failed := false;
  endfor;
  undefine wt_order;
  wt_count := 0;
  undefine aw_fifo;
  aw_count := 0;

  for r : request_t do
    request[r].state := R_IDLE;
    undefine request[r].op;
    undefine request[r].line;
    undefine request[r].value;
    undefine request[r].seq;
  endfor;
  issued := 0;
  updates := 0;
  faults := 0;
end;
endruleset;

-- ============================================================================
-- acceptance: park behind a matching entry, hit, or allocate
-- ============================================================================

ruleset op : op_t; l : line_t do
rule "accept"
  issued < REQUESTS
  & (op = UPDATE -> updates < UPDATES)
  & (entry_of(l) != ENTRIES
       -> entry[entry_of(l)].count < RECORDS
          & (op = UPDATE -> free_places() > reserved))
  & (entry_of(l) = ENTRIES & way_of(l) != WAYS & op = UPDATE & !way[way_of(l)].flash
       -> free_places() > reserved)
  & (entry_of(l) = ENTRIES & way_of(l) = WAYS
       -> (exists e : entry_t do entry[e].state = E_FREE endexists)
          & (op = UPDATE -> free_places() > reserved))
==>
var r : request_t;
    e : 0..ENTRIES;
    w : 0..WAYS;
    old : value_t;
    done : boolean;
begin
  r := issued;
  issued := issued + 1;
  request[r].state := R_WAIT;
  request[r].op := op;
  request[r].line := l;
  if op = UPDATE then
    updates := updates + 1;
    request[r].value := updates;
  endif;
  request[r].seq := accepted[l];
  accepted[l] := accepted[l] + 1;

  e := entry_of(l);
  w := way_of(l);
  if e != ENTRIES then
    entry[e].parked[entry[e].count] := r;
    entry[e].count := entry[e].count + 1;
    if op = UPDATE then reserved := reserved + 1; endif;
  elsif w != WAYS then
    if op = LOOKUP then
      answer(r, HIT, way[w].value);
    elsif way[w].flash then
      answer(r, REFUSED, 0);
    else
      old := way[w].value;
      way[w].value := request[r].value;
      start_write(l, request[r].value);
      answer(r, HIT, old);
    endif;
  else
    done := false;
    for f : entry_t do
      if !done & entry[f].state = E_FREE then
        entry[f].state := E_DIR_WAIT;
        entry[f].line := l;
        entry[f].count := 1;
        entry[f].parked[0] := r;
        send_lookup(f);
        done := true;
      endif;
    endfor;
    if op = UPDATE then reserved := reserved + 1; endif;
  endif;
end;
endruleset;

-- ============================================================================
-- walk entry: directory lookup, AR with victim claim, fill, replay
-- ============================================================================

ruleset e : entry_t do

ruleset w : way_t do
rule "walk issues AR and claims victim"
  entry[e].state = E_AR_WAIT
  & !wt_pending(entry[e].line)
  & !way[w].claimed & !way[w].pinned
==>
begin
  assert !read[e].busy "AR id already outstanding";
  way[w].claimed := true;
  way[w].owner := e;
  entry[e].victim := w;
  entry[e].failed := false;
  entry[e].state := E_FETCH;
  read[e].busy := true;
  read[e].beats := 0;
  read[e].failed := false;
end;
endruleset;

rule "replay parked request"
  entry[e].state = E_REPLAY & entry[e].count > 0
==>
var r : request_t;
    w : way_t;
    old : value_t;
begin
  r := entry[e].parked[0];
  w := entry[e].victim;
  assert way[w].pinned "replay against an unpinned way";
  if request[r].op = LOOKUP then
    answer(r, FILLED, way[w].value);
  else
    reserved := reserved - 1;
    if entry[e].flash then
      answer(r, REFUSED, 0);
    else
      old := way[w].value;
      way[w].value := request[r].value;
      start_write(entry[e].line, request[r].value);
      answer(r, FILLED, old);
    endif;
  endif;
  for i : record_t do
    if i < entry[e].count - 1 then
      entry[e].parked[i] := entry[e].parked[i+1];
    endif;
  endfor;
  undefine entry[e].parked[entry[e].count - 1];
  entry[e].count := entry[e].count - 1;
end;

rule "walk entry frees"
  entry[e].state = E_REPLAY & entry[e].count = 0
==>
begin
  way[entry[e].victim].pinned := false;
  if !way[entry[e].victim].valid then clear_way(entry[e].victim); endif;
  free_entry(e);
end;

endruleset;

-- ============================================================================
-- AXI read data: beats of different ids interleave, error on any beat
-- ============================================================================

ruleset a : read_t; bad : boolean do
rule "R beat"
  read[a].busy & (bad -> faults < FAULTS)
==>
var w : way_t;
    last : boolean;
begin
  if bad then faults := faults + 1; read[a].failed := true; endif;
  read[a].beats := read[a].beats + 1;

  if a = ENTRIES then
    -- directory fetch, one beat
    assert miss_busy & !miss_done "directory data without a miss";
    miss_done := true;
    if read[a].failed then
      miss_answer := DIR_BUS_ERROR;
    else
      dir_valid := true;
      dir_pair := miss_pair;
      miss_answer := pointer_answer(miss_pair);
    endif;
    read[a].busy := false;
    read[a].beats := 0;
    read[a].failed := false;
  else
    assert entry[a].state = E_FETCH "R beat for a walk not fetching";
    w := entry[a].victim;
    assert way[w].claimed & way[w].owner = a "fill into a way the walk does not own";
    if bad then entry[a].failed := true; endif;
    last := read[a].beats = BEATS;

    -- first beat: the victim's old line goes
    if read[a].beats = 1 then
      clear_way(w);
      entry[a].data := host[entry[a].line];
    endif;

    if last then
      way[w].claimed := false;
      undefine way[w].owner;
      if entry[a].failed then
        answer_all(a, BUS_ERROR);
        free_entry(a);
      else
        assert way_of(entry[a].line) = WAYS "line installed twice";
        way[w].valid := true;
        way[w].line := entry[a].line;
        way[w].value := entry[a].data;
        way[w].flash := entry[a].flash;
        way[w].pinned := true;
        entry[a].state := E_REPLAY;
        undefine entry[a].data;
        undefine entry[a].failed;
      endif;
      read[a].busy := false;
      read[a].beats := 0;
      read[a].failed := false;
    endif;
  endif;
end;
endruleset;

-- ============================================================================
-- directory cache: one cached pair, one miss entry that merges
-- ============================================================================

rule "directory serves head lookup"
  dir_count > 0
  & (dir_valid & dir_pair = pair_of(lookup_line(dir_fifo[0]))
     | !miss_busy
     | !miss_done & miss_pair = pair_of(lookup_line(dir_fifo[0])))
==>
var id : lookup_t;
    q : pair_t;
begin
  id := dir_fifo[0];
  q := pair_of(lookup_line(id));
  for i : lookup_t do
    if i + 1 < dir_count then dir_fifo[i] := dir_fifo[i+1]; endif;
  endfor;
  undefine dir_fifo[dir_count-1];
  dir_count := dir_count - 1;

  if dir_valid & dir_pair = q then
    deliver(id, pointer_answer(q));
  elsif miss_busy then
    miss_wait[id] := true;
  else
    assert !read[ENTRIES].busy "directory AR id already outstanding";
    miss_busy := true;
    miss_pair := q;
    miss_wait[id] := true;
    read[ENTRIES].busy := true;
  endif;
end;

-- Merged waiters are answered one at a time in any order.
ruleset i : lookup_t do
rule "directory answers a merged lookup"
  miss_done & miss_wait[i]
==>
begin
  miss_wait[i] := false;
  deliver(i, miss_answer);
  if forall j : lookup_t do !miss_wait[j] endforall then
    miss_busy := false;
    undefine miss_pair;
    miss_done := false;
    undefine miss_answer;
  endif;
end;
endruleset;

-- ============================================================================
-- write-through: directory lookup, AW and W, B in order
-- ============================================================================

ruleset p : place_t do

-- AW leaves in update order, because directory answers can come back in any
-- order and B order alone does not keep two updates of one entry in order
rule "AW and W issue"
  place[p].state = W_READY
  & (AW_IN_ORDER -> oldest_unissued() = p)
==>
begin
  place[p].state := W_OUT;
  aw_fifo[aw_count] := p;
  aw_count := aw_count + 1;
end;

endruleset;

ruleset bad : boolean do
rule "B response"
  aw_count > 0 & (bad -> faults < FAULTS)
==>
var p : place_t;
begin
  p := aw_fifo[0];
  assert place[p].state = W_OUT "B for a write-through not outstanding";
  for i : place_t do
    if i + 1 < aw_count then aw_fifo[i] := aw_fifo[i+1]; endif;
  endfor;
  undefine aw_fifo[aw_count-1];
  aw_count := aw_count - 1;

  if bad then
    faults := faults + 1;
    write_failed(p);
  else
    host[place[p].line] := place[p].value;
    free_place(p);
  endif;
end;
endruleset;

-- ============================================================================
-- end of stimulus: everything drained
-- ============================================================================

rule "drained"
  issued = REQUESTS
  & forall r : request_t do request[r].state = R_DONE endforall
  & forall e : entry_t do entry[e].state = E_FREE endforall
  & forall p : place_t do place[p].state = W_FREE endforall
  & dir_count = 0 & !miss_busy
==>
begin
end;

-- ============================================================================
-- properties
-- ============================================================================

invariant "claimed way belongs to a fetching walk"
  forall w : way_t do
    way[w].claimed ->
      entry[way[w].owner].state = E_FETCH & entry[way[w].owner].victim = w
  endforall;

invariant "fetching walk owns its victim"
  forall e : entry_t do
    entry[e].state = E_FETCH ->
      way[entry[e].victim].claimed & way[entry[e].victim].owner = e
  endforall;

invariant "pinned way belongs to a replaying walk"
  forall w : way_t do
    way[w].pinned =
      exists e : entry_t do entry[e].state = E_REPLAY & entry[e].victim = w endexists
  endforall;

invariant "claimed and pinned are exclusive"
  forall w : way_t do !(way[w].claimed & way[w].pinned) endforall;

invariant "one way per line"
  forall v : way_t do forall w : way_t do
    (v != w & way[v].valid & way[w].valid) -> way[v].line != way[w].line
  endforall endforall;

invariant "one walk per line"
  forall d : entry_t do forall e : entry_t do
    (d != e & entry[d].state != E_FREE & entry[e].state != E_FREE)
      -> entry[d].line != entry[e].line
  endforall endforall;

invariant "valid way holds its reference line"
  forall w : way_t do
    (way[w].valid & !lost[way[w].line]) -> way[w].value = ref[way[w].line]
  endforall;

invariant "reservations cover parked updates"
  reserved <= free_places();

cover "line fetch waits for a write-through"
  exists e : entry_t do entry[e].state = E_AR_WAIT & wt_pending(entry[e].line) endexists;

cover "directory miss merges two lookups"
  exists i : lookup_t do exists j : lookup_t do
    i != j & miss_wait[i] & miss_wait[j]
  endexists endexists;

cover "R beats of two walks interleave"
  read[0].busy & read[0].beats > 0 & read[1].busy & read[1].beats > 0;

cover "directory fetch while a line fetch is open"
  read[ENTRIES].busy & exists e : entry_t do read[e].busy & read[e].beats > 0 endexists;

cover "two write-throughs in flight" wt_count = WT_PLACES;

liveness "every accepted request is answered"
  forall r : request_t do request[r].state != R_WAIT endforall;
