-- one slice, one rule per clock cycle, words 0 and 1 on one line

const
  ATOMICS: 3;
  STREAMS: 2;
  WORDS: 2;
  ENTRIES: 2;
  WB_SLOTS: 1;
  PATH_DEPTH: 2;
  ROUND_TRIP: 3;
  RSP_CREDITS: 2;
  ERRORS: 1;

  -- each rule below set false gives a known fault, which make faults expects
  FILLS_FIRST: true;
  WB_RESERVE: true;
  FP_HOLD: true;
  ALTERNATE_ROWS: true;
  WB_SEARCH: true;
  PATH_RESERVE: true;

type
  atomic_t: 0..ATOMICS-1;
  count_t: 0..ATOMICS;
  stream_t: scalarset(STREAMS);
  word_t: 0..WORDS-1;
  entry_t: 0..ENTRIES-1;
  row_t: 0..1;
  value_t: 0..ATOMICS;

  phase_t: enum { FREE, INGRESS, QUEUED, ALU, FP1, FP2, RESPONSE, DONE };

  atomic_r: record
    phase: phase_t;
    stream: stream_t;
    word: word_t;
    fp: boolean;
    entry: entry_t;
    row: row_t;
    operand: value_t;
    failed: boolean;
  end;

  entry_state_t: enum { WAIT_FILL, READY, FAILED };

  entry_r: record
    valid: boolean;
    word: word_t;
    row: row_t;
    holders: count_t;
    state: entry_state_t;
    busy: boolean;
  end;

  slot_r: record
    valid: boolean;
    entry: entry_t;
    row: row_t;
    data: value_t;
  end;

  request_r: record
    read: boolean;
    entry: entry_t;
    row: row_t;
    read_word: word_t;
    write: boolean;
    write_word: word_t;
    data: value_t;
  end;

  fill_r: record
    valid: boolean;
    entry: entry_t;
    row: row_t;
    data: value_t;
    failed: boolean;
  end;

var
  atomics: array [atomic_t] of atomic_r;
  accepted: count_t;
  errors_left: 0..ERRORS;

  entries: array [entry_t] of entry_r;
  next_row: array [entry_t] of row_t;
  store: array [entry_t] of array [row_t] of value_t;
  wb: array [0..WB_SLOTS-1] of slot_r;

  path: array [0..PATH_DEPTH-1] of request_r;
  path_count: 0..PATH_DEPTH;
  returns: array [0..ROUND_TRIP-1] of fill_r;

  responses: array [0..RSP_CREDITS-1] of atomic_t;
  response_count: 0..RSP_CREDITS;
  rsp_used: 0..RSP_CREDITS;

  memory: array [word_t] of value_t;
  serial: array [word_t] of value_t;
  last_issued: array [word_t] of array [stream_t] of count_t;

-- lookups

function in_flight(i: atomic_t): boolean;
begin
  return atomics[i].phase != FREE & atomics[i].phase != DONE;
end;

function quiet(): boolean;
begin
  return forall i: atomic_t do !in_flight(i) endforall;
end;

function head(q: stream_t; i: atomic_t): boolean;
begin
  return atomics[i].phase = QUEUED & atomics[i].stream = q
    & !(exists j: atomic_t do
          j < i & atomics[j].phase = QUEUED & atomics[j].stream = q
        endexists);
end;

function pending_results(): count_t;
var n: count_t;
begin
  n := 0;
  for i: atomic_t do
    if (atomics[i].phase = ALU & !atomics[i].failed)
       | atomics[i].phase = FP1 | atomics[i].phase = FP2 then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function wb_count(): 0..WB_SLOTS;
var n: 0..WB_SLOTS;
begin
  n := 0;
  for k: 0..WB_SLOTS-1 do
    if wb[k].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- read of the target store through the write buffer, as issue sees it
function stored(e: entry_t; r: row_t): value_t;
var v: value_t;
begin
  v := store[e][r];
  if WB_SEARCH then
    for k: 0..WB_SLOTS-1 do
      if wb[k].valid & wb[k].entry = e & wb[k].row = r then
        v := wb[k].data;
      endif;
    endfor;
  endif;
  return v;
end;

function fill_for(e: entry_t): boolean;
begin
  return returns[0].valid & returns[0].entry = e & returns[0].row = entries[e].row;
