const
  WAYS: 2;
  MSGS: 3;
  ROW: 2;
  KEYS: 2;
  OPS: 4;

  -- true gives the rejected variant with a register after the bitmap read
  REGISTERED_READ: false;

  -- false picks the way of a posting at C, as the plan had
  PICK_AT_R: true;

  -- false lets a posting enter right behind a header
  POSTING_HOLD: true;

  -- false offers headers only, against the postings of the start state
  POSTINGS: true;

type
  way_t: 0..WAYS-1;
  msg_t: scalarset(MSGS);
  index_t: 0..ROW-1;
  key_t: scalarset(KEYS);
  row_t: array[index_t] of boolean;
  tags_t: array[way_t] of msg_t;
  ways_t: array[way_t] of boolean;
  count_t: 0..OPS;
  wait_t: 0..3;

  kind_t: enum {HEADER, POSTING};
  result_t: enum {PLACED, PLACED_LAST, DUPLICATE, MISS,
                  ACCEPTED, REJECT_FULL, REJECT_DUPLICATE};
  source_t: enum {ONE_AHEAD, TWO_AHEAD, SRAM};

  -- index is the packet index of a header and the last index of a posting
  op_t: record
    kind: kind_t;
    m: msg_t;
    key: key_t;
    index: index_t;
    expect: result_t;
    expect_way: way_t;
    tags: tags_t;
    match: ways_t;
    occupied: ways_t;
    hit: boolean;
    way: way_t;
    result: result_t;
    ctx_key: key_t;
    source: source_t;
    rdata: row_t;
    row: row_t;
  end;

  stage_t: record
    busy: boolean;
    op: op_t;
  end;

  context_t: record
    key: key_t;
    last: index_t;
  end;

  slot_t: record
    valid: boolean;
    m: msg_t;
    key: key_t;
    last: index_t;
    row: row_t;
  end;

var
  -- tables
  tag: tags_t;
  valid: array[way_t] of boolean;
  ctx: array[way_t] of context_t;
  bitmap: array[way_t] of row_t;

  -- pipeline
  head: stage_t;
  head_wait: wait_t;
  t_stage: stage_t;
  c_stage: stage_t;
  r_stage: stage_t;
  m_stage: stage_t;
  w_stage: stage_t;
  written: record
    busy: boolean;
    way: way_t;
    row: row_t;
  end;

  -- sequential shadow
  shadow: array[way_t] of slot_t;
  issued: count_t;

function preset(last: index_t): row_t;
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

procedure free_shadow(w: way_t);
begin
  shadow[w].valid := false;
  undefine shadow[w].m;
  undefine shadow[w].key;
  undefine shadow[w].last;
  undefine shadow[w].row;
end;

procedure sequential(var o: op_t);
var
  found: boolean;
  hit_way: way_t;
  free_found: boolean;
  free_way: way_t;
begin
  found := false;
  free_found := false;
  for w: way_t do
    if shadow[w].valid then
      if shadow[w].m = o.m then
        found := true;
        hit_way := w;
      endif;
    elsif !free_found then
      free_found := true;
      free_way := w;
    endif;
  endfor;

  if o.kind = HEADER then
    if !found then
      o.expect := MISS;
    elsif shadow[hit_way].key != o.key then
      o.expect := MISS;
    elsif shadow[hit_way].row[o.index] then
      o.expect := DUPLICATE;
    else
      o.expect_way := hit_way;
      shadow[hit_way].row[o.index] := true;
      if full(shadow[hit_way].row) then
        o.expect := PLACED_LAST;
        free_shadow(hit_way);
      else
        o.expect := PLACED;
      endif;
    endif;
  else
    if found then
      o.expect := REJECT_DUPLICATE;
    elsif !free_found then
      o.expect := REJECT_FULL;
    else
      o.expect := ACCEPTED;
      o.expect_way := free_way;
      shadow[free_way].valid := true;
      shadow[free_way].m := o.m;
      shadow[free_way].key := o.key;
      shadow[free_way].last := o.index;
      shadow[free_way].row := preset(o.index);
    endif;
  endif;
end;

procedure empty(var s: stage_t);
begin
  s.busy := false;
  undefine s.op;
end;

procedure retire(o: op_t);
begin
  assert o.result = o.expect "outcome differs from the sequential outcome";
  if o.result = PLACED | o.result = PLACED_LAST | o.result = ACCEPTED then
    assert o.way = o.expect_way "slot differs from the sequential slot";
  endif;
end;

procedure pick(var o: op_t; match: ways_t; occupied: ways_t);
var
  free_found: boolean;
