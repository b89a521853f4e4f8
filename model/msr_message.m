const
  WAYS: 2;
  MSGS: 3;
  ROW: 2;
  KEYS: 2;
  BUFFERS: 3;
  QUEUE: 1;

  -- false takes the reuse rule of the interface specification, which only
  -- looks at the previous use of a message id
  EVERY_USE: true;

type
  way_t: 0..WAYS-1;
  msg_t: scalarset(MSGS);
  key_t: scalarset(KEYS);
  buffer_t: scalarset(BUFFERS);
  index_t: 0..ROW-1;
  last_t: 0..ROW-1;
  row_t: array[index_t] of boolean;
  fill_t: 0..QUEUE;

  code_t: enum {COMPLETE, REJECT_FULL, REJECT_DUPLICATE};
  state_t: enum {IDLE, POSTED, RETIRED};

  -- host buffer, with what the port wrote into it
  buffer_rec_t: record
    state: state_t;
    m: msg_t;
    key: key_t;
    last: last_t;
    accepted: boolean;
    written: row_t;
    in_flight: row_t;
  end;

  slot_t: record
    valid: boolean;
    m: msg_t;
    key: key_t;
    last: last_t;
    row: row_t;
    buffer: buffer_t;
  end;

  completion_t: record
    code: code_t;
    m: msg_t;
    cookie: buffer_t;
  end;

var
  host: array[buffer_t] of buffer_rec_t;
  previous: array[msg_t] of buffer_t;
  slot: array[way_t] of slot_t;
  post_queue: array[0..QUEUE-1] of buffer_t;
  post_fill: fill_t;
  cpl_queue: array[0..QUEUE-1] of completion_t;
  cpl_fill: fill_t;

function preset(last: last_t): row_t;
var row: row_t;
begin
  for i: index_t do
    row[i] := i > last;
  endfor;
  return row;
end;

function full(row: row_t): boolean;
begin
  return forall i: index_t do row[i] endforall;
end;

function idle(b: buffer_t): boolean;
begin
  return host[b].state = RETIRED
       & forall i: index_t do !host[b].in_flight[i] endforall;
end;

-- a buffer id goes back to the pool once no copy of its packets can arrive
procedure recycle(b: buffer_t);
begin
  if idle(b) then
    for m: msg_t do
      if !isundefined(previous[m]) then
        if previous[m] = b then
          undefine previous[m];
        endif;
      endif;
    endfor;
    undefine host[b];
    host[b].state := IDLE;
  endif;
end;

procedure send_completion(code: code_t; m: msg_t; cookie: buffer_t);
begin
  assert cpl_fill < QUEUE "completion queue overflow";
  cpl_queue[cpl_fill].code := code;
  cpl_queue[cpl_fill].m := m;
  cpl_queue[cpl_fill].cookie := cookie;
  cpl_fill := cpl_fill + 1;
end;

procedure free_slot(w: way_t);
begin
  assert slot[w].valid "slot freed twice";
  undefine slot[w];
  slot[w].valid := false;
end;

-- the port writes a placed packet into host memory
procedure place(b: buffer_t; i: index_t; sender: buffer_t);
begin
  switch host[b].state
  case POSTED:
    assert host[b].accepted "placement into a buffer whose posting was rejected";
    assert b = sender "packet placed into the buffer of another posting";
    assert i <= host[b].last "packet placed past the length";
    assert !host[b].written[i] "packet placed twice";
    host[b].written[i] := true;
  else
    error "placement into a buffer that is not posted";
  endswitch;
end;

function may_post(m: msg_t; key: key_t): boolean;
begin
  if EVERY_USE then
    return forall b: buffer_t do
      host[b].state = IDLE | host[b].m != m | host[b].key != key
    endforall;
  else
    if isundefined(previous[m]) then
      return true;
    endif;
    return host[previous[m]].key != key;
  endif;
end;

-- host
ruleset b: buffer_t; m: msg_t; key: key_t; last: last_t do
  rule "host posts"
    host[b].state = IDLE & post_fill < QUEUE & may_post(m, key)
  ==>
  begin
    host[b].state := POSTED;
    host[b].m := m;
    host[b].key := key;
    host[b].last := last;
    host[b].accepted := false;
    for i: index_t do
      host[b].written[i] := false;
      host[b].in_flight[i] := false;
    endfor;
    if !EVERY_USE then
      previous[m] := b;
    endif;
    post_queue[post_fill] := b;
    post_fill := post_fill + 1;
  end;
endruleset;

rule "host takes a completion"
  cpl_fill > 0
