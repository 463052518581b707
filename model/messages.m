-- atomics on words 0 and 1 (one line, page 0, slice 0) and word 2 (page 1, slice 1)

const
  ATOMICS: 2;
  STREAMS: 2;
  WORDS: 3;
  PAGES: 2;
  SLICES: 2;
  ENTRIES: 2;
  RSP_CREDITS: 2;
  STAGE_CREDITS: 1;
  HOST_CREDITS: 2;
  LINK_CREDITS: 2;
  CACHE_DEPTH: 5;
  HOST_DEPTH: 4;
  ERRORS: 1;
  FP_ATOMICS: 1;
  CONTROLS: 1;

  -- each rule below set false gives a known fault, which make faults expects
  MATCH_WORD: true;
  WRITE_HOLD: true;
  DRAIN_CACHE_PATH: true;
  STAGE_CREDIT: true;
  CREDIT_RESTART: true;

type
  atomic_t: 0..ATOMICS-1;
  count_t: 0..ATOMICS;
  stream_t: scalarset(STREAMS);
  word_t: 0..WORDS-1;
  page_t: 0..PAGES-1;
  slice_t: 0..SLICES-1;
  entry_t: 0..ENTRIES-1;
  value_t: 0..ATOMICS;

  phase_t: enum {
    FREE,       -- not yet offered by the fabric
    PORT,       -- in the fabric port register, waiting at the crossbar
    INGRESS,    -- handed to the slice, bias not yet read
    QUEUED,     -- in its stream queue
    ALU,        -- issued, its result not yet in the cache request path
    STAGED,     -- in the top's staging buffer of its slice
    FORWARD,    -- in the host-forward queue
    LINK,       -- sent on D2H, not yet executed by the host
    ANSWERED,   -- host result in its tracking entry or host response register
    RESPONSE,   -- local result in the response buffer
    OUTPUT,     -- response in its fabric port, credit returned
    DONE
  };

  atomic_r: record
    phase: phase_t;
    stream: stream_t;
    word: word_t;
    fp: boolean;
    device: boolean;
    entry: entry_t;
    holds_entry: boolean;
    old: value_t;
    failed: boolean;
  end;

  entry_state_t: enum { WAIT_FILL, READY, BUSY, FAILED };

  entry_r: record
    valid: boolean;
    word: word_t;
    holders: count_t;
    state: entry_state_t;
    data: value_t;
  end;

  request_r: record
    write: boolean;
    word: word_t;
    entry: entry_t;
    data: value_t;
  end;

  return_r: record
    valid: boolean;
    data: value_t;
    failed: boolean;
  end;

  control_t: enum { NONE, BIAS, WINDOW, MBIST };

var
  atomics: array [atomic_t] of atomic_r;
  accepted: count_t;
  ready: boolean;

  bias: array [page_t] of boolean;
  in_window: boolean;
  control: control_t;
  control_page: page_t;
  control_value: boolean;
  controls_left: 0..CONTROLS;
  resets_left: 0..1;
  errors_left: 0..ERRORS;
  fp_left: 0..FP_ATOMICS;

  entries: array [slice_t] of array [entry_t] of entry_r;
  cache_path: array [slice_t] of array [0..CACHE_DEPTH-1] of request_r;
  cache_count: array [slice_t] of 0..CACHE_DEPTH;
  returns: array [slice_t] of array [entry_t] of return_r;
  rsp_used: array [slice_t] of 0..RSP_CREDITS;
  alu: array [slice_t] of array [0..ATOMICS-1] of atomic_t;
  alu_count: array [slice_t] of 0..ATOMICS;

  stage: array [slice_t] of array [0..STAGE_CREDITS] of atomic_t;
  stage_count: array [slice_t] of 0..STAGE_CREDITS+1;
  host_used: array [slice_t] of 0..HOST_CREDITS;
  forward: array [0..HOST_DEPTH-1] of atomic_t;
  forward_count: 0..HOST_DEPTH;
  link: array [0..HOST_DEPTH-1] of atomic_t;
  link_count: 0..HOST_DEPTH;
  d2h_credits: 0..2*LINK_CREDITS;
  link_pool: 0..LINK_CREDITS;

  memory: array [word_t] of value_t;
  serial: array [word_t] of value_t;
  last_issued: array [word_t] of array [stream_t] of count_t;

