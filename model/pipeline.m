-- one slice, one rule per clock cycle, words 0 and 1 on one line

const
  ATOMICS: 3;
  STREAMS: 2;
  WORDS: 2;
  ENTRIES: 2;
  WB_SLOTS: 3;
  READ_PLACES: 1;
  WRITE_PLACES: 3;
  LLC_CREDITS: 1;
  ROUND_TRIP: 3;
  RSP_CREDITS: 2;
  RSP_HELD: 2;
  ERRORS: 1;

  -- each rule below set false gives a known fault, which make faults expects
  FILLS_FIRST: true;
  WB_RESERVE: true;
  WB_SEARCH: true;
  FP_WAIT: true;
  WRITE_HOLD: true;
  READ_AFTER_WRITE: true;
  SAME_CYCLE_WRITE: true;
  WRITE_RESERVE: true;
  READ_SPACE: true;
  RSP_BUFFER: true;

type
  atomic_t: 0..ATOMICS-1;
  slot_t: 0..ATOMICS;
  count_t: 0..ATOMICS;
  stream_t: scalarset(STREAMS);
  word_t: 0..WORDS-1;
  entry_t: 0..ENTRIES-1;
  pick_t: 0..ENTRIES;
  row_t: 0..1;
  value_t: 0..ATOMICS;

  -- slot_t and pick_t use their top value for none
  phase_t: enum { FREE, INGRESS, QUEUE_WRITE, QUEUED, STAGE1, STAGE2, DONE };

  atomic_r: record
    phase: phase_t;
    stream: stream_t;
    word: word_t;
    fp: boolean;
    entry: entry_t;
    row: row_t;
    old: value_t;
    forwarded: boolean;
  end;

  entry_r: record
    valid: boolean;
    word: word_t;
    holders: count_t;
    ready: boolean;
    failed: boolean;
    tail: boolean;
  end;

  wb_r: record
    valid: boolean;
    entry: entry_t;
    row: row_t;
    data: value_t;
  end;

  write_r: record
    word: word_t;
    data: value_t;
  end;

  read_r: record
    entry: entry_t;
    row: row_t;
    word: word_t;
    ahead: 0..WRITE_PLACES+1;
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
  select: array [entry_t] of row_t;
  alloc_pick: pick_t;

  waiting: array [stream_t] of boolean;
  wait_entry: array [stream_t] of entry_t;
  wait_row: array [stream_t] of row_t;

  m_slot: slot_t;
  d_slot: slot_t;
  d_ready: boolean;
  d_error: boolean;
  d_forward: boolean;
  d_fp_busy: boolean;
  d_late: boolean;
  d_store: value_t;

  store: array [entry_t] of array [row_t] of value_t;
  wb: array [0..WB_SLOTS-1] of wb_r;

  write_queue: array [0..WRITE_PLACES-1] of write_r;
  write_count: 0..WRITE_PLACES;
  reserved: count_t;
  read_queue: array [0..READ_PLACES-1] of read_r;
  read_count: 0..READ_PLACES;
  credits: 0..LLC_CREDITS;
  path: array [0..LLC_CREDITS-1] of request_r;
  path_count: 0..LLC_CREDITS;
  returns: array [0..ROUND_TRIP-1] of fill_r;

  held: 0..RSP_HELD;
  top_rsp: 0..RSP_CREDITS;
  rsp_credits: 0..RSP_CREDITS;

  memory: array [word_t] of value_t;
  serial: array [word_t] of value_t;
  last_issued: array [word_t] of array [stream_t] of count_t;

-- lookups

function in_flight(i: atomic_t): boolean;
begin
  return atomics[i].phase != FREE & atomics[i].phase != DONE;
end;

function answered(): boolean;
begin
  return held = 0 & top_rsp = 0
    & forall i: atomic_t do !in_flight(i) endforall;
end;

function busy(): boolean;
begin
  return !answered() | write_count > 0 | read_count > 0 | path_count > 0
    | exists k: 0..ROUND_TRIP-1 do returns[k].valid endexists;
end;

function in_stage(p: phase_t): slot_t;
begin
  for i: atomic_t do
    if atomics[i].phase = p then
      return i;
    endif;
  endfor;
  return ATOMICS;
end;

function wb_used(): 0..WB_SLOTS;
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