==>
var c: completion_t;
begin
  c := cpl_queue[0];
  for j: 0..QUEUE-1 do
    if j + 1 < cpl_fill then
      cpl_queue[j] := cpl_queue[j + 1];
    endif;
  endfor;
  cpl_fill := cpl_fill - 1;
  undefine cpl_queue[cpl_fill];

  switch host[c.cookie].state
  case POSTED:
    assert host[c.cookie].m = c.m "completion names another message";
    if c.code = COMPLETE then
      assert host[c.cookie].accepted "completion of a rejected posting";
      for i: index_t do
        assert i > host[c.cookie].last | host[c.cookie].written[i]
          "completion before every packet was placed";
      endfor;
    else
      assert !host[c.cookie].accepted "reject of an accepted posting";
    endif;
    host[c.cookie].state := RETIRED;
    recycle(c.cookie);
  else
    error "completion for a buffer that is not posted";
  endswitch;
end;

-- network: a sender sends, and resends, any packet of a posted buffer
ruleset b: buffer_t; i: index_t do
  rule "sender sends"
    host[b].state = POSTED & !host[b].in_flight[i]
  ==>
  begin
    host[b].in_flight[i] := true;
  end;
endruleset;

-- block: a header arrives, in any order
ruleset b: buffer_t; i: index_t do
  rule "header"
    host[b].state != IDLE & host[b].in_flight[i] & cpl_fill < QUEUE
  ==>
  var
    m: msg_t;
    key: key_t;
    found: boolean;
    w: way_t;
  begin
    m := host[b].m;
    key := host[b].key;
    host[b].in_flight[i] := false;

    found := false;
    for v: way_t do
      if slot[v].valid then
        if slot[v].m = m then
          found := true;
          w := v;
        endif;
      endif;
    endfor;

    if found then
      if slot[w].key = key & !slot[w].row[i] then
        slot[w].row[i] := true;
        place(slot[w].buffer, i, b);
        if full(slot[w].row) then
          send_completion(COMPLETE, m, slot[w].buffer);
          free_slot(w);
        endif;
      endif;
    endif;

    recycle(b);
  end;
endruleset;

-- block: a header that no posting of its message and key can expect
ruleset m: msg_t; key: key_t; i: index_t do
  rule "stray header"
    forall b: buffer_t do
      host[b].state = IDLE | host[b].m != m | host[b].key != key
    endforall
  ==>
  begin
    for w: way_t do
      if slot[w].valid then
        assert !(slot[w].m = m & slot[w].key = key) "stray header matches a slot";
      endif;
    endfor;
  end;
endruleset;

-- block: a posting
rule "posting"
  post_fill > 0 & cpl_fill < QUEUE
==>
var
  b: buffer_t;
  held: boolean;
  free_found: boolean;
  w: way_t;
begin
  b := post_queue[0];
  for j: 0..QUEUE-1 do
    if j + 1 < post_fill then
      post_queue[j] := post_queue[j + 1];
    endif;
  endfor;
  post_fill := post_fill - 1;
  undefine post_queue[post_fill];

  held := false;
  free_found := false;
  for v: way_t do
    if slot[v].valid then
      if slot[v].m = host[b].m then
        held := true;
      endif;
    elsif !free_found then
      free_found := true;
      w := v;
    endif;
  endfor;

  if held then
    send_completion(REJECT_DUPLICATE, host[b].m, b);
  elsif !free_found then
    send_completion(REJECT_FULL, host[b].m, b);
  else
    slot[w].valid := true;
    slot[w].m := host[b].m;
    slot[w].key := host[b].key;
    slot[w].last := host[b].last;
    slot[w].row := preset(host[b].last);
    slot[w].buffer := b;
    host[b].accepted := true;
  endif;
end;

startstate
begin
  for b: buffer_t do
    undefine host[b];
    host[b].state := IDLE;
  endfor;
  undefine previous;
  for w: way_t do
    undefine slot[w];
    slot[w].valid := false;
  endfor;
  undefine post_queue;
  post_fill := 0;
  undefine cpl_queue;
  cpl_fill := 0;
end;

invariant "a slot belongs to at most one message"
  forall v: way_t do forall w: way_t do
    (v != w & slot[v].valid & slot[w].valid)
      -> (slot[v].m != slot[w].m & slot[v].buffer != slot[w].buffer)
  endforall endforall;

invariant "a slot belongs to a posted, accepted buffer of its message"
  forall w: way_t do
    slot[w].valid ->
      (host[slot[w].buffer].state = POSTED & host[slot[w].buffer].accepted
       & host[slot[w].buffer].m = slot[w].m & host[slot[w].buffer].key = slot[w].key)
  endforall;

liveness "every posting is answered"
  forall b: buffer_t do host[b].state != POSTED endforall;