-- address map

function line_of(w: word_t): 0..1;
begin
  if w < 2 then return 0; else return 1; endif;
end;

function page_of(w: word_t): page_t;
begin
  return line_of(w);
end;

function page_slice(p: page_t): slice_t;
begin
  return p;
end;

function slice_of(w: word_t): slice_t;
begin
  return page_slice(page_of(w));
end;

function matches(e: entry_r; w: word_t): boolean;
begin
  if MATCH_WORD then
    return e.word = w;
  else
    return line_of(e.word) = line_of(w);
  endif;
end;

-- occupancy

function in_flight(p: phase_t): boolean;
begin
  return p != FREE & p != DONE;
end;

function slice_count(s: slice_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: atomic_t do
    if in_flight(atomics[i].phase) & atomics[i].phase != PORT
       & slice_of(atomics[i].word) = s then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function drained(s: slice_t): boolean;
begin
  return slice_count(s) = 0 & (!DRAIN_CACHE_PATH | cache_count[s] = 0);
end;

function closed(s: slice_t): boolean;
begin
  switch control
  case NONE: return false;
  case BIAS: return page_slice(control_page) = s;
  case WINDOW: return true;
  else return false;
  endswitch;
end;

function quiet(): boolean;
begin
  return forall i: atomic_t do !in_flight(atomics[i].phase) endforall;
end;

function older_in_phase(i: atomic_t; p: phase_t; s: slice_t; same_stream: boolean): boolean;
begin
  return exists j: atomic_t do
    j < i & atomics[j].phase = p & slice_of(atomics[j].word) = s
    & (!same_stream | atomics[j].stream = atomics[i].stream)
  endexists;
end;

-- ownership of a word

function device_holds(w: word_t): boolean;
begin
  return (exists e: entry_t do
            entries[slice_of(w)][e].valid & entries[slice_of(w)][e].word = w
          endexists)
       | (exists k: 0..CACHE_DEPTH-1 do
            k < cache_count[slice_of(w)] & cache_path[slice_of(w)][k].write
            & cache_path[slice_of(w)][k].word = w
          endexists)
       | (exists i: atomic_t do atomics[i].phase = ALU & atomics[i].word = w endexists);
end;

function host_holds(w: word_t): boolean;
begin
  return exists i: atomic_t do
    (atomics[i].phase = STAGED | atomics[i].phase = FORWARD | atomics[i].phase = LINK)
    & atomics[i].word = w
  endexists;
end;

-- an integer result is forwarded to its entry at issue, an FP32 result only when it leaves the ALU
function newest(w: word_t): value_t;
var s: slice_t;
    v: value_t;
    found: boolean;
begin
  s := slice_of(w);
  for e: entry_t do
    if entries[s][e].valid & entries[s][e].word = w & entries[s][e].state = READY then
      return entries[s][e].data;
    endif;
  endfor;
  found := false;
  for k: 0..ATOMICS-1 do
    if k < alu_count[s] then
      if atomics[alu[s][k]].word = w then
        found := true;
        v := atomics[alu[s][k]].old + 1;
      endif;
    endif;
  endfor;
  if found then
    return v;
  endif;
  v := memory[w];
  for k: 0..CACHE_DEPTH-1 do
    if k < cache_count[s] then
      if cache_path[s][k].write & cache_path[s][k].word = w then
        v := cache_path[s][k].data;
      endif;
    endif;
  endfor;
  return v;
end;

-- checks at execution

procedure execute(i: atomic_t; seen: value_t; failed: boolean);
var w: word_t;
    q: stream_t;
begin
  w := atomics[i].word;
  q := atomics[i].stream;
  assert last_issued[w][q] <= i "same stream and word executed out of acceptance order";
  last_issued[w][q] := i + 1;
  atomics[i].failed := failed;
  if failed then
    atomics[i].old := 0;
  else
    assert seen = serial[w] "atomic read a value other than the one written before it";
    atomics[i].old := seen;
    serial[w] := serial[w] + 1;
  endif;
end;

procedure push_cache(s: slice_t; write: boolean; w: word_t; e: entry_t; v: value_t);
begin
  assert cache_count[s] < CACHE_DEPTH "cache path overflow";
  alias r: cache_path[s][cache_count[s]] do
    r.write := write;
    r.word := w;
    if write then
      r.data := v;
      undefine r.entry;
    else
      r.entry := e;
      undefine r.data;
    endif;
  endalias;
  cache_count[s] := cache_count[s] + 1;
end;

-- another issued atomic whose write has not yet left the ALU keeps the entry
function entry_busy(s: slice_t; e: entry_t; i: atomic_t): boolean;
begin
  return exists j: atomic_t do
    j != i & atomics[j].phase = ALU & atomics[j].holds_entry & atomics[j].entry = e
    & slice_of(atomics[j].word) = s
  endexists;
end;

procedure free_entry(s: slice_t; e: entry_t);
begin
  undefine entries[s][e];
  entries[s][e].valid := false;
end;

procedure retire(i: atomic_t);
begin
  undefine atomics[i];
  atomics[i].phase := DONE;
end;

procedure core_reset();
begin
  for i: atomic_t do
    if in_flight(atomics[i].phase) then
      retire(i);
    endif;
  endfor;
  for s: slice_t do
    for e: entry_t do
      free_entry(s, e);
      undefine returns[s][e];
      returns[s][e].valid := false;
    endfor;
    undefine cache_path[s];
    cache_count[s] := 0;
    rsp_used[s] := 0;
    undefine alu[s];
    alu_count[s] := 0;
    undefine stage[s];
    stage_count[s] := 0;
    host_used[s] := 0;
  endfor;
  undefine forward;
  forward_count := 0;
  undefine link;
  link_count := 0;
  if CREDIT_RESTART then
    d2h_credits := 0;
  endif;
  link_pool := LINK_CREDITS;
  for p: page_t do
    bias[p] := false;
  endfor;
  in_window := true;
  control := NONE;
  undefine control_page;
  undefine control_value;
  ready := false;
  for w: word_t do
    serial[w] := memory[w];
    for q: stream_t do
      last_issued[w][q] := 0;
    endfor;
  endfor;
end;

-- start with any bias, with or without a core reset to come

ruleset bias0: boolean; bias1: boolean; with_reset: 0..1 do
  startstate "start"
  begin
    for i: atomic_t do
      undefine atomics[i];
      atomics[i].phase := FREE;
    endfor;
    accepted := 0;
    ready := true;
    bias[0] := bias0;
    bias[1] := bias1;
    in_window := true;
    control := NONE;
    undefine control_page;
    undefine control_value;
    controls_left := CONTROLS;
    resets_left := with_reset;
    errors_left := ERRORS;
    fp_left := FP_ATOMICS;
    for s: slice_t do
      for e: entry_t do
        undefine entries[s][e];
        entries[s][e].valid := false;
        undefine returns[s][e];
        returns[s][e].valid := false;
      endfor;
      undefine cache_path[s];
      cache_count[s] := 0;
      rsp_used[s] := 0;
      undefine alu[s];
      alu_count[s] := 0;
      undefine stage[s];
      stage_count[s] := 0;
      host_used[s] := 0;
    endfor;
    undefine forward;
    forward_count := 0;
    undefine link;
    link_count := 0;
    d2h_credits := 0;
    link_pool := LINK_CREDITS;
    for w: word_t do
      memory[w] := 0;
      serial[w] := 0;
      for q: stream_t do
        last_issued[w][q] := 0;
      endfor;
    endfor;
  end;
endruleset;

-- fabric port

ruleset q: stream_t; w: word_t; fp: boolean do
  rule "fabric offers an atomic"
    accepted < ATOMICS & ready & control != MBIST & (!fp | fp_left > 0)
    & !(exists j: atomic_t do atomics[j].phase = PORT endexists)
  ==>
  begin
    alias a: atomics[accepted] do
      a.phase := PORT;
      a.stream := q;
      a.word := w;
      a.fp := fp;
    endalias;
    accepted := accepted + 1;
    if fp then
      fp_left := fp_left - 1;
    endif;
  end;
endruleset;

ruleset i: atomic_t do
  rule "crossbar hands an atomic to its slice"
    atomics[i].phase = PORT & !closed(slice_of(atomics[i].word))
  ==>
  begin
    atomics[i].phase := INGRESS;
  end;
endruleset;

-- slice ingress

ruleset i: atomic_t do
  rule "ingress reads the bias and takes a hazard entry"
    atomics[i].phase = INGRESS
    & !older_in_phase(i, INGRESS, slice_of(atomics[i].word), false)
  ==>
  var s: slice_t;
      w: word_t;
      found: boolean;
  begin
    w := atomics[i].word;
    s := slice_of(w);
    atomics[i].device := in_window & bias[page_of(w)];
    if atomics[i].device then
      found := false;
      for e: entry_t do
        if !found & entries[s][e].valid then
          if matches(entries[s][e], w) then
            found := true;
            entries[s][e].holders := entries[s][e].holders + 1;
            atomics[i].entry := e;
          endif;
        endif;
      endfor;
      if !found then
        for e: entry_t do
          if !found & !entries[s][e].valid then
            found := true;
            alias n: entries[s][e] do
              n.valid := true;
              n.word := w;
              n.holders := 1;
              n.state := WAIT_FILL;
            endalias;
            atomics[i].entry := e;
            push_cache(s, false, w, e, 0);
          endif;
        endfor;
      endif;
      if found then
        atomics[i].holds_entry := true;
        atomics[i].phase := QUEUED;
      endif;
    else
      atomics[i].phase := QUEUED;
    endif;
  end;
endruleset;

-- issue from the head of a stream queue

ruleset i: atomic_t do
  rule "device-bias head issues"
    atomics[i].phase = QUEUED & atomics[i].device
    & !older_in_phase(i, QUEUED, slice_of(atomics[i].word), true)
    & rsp_used[slice_of(atomics[i].word)] < RSP_CREDITS
    & (entries[slice_of(atomics[i].word)][atomics[i].entry].state = READY
       | entries[slice_of(atomics[i].word)][atomics[i].entry].state = FAILED)
  ==>
  var s: slice_t;
      e: entry_t;
      w: word_t;
  begin
    w := atomics[i].word;
    s := slice_of(w);
    e := atomics[i].entry;
    rsp_used[s] := rsp_used[s] + 1;
    alias n: entries[s][e] do
      n.holders := n.holders - 1;
      if n.state = FAILED then
        execute(i, 0, true);
        atomics[i].phase := RESPONSE;
      else
        execute(i, n.data, false);
        if atomics[i].fp then
          n.state := BUSY;
          undefine n.data;
        else
          n.data := n.data + 1;
        endif;
        atomics[i].phase := ALU;
        alu[s][alu_count[s]] := i;
        alu_count[s] := alu_count[s] + 1;
      endif;
      if n.holders = 0 & !entry_busy(s, e, i) & (atomics[i].phase != ALU | !WRITE_HOLD) then
        free_entry(s, e);
        atomics[i].holds_entry := false;
      endif;
    endalias;
    if atomics[i].phase = RESPONSE then
      undefine atomics[i].entry;
      undefine atomics[i].holds_entry;
    endif;
  end;

  rule "host-bias head issues"
    atomics[i].phase = QUEUED & !atomics[i].device
    & !older_in_phase(i, QUEUED, slice_of(atomics[i].word), true)
    & host_used[slice_of(atomics[i].word)] < HOST_CREDITS
    & (!STAGE_CREDIT | stage_count[slice_of(atomics[i].word)] < STAGE_CREDITS)
  ==>
  var s: slice_t;
  begin
    s := slice_of(atomics[i].word);
    assert stage_count[s] < STAGE_CREDITS "staging buffer overflow";
    host_used[s] := host_used[s] + 1;
    stage[s][stage_count[s]] := i;
    stage_count[s] := stage_count[s] + 1;
    atomics[i].phase := STAGED;
  end;

endruleset;

-- results enter the cache request path in issue order
ruleset s: slice_t do
  rule "result enters the cache request path"
    alu_count[s] > 0
  ==>
  var i: atomic_t;
      e: entry_t;
      v: value_t;
  begin
    i := alu[s][0];
    alu_count[s] := alu_count[s] - 1;
    for k: 0..ATOMICS-1 do
      if k < alu_count[s] then
        alu[s][k] := alu[s][k + 1];
      endif;
    endfor;
    undefine alu[s][alu_count[s]];
    v := atomics[i].old + 1;
    push_cache(s, true, atomics[i].word, 0, v);
    if atomics[i].holds_entry then
      e := atomics[i].entry;
      atomics[i].holds_entry := false;
      alias n: entries[s][e] do
        if atomics[i].fp then
          n.data := v;
          n.state := READY;
        endif;
        if n.holders = 0 & !entry_busy(s, e, i) then
          free_entry(s, e);
        endif;
      endalias;
    endif;
    undefine atomics[i].entry;
    undefine atomics[i].holds_entry;
    atomics[i].phase := RESPONSE;
  end;
endruleset;

-- cache port and memory

ruleset s: slice_t; failed: boolean do
  rule "cache takes the oldest request"
    cache_count[s] > 0 & (!failed | (errors_left > 0 & !cache_path[s][0].write))
  ==>
  var r: request_r;
  begin
    r := cache_path[s][0];
    cache_count[s] := cache_count[s] - 1;
    for k: 0..CACHE_DEPTH-2 do
      if k < cache_count[s] then
        cache_path[s][k] := cache_path[s][k + 1];
      endif;
    endfor;
    undefine cache_path[s][cache_count[s]];
    if r.write then
      memory[r.word] := r.data;
    else
      assert !returns[s][r.entry].valid "two reads outstanding with one tag";
      returns[s][r.entry].valid := true;
      returns[s][r.entry].data := memory[r.word];
      returns[s][r.entry].failed := failed;
      if failed then
        errors_left := errors_left - 1;
      endif;
    endif;
  end;
endruleset;

ruleset s: slice_t; e: entry_t do
  rule "cache return reaches its entry"
    returns[s][e].valid
  ==>
  begin
    alias n: entries[s][e] do
      if !n.valid then
        error "cache return for a free entry";
      endif;
      if n.state != WAIT_FILL then
        error "cache return for an entry that holds data";
      endif;
      if returns[s][e].failed then
        n.state := FAILED;
      else
        n.state := READY;
        n.data := returns[s][e].data;
      endif;
    endalias;
    undefine returns[s][e];
    returns[s][e].valid := false;
  end;
endruleset;

-- host path

ruleset s: slice_t do
  rule "arbiter moves a staged atomic into the host-forward queue"
    stage_count[s] > 0
  ==>
  var i: atomic_t;
  begin
    i := stage[s][0];
    stage_count[s] := stage_count[s] - 1;
    for k: 0..STAGE_CREDITS-1 do
      if k < stage_count[s] then
        stage[s][k] := stage[s][k + 1];
      endif;
    endfor;
    undefine stage[s][stage_count[s]];
    assert forward_count < HOST_DEPTH "host-forward queue overflow";
    forward[forward_count] := i;
    forward_count := forward_count + 1;
    atomics[i].phase := FORWARD;
  end;
endruleset;

rule "link layer gives a D2H credit"
  link_pool > 0
==>
begin
  link_pool := link_pool - 1;
  if d2h_credits < 2*LINK_CREDITS then
    d2h_credits := d2h_credits + 1;
  endif;
end;

rule "D2H sends the oldest host atomic"
  forward_count > 0 & d2h_credits >= 2
==>
var i: atomic_t;
begin
  i := forward[0];
  forward_count := forward_count - 1;
  for k: 0..HOST_DEPTH-2 do
    if k < forward_count then
      forward[k] := forward[k + 1];
    endif;
  endfor;
  undefine forward[forward_count];
  d2h_credits := d2h_credits - 2;
  assert 2 * (link_count + 1) <= LINK_CREDITS "D2H beat sent without a link buffer";
  link[link_count] := i;
  link_count := link_count + 1;
  atomics[i].phase := LINK;
end;

ruleset failed: boolean do
  rule "host executes the oldest atomic"
    link_count > 0 & (!failed | errors_left > 0)
  ==>
  var i: atomic_t;
      w: word_t;
  begin
    i := link[0];
    link_count := link_count - 1;
    for k: 0..HOST_DEPTH-2 do
      if k < link_count then
        link[k] := link[k + 1];
      endif;
    endfor;
    undefine link[link_count];
    link_pool := link_pool + 2;
    w := atomics[i].word;
    assert !device_holds(w) "host executes on a word that the device holds";
    execute(i, memory[w], failed);
    if failed then
      errors_left := errors_left - 1;
    else
      memory[w] := memory[w] + 1;
    endif;
    atomics[i].phase := ANSWERED;
  end;
endruleset;

-- fabric responses

-- a local response frees its response buffer entry, and a host response its host-forward entry,
-- as it moves into its fabric port
ruleset i: atomic_t do
  rule "response moves into its fabric port"
    atomics[i].phase = RESPONSE | atomics[i].phase = ANSWERED
  ==>
  var s: slice_t;
  begin
    s := slice_of(atomics[i].word);
    if atomics[i].phase = ANSWERED then
      host_used[s] := host_used[s] - 1;
    else
      rsp_used[s] := rsp_used[s] - 1;
    endif;
    atomics[i].phase := OUTPUT;
  end;

  rule "fabric response leaves"
    atomics[i].phase = OUTPUT
  ==>
  begin
    retire(i);
  end;
endruleset;

-- registers

ruleset p: page_t; v: boolean do
  rule "bias update written"
    control = NONE & controls_left > 0 & ready
  ==>
  begin
    control := BIAS;
    control_page := p;
    control_value := v;
    controls_left := controls_left - 1;
  end;
endruleset;

ruleset kind: control_t do
  rule "window write or MBIST start"
    (kind = WINDOW | kind = MBIST) & control = NONE & controls_left > 0 & ready
  ==>
  begin
    control := kind;
    controls_left := controls_left - 1;
  end;
endruleset;

rule "bias update applied"
  control = BIAS & drained(page_slice(control_page))
==>
begin
  bias[control_page] := control_value;
  control := NONE;
  undefine control_page;
  undefine control_value;
end;

rule "window write applied"
  control = WINDOW & forall s: slice_t do drained(s) endforall
==>
begin
  in_window := !in_window;
  control := NONE;
end;

rule "MBIST ends and the bias clear finishes"
  control = MBIST & quiet() & forall s: slice_t do cache_count[s] = 0 endforall
==>
begin
  for p: page_t do
    bias[p] := false;
  endfor;
  control := NONE;
end;

-- core reset, shared with the cache ports and the link layer

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  core_reset();
end;

rule "bias clear after reset finishes"
  !ready
==>
begin
  ready := true;
end;

rule "all work answered"
  accepted = ATOMICS & quiet() & control = NONE
==>
begin
end;

-- properties

invariant "one entry per word"
  forall s: slice_t do forall e: entry_t do forall f: entry_t do
    e = f | !entries[s][e].valid | !entries[s][f].valid
    | entries[s][e].word != entries[s][f].word
  endforall endforall endforall;

invariant "device and host never hold one word"
  forall w: word_t do !(device_holds(w) & host_holds(w)) endforall;

invariant "newest value of a word is the serial one"
  forall w: word_t do newest(w) = serial[w] endforall;

invariant "final memory equals the serial result"
  !quiet() | (exists s: slice_t do cache_count[s] > 0 endexists)
  | forall w: word_t do memory[w] = serial[w] endforall;

invariant "link credits are conserved"
  link_pool + d2h_credits + 2 * link_count <= LINK_CREDITS;

liveness "every accepted atomic is answered"
  quiet();
