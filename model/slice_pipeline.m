-- ============================================================================
-- slice_pipeline.m : slice lookup pipeline, cycle by cycle
-- ============================================================================

-- ---- sizes -----------------------------------------------------------------
const
  LINES        : 3;
  WORDS        : 2;
  WAYS         : 2;
  ENTRIES      : 2;
  RECORDS      : 2;
  UPDATE_WORDS : 2;
  WB_DEPTH     : 3;
  WT_PLACES    : 2;
  INPUT_DEPTH  : 2;
  RSP_CREDITS  : 2;
  REQUESTS     : 4;
  UPDATES      : 2;
  ASKED_WORDS  : 1;
  ARRIVALS     : 2 * LINES * ASKED_WORDS;

  -- rules under test; false shows what each one protects
  FORWARD_FROM_QUEUE      : true;
  FORWARD_FROM_WRITTEN    : true;
  CANCEL_KEEPS_FORWARDING : true;
  FREE_AFTER_EDGE4        : true;
  FREE_AFTER_WRITE_BACK   : true;
  FETCH_WAITS_FOR_WT      : true;

type
  line_t     : 0..LINES-1;
  word_t     : 0..WORDS-1;
  way_t      : 0..WAYS-1;
  way_or_miss: 0..WAYS;
  entry_t    : 0..ENTRIES-1;
  record_t   : 0..RECORDS-1;
  request_t  : 0..REQUESTS-1;
  value_t    : 0..UPDATES;
  beat_t     : 0..WORDS;

  op_t       : enum { LOOKUP, UPDATE };
  walk_t     : enum { E_FREE, E_WAIT, E_FETCH, E_REPLAY };
  req_state_t: enum { R_IDLE, R_QUEUED, R_WAIT, R_DONE };

  request_rec : record
    state : req_state_t;
    op    : op_t;
    line  : line_t;
    word  : word_t;
    value : value_t;
    seq   : request_t;
  end;

  -- edge 3 and edge 4 registers; a replay carries its entry and pinned way
  stage_rec : record
    valid  : boolean;
    replay : boolean;
    rid    : request_t;
    entry  : entry_t;
    way    : way_or_miss;
    data   : value_t;
    cancel : boolean;
  end;

  tag_rec : record
    valid   : boolean;
    line    : line_t;
    claimed : boolean;
    owner   : entry_t;
    pinned  : boolean;
  end;

  entry_rec : record
    state  : walk_t;
    line   : line_t;
    victim : way_t;
    beats  : beat_t;
    count  : 0..RECORDS;
    parked : array [record_t] of request_t;
  end;

  write_back_rec : record
    way       : way_t;
    word      : word_t;
    value     : value_t;
    line      : line_t;
    cancelled : boolean;
  end;

  written_rec : record
    valid : boolean;
    way   : way_t;
    word  : word_t;
    value : value_t;
  end;

  through_rec : record
    line  : line_t;
    word  : word_t;
    value : value_t;
  end;

var
  -- slice state
  input      : array [0..INPUT_DEPTH-1] of request_t;
  input_count: 0..INPUT_DEPTH;
  s3         : stage_rec;
  s4         : stage_rec;
  tag        : array [way_t] of tag_rec;
  data       : array [way_t] of array [word_t] of value_t;
  entry      : array [entry_t] of entry_rec;
  wb         : array [0..WB_DEPTH-1] of write_back_rec;
  wb_count   : 0..WB_DEPTH;
  written    : written_rec;
  wt         : array [0..WT_PLACES-1] of through_rec;
  wt_count   : 0..WT_PLACES;
  wt_held    : 0..WT_PLACES;
  words_held : 0..UPDATE_WORDS;
  rsp_credit : 0..RSP_CREDITS;
  egress     : 0..RSP_CREDITS;

  -- host memory and reference
  host       : array [line_t] of array [word_t] of value_t;
  request    : array [request_t] of request_rec;
  issued     : 0..REQUESTS;
  updates    : 0..UPDATES;
  accepted   : array [line_t] of 0..REQUESTS;
  answered   : array [line_t] of 0..REQUESTS;
  ref        : array [line_t] of array [word_t] of value_t;
  finished   : boolean;