-- store read through the write buffer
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

-- queue reads run ahead of the head, so the next read of a stream skips those in the issue stages
function next_unread(s: stream_t): slot_t;
begin
  for i: atomic_t do
    if atomics[i].phase = QUEUED & atomics[i].stream = s & m_slot != i & d_slot != i then
      return i;
    endif;
  endfor;
  return ATOMICS;
end;

function woken(s: stream_t): boolean;
begin
  return waiting[s] & returns[0].valid
    & returns[0].entry = wait_entry[s] & returns[0].row = wait_row[s];
end;

function eligible(s: stream_t): boolean;
begin
  return next_unread(s) != ATOMICS & (!waiting[s] | woken(s));
end;

function none_eligible(): boolean;
begin
  return forall s: stream_t do !eligible(s) endforall;
end;

-- checks at execution

procedure check_order(i: atomic_t);
var w: word_t;
    q: stream_t;
begin
  w := atomics[i].word;
  q := atomics[i].stream;
  assert last_issued[w][q] <= i "same stream and word executed out of acceptance order";
  last_issued[w][q] := i + 1;
end;

procedure execute(i: atomic_t; seen: value_t);
begin
  check_order(i);
  assert seen = serial[atomics[i].word] "atomic read a value other than the one written before it";
  serial[atomics[i].word] := serial[atomics[i].word] + 1;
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
    select[e] := 0;
    for r: row_t do
      store[e][r] := 0;
    endfor;
  endfor;
  alloc_pick := 0;
  for s: stream_t do
    waiting[s] := false;
    undefine wait_entry[s];
    undefine wait_row[s];
  endfor;
  m_slot := ATOMICS;
  d_slot := ATOMICS;
  undefine d_ready;
  undefine d_error;
  undefine d_forward;
  undefine d_fp_busy;
  undefine d_late;
  undefine d_store;
  for k: 0..WB_SLOTS-1 do
    undefine wb[k];
    wb[k].valid := false;
  endfor;
  undefine write_queue;
  write_count := 0;
  reserved := 0;
  undefine read_queue;
  read_count := 0;
  credits := LLC_CREDITS;
  undefine path;
  path_count := 0;
  for k: 0..ROUND_TRIP-1 do
    undefine returns[k];
    returns[k].valid := false;
  endfor;
  held := 0;
  top_rsp := 0;
  rsp_credits := RSP_CREDITS;
  for w: word_t do
    memory[w] := 0;
    serial[w] := 0;
    for q: stream_t do
      last_issued[w][q] := 0;
    endfor;
  endfor;
end;

-- one clock cycle, every decision taken on the registers as they stood at its start

procedure cycle(offer: boolean; w: word_t; q: stream_t; fp: boolean; pick: stream_t;
                cache_ready: boolean; fabric_ready: boolean; cache_fails: boolean);
var fill: fill_r;
    q1: slot_t;
    q2: slot_t;
    m_atomic: slot_t;
    d_atomic: slot_t;
    issue_error: boolean;
    issue_result: boolean;
    block: boolean;
    block_on_fill: boolean;
    value: value_t;
    picked: slot_t;
    head: slot_t;
    join_entry: pick_t;
    alloc_entry: pick_t;
    alloc_row: row_t;
    joined: boolean;
    released: boolean;
    last: boolean;
    freed: boolean;
    valid_at_start: array [entry_t] of boolean;
    woken_now: array [stream_t] of boolean;
    write_valid: boolean;
    write_word: word_t;
    write_data: value_t;
    push: boolean;
    push_row: row_t;
    push_entry: entry_t;
    push_data: value_t;
    killed: array [0..WB_SLOTS-1] of boolean;
    drain: slot_t;
    push_slot: slot_t;
    write_go: boolean;
    read_go: boolean;
    request: request_r;
    write_sent_queued: boolean;
    read_sent_queued: boolean;
    taken: boolean;
    ret: fill_r;
    arrivals: 0..3;
    leave: boolean;
    total: 0..RSP_HELD+3;
    limit: 0..RSP_HELD;
    n: 0..ENTRIES;
