-- Cycle model of the merge pipeline with its tables. One rule firing is one
-- clock cycle; its parameters are the inputs of that cycle.

const
  QUEUES: 2;
  SLOTS: 2;
  GENS: 2;                               -- no slot is taken three times
  NPOS: 2;                               -- requests per queue
  OUT_DEPTH: 2;                          -- retire output buffer

type
  queue_t: 0..QUEUES-1;
  slot_t: 0..SLOTS-1;
  fresh_t: 0..SLOTS;
  gen_t: 0..GENS-1;
  pos_t: 0..NPOS-1;
  count_t: 0..NPOS;
  status_t: 0..3;
  half_t: enum { CIPHER, DIGEST };
  -- Request kinds. A cipher half returns 1 alone and 0 in a chain, a digest
  -- half returns 2, so every rule of the status choice is exercised.
  kind_t: enum { K_PRE, K_CIPHER, K_DIGEST, K_BOTH };
  rstate_t: enum { R_IDLE, R_LAUNCHED, R_FLIGHT, R_RETIRED };

  request_t: record
    state: rstate_t;
    kind: kind_t;
    slot: slot_t;
    gen: gen_t;
    done_c: boolean;
    done_d: boolean;
  end;

  ctxrow_t: record                       -- in-flight context SRAM row
    queue: queue_t;
    pos: pos_t;
    has_c: boolean;
    has_d: boolean;
    pre: status_t;
  end;

  cpl_t: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    half: half_t;
    status: status_t;
    ok: boolean;                         -- stage 1 result
  end;

  launch_reg_t: record
    valid: boolean;
    slot: slot_t;
    queue: queue_t;
    pos: pos_t;
    kind: kind_t;
  end;

  retire_reg_t: record
    valid: boolean;
    slot: slot_t;
    promoted: boolean;
    ctx: ctxrow_t;
    st_c: status_t;
    st_d: status_t;
  end;

  out_t: record
    queue: queue_t;
    pos: pos_t;
    status: status_t;
  end;

var
  -- SLOT TABLES (flops)
  gen: array [slot_t] of gen_t;
  pend_c: array [slot_t] of boolean;
  pend_d: array [slot_t] of boolean;
  is_head: array [slot_t] of boolean;
  has_next: array [slot_t] of boolean;
  next: array [slot_t] of slot_t;

  -- MACROS
  context: array [slot_t] of ctxrow_t;
  stat_c: array [slot_t] of status_t;    -- byte 0 of the status row
  stat_d: array [slot_t] of status_t;    -- byte 1

  -- FREE LIST AND QUEUE LISTS
  fresh: fresh_t;
  free_head: slot_t;
  free_tail: slot_t;
  free_count: 0..SLOTS;
  tail: array [queue_t] of slot_t;
  tail_valid: array [queue_t] of boolean;

  -- PIPELINE REGISTERS
  offer_valid: boolean;
  offer_slot: slot_t;
  offer_gen: gen_t;
  launch_reg: launch_reg_t;
  c0: cpl_t;
  c1: cpl_t;
  sw: cpl_t;                             -- status write register
  pick_valid: boolean;
  pick_slot: slot_t;
  rd: retire_reg_t;
  out_count: 0..OUT_DEPTH;
  out: array [0..OUT_DEPTH-1] of out_t;

  -- ENVIRONMENT
  req: array [queue_t] of array [pos_t] of request_t;
  next_pos: array [queue_t] of count_t;
  expect_pos: array [queue_t] of count_t;
  copy: cpl_t;
  copy_left: 0..1;
  idle_phase: boolean;

function has_cipher(k: kind_t): boolean;
begin
  return k = K_CIPHER | k = K_BOTH;
end;

function has_digest(k: kind_t): boolean;
begin
  return k = K_DIGEST | k = K_BOTH;
end;

function engine_status(k: kind_t; h: half_t): status_t;
begin
  if h = CIPHER then
    return (k = K_BOTH) ? 0 : 1;
  else
    return 2;
  endif;
end;