end;

function fp_issued_last_cycle(): boolean;
begin
  return exists i: atomic_t do atomics[i].phase = FP1 endexists;
end;

function can_issue(i: atomic_t): boolean;
var e: entry_t;
begin
  e := atomics[i].entry;
  if rsp_used >= RSP_CREDITS then return false; endif;
  if entries[e].busy then return false; endif;
  if !atomics[i].fp & fp_issued_last_cycle() then return false; endif;
  if entries[e].state = FAILED then return true; endif;
  if WB_RESERVE & wb_count() + pending_results() >= WB_SLOTS then return false; endif;
  if PATH_RESERVE & path_count + pending_results() >= PATH_DEPTH then return false; endif;
  return entries[e].state = READY | fill_for(e);
end;

function ready_head(q: stream_t): boolean;
begin
  return exists i: atomic_t do head(q, i) & can_issue(i) endexists;
end;

-- checks at execution

procedure execute(i: atomic_t; seen: value_t);
var w: word_t;
    q: stream_t;
begin
  w := atomics[i].word;
  q := atomics[i].stream;
  assert last_issued[w][q] <= i "same stream and word executed out of acceptance order";
  last_issued[w][q] := i + 1;
  assert seen = serial[w] "atomic read a value other than the one written before it";
  serial[w] := serial[w] + 1;
end;

procedure push_response(i: atomic_t);
begin
  assert response_count < RSP_CREDITS "response without a credit";
  responses[response_count] := i;
  response_count := response_count + 1;
  atomics[i].phase := RESPONSE;
end;

procedure retire(i: atomic_t);
begin
  undefine atomics[i];
  atomics[i].phase := DONE;
end;

startstate "start"
begin
  for i: atomic_t do
    undefine atomics[i];
    atomics[i].phase := FREE;
  endfor;
  accepted := 0;
  errors_left := ERRORS;
  for e: entry_t do
    undefine entries[e];
    entries[e].valid := false;
    next_row[e] := 0;
    for r: row_t do
      store[e][r] := 0;
    endfor;
  endfor;
  for k: 0..WB_SLOTS-1 do
    undefine wb[k];
    wb[k].valid := false;
  endfor;
  undefine path;
  path_count := 0;
  for k: 0..ROUND_TRIP-1 do
    undefine returns[k];
    returns[k].valid := false;
  endfor;
  undefine responses;
  response_count := 0;
  rsp_used := 0;
  for w: word_t do
    memory[w] := 0;
    serial[w] := 0;
    for q: stream_t do
      last_issued[w][q] := 0;
    endfor;
  endfor;
end;

-- one clock cycle; the ruleset variables are the inputs of that cycle and the round-robin choice