begin
  fill := returns[0];
  q1 := in_stage(STAGE1);
  q2 := in_stage(STAGE2);
  m_atomic := m_slot;
  d_atomic := d_slot;
  for e: entry_t do
    valid_at_start[e] := entries[e].valid;
  endfor;
  for s: stream_t do
    woken_now[s] := woken(s);
  endfor;

  -- issue stage
  issue_error := false;
  issue_result := false;
  block := false;
  block_on_fill := false;
  if d_atomic != ATOMICS then
    alias a: atomics[d_atomic] do
      if d_ready & d_error & rsp_credits > 0 then
        issue_error := true;
      elsif d_ready & !d_error & (!d_fp_busy | !FP_WAIT) & rsp_credits > 0
            & (!WRITE_RESERVE | reserved < WRITE_PLACES)
            & (!WB_RESERVE | wb_used() + (q1 != ATOMICS ? 1 : 0) + (q2 != ATOMICS ? 1 : 0) < WB_SLOTS) then
        issue_result := true;
      else
        block := true;
        block_on_fill := !d_ready & !(fill.valid & fill.entry = a.entry & fill.row = a.row);
      endif;
      if issue_result then
        value := d_store;
        if d_late then
          value := atomics[q2].old + 1;
        endif;
        if d_forward then
          value := atomics[q1].old + 1;
        endif;
      endif;
    endalias;
  endif;

  -- round-robin queue read
  picked := ATOMICS;
  if eligible(pick) then
    picked := next_unread(pick);
  endif;
  if block & picked != ATOMICS then
    if atomics[picked].stream = atomics[d_atomic].stream then
      picked := ATOMICS;
    endif;
  endif;
  if block & m_atomic != ATOMICS then
    if atomics[m_atomic].stream = atomics[d_atomic].stream then
      m_atomic := ATOMICS;
    endif;
  endif;

  -- ingress join or allocation
  head := ATOMICS;
  for i: atomic_t do
    if head = ATOMICS & atomics[i].phase = INGRESS then
      head := i;
    endif;
  endfor;
  join_entry := ENTRIES;
  alloc_entry := ENTRIES;
  if head != ATOMICS then
    for e: entry_t do
      if entries[e].valid then
        if entries[e].word = atomics[head].word then
          join_entry := e;
        endif;
      endif;
    endfor;
    if join_entry = ENTRIES & alloc_pick != ENTRIES
       & (!READ_SPACE | read_count < READ_PLACES) then
      alloc_entry := alloc_pick;
      alloc_row := 1 - select[alloc_pick];
    endif;
  endif;

  -- fill checks
  if fill.valid then
    if !entries[fill.entry].valid then
      error "fill for a free entry";
    endif;
    if select[fill.entry] != fill.row | entries[fill.entry].ready then
      error "fill for an entry that does not wait for it";
    endif;
  endif;

  -- second ALU stage
  write_valid := false;
  push := false;
  if q2 != ATOMICS then
    alias a: atomics[q2] do
      write_valid := true;
      write_word := a.word;
      write_data := a.old + 1;
      push := entries[a.entry].valid;
      if push then
        push := entries[a.entry].holders > 0 & select[a.entry] = a.row;
      endif;
      if q1 != ATOMICS then
        if atomics[q1].forwarded then
          push := false;
        endif;
      endif;
      if issue_result & d_late & !d_forward then
        push := false;
      endif;
      push_entry := a.entry;
      push_row := a.row;
      push_data := a.old + 1;
      if alloc_entry != ENTRIES then
        if alloc_entry = a.entry & alloc_row = a.row then
          push := false;
        endif;
      endif;
    endalias;
  endif;

  -- hazard table
  for e: entry_t do
    joined := join_entry = e;
    released := (issue_error | issue_result) & atomics[d_atomic].entry = e;
    alias n: entries[e] do
      if alloc_entry = e then
        n.valid := true;
        n.word := atomics[head].word;
        n.holders := 1;
        n.ready := false;
        n.failed := false;
        n.tail := false;
        select[e] := alloc_row;
      elsif n.valid then
        last := released & !joined & n.holders = 1;
        freed := (last & (!issue_result | !WRITE_HOLD)) | (n.tail & !joined);
        n.tail := last & issue_result & WRITE_HOLD;
        if joined then
          n.holders := n.holders + 1;
        endif;
        if released then
          n.holders := n.holders - 1;
        endif;
        if fill.valid & fill.entry = e then
          n.ready := true;
          n.failed := fill.failed;
        endif;
        if freed then
          undefine n;
          n.valid := false;
        endif;
      endif;
    endalias;
  endfor;

  -- next free entry, one cycle behind the frees
  n := ENTRIES;
  for e: entry_t do
    if n = ENTRIES & !valid_at_start[e] & alloc_entry != e then
      n := e;
    endif;
  endfor;
  alloc_pick := n;

  -- target store write port and write buffer
  for k: 0..WB_SLOTS-1 do
    killed[k] := false;
    if wb[k].valid & alloc_entry != ENTRIES then
      killed[k] := wb[k].entry = alloc_entry & wb[k].row = alloc_row;
    endif;
  endfor;
  drain := ATOMICS;
  for k: 0..WB_SLOTS-1 do
    if drain = ATOMICS & wb[k].valid & !killed[k] then
      drain := k;
    endif;
  endfor;
  if fill.valid & FILLS_FIRST then
    drain := ATOMICS;
  endif;
  push_slot := ATOMICS;
  if push then
    for k: 0..WB_SLOTS-1 do
      if wb[k].valid & !killed[k] & wb[k].entry = push_entry & wb[k].row = push_row then
        push_slot := k;
      endif;
    endfor;
    if push_slot = ATOMICS then
      for k: 0..WB_SLOTS-1 do
        if push_slot = ATOMICS & !wb[k].valid then
          push_slot := k;
        endif;
      endfor;
    endif;
    if push_slot = ATOMICS then
      error "write buffer overflow";
    endif;
  endif;
  if drain != ATOMICS then
    store[wb[drain].entry][wb[drain].row] := wb[drain].data;
    if fill.valid then
      error "fill dropped at the target store write port";
    endif;
  elsif fill.valid then
    store[fill.entry][fill.row] := fill.data;
  endif;
  for k: 0..WB_SLOTS-1 do
    if killed[k] | (drain = k & push_slot != k) then
      undefine wb[k];
      wb[k].valid := false;
    endif;
  endfor;
  if push_slot != ATOMICS then
    wb[push_slot].valid := true;
    wb[push_slot].entry := push_entry;
    wb[push_slot].row := push_row;
    wb[push_slot].data := push_data;
  endif;

  -- cache port
  taken := false;
  ret.valid := false;
  if cache_ready & path_count > 0 then
    taken := true;
    alias r: path[0] do
      if r.write then
        memory[r.write_word] := r.data;
      endif;
      if r.read then
        ret.valid := true;
        ret.entry := r.entry;
        ret.row := r.row;
        ret.failed := cache_fails;
        if cache_fails then
          errors_left := errors_left - 1;
          ret.data := 0;
        else
          ret.data := memory[r.read_word];
        endif;
      endif;
    endalias;
    for k: 0..LLC_CREDITS-1 do
      if k + 1 < path_count then
        path[k] := path[k + 1];
      endif;
    endfor;
    path_count := path_count - 1;
    undefine path[path_count];
  endif;
  for k: 0..ROUND_TRIP-2 do
    returns[k] := returns[k + 1];
  endfor;
  if ret.valid then
    returns[ROUND_TRIP-1] := ret;
  else
    undefine returns[ROUND_TRIP-1];
    returns[ROUND_TRIP-1].valid := false;
  endif;

  -- egress request
  write_go := credits > 0 & (write_count > 0 | write_valid);
  if READ_AFTER_WRITE then
    if read_count > 0 then
      read_go := credits > 0 & read_queue[0].ahead <= 1;
    else
      read_go := credits > 0 & alloc_entry != ENTRIES & write_count = 0;
    endif;
  else
    read_go := credits > 0 & (read_count > 0 | alloc_entry != ENTRIES);
  endif;
  undefine request;
  request.read := read_go;
  request.write := write_go;
  write_sent_queued := write_go & write_count > 0;
  read_sent_queued := read_go & read_count > 0;
  if write_go then
    if write_sent_queued then
      request.write_word := write_queue[0].word;
      request.data := write_queue[0].data;
    else
      request.write_word := write_word;
      request.data := write_data;
    endif;
  endif;
  if read_go then
    if read_sent_queued then
      request.entry := read_queue[0].entry;
      request.row := read_queue[0].row;
      request.read_word := read_queue[0].word;
    else
      request.entry := alloc_entry;
      request.row := alloc_row;
      request.read_word := atomics[head].word;
    endif;
  endif;

  -- egress queues
  if write_sent_queued then
    for k: 0..WRITE_PLACES-1 do
      if k + 1 < write_count then
        write_queue[k] := write_queue[k + 1];
      endif;
    endfor;
    write_count := write_count - 1;
    undefine write_queue[write_count];
  endif;
  for k: 0..READ_PLACES-1 do
    if k < read_count then
      if write_go & read_queue[k].ahead > 0 then
        read_queue[k].ahead := read_queue[k].ahead - 1;
      endif;
    endif;
  endfor;
  if read_sent_queued then
    for k: 0..READ_PLACES-1 do
      if k + 1 < read_count then
        read_queue[k] := read_queue[k + 1];
      endif;
    endfor;
    read_count := read_count - 1;
    undefine read_queue[read_count];
  endif;
  if alloc_entry != ENTRIES & !(read_go & !read_sent_queued) then
    if read_count >= READ_PLACES then
      error "cache read lost at a full read queue";
    endif;
    alias r: read_queue[read_count] do
      r.entry := alloc_entry;
      r.row := alloc_row;
      r.word := atomics[head].word;
      r.ahead := write_count;
      if write_sent_queued then
        r.ahead := r.ahead + 1;
      endif;
      if write_valid & SAME_CYCLE_WRITE then
        r.ahead := r.ahead + 1;
      endif;
      if write_go & r.ahead > 0 then
        r.ahead := r.ahead - 1;
      endif;
    endalias;
    read_count := read_count + 1;
  endif;
  if write_valid & !(write_go & !write_sent_queued) then
    if write_count >= WRITE_PLACES then
      error "result write lost at a full write queue";
    endif;
    write_queue[write_count].word := write_word;
    write_queue[write_count].data := write_data;
    write_count := write_count + 1;
  endif;
  if issue_result then
    reserved := reserved + 1;
  endif;
  if write_go then
    reserved := reserved - 1;
  endif;

  -- a read may leave only once no result of its word is still on its way to the cache
  if read_go then
    for k: 0..WRITE_PLACES-1 do
      if k < write_count then
        assert write_queue[k].word != request.read_word
          "cache read of a word leaves ahead of a result write of that word";
      endif;
    endfor;
    if q1 != ATOMICS then
      assert atomics[q1].word != request.read_word
        "cache read of a word leaves ahead of a result write of that word";
    endif;
  endif;

  -- cache request path
  if taken then
    credits := credits + 1;
  endif;
  if read_go | write_go then
    assert credits > 0 & path_count < LLC_CREDITS "cache request without a credit";
    credits := credits - 1;
    path[path_count] := request;
    path_count := path_count + 1;
  endif;

  -- responses
  arrivals := 0;
  if issue_error | (issue_result & !atomics[d_atomic].fp) then
    arrivals := arrivals + 1;
  endif;
  if q2 != ATOMICS then
    if atomics[q2].fp then
      arrivals := arrivals + 1;
    endif;
  endif;
  leave := fabric_ready & top_rsp > 0;
  if leave then
    top_rsp := top_rsp - 1;
    rsp_credits := rsp_credits + 1;
  endif;
  if issue_error | issue_result then
    rsp_credits := rsp_credits - 1;
  endif;
  total := held + arrivals;
  if total > 0 then
    assert top_rsp < RSP_CREDITS "response without a credit";
    top_rsp := top_rsp + 1;
    limit := RSP_BUFFER ? RSP_HELD : 0;
    if total - 1 > limit then
      error "response lost at a full response buffer";
    endif;
    held := total - 1;
  endif;

  -- streams waiting for a fill
  for s: stream_t do
    if block_on_fill & atomics[d_atomic].stream = s then
      waiting[s] := true;
      wait_entry[s] := atomics[d_atomic].entry;
      wait_row[s] := atomics[d_atomic].row;
    elsif woken_now[s] then
      waiting[s] := false;
      undefine wait_entry[s];
      undefine wait_row[s];
    endif;
  endfor;

  -- atomics move on
  if q2 != ATOMICS then
    retire(q2);
  endif;
  if q1 != ATOMICS then
    atomics[q1].phase := STAGE2;
    undefine atomics[q1].forwarded;
  endif;
  if issue_error then
    check_order(d_atomic);
    retire(d_atomic);
  endif;
  if issue_result then
    execute(d_atomic, value);
    atomics[d_atomic].phase := STAGE1;
    atomics[d_atomic].old := value;
    atomics[d_atomic].forwarded := d_forward;
  endif;

  -- issue stage registers
  d_slot := ATOMICS;
  undefine d_ready;
  undefine d_error;
  undefine d_forward;
  undefine d_fp_busy;
  undefine d_late;
  undefine d_store;
  if m_atomic != ATOMICS then
    alias a: atomics[m_atomic] do
      d_slot := m_atomic;
      d_ready := valid_at_start[a.entry] & (entries[a.entry].ready | (fill.valid & fill.entry = a.entry));
      d_error := d_ready & (entries[a.entry].failed | (fill.valid & fill.entry = a.entry & fill.failed));
      d_forward := issue_result & !atomics[d_atomic].fp
                   & atomics[d_atomic].entry = a.entry & atomics[d_atomic].row = a.row;
      d_fp_busy := issue_result & atomics[d_atomic].fp
                   & atomics[d_atomic].entry = a.entry & atomics[d_atomic].row = a.row;
      d_late := false;
      if q1 != ATOMICS then
        d_late := atomics[q1].entry = a.entry & atomics[q1].row = a.row;
      endif;
      d_store := stored(a.entry, a.row);
    endalias;
  endif;
  m_slot := picked;

  -- queue write, ingress and fabric
  for i: atomic_t do
    if atomics[i].phase = QUEUE_WRITE then
      atomics[i].phase := QUEUED;
    endif;
  endfor;
  if join_entry != ENTRIES | alloc_entry != ENTRIES then
    alias a: atomics[head] do
      a.phase := QUEUE_WRITE;
      if join_entry != ENTRIES then
        a.entry := join_entry;
      else
        a.entry := alloc_entry;
      endif;
      a.row := select[a.entry];
    endalias;
  endif;
  if offer then
    alias a: atomics[accepted] do
      a.phase := INGRESS;
      a.stream := q;
      a.word := w;
      a.fp := fp;
    endalias;
    accepted := accepted + 1;
  endif;