function expected(k: kind_t): status_t;
begin
  if k = K_PRE then
    return 3;
  elsif k = K_CIPHER then
    return 1;
  else
    return 2;
  endif;
end;

function limit(q: queue_t): count_t;
begin
  return (q = 0) ? 2 : 1;
end;

function ready(s: slot_t): boolean;
begin
  return is_head[s] & !pend_c[s] & !pend_d[s];
end;

procedure clear_cpl(var c: cpl_t);
begin
  c.valid := false;
  undefine c.slot;
  undefine c.gen;
  undefine c.half;
  undefine c.status;
  undefine c.ok;
end;

procedure clear_retire_reg(var r: retire_reg_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.promoted;
  undefine r.ctx;
  undefine r.st_c;
  undefine r.st_d;
end;

procedure clear_launch_reg(var l: launch_reg_t);
begin
  l.valid := false;
  undefine l.slot;
  undefine l.queue;
  undefine l.pos;
  undefine l.kind;
end;

startstate
begin
  for s: slot_t do
    gen[s] := 0;
    pend_c[s] := false;
    pend_d[s] := false;
    is_head[s] := false;
    has_next[s] := false;
    undefine next[s];
    undefine context[s];
    undefine stat_c[s];
    undefine stat_d[s];
  endfor;
  fresh := 0;
  undefine free_head;
  undefine free_tail;
  free_count := 0;
  for q: queue_t do
    undefine tail[q];
    tail_valid[q] := false;
    next_pos[q] := 0;
    expect_pos[q] := 0;
    for p: pos_t do
      req[q][p].state := R_IDLE;
      undefine req[q][p].kind;
      undefine req[q][p].slot;
      undefine req[q][p].gen;
      undefine req[q][p].done_c;
      undefine req[q][p].done_d;
    endfor;
  endfor;
  offer_valid := false;
  undefine offer_slot;
  undefine offer_gen;
  clear_launch_reg(launch_reg);
  clear_cpl(c0);
  clear_cpl(c1);
  clear_cpl(sw);
  pick_valid := false;
  undefine pick_slot;
  clear_retire_reg(rd);
  out_count := 0;
  for i: 0..OUT_DEPTH-1 do
    undefine out[i];
  endfor;
  clear_cpl(copy);
  copy_left := 1;
  idle_phase := false;
end;

-- ONE CLOCK CYCLE
-- cin: completion input (0 none, 1 to 4 slot and half, 5 to 8 the same with a
-- copy kept for a repeat, 9 the repeat); lin: launch (0 none, else queue and
-- kind); pk: slot that the round-robin pick chooses; ps: the pick waits this
-- cycle while its mask wraps; rr: retire_ready.
ruleset cin: 0..9; lin: 0..8; pk: slot_t; ps: boolean; rr: boolean do
  alias cv: cin != 0;
        cr: cin = 9;
        keep: cin >= 5 & cin <= 8;
        cs: (cin >= 1 & cin <= 8) ? ((cin - 1) % 4) / 2 : 0;
        ch: (cin >= 1 & cin <= 8 & (cin - 1) % 2 = 1) ? DIGEST : CIPHER;
        lv: lin != 0;
        lq: (lin = 0) ? 0 : (lin - 1) / 4;
        lk: (lin = 0) ? K_PRE : (lin - 1) % 4 do
  rule "cycle"
    -- a completion names a request whose command is out and whose half is open
    ((cv & !cr) -> exists q: queue_t do exists p: pos_t do
              req[q][p].state = R_FLIGHT & req[q][p].slot = cs &
              ((ch = CIPHER & has_cipher(req[q][p].kind) & !req[q][p].done_c) |
               (ch = DIGEST & has_digest(req[q][p].kind) & !req[q][p].done_d))
            endexists endexists) &
    (cr -> copy.valid) &
    (keep -> copy_left > 0) &
    -- a launch needs the offered slot and a request left in its queue
    (lv -> (offer_valid & !(pick_valid & launch_reg.valid) & next_pos[lq] < limit(lq))) &
    -- the pick chooses a ready slot, or waits a cycle, whenever one is ready and
    -- the stage is free
    ((exists s: slot_t do ready(s) endexists) -> ready(pk)) &
    ((!exists s: slot_t do ready(s) endexists) -> pk = 0) &
    -- a wait is only a choice while some slot is ready and the stage is free, and
    -- names the lowest
    (ps -> (exists s: slot_t do ready(s) endexists)) &
    (ps -> (!pick_valid | (!launch_reg.valid & out_count + (rd.valid ? 1 : 0) < OUT_DEPTH))) &
    (ps -> forall s: slot_t do ready(s) -> pk <= s endforall) &
    (out_count = 0 -> !rr)
  ==>
  var accept: boolean;
  var lookup: cpl_t;
  var issue: boolean;
  var pick_ok: boolean;
  var new_rd: retire_reg_t;
  var new_sw: cpl_t;
  var head_set: array [slot_t] of boolean;
  var head_clear: array [slot_t] of boolean;
  var next_set: array [slot_t] of boolean;
  var next_value: array [slot_t] of slot_t;
  var d_last: boolean;
  var d_queue: queue_t;
  var rec: out_t;
  var pop_slot: slot_t;
  var from_list: boolean;
  var empty_list: boolean;
  var q: queue_t;
  var p: pos_t;
  var s: slot_t;
  var st: status_t;
  var launch_slot: slot_t;
  var launch_gen: gen_t;
  begin
    if offer_valid then
      launch_slot := offer_slot;
      launch_gen := offer_gen;
    endif;
    issue := pick_valid & !launch_reg.valid & (out_count + (rd.valid ? 1 : 0) < OUT_DEPTH);
    for x: slot_t do
      head_set[x] := false;
      head_clear[x] := false;
      next_set[x] := false;
      undefine next_value[x];
    endfor;

    -- COMPLETION STAGE 2: commit
    accept := c1.valid & c1.ok;
    clear_cpl(new_sw);
    if accept then
      alias r: req[context[c1.slot].queue][context[c1.slot].pos] do
        assert r.state = R_FLIGHT & r.slot = c1.slot & r.gen = c1.gen "completion accepted for a slot that the request does not own";
        if c1.half = CIPHER then
          assert has_cipher(r.kind) & !r.done_c "cipher half accepted twice";
          r.done_c := true;
        else
          assert has_digest(r.kind) & !r.done_d "digest half accepted twice";
          r.done_d := true;
        endif;
      endalias;
      new_sw := c1;
    endif;

    -- COMPLETION STAGE 1: lookup of generation and join bit, bypass of stage 2
    lookup := c0;
    if c0.valid then
      lookup.ok := gen[c0.slot] = c0.gen &
                   ((c0.half = CIPHER & pend_c[c0.slot]) | (c0.half = DIGEST & pend_d[c0.slot])) &
                   !(accept & c1.slot = c0.slot & c1.half = c0.half);
    endif;

    -- RETIRE STAGE 3: data, output, free
    if rd.valid then
      s := rd.slot;
      d_queue := rd.ctx.queue;
      if rd.ctx.pre != 0 then
        st := rd.ctx.pre;
      elsif rd.ctx.has_c & !isundefined(rd.st_c) & rd.st_c != 0 then
        st := rd.st_c;
      elsif rd.ctx.has_d then
        assert !isundefined(rd.st_d) "digest status read before it was written";
        st := rd.st_d;
      else
        st := 0;
      endif;
      if rd.ctx.has_c then
        assert !isundefined(rd.st_c) "cipher status read before it was written";
      endif;
      alias r: req[d_queue][rd.ctx.pos] do
        assert r.state = R_FLIGHT & r.slot = s "retire of a slot that the request does not own";
        assert (!has_cipher(r.kind) | r.done_c) & (!has_digest(r.kind) | r.done_d) "retire before both halves";
        assert st = expected(r.kind) "wrong status retired";
        r.state := R_RETIRED;
      endalias;
      assert out_count < OUT_DEPTH "retire output overflow";
      rec.queue := d_queue;
      rec.pos := rd.ctx.pos;
      rec.status := st;
      out[out_count] := rec;
      out_count := out_count + 1;
      -- The read never shares a cycle with a launch commit, so no successor
      -- can be appended between the read and the free.
      assert rd.promoted | !has_next[s] "successor appended after the read";
      d_last := !rd.promoted;
    else
      d_last := false;
    endif;

    -- RETIRE STAGE 2: SRAM read, promotion of the successor
    clear_retire_reg(new_rd);
    if issue then
      new_rd.valid := true;
      new_rd.slot := pick_slot;
      new_rd.ctx := context[pick_slot];
      -- a status write in the same cycle as the read returns unknown data
      if sw.valid & sw.slot = pick_slot then
        undefine new_rd.st_c;
        undefine new_rd.st_d;
      else
        if !isundefined(stat_c[pick_slot]) then
          new_rd.st_c := stat_c[pick_slot];
        endif;
        if !isundefined(stat_d[pick_slot]) then
          new_rd.st_d := stat_d[pick_slot];
        endif;
      endif;
      new_rd.promoted := has_next[pick_slot];
      if has_next[pick_slot] then
        head_set[next[pick_slot]] := true;
      endif;
    endif;

    -- RETIRE STAGE 1: pick
    pick_ok := (!pick_valid | issue) & ready(pk) & !ps;
    if pick_ok then
      head_clear[pk] := true;
    endif;

    -- LAUNCH COMMIT: join bits, context row, append to the queue list
    if launch_reg.valid then
      s := launch_reg.slot;
      q := launch_reg.queue;
      pend_c[s] := has_cipher(launch_reg.kind);
      pend_d[s] := has_digest(launch_reg.kind);
      context[s].queue := q;
      context[s].pos := launch_reg.pos;
      context[s].has_c := has_cipher(launch_reg.kind);
      context[s].has_d := has_digest(launch_reg.kind);
      context[s].pre := (launch_reg.kind = K_PRE) ? 3 : 0;
      has_next[s] := false;
      undefine next[s];
      empty_list := !tail_valid[q] | (rd.valid & d_last & d_queue = q);
      if empty_list then
        head_set[s] := true;
      else
        next_set[tail[q]] := true;
        next_value[tail[q]] := s;
      endif;
      tail[q] := s;
      tail_valid[q] := true;
      req[q][launch_reg.pos].state := R_FLIGHT;
    endif;
    if rd.valid & d_last & !(launch_reg.valid & launch_reg.queue = d_queue) then
      tail_valid[d_queue] := false;
      undefine tail[d_queue];
    endif;

    -- FREE LIST: pop into the offer register, push of the retired slot
    from_list := false;
    if !offer_valid | lv then
      if fresh < SLOTS then
        offer_valid := true;
        offer_slot := fresh;
        offer_gen := gen[fresh];
        fresh := fresh + 1;
      elsif free_count > 0 then
        pop_slot := free_head;
        from_list := true;
        offer_valid := true;
        offer_slot := pop_slot;
        offer_gen := gen[pop_slot];
      else
        offer_valid := false;
        undefine offer_slot;
        undefine offer_gen;
      endif;
    endif;
    if rd.valid then
      s := rd.slot;
      gen[s] := (gen[s] + 1) % GENS;
      if free_count = 0 | (free_count = 1 & from_list) then
        free_head := s;
      else
        assert !next_set[free_tail] "two writes of one next pointer";
        next_set[free_tail] := true;
        next_value[free_tail] := s;
        if from_list then
          free_head := next[free_head];
        endif;
      endif;
      free_tail := s;
      if !from_list then
        free_count := free_count + 1;
      endif;
    elsif from_list then
      if free_count > 1 then
        free_head := next[free_head];
      else
        undefine free_head;
        undefine free_tail;
      endif;
      free_count := free_count - 1;
    endif;

    -- TABLE WRITES
    for x: slot_t do
      assert !(head_set[x] & head_clear[x]) "head bit set and cleared in one cycle";
      if head_set[x] then
        assert !is_head[x] "a second head in one queue";
        is_head[x] := true;
      endif;
      if head_clear[x] then
        is_head[x] := false;
      endif;
      if next_set[x] then
        next[x] := next_value[x];
        has_next[x] := true;
      endif;
    endfor;
    if sw.valid then
      if sw.half = CIPHER then
        stat_c[sw.slot] := sw.status;
      else
        stat_d[sw.slot] := sw.status;
      endif;
    endif;
    if accept then
      if c1.half = CIPHER then
        pend_c[c1.slot] := false;
      else
        pend_d[c1.slot] := false;
      endif;
    endif;

    -- STAGE REGISTERS
    sw := new_sw;
    c1 := lookup;
    rd := new_rd;
    if pick_ok then
      pick_valid := true;
      pick_slot := pk;
    elsif issue then
      pick_valid := false;
      undefine pick_slot;
    endif;

    -- OUTPUT TO THE WRITER
    if rr then
      rec := out[0];
      assert rec.pos = expect_pos[rec.queue] "retire out of ring order";
      expect_pos[rec.queue] := expect_pos[rec.queue] + 1;
      for i: 0..OUT_DEPTH-2 do
        if i + 1 < out_count then
          out[i] := out[i + 1];
        endif;
      endfor;
      out_count := out_count - 1;
      undefine out[out_count];
    endif;

    -- INPUTS OF THIS CYCLE
    clear_cpl(c0);
    if cv then
      if cr then
        c0 := copy;
        clear_cpl(copy);
      else
        for x: queue_t do
          for y: pos_t do
            if req[x][y].state = R_FLIGHT & req[x][y].slot = cs then
              c0.valid := true;
              c0.slot := cs;
              c0.gen := req[x][y].gen;
              c0.half := ch;
              c0.status := engine_status(req[x][y].kind, ch);
              undefine c0.ok;
            endif;
          endfor;
        endfor;
        if keep then
          copy := c0;
          copy_left := 0;
        endif;
      endif;
    endif;
    clear_launch_reg(launch_reg);
    if lv then
      p := next_pos[lq];
      next_pos[lq] := next_pos[lq] + 1;
      req[lq][p].state := R_LAUNCHED;
      req[lq][p].kind := lk;
      req[lq][p].slot := launch_slot;
      req[lq][p].gen := launch_gen;
      req[lq][p].done_c := false;
      req[lq][p].done_d := false;
      launch_reg.valid := true;
      launch_reg.slot := launch_slot;
      launch_reg.queue := lq;
      launch_reg.pos := p;
      launch_reg.kind := lk;
    endif;
  end;
  endalias;
endruleset;

rule "finished"
  forall q: queue_t do expect_pos[q] = limit(q) endforall & !copy.valid & !c0.valid & !c1.valid & !sw.valid
==>
begin
  idle_phase := !idle_phase;
end;

-- PROPERTIES
invariant "slot ownership"
  forall q: queue_t do forall p: pos_t do forall q2: queue_t do forall p2: pos_t do
    ((req[q][p].state = R_LAUNCHED | req[q][p].state = R_FLIGHT) &
     (req[q2][p2].state = R_LAUNCHED | req[q2][p2].state = R_FLIGHT) &
     !(q = q2 & p = p2)) -> req[q][p].slot != req[q2][p2].slot
  endforall endforall endforall endforall;

invariant "offered slot is free"
  offer_valid ->
    (offer_gen = gen[offer_slot] &
     forall q: queue_t do forall p: pos_t do
       (req[q][p].state = R_LAUNCHED | req[q][p].state = R_FLIGHT) -> req[q][p].slot != offer_slot
     endforall endforall);

invariant "one head per queue"
  forall s: slot_t do forall s2: slot_t do
    (s != s2 & is_head[s] & is_head[s2] & !isundefined(context[s].queue) & !isundefined(context[s2].queue)) ->
      context[s].queue != context[s2].queue
  endforall endforall;