-- ============================================================================
-- functions and procedures
-- ============================================================================

procedure clear_stage(var s : stage_rec);
begin
  s.valid := false;
  undefine s.replay;
  undefine s.rid;
  undefine s.entry;
  undefine s.way;
  undefine s.data;
  undefine s.cancel;
end;

procedure free_entry(e : entry_t);
begin
  entry[e].state := E_FREE;
  undefine entry[e].line;
  undefine entry[e].victim;
  undefine entry[e].beats;
  entry[e].count := 0;
  undefine entry[e].parked;
end;

function entry_of(l : line_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if entry[e].state != E_FREE & entry[e].line = l then return e; endif;
  endfor;
  return ENTRIES;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state = E_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function hit_way(l : line_t) : way_or_miss;
begin
  for w : way_t do
    if tag[w].valid & tag[w].line = l then return w; endif;
  endfor;
  return WAYS;
end;

-- newest merged word for one way and word, else the SRAM word read at edge 3
function forward(w : way_t; k : word_t; v : value_t) : value_t;
var r : value_t;
begin
  r := v;
  if FORWARD_FROM_WRITTEN & written.valid & written.way = w & written.word = k then
    r := written.value;
  endif;
  for i : 0..WB_DEPTH-1 do
    if i < wb_count then
      if FORWARD_FROM_QUEUE & wb[i].way = w & wb[i].word = k
         & (CANCEL_KEEPS_FORWARDING | !wb[i].cancelled) then
        r := wb[i].value;
      endif;
    endif;
  endfor;
  return r;
end;

-- SRAM word with the newest write-back still to be written
function effective(w : way_t; k : word_t) : value_t;
var r : value_t;
begin
  r := data[w][k];
  for i : 0..WB_DEPTH-1 do
    if i < wb_count then
      if wb[i].way = w & wb[i].word = k & !wb[i].cancelled then
        r := wb[i].value;
      endif;
    endif;
  endfor;
  return r;
end;

function cancelled_source(w : way_t; k : word_t) : boolean;
begin
  return exists i : 0..WB_DEPTH-1 do
    i < wb_count & wb[i].way = w & wb[i].word = k & wb[i].cancelled
  endexists;
end;

function wt_pending(l : line_t) : boolean;
begin
  return exists i : 0..WT_PLACES-1 do i < wt_count & wt[i].line = l endexists;
end;

-- check a response against the reference and the line order
procedure answer(r : request_t; v : value_t);
var l : line_t;
    k : word_t;
begin
  l := request[r].line;
  k := request[r].word;
  assert request[r].state = R_WAIT "answer to a request not waiting";
  assert request[r].seq = answered[l] "line answered out of acceptance order";
  assert v = ref[l][k] "answer is not the latest accepted value";
  answered[l] := answered[l] + 1;
  if request[r].op = UPDATE then ref[l][k] := request[r].value; endif;
  request[r].state := R_DONE;
  undefine request[r].op;
  undefine request[r].line;
  undefine request[r].word;
  undefine request[r].value;
  undefine request[r].seq;
end;

-- ============================================================================
-- reset
-- ============================================================================

startstate "reset"
begin
  undefine input;
  input_count := 0;
  clear_stage(s3);
  clear_stage(s4);
  for w : way_t do
    tag[w].valid := false;
    undefine tag[w].line;
    tag[w].claimed := false;
    undefine tag[w].owner;
    tag[w].pinned := false;
  endfor;
  undefine data;
  for e : entry_t do free_entry(e); endfor;
  undefine wb;
  wb_count := 0;
  written.valid := false;
  undefine written.way;
  undefine written.word;
  undefine written.value;
  undefine wt;
  wt_count := 0;
  wt_held := 0;
  words_held := 0;
  rsp_credit := RSP_CREDITS;
  egress := 0;

  for l : line_t do
    for k : word_t do
      host[l][k] := 0;
      ref[l][k] := 0;
    endfor;
    accepted[l] := 0;
    answered[l] := 0;
  endfor;
  for r : request_t do
    request[r].state := R_IDLE;
    undefine request[r].op;
    undefine request[r].line;
    undefine request[r].word;
    undefine request[r].value;
    undefine request[r].seq;
  endfor;
  issued := 0;
  updates := 0;
  finished := false;

  -- warm start: lines 0 and 1 hold both ways, line 2 must evict one
  for w : way_t do
    tag[w].valid := true;
    tag[w].line := w;
    for k : word_t do data[w][k] := 0; endfor;
  endfor;
end;

-- ============================================================================
-- one clock edge
--   arrival : 0 none, else a request (op, line, word) into the input queue
--   beat    : fill beat of walk entry beat, ENTRIES for none
--   issue   : AR of entry issue / WAYS with victim issue % WAYS, last for none
--   done    : B of the oldest write-through
--   drain   : the egress takes one response and returns its credit
-- ============================================================================

ruleset arrival : 0..ARRIVALS;
        beat    : 0..ENTRIES;
        issue   : 0..ENTRIES*WAYS;
        done    : boolean;
        drain   : boolean do
rule "clock edge"
  -- inputs that are possible in this state
  (arrival != 0 -> issued < REQUESTS & input_count < INPUT_DEPTH
                   & ((arrival - 1) / (LINES * ASKED_WORDS) = 1 -> updates < UPDATES))
  & (beat != ENTRIES -> entry[beat].state = E_FETCH)
  & (issue != ENTRIES*WAYS ->
       entry[issue / WAYS].state = E_WAIT
       & !tag[issue % WAYS].claimed & !tag[issue % WAYS].pinned
       & (FETCH_WAITS_FOR_WT -> !wt_pending(entry[issue / WAYS].line)))
  & (done -> wt_count > 0)
  & (drain -> egress > 0)
==>
var
  fill       : boolean;
  fill_way   : way_t;
  fill_beat  : word_t;
  wb_write   : boolean;
  wb_way     : way_t;
  n3         : stage_rec;
  n4         : stage_rec;
  free_now   : array [entry_t] of boolean;
  r          : request_t;
  e          : 0..ENTRIES;
  l          : line_t;
  k          : word_t;
  w          : way_t;
  v          : value_t;
  replayer   : 0..ENTRIES;
  merge      : boolean;
  merge_value: value_t;
  credit_back: 0..RSP_CREDITS;
  new_ok     : boolean;
  need       : 0..RECORDS+2;
begin
  clear_stage(n3);
  clear_stage(n4);
  credit_back := 0;

  -- ---- slot owners at this edge ---------------------------------------------
  fill := beat != ENTRIES;
  if fill then
    fill_way := entry[beat].victim;
    fill_beat := entry[beat].beats;
    assert tag[fill_way].claimed & tag[fill_way].owner = beat "fill into a way the walk does not own";
  endif;

  -- a non-cancelled write-back never meets a fill beat on its way: a first beat
  -- at this edge cancels it below
  wb_write := wb_count > 0;
  if wb_write then
    wb_write := !wb[0].cancelled & !(fill & fill_way = wb[0].way);
    wb_way := wb[0].way;
  endif;

  -- ---- entries that may free at this edge (state before the edge) -------------
  for f : entry_t do
    free_now[f] :=
      entry[f].state = E_REPLAY & entry[f].count = 0
      & !(s3.valid & s3.replay & s3.entry = f)
      & !(s4.valid & s4.replay & s4.entry = f)
      & (FREE_AFTER_WRITE_BACK ->
           !exists i : 0..WB_DEPTH-1 do
              i < wb_count & !wb[i].cancelled & wb[i].way = entry[f].victim
            endexists)
      -- a request of the line at edge 3 parks behind the entry at edge 4,
      -- whether its tags hit or not
      & (FREE_AFTER_EDGE4 ->
           !(s3.valid & !s3.replay & request[s3.rid].line = entry[f].line));
  endfor;

  -- ---- edge 5: response, merge, write-back push --------------------------------
  merge := false;
  if s4.valid then
    r := s4.rid;
    l := request[r].line;
    k := request[r].word;
    w := s4.way;
    v := forward(w, k, s4.data);
    cover "answer forwarded from a cancelled write-back" cancelled_source(w, k);
    cover "answer forwarded from the word written one edge earlier"
      written.valid & written.way = w & written.word = k & written.value != s4.data;
    if request[r].op = UPDATE then
      merge := true;
      merge_value := request[r].value;
      -- merged word goes to the write-back queue, the entry to the write-through
      if s4.replay then words_held := words_held - 1; endif;
      assert wt_count < WT_PLACES "write-through place missing";
      wt[wt_count].line := l;
      wt[wt_count].word := k;
      wt[wt_count].value := request[r].value;
      wt_count := wt_count + 1;
    endif;
    answer(r, v);
    assert egress < RSP_CREDITS "response without a credit";
    egress := egress + 1;
  endif;

  -- ---- write-back queue: head writes or, when cancelled, drops -----------------
  if wb_count > 0 & (wb_write | wb[0].cancelled) then
    if wb_write then
      assert tag[wb[0].way].valid & tag[wb[0].way].line = wb[0].line
        "write-back into a way that holds another line";
      data[wb[0].way][wb[0].word] := wb[0].value;
      written.valid := true;
      written.way := wb[0].way;
      written.word := wb[0].word;
      written.value := wb[0].value;
    else
      written.valid := false;
      undefine written.way;
      undefine written.word;
      undefine written.value;
    endif;
    for i : 0..WB_DEPTH-2 do
      if i + 1 < wb_count then wb[i] := wb[i+1]; endif;
    endfor;
    undefine wb[wb_count-1];
    wb_count := wb_count - 1;
  else
    written.valid := false;
    undefine written.way;
    undefine written.word;
    undefine written.value;
  endif;

  if merge then
    assert wb_count < WB_DEPTH "write-back queue overflow";
    wb[wb_count].way := w;
    wb[wb_count].word := k;
    wb[wb_count].value := merge_value;
    wb[wb_count].line := l;
    wb[wb_count].cancelled := s4.cancel;
    if !s4.cancel then
      assert tag[w].valid & tag[w].line = l "merged word for a way that holds another line";
    endif;
    wb_count := wb_count + 1;
  endif;

  -- ---- edge 4: compare, merge compare, park or allocate -------------------------
  if s3.valid then
    r := s3.rid;
    l := request[r].line;
    if s3.replay then
      n4 := s3;
    else
      e := entry_of(l);
      if e != ENTRIES then
        -- parks even on a tag hit, to keep the line in order
        cover "request parks on a tag hit" s3.way != WAYS;
        assert entry[e].count < RECORDS "parked record missing";
        entry[e].parked[entry[e].count] := r;
        entry[e].count := entry[e].count + 1;
        credit_back := credit_back + 1;
      elsif s3.way != WAYS then
        n4 := s3;
        if request[r].op = UPDATE then words_held := words_held - 1; endif;
      else
        assert free_entries() > 0 "walk entry missing";
        e := ENTRIES;
        for f : entry_t do
          if e = ENTRIES & entry[f].state = E_FREE then e := f; endif;
        endfor;
        entry[e].state := E_WAIT;
        entry[e].line := l;
        entry[e].count := 1;
        entry[e].parked[0] := r;
        credit_back := credit_back + 1;
      endif;
    endif;
  endif;

  -- ---- fill beat: data write, tag clear and cancel, install ----------------------
  if fill then
    data[fill_way][fill_beat] := host[entry[beat].line][fill_beat];
    if fill_beat = 0 then
      tag[fill_way].valid := false;
      undefine tag[fill_way].line;
      for i : 0..WB_DEPTH-1 do
        if i < wb_count then
          if wb[i].way = fill_way then wb[i].cancelled := true; endif;
        endif;
      endfor;
      if n4.valid then
        if n4.way = fill_way then n4.cancel := true; endif;
      endif;
      cover "first beat cancels a pending write-back"
        exists i : 0..WB_DEPTH-1 do i < wb_count & wb[i].way = fill_way endexists;
    endif;
    if fill_beat = WORDS - 1 then
      tag[fill_way].valid := true;
      tag[fill_way].line := entry[beat].line;
      tag[fill_way].claimed := false;
      undefine tag[fill_way].owner;
      tag[fill_way].pinned := true;
      entry[beat].state := E_REPLAY;
      undefine entry[beat].beats;
    else
      entry[beat].beats := fill_beat + 1;
    endif;
  endif;

  -- ---- edge 3: replay before new request --------------------------------------
  replayer := ENTRIES;
  for f : entry_t do
    if replayer = ENTRIES & entry[f].state = E_REPLAY & entry[f].count > 0
       & !(wb_write & wb_way = entry[f].victim)
       & !(fill & fill_way = entry[f].victim) then
      replayer := f;
    endif;
  endfor;
  if replayer != ENTRIES & rsp_credit > 0 then
    r := entry[replayer].parked[0];
    for i : record_t do
      if i + 1 < entry[replayer].count then
        entry[replayer].parked[i] := entry[replayer].parked[i+1];
      endif;
    endfor;
    undefine entry[replayer].parked[entry[replayer].count - 1];
    entry[replayer].count := entry[replayer].count - 1;
    n3.valid := true;
    n3.replay := true;
    n3.rid := r;
    n3.entry := replayer;
    n3.way := entry[replayer].victim;
    n3.data := data[entry[replayer].victim][request[r].word];
    n3.cancel := false;
    rsp_credit := rsp_credit - 1;
  elsif input_count > 0 & !fill & !wb_write & rsp_credit > 0 then
    -- admission: walk entry, parked record, update word and write-through place
    r := input[0];
    l := request[r].line;
    new_ok := true;
    if s3.valid & !s3.replay then
      new_ok := free_entries() > 1;
    else
      new_ok := free_entries() > 0;
    endif;
    need := 1;
    if s3.valid & !s3.replay then
      if request[s3.rid].line = l then need := need + 1; endif;
    endif;
    e := entry_of(l);
    if e != ENTRIES then need := need + entry[e].count; endif;
    new_ok := new_ok & need <= RECORDS;
    if request[r].op = UPDATE then
      new_ok := new_ok & words_held < UPDATE_WORDS & wt_held < WT_PLACES;
    endif;
    if new_ok then
      for i : 0..INPUT_DEPTH-2 do
        if i + 1 < input_count then input[i] := input[i+1]; endif;
      endfor;
      undefine input[input_count-1];
      input_count := input_count - 1;
      request[r].state := R_WAIT;
      if request[r].op = UPDATE then
        words_held := words_held + 1;
        wt_held := wt_held + 1;
      endif;
      n3.valid := true;
      n3.replay := false;
      n3.rid := r;
      n3.way := hit_way(l);
      if n3.way != WAYS then
        n3.data := data[n3.way][request[r].word];
      endif;
      n3.cancel := false;
      rsp_credit := rsp_credit - 1;
    endif;
  endif;

  s4 := n4;
  s3 := n3;

  -- ---- walk queue: free, AR issue with victim claim --------------------------------
  for f : entry_t do
    if free_now[f] then
      assert entry[f].count = 0 "entry freed with a parked request";
      tag[entry[f].victim].pinned := false;
      free_entry(f);
    endif;
  endfor;

  if issue != ENTRIES*WAYS then
    e := issue / WAYS;
    w := issue % WAYS;
    tag[w].claimed := true;
    tag[w].owner := e;
    entry[e].victim := w;
    entry[e].beats := 0;
    entry[e].state := E_FETCH;
  endif;

  -- ---- write-through completion, credits ----------------------------------------
  if done then
    host[wt[0].line][wt[0].word] := wt[0].value;
    for i : 0..WT_PLACES-2 do
      if i + 1 < wt_count then wt[i] := wt[i+1]; endif;
    endfor;
    undefine wt[wt_count-1];
    wt_count := wt_count - 1;
    wt_held := wt_held - 1;
  endif;
  if drain then
    egress := egress - 1;
    credit_back := credit_back + 1;
  endif;
  rsp_credit := rsp_credit + credit_back;

  -- ---- acceptance into the input queue ----------------------------------------
  if arrival != 0 then
    r := issued;
    issued := issued + 1;
    request[r].state := R_QUEUED;
    if (arrival - 1) / (LINES * ASKED_WORDS) = 1 then
      request[r].op := UPDATE;
      updates := updates + 1;
      request[r].value := updates;
    else
      request[r].op := LOOKUP;
    endif;
    request[r].line := ((arrival - 1) / ASKED_WORDS) % LINES;
    request[r].word := (arrival - 1) % ASKED_WORDS;
    request[r].seq := accepted[request[r].line];
    accepted[request[r].line] := accepted[request[r].line] + 1;
    input[input_count] := r;
    input_count := input_count + 1;
  endif;
end;
endruleset;

-- ============================================================================
-- end of stimulus
-- ============================================================================

-- Every other rule firing either moves work forward or leaves the state as it
-- is, so the checker's stuttering test finds any state that can no longer move.
-- The drained state toggles a flag to stay clear of that test.
rule "drained"
  issued = REQUESTS
  & forall r : request_t do request[r].state = R_DONE endforall
  & forall e : entry_t do entry[e].state = E_FREE endforall
  & wt_count = 0 & wb_count = 0 & egress = 0 & !s3.valid & !s4.valid
==>
begin
  finished := !finished;
end;

-- ============================================================================
-- properties
-- ============================================================================

invariant "claimed way belongs to a fetching walk"
  forall w : way_t do
    tag[w].claimed ->
      entry[tag[w].owner].state = E_FETCH & entry[tag[w].owner].victim = w
  endforall;

invariant "fetching walk owns its victim"
  forall e : entry_t do
    entry[e].state = E_FETCH ->
      tag[entry[e].victim].claimed & tag[entry[e].victim].owner = e
  endforall;

invariant "pinned way belongs to a replaying walk"
  forall w : way_t do
    tag[w].pinned =
      exists e : entry_t do entry[e].state = E_REPLAY & entry[e].victim = w endexists
  endforall;

invariant "claimed and pinned are exclusive"
  forall w : way_t do !(tag[w].claimed & tag[w].pinned) endforall;

invariant "one way per line"
  forall v : way_t do forall w : way_t do
    (v != w & tag[v].valid & tag[w].valid) -> tag[v].line != tag[w].line
  endforall endforall;

invariant "one walk per line"
  forall d : entry_t do forall e : entry_t do
    (d != e & entry[d].state != E_FREE & entry[e].state != E_FREE)
      -> entry[d].line != entry[e].line
  endforall endforall;

invariant "valid way holds its reference line"
  forall w : way_t do forall k : word_t do
    tag[w].valid -> effective(w, k) = ref[tag[w].line][k]
  endforall endforall;

cover "line fetch waits for a write-through"
  exists e : entry_t do entry[e].state = E_WAIT & wt_pending(entry[e].line) endexists;

-- only a fill beat outranks a write-back, and that beat cancels it, so the
-- queue never holds more than one write-back to be written
invariant "at most one write-back waits"
  wb_count <= 1;

cover "walk entries both in use"
  forall e : entry_t do entry[e].state != E_FREE endforall;