begin
  free_found := false;
  for w: way_t do
    if !occupied[w] & !free_found then
      free_found := true;
      o.way := w;
    endif;
  endfor;

  if exists w: way_t do match[w] endexists then
    o.hit := false;
    o.result := REJECT_DUPLICATE;
    undefine o.way;
  elsif !free_found then
    o.hit := false;
    o.result := REJECT_FULL;
  else
    o.hit := true;
    o.result := ACCEPTED;
  endif;
end;

procedure clock();
var
  frees: boolean;
  free_way: way_t;
  writes: boolean;
  posts: boolean;
  enters: boolean;
  v: boolean;
  t: msg_t;
  match: ways_t;
  occupied: ways_t;
  row: row_t;
  next_w: stage_t;
  next_m: stage_t;
  next_r: stage_t;
  next_c: stage_t;
  next_t: stage_t;
begin
  -- W: write back, all-ones test, free
  frees := false;
  writes := false;
  next_w := w_stage;
  if next_w.busy then
    alias o: next_w.op do
      if o.kind = HEADER & o.result = PLACED then
        writes := true;
        if full(o.row) then
          o.result := PLACED_LAST;
          frees := true;
          free_way := o.way;
        endif;
      elsif o.kind = POSTING & o.result = ACCEPTED then
        writes := true;
      endif;
      retire(o);
    endalias;
  endif;

  -- M: bypass mux, key check, duplicate test, merge
  next_m := m_stage;
  if next_m.busy then
    alias o: next_m.op do
      if o.kind = HEADER & o.hit then
        if frees & o.way = free_way then
          o.hit := false;
          o.result := MISS;
          undefine o.way;
        else
          switch o.source
          case ONE_AHEAD: row := w_stage.op.row;
          case TWO_AHEAD: row := written.row;
          else row := o.rdata;
          endswitch;
          o.row := row;
          if o.ctx_key != o.key then
            o.result := MISS;
          elsif row[o.index] then
            o.result := DUPLICATE;
          else
            o.result := PLACED;
            o.row[o.index] := true;
          endif;
        endif;
        undefine o.ctx_key;
        undefine o.source;
        undefine o.rdata;
      elsif o.kind = POSTING & o.result = ACCEPTED then
        assert !(frees & o.way = free_way) "posting on a slot that is freed";
        o.row := preset(o.index);
      endif;
    endalias;
  endif;

  -- R: context and bitmap read, posting picks its way and writes tag, valid
  -- and context
  posts := false;
  next_r := r_stage;
  if next_r.busy then
    alias o: next_r.op do
      if o.kind = HEADER & o.hit then
        if frees & o.way = free_way then
          o.hit := false;
          o.result := MISS;
          undefine o.way;
          undefine o.rdata;
        else
          o.ctx_key := ctx[o.way].key;
          if !REGISTERED_READ then
            o.rdata := bitmap[o.way];
          endif;
          if next_m.busy & next_m.op.hit & next_m.op.way = o.way then
            o.source := ONE_AHEAD;
          elsif w_stage.busy & w_stage.op.hit & w_stage.op.way = o.way then
            o.source := TWO_AHEAD;
          else
            o.source := SRAM;
          endif;
        endif;
      elsif o.kind = POSTING & PICK_AT_R then
        for w: way_t do
          if frees & free_way = w then
            o.match[w] := false;
            o.occupied[w] := false;
          endif;
        endfor;
        pick(o, o.match, o.occupied);
        undefine o.match;
        undefine o.occupied;
        posts := o.result = ACCEPTED;
      elsif o.kind = POSTING & o.result = ACCEPTED then
        assert !(frees & o.way = free_way) "posting on a slot that is freed";
        posts := true;
      endif;
    endalias;
  endif;

  -- C: compare both ways with valid bits, free at W and posting at R applied
  next_c := c_stage;
  if next_c.busy then
    alias o: next_c.op do
      for w: way_t do
        v := valid[w] & !(frees & free_way = w);
        if !isundefined(o.tags[w]) then
          t := o.tags[w];
        else
          undefine t;
        endif;
        if posts & next_r.op.way = w then
          v := true;
          t := next_r.op.m;
        endif;
        occupied[w] := v;
        if v then
          match[w] := t = o.m;
        else
          match[w] := false;
        endif;
      endfor;
      undefine o.tags;

      if o.kind = HEADER then
        o.hit := exists w: way_t do match[w] endexists;
        if o.hit then
          for w: way_t do
            if match[w] then
              o.way := w;
            endif;
          endfor;
          if REGISTERED_READ then
            o.rdata := bitmap[o.way];
          endif;
        else
          o.result := MISS;
        endif;
      elsif PICK_AT_R then
        o.match := match;
        o.occupied := occupied;
      else
        pick(o, match, occupied);
      endif;
    endalias;
  endif;

  -- T: tag read on the single port
  next_t := t_stage;
  if next_t.busy then
    assert !posts "tag port taken by a read and a write";
    next_t.op.tags := tag;
  endif;

  -- edge: tables
  if writes then
    bitmap[w_stage.op.way] := next_w.op.row;
  endif;
  if frees then
    valid[free_way] := false;
    undefine tag[free_way];
    undefine ctx[free_way];
    undefine bitmap[free_way];
  endif;
  if posts then
    tag[next_r.op.way] := next_r.op.m;
    valid[next_r.op.way] := true;
    ctx[next_r.op.way].key := next_r.op.key;
    ctx[next_r.op.way].last := next_r.op.index;
  endif;

  -- edge: W-stage register
  if next_w.busy & next_w.op.hit then
    written.busy := true;
    written.way := next_w.op.way;
    written.row := next_w.op.row;
  else
    written.busy := false;
    undefine written.way;
    undefine written.row;
  endif;

  -- edge: stages
  w_stage := next_m;
  m_stage := next_r;
  r_stage := next_c;
  c_stage := next_t;

  -- entry waits while the tag write of a posting is due, and a posting
  -- never enters right behind a header, whose free would come too late for
  -- the posting's pick at R
  enters := head.busy & !(r_stage.busy & r_stage.op.kind = POSTING);
  if POSTING_HOLD & head.busy & head.op.kind = POSTING
     & c_stage.busy & c_stage.op.kind = HEADER then
    enters := false;
  endif;
  if enters then
    t_stage := head;
    sequential(t_stage.op);
    empty(head);
    head_wait := 0;
  else
    empty(t_stage);
    if head.busy then
      head_wait := head_wait + 1;
    endif;
  endif;