ruleset offer: boolean; w: word_t; q: stream_t; fp: boolean; pick: stream_t;
        cache_ready: boolean; fabric_ready: boolean; cache_fails: boolean do
  rule "clock"
    (offer | (w = 0 & !fp))
    & (!offer | accepted < ATOMICS)
    & (!cache_fails | (errors_left > 0 & cache_ready))
    & ((exists i: atomic_t do in_flight(i) endexists) | offer)
  ==>
  var fill: fill_r;
      issued: boolean;
      picked: atomic_t;
      request: request_r;
      result_valid: boolean;
      result_atomic: atomic_t;
      result_value: value_t;
      ingress_atomic: atomic_t;
      has_ingress: boolean;
      found: boolean;
      e: entry_t;
      v: value_t;
      write_port_used: boolean;
      reserved: count_t;
  begin
    undefine request;
    request.read := false;
    request.write := false;

    -- responses leave
    if fabric_ready & response_count > 0 then
      retire(responses[0]);
      response_count := response_count - 1;
      for k: 0..RSP_CREDITS-2 do
        if k < response_count then
          responses[k] := responses[k + 1];
        endif;
      endfor;
      undefine responses[response_count];
      rsp_used := rsp_used - 1;
    endif;

    -- round-robin pick among the ready heads, as of the start of the cycle
    issued := false;
    for i: atomic_t do
      if !issued & head(pick, i) & can_issue(i) then
        issued := true;
        picked := i;
      endif;
    endfor;
    for i: atomic_t do
      if !issued & atomics[i].phase = QUEUED then
        if head(atomics[i].stream, i) & can_issue(i) then
          issued := true;
          picked := i;
        endif;
      endif;
    endfor;

    -- fill of this cycle
    fill := returns[0];
    for k: 0..ROUND_TRIP-2 do
      returns[k] := returns[k + 1];
    endfor;
    undefine returns[ROUND_TRIP-1];
    returns[ROUND_TRIP-1].valid := false;

    -- cache port takes the oldest request
    if cache_ready & path_count > 0 then
      alias r: path[0] do
        if r.write then
          memory[r.write_word] := r.data;
        endif;
        if r.read then
          alias t: returns[ROUND_TRIP-1] do
            t.valid := true;
            t.entry := r.entry;
            t.row := r.row;
            t.failed := cache_fails;
            if cache_fails then
              errors_left := errors_left - 1;
              t.data := 0;
            else
              t.data := memory[r.read_word];
            endif;
          endalias;
        endif;
      endalias;
      path_count := path_count - 1;
      for k: 0..PATH_DEPTH-2 do
        if k < path_count then
          path[k] := path[k + 1];
        endif;
      endfor;
      undefine path[path_count];
    endif;

    -- result of this cycle
    result_valid := false;
    for i: atomic_t do
      if atomics[i].phase = FP2 | (atomics[i].phase = ALU & !atomics[i].failed) then
        assert !result_valid "two results in one cycle";
        result_valid := true;
        result_atomic := i;
      endif;
    endfor;
    if result_valid then
      result_value := atomics[result_atomic].operand + 1;
    endif;

    -- ingress sees the hazard table as of the start of the cycle
    has_ingress := false;
    for i: atomic_t do
      if atomics[i].phase = INGRESS then
        has_ingress := true;
        ingress_atomic := i;
      endif;
    endfor;
    if has_ingress then
      alias a: atomics[ingress_atomic] do
        found := false;
        for k: entry_t do
          if !found & entries[k].valid then
            if entries[k].word = a.word then
              found := true;
              entries[k].holders := entries[k].holders + 1;
              a.entry := k;
              a.row := entries[k].row;
            endif;
          endif;
        endfor;
        reserved := pending_results();
        if issued then
          reserved := reserved + 1;
        endif;
        if !found & (!PATH_RESERVE | path_count + reserved < PATH_DEPTH) then
          for k: entry_t do
            if !found & !entries[k].valid then
              found := true;
              alias n: entries[k] do
                n.valid := true;
                n.word := a.word;
                n.row := next_row[k];
                n.holders := 1;
                n.state := WAIT_FILL;
                n.busy := false;
              endalias;
              if ALTERNATE_ROWS then
                next_row[k] := 1 - next_row[k];
              endif;
              a.entry := k;
              a.row := entries[k].row;
              request.read := true;
              request.entry := k;
              request.row := entries[k].row;
              request.read_word := a.word;
            endif;
          endfor;
        endif;
        if found then
          a.phase := QUEUED;
          has_ingress := false;
        endif;
      endalias;
    endif;

    -- ALU and FP32 stages advance
    for i: atomic_t do
      switch atomics[i].phase
      case ALU, FP2:
        push_response(i);
      case FP1:
        atomics[i].phase := FP2;
      else
      endswitch;
    endfor;

    -- result is written through, and an FP32 add lets its entry go
    if result_valid then
      alias a: atomics[result_atomic] do
        request.write := true;
        request.write_word := a.word;
        request.data := result_value;
        if a.fp & entries[a.entry].valid then
          if entries[a.entry].row = a.row then
            entries[a.entry].busy := false;
            if entries[a.entry].holders = 0 then
              undefine entries[a.entry];
              entries[a.entry].valid := false;
            endif;
          endif;
        endif;
      endalias;
    endif;

    -- target store write port
    write_port_used := false;
    if fill.valid then
      e := fill.entry;
      if !entries[e].valid then
        error "fill for a free entry";
      endif;
      if entries[e].row != fill.row | entries[e].state != WAIT_FILL then
        error "fill for an entry that does not wait for it";
      endif;
      if fill.failed then
        entries[e].state := FAILED;
      else
        entries[e].state := READY;
        if !(issued & atomics[picked].entry = e & atomics[picked].row = fill.row) then
          if FILLS_FIRST | !wb[0].valid then
            store[e][fill.row] := fill.data;
            write_port_used := true;
          else
            error "fill dropped at the target store write port";
          endif;
        endif;
      endif;
    endif;
    if !write_port_used & wb[0].valid then
      store[wb[0].entry][wb[0].row] := wb[0].data;
      for k: 0..WB_SLOTS-1 do
        if k + 1 < WB_SLOTS then
          wb[k] := wb[k + 1];
        endif;
      endfor;
      undefine wb[WB_SLOTS-1];
      wb[WB_SLOTS-1].valid := false;
    endif;

    -- result kept in the write buffer while a later atomic holds its entry
    if result_valid then
      alias a: atomics[result_atomic] do
        if entries[a.entry].valid & entries[a.entry].row = a.row then
          if entries[a.entry].holders > 0 then
            found := false;
            for k: 0..WB_SLOTS-1 do
              if !found & !wb[k].valid then
                found := true;
                wb[k].valid := true;
                wb[k].entry := a.entry;
                wb[k].row := a.row;
                wb[k].data := result_value;
              endif;
            endfor;
            if !found then
              error "write buffer overflow";
            endif;
          endif;
        endif;
      endalias;
    endif;

    -- the picked head issues, with the fill bypass and the integer forward
    if issued then
      alias a: atomics[picked] do
        e := a.entry;
        rsp_used := rsp_used + 1;
        entries[e].holders := entries[e].holders - 1;
        a.phase := ALU;
        if entries[e].state = FAILED then
          a.failed := true;
          assert last_issued[a.word][a.stream] <= picked
            "same stream and word executed out of acceptance order";
          last_issued[a.word][a.stream] := picked + 1;
        else
          a.failed := false;
          if fill.valid & fill.entry = e & fill.row = a.row then
            v := fill.data;
          elsif result_valid & atomics[result_atomic].entry = e
                & atomics[result_atomic].row = a.row then
            v := result_value;
          else
            v := stored(e, a.row);
          endif;
          execute(picked, v);
          a.operand := v;
          if a.fp then
            a.phase := FP1;
            entries[e].busy := true;
          endif;
        endif;
        if entries[e].holders = 0 & (!entries[e].busy | !FP_HOLD) then
          undefine entries[e];
          entries[e].valid := false;
        endif;
      endalias;
    endif;

    -- a result reaches the path no later than a later read of its word
    if request.read then
      for i: atomic_t do
        if atomics[i].phase = ALU | atomics[i].phase = FP1 | atomics[i].phase = FP2 then
          if !atomics[i].failed then
            assert atomics[i].word != request.read_word
              "cache read of a word overtakes the write of its result";
          endif;
        endif;
      endfor;
    endif;

    -- slice output register
    if request.read | request.write then
      if path_count >= PATH_DEPTH then
        error "cache request lost at a full slice output register";
      endif;
      path[path_count] := request;
      path_count := path_count + 1;
    endif;

    -- fabric offers into the ingress register
    if offer & !has_ingress then
      alias a: atomics[accepted] do
        a.phase := INGRESS;
        a.stream := q;
        a.word := w;
        a.fp := fp;
      endalias;
      accepted := accepted + 1;
    endif;
  end;
endruleset;

rule "all work answered"
  accepted = ATOMICS & quiet()
==>
begin
end;

-- properties

invariant "one entry per word"
  forall e: entry_t do forall f: entry_t do
    e = f | !entries[e].valid | !entries[f].valid | entries[e].word != entries[f].word
  endforall endforall;

invariant "a ready entry holds the newest value"
  forall e: entry_t do
    !entries[e].valid | entries[e].state != READY | entries[e].busy
    | (exists i: atomic_t do
         (atomics[i].phase = ALU | atomics[i].phase = FP1 | atomics[i].phase = FP2)
         & atomics[i].entry = e
       endexists)
    | stored(e, entries[e].row) = serial[entries[e].word]
  endforall;

invariant "final memory equals the serial result"
  !quiet() | path_count > 0 | forall w: word_t do memory[w] = serial[w] endforall;

liveness "every accepted atomic is answered"
  quiet();