end;

ruleset w: word_t; q: stream_t; fp: boolean; pick: stream_t;
        cache_ready: boolean; fabric_ready: boolean; cache_fails: boolean do
  rule "clock, an atomic offered"
    accepted < ATOMICS
    & (eligible(pick) | none_eligible())
    & (!cache_ready | path_count > 0)
    & (!fabric_ready | top_rsp > 0)
    & (!cache_fails | (cache_ready & errors_left > 0 & path[0].read))
  ==>
  begin
    cycle(true, w, q, fp, pick, cache_ready, fabric_ready, cache_fails);
  end;
endruleset;

ruleset pick: stream_t; cache_ready: boolean; fabric_ready: boolean; cache_fails: boolean do
  rule "clock"
    busy()
    & (eligible(pick) | none_eligible())
    & (!cache_ready | path_count > 0)
    & (!fabric_ready | top_rsp > 0)
    & (!cache_fails | (cache_ready & errors_left > 0 & path[0].read))
  ==>
  begin
    cycle(false, 0, pick, false, pick, cache_ready, fabric_ready, cache_fails);
  end;
endruleset;

rule "all work answered"
  accepted = ATOMICS & !busy()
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
    !entries[e].valid | !entries[e].ready | entries[e].failed | entries[e].holders = 0
    | (exists i: atomic_t do
         (atomics[i].phase = STAGE1 | atomics[i].phase = STAGE2)
         & atomics[i].entry = e & atomics[i].row = select[e]
       endexists)
    | stored(e, select[e]) = serial[entries[e].word]
  endforall;

-- writes may pass a waiting read, which is safe only while no result of its word is still to come
invariant "no result follows a waiting read of its word"
  forall k: 0..READ_PLACES-1 do
    k >= read_count
    | !(exists i: atomic_t do
          (atomics[i].phase = STAGE1 | atomics[i].phase = STAGE2)
          & atomics[i].word = read_queue[k].word
        endexists)
  endforall;

invariant "final memory equals the serial result"
  busy() | forall w: word_t do memory[w] = serial[w] endforall;

liveness "every accepted atomic is answered"
  answered();