end;

procedure offer(kind: kind_t; m: msg_t; key: key_t; index: index_t);
begin
  head.busy := true;
  head.op.kind := kind;
  head.op.m := m;
  head.op.key := key;
  head.op.index := index;
  issued := issued + 1;
end;

function drained(): boolean;
begin
  return !head.busy & !t_stage.busy & !c_stage.busy & !r_stage.busy
       & !m_stage.busy & !w_stage.busy;
end;

ruleset m: msg_t; key: key_t; index: index_t do
  rule "header"
    !head.busy & issued < OPS
  ==>
  begin
    offer(HEADER, m, key, index);
    clock();
  end;

  rule "posting"
    POSTINGS & !head.busy & issued < OPS
  ==>
  begin
    offer(POSTING, m, key, index);
    clock();
  end;
endruleset;

rule "cycle"
  !(drained() & issued = OPS)
==>
begin
  clock();
end;

rule "done"
  drained() & issued = OPS
==>
begin
end;

-- initial tables: each way free or holding its own message, part received
ruleset m0: msg_t; m1: msg_t; key: key_t; last0: index_t; last1: index_t;
        got0: index_t; got1: index_t; used: 0..2 do
  startstate
  begin
    undefine tag;
    undefine ctx;
    undefine bitmap;
    undefine shadow;
    for w: way_t do
      valid[w] := false;
      shadow[w].valid := false;
    endfor;
    if used >= 1 then
      tag[0] := m0;
      valid[0] := true;
      ctx[0].key := key;
      ctx[0].last := last0;
      bitmap[0] := preset(last0);
      if got0 < last0 then
        bitmap[0][got0] := true;
      endif;
    endif;
    if used = 2 & m1 != m0 then
      tag[1] := m1;
      valid[1] := true;
      ctx[1].key := key;
      ctx[1].last := last1;
      bitmap[1] := preset(last1);
      if got1 < last1 then
        bitmap[1][got1] := true;
      endif;
    endif;
    for w: way_t do
      if valid[w] then
        shadow[w].valid := true;
        shadow[w].m := tag[w];
        shadow[w].key := ctx[w].key;
        shadow[w].last := ctx[w].last;
        shadow[w].row := bitmap[w];
      endif;
    endfor;

    empty(head);
    head_wait := 0;
    empty(t_stage);
    empty(c_stage);
    empty(r_stage);
    empty(m_stage);
    empty(w_stage);
    written.busy := false;
    undefine written.way;
    undefine written.row;
    issued := 0;
  end;
endruleset;

invariant "one message per slot"
  forall a: way_t do forall b: way_t do
    (a != b & valid[a] & valid[b]) -> tag[a] != tag[b]
  endforall endforall;

invariant "stall of at most two cycles"
  head_wait <= 2;

invariant "drained tables equal the sequential tables"
  drained() ->
    forall w: way_t do
      valid[w] = shadow[w].valid
      & (valid[w] -> (tag[w] = shadow[w].m & ctx[w].key = shadow[w].key
                      & ctx[w].last = shadow[w].last & bitmap[w] = shadow[w].row))
    endforall;
