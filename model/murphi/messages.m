-- Message model of the merge unit, the ring writer and their neighbours.

const
  QUEUES: 2;
  SLOTS: 2;
  GENS: 3;
  NPOS: 2;                               -- ring positions per queue
  AXI_DEPTH: 3;                          -- writes of one ID in flight
  CHAN: 2;                               -- retires between merge and writer
  FAULT_CASE: 1;                               -- 1 repeated tag, 2 unknown tag, 3 write error

type
  queue_t: 0..QUEUES-1;
  slot_t: scalarset(SLOTS);
  gen_t: 0..GENS-1;
  pos_t: 0..NPOS-1;
  count_t: 0..NPOS;
  status_t: 0..4;
  engine_t: enum { CIPHER, DIGEST };
  kind_t: enum { K_MALFORMED, K_PRESTATUS, K_CIPHER, K_DIGEST, K_CHAIN_CF, K_CHAIN_HF };
  rstate_t: enum { R_IDLE, R_FLIGHT, R_RETIRED };
  wkind_t: enum { W_DATA, W_IDX };
  epoch_t: enum { CURRENT, STALE };

  -- DRIVER AND DISPATCHER VIEW
  request_t: record
    state: rstate_t;
    kind: kind_t;
    slot: slot_t;
    gen: gen_t;
    done_c: boolean;
    done_d: boolean;
    st_c: status_t;
    st_d: status_t;
  end;

  -- ENGINES
  command_t: record
    valid: boolean;
    gen: gen_t;
    wait_cipher: boolean;                -- digest of cipher-first chain
    status: status_t;                    -- what the engine will return
  end;

  copy_t: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    half: engine_t;
    status: status_t;
    stale: boolean;                      -- kept from before a core reset
  end;

  -- MERGE
  slotrec_t: record
    busy: boolean;
    gen: gen_t;
    pend_c: boolean;
    pend_d: boolean;
    st_c: status_t;
    st_d: status_t;
    queue: queue_t;
    pos: pos_t;
    has_c: boolean;
    has_d: boolean;
    has_status: boolean;
    pre: status_t;
  end;

  list_t: record
    count: 0..SLOTS;
    entry: array [0..SLOTS-1] of slot_t;
  end;

  retire_t: record
    queue: queue_t;
    pos: pos_t;
    has_status: boolean;
    status: status_t;
  end;

  -- WRITER AND AXI
  -- The status byte and the used element of one request stand as one entry
  -- with one B, since the used index waits for both.
  write_t: record
    kind: wkind_t;
    has_status: boolean;
    status: status_t;                    -- status byte
    request: pos_t;                      -- ring position of the request
    elem: pos_t;                         -- used-ring position of the element
    index: count_t;                      -- used index value
    landed: boolean;
  end;

  axiq_t: record
    count: 0..AXI_DEPTH;
    entry: array [0..AXI_DEPTH-1] of write_t;
  end;

  wrq_t: record
    used: count_t;
    data_out: 0..AXI_DEPTH;
    idx_out: boolean;
    pend: count_t;
  end;

  -- HOST MEMORY
  memq_t: record
    index: count_t;
    elem: array [pos_t] of pos_t;        -- undefined until written
    status: array [pos_t] of status_t;   -- undefined until written
  end;

var
  req: array [queue_t] of array [pos_t] of request_t;
  next_pos: array [queue_t] of count_t;
  cmd: array [engine_t] of array [epoch_t] of array [slot_t] of command_t;
  flush_pending: array [engine_t] of boolean;
  copy: copy_t;
  copy_left: 0..1;
  unknown_left: 0..1;
  reset_left: 0..1;
  error_left: 0..1;

  quiet: boolean;
  acked: array [engine_t] of boolean;
  slot: array [slot_t] of slotrec_t;
  list: array [queue_t] of list_t;

  chan_count: 0..CHAN;
  chan: array [0..CHAN-1] of retire_t;
  wq: array [queue_t] of wrq_t;
  axi: array [queue_t] of axiq_t;
  fault: array [queue_t] of boolean;
  after_reset: boolean;

  mem: array [queue_t] of memq_t;

-- PROCEDURES
function limit(q: queue_t): count_t;
begin
  if after_reset then
    return (q = 0) ? 1 : 0;
  else
    return (q = 0) ? 2 : 1;
  endif;
end;

function expected(r: request_t): status_t;
begin
  if r.kind = K_MALFORMED then
    return 0;
  elsif r.kind = K_PRESTATUS then
    return 4;
  elsif (r.kind != K_DIGEST) & r.st_c != 0 then
    return r.st_c;
  elsif (r.kind != K_CIPHER) then
    return r.st_d;
  else
    return 0;
  endif;
end;

function has_cipher(k: kind_t): boolean;
begin
  return k = K_CIPHER | k = K_CHAIN_CF | k = K_CHAIN_HF;
end;

function has_digest(k: kind_t): boolean;
begin
  return k = K_DIGEST | k = K_CHAIN_CF | k = K_CHAIN_HF;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].busy := false;
  slot[s].pend_c := false;
  slot[s].pend_d := false;
  undefine slot[s].st_c;
  undefine slot[s].st_d;
  undefine slot[s].queue;
  undefine slot[s].pos;
  undefine slot[s].has_c;
  undefine slot[s].has_d;
  undefine slot[s].has_status;
  undefine slot[s].pre;
end;

procedure clear_request(q: queue_t; p: pos_t);
begin
  req[q][p].state := R_IDLE;
  undefine req[q][p].kind;
  undefine req[q][p].slot;
  undefine req[q][p].gen;
  undefine req[q][p].done_c;
  undefine req[q][p].done_d;
  undefine req[q][p].st_c;
  undefine req[q][p].st_d;
end;

procedure clear_command(e: engine_t; h: epoch_t; s: slot_t);
begin
  cmd[e][h][s].valid := false;
  undefine cmd[e][h][s].gen;
  undefine cmd[e][h][s].wait_cipher;
  undefine cmd[e][h][s].status;
end;

procedure clear_memory(q: queue_t);
begin
  mem[q].index := 0;
  for p: pos_t do
    undefine mem[q].elem[p];
    undefine mem[q].status[p];
  endfor;
end;

procedure clear_core();
begin
  quiet := true;
  for e: engine_t do
    acked[e] := false;
    flush_pending[e] := true;
  endfor;
  for s: slot_t do
    clear_slot(s);
    slot[s].gen := 0;
  endfor;
  for q: queue_t do
    list[q].count := 0;
    for i: 0..SLOTS-1 do
      undefine list[q].entry[i];
    endfor;
    wq[q].used := 0;
    wq[q].data_out := 0;
    wq[q].idx_out := false;
    wq[q].pend := 0;
    axi[q].count := 0;
    for i: 0..AXI_DEPTH-1 do
      undefine axi[q].entry[i];
    endfor;
    fault[q] := false;
  endfor;
  chan_count := 0;
  for i: 0..CHAN-1 do
    undefine chan[i];
  endfor;
end;

procedure axi_push(q: queue_t; w: write_t);
begin
  assert axi[q].count < AXI_DEPTH "AXI queue overflow";
  axi[q].entry[axi[q].count] := w;
  axi[q].count := axi[q].count + 1;
end;

procedure axi_pop(q: queue_t);
begin
  for i: 0..AXI_DEPTH-2 do
    if i + 1 < axi[q].count then
      axi[q].entry[i] := axi[q].entry[i + 1];
    endif;
  endfor;
  axi[q].count := axi[q].count - 1;
  undefine axi[q].entry[axi[q].count];
end;

-- Merge side of one completion: tag check, join bit, status byte.
procedure merge_completion(s: slot_t; g: gen_t; h: engine_t; st: status_t; legit: boolean);
var accept: boolean;
begin
  accept := !quiet & slot[s].busy & slot[s].gen = g &
            ((h = CIPHER & slot[s].pend_c) | (h = DIGEST & slot[s].pend_d));
  if accept then
    -- the request named by the tag must be waiting for exactly this half
    alias r: req[slot[s].queue][slot[s].pos] do
      assert r.state = R_FLIGHT & r.slot = s & r.gen = g "completion accepted for a slot it does not own";
      if h = CIPHER then
        assert has_cipher(r.kind) & !r.done_c "cipher completion accepted twice or for no cipher half";
        r.done_c := true;
        r.st_c := st;
        slot[s].pend_c := false;
        slot[s].st_c := st;
      else
        assert has_digest(r.kind) & !r.done_d "digest completion accepted twice or for no digest half";
        r.done_d := true;
        r.st_d := st;
        slot[s].pend_d := false;
        slot[s].st_d := st;
      endif;
    endalias;
  else
    assert !legit "a current completion was dropped";
  endif;
end;

startstate
begin
  for q: queue_t do
    next_pos[q] := 0;
    for p: pos_t do
      clear_request(q, p);
    endfor;
    clear_memory(q);
  endfor;
  for e: engine_t do
    for h: epoch_t do
      for s: slot_t do
        clear_command(e, h, s);
      endfor;
    endfor;
  endfor;
  copy.valid := false;
  undefine copy.slot;
  undefine copy.gen;
  undefine copy.half;
  undefine copy.status;
  undefine copy.stale;
  -- One fault kind per run keeps each run under a minute; every run has a reset.
  copy_left := (FAULT_CASE = 1) ? 1 : 0;
  unknown_left := (FAULT_CASE = 2) ? 1 : 0;
  reset_left := 1;
  error_left := (FAULT_CASE = 3) ? 1 : 0;
  after_reset := false;
  clear_core();
end;

-- DISPATCH
-- Engine statuses: 1 from a cipher-only half and 2 from a digest-only half;
-- a chain returns 0 and 0, 1 and 2, or 0 and 2.
ruleset q: queue_t; s: slot_t; k: kind_t; mix: 0..2 do
  rule "dispatch"
    !quiet & next_pos[q] < limit(q) & !slot[s].busy &
    (mix != 0 -> (k = K_CHAIN_CF | k = K_CHAIN_HF))
  ==>
  var p: pos_t;
  begin
    p := next_pos[q];
    next_pos[q] := next_pos[q] + 1;
    req[q][p].state := R_FLIGHT;
    req[q][p].kind := k;
    req[q][p].slot := s;
    req[q][p].gen := slot[s].gen;
    req[q][p].done_c := false;
    req[q][p].done_d := false;

    -- launch: context, join bits, queue list
    slot[s].busy := true;
    slot[s].queue := q;
    slot[s].pos := p;
    slot[s].has_c := has_cipher(k);
    slot[s].has_d := has_digest(k);
    slot[s].pend_c := has_cipher(k);
    slot[s].pend_d := has_digest(k);
    slot[s].has_status := k != K_MALFORMED;
    slot[s].pre := (k = K_PRESTATUS) ? 4 : 0;
    list[q].entry[list[q].count] := s;
    list[q].count := list[q].count + 1;

    -- commands
    if has_cipher(k) then
      assert !cmd[CIPHER][CURRENT][s].valid "cipher command of a busy slot";
      cmd[CIPHER][CURRENT][s].valid := true;
      cmd[CIPHER][CURRENT][s].gen := slot[s].gen;
      cmd[CIPHER][CURRENT][s].wait_cipher := false;
      cmd[CIPHER][CURRENT][s].status := (k = K_CIPHER | mix = 1) ? 1 : 0;
    endif;
    if has_digest(k) then
      assert !cmd[DIGEST][CURRENT][s].valid "digest command of a busy slot";
      cmd[DIGEST][CURRENT][s].valid := true;
      cmd[DIGEST][CURRENT][s].gen := slot[s].gen;
      cmd[DIGEST][CURRENT][s].wait_cipher := k = K_CHAIN_CF;
      cmd[DIGEST][CURRENT][s].status := (k = K_DIGEST | mix != 0) ? 2 : 0;
    endif;
  end;
endruleset;

-- ENGINES
ruleset e: engine_t; h: epoch_t; s: slot_t; st: 0..2; keep: boolean do
  rule "engine completes"
    cmd[e][h][s].valid & !cmd[e][h][s].wait_cipher &
    st = cmd[e][h][s].status &
    (!keep | copy_left > 0)
  ==>
  var g: gen_t;
  begin
    g := cmd[e][h][s].gen;
    clear_command(e, h, s);
    -- the digest of a cipher-first chain streams the cipher output
    if e = CIPHER & cmd[DIGEST][h][s].valid & cmd[DIGEST][h][s].gen = g then
      cmd[DIGEST][h][s].wait_cipher := false;
    endif;
    if keep then
      copy_left := copy_left - 1;
      copy.valid := true;
      copy.slot := s;
      copy.gen := g;
      copy.half := e;
      copy.status := st;
      copy.stale := h = STALE;
    endif;
    merge_completion(s, g, e, st, h = CURRENT);
  end;
endruleset;

ruleset e: engine_t; s: slot_t do
  rule "engine discards a stale command on flush"
    cmd[e][STALE][s].valid
  ==>
  begin
    clear_command(e, STALE, s);
    if e = CIPHER & cmd[DIGEST][STALE][s].valid then
      cmd[DIGEST][STALE][s].wait_cipher := false;
    endif;
  end;
endruleset;

ruleset e: engine_t do
  rule "flush acknowledgement"
    flush_pending[e] & forall s: slot_t do !cmd[e][STALE][s].valid endforall &
    !(copy.valid & copy.stale & copy.half = e)
  ==>
  begin
    flush_pending[e] := false;
    assert quiet & !acked[e] "unexpected flush acknowledgement";
    acked[e] := true;
    if acked[CIPHER] & acked[DIGEST] then
      quiet := false;
    endif;
  end;
endruleset;

rule "repeated completion"
  copy.valid
==>
begin
  merge_completion(copy.slot, copy.gen, copy.half, copy.status, false);
  copy.valid := false;
  undefine copy.slot;
  undefine copy.gen;
  undefine copy.half;
  undefine copy.status;
  undefine copy.stale;
end;

-- An unknown tag names a free slot with its present generation, the one case
-- that the generation alone does not reject.
ruleset s: slot_t; h: engine_t do
  rule "unknown completion"
    unknown_left > 0 & !slot[s].busy
  ==>
  begin
    unknown_left := 0;
    merge_completion(s, slot[s].gen, h, 1, false);
  end;
endruleset;

-- MERGE RETIRE
ruleset q: queue_t do
  rule "retire head of queue"
    list[q].count > 0 & !slot[list[q].entry[0]].pend_c & !slot[list[q].entry[0]].pend_d &
    chan_count < CHAN
  ==>
  var s: slot_t;
  var r: retire_t;
  begin
    s := list[q].entry[0];
    alias x: req[q][slot[s].pos] do
      assert x.state = R_FLIGHT & x.slot = s "retire of a slot that the request does not own";
      assert (!has_cipher(x.kind) | x.done_c) & (!has_digest(x.kind) | x.done_d) "retire before both halves";
      for p: pos_t do
        if p < slot[s].pos then
          assert req[q][p].state = R_RETIRED "retire out of ring order";
        endif;
      endfor;
      x.state := R_RETIRED;
    endalias;

    r.queue := q;
    r.pos := slot[s].pos;
    r.has_status := slot[s].has_status;
    if slot[s].pre != 0 then
      r.status := slot[s].pre;
    elsif slot[s].has_c & slot[s].st_c != 0 then
      r.status := slot[s].st_c;
    elsif slot[s].has_d then
      r.status := slot[s].st_d;
    else
      r.status := 0;
    endif;
    chan[chan_count] := r;
    chan_count := chan_count + 1;

    -- free the slot and pop the list
    slot[s].gen := (slot[s].gen + 1) % GENS;
    clear_slot(s);
    for i: 0..SLOTS-2 do
      if i + 1 < list[q].count then
        list[q].entry[i] := list[q].entry[i + 1];
      endif;
    endfor;
    list[q].count := list[q].count - 1;
    undefine list[q].entry[list[q].count];
  end;
endruleset;

-- RING WRITER
rule "writer takes a retire"
  chan_count > 0
==>
var r: retire_t;
var w: write_t;
begin
  r := chan[0];
  for i: 0..CHAN-2 do
    if i + 1 < chan_count then
      chan[i] := chan[i + 1];
    endif;
  endfor;
  chan_count := chan_count - 1;
  undefine chan[chan_count];

  w.kind := W_DATA;
  w.has_status := r.has_status;
  w.status := r.status;
  w.request := r.pos;
  w.elem := wq[r.queue].used;
  undefine w.index;
  w.landed := false;
  axi_push(r.queue, w);
  wq[r.queue].data_out := wq[r.queue].data_out + 1;
  wq[r.queue].used := wq[r.queue].used + 1;
  wq[r.queue].pend := wq[r.queue].pend + 1;
end;

ruleset q: queue_t; bad: boolean do
  rule "writer issues the used index"
    wq[q].pend > 0 & wq[q].data_out = 0 & !wq[q].idx_out & (bad -> error_left > 0)
  ==>
  var w: write_t;
  begin
    for i: 0..AXI_DEPTH-1 do
      if i < axi[q].count then
        assert axi[q].entry[i].kind = W_IDX "used index issued before its elements were answered";
      endif;
    endfor;
    w.kind := W_IDX;
    undefine w.has_status;
    undefine w.status;
    undefine w.request;
    undefine w.elem;
    w.index := wq[q].used;
    w.landed := !bad;
    if bad then
      error_left := 0;
    else
      mem[q].index := wq[q].used;
    endif;
    axi_push(q, w);
    wq[q].idx_out := true;
    wq[q].pend := 0;
  end;
endruleset;

-- AXI SLAVE
-- A write may become visible at any time between its AW and its B. Element
-- and status writes are made visible at their B and used-index writes at
-- their AW, the worst order for the driver, to keep the state count small.
ruleset q: queue_t; bad: boolean do
  rule "B response"
    axi[q].count > 0 &
    (axi[q].entry[0].kind = W_IDX -> bad = !axi[q].entry[0].landed) &
    ((bad & axi[q].entry[0].kind != W_IDX) -> error_left > 0)
  ==>
  begin
    alias w: axi[q].entry[0] do
      if bad then
        if w.kind != W_IDX then
          error_left := 0;
        endif;
        fault[q] := true;
      elsif w.kind = W_DATA then
        if w.has_status then
          mem[q].status[w.request] := w.status;
        endif;
        mem[q].elem[w.elem] := w.request;
      endif;
      if w.kind = W_IDX then
        assert wq[q].idx_out "B of a used index that was not issued";
        wq[q].idx_out := false;
      else
        assert wq[q].data_out > 0 "B without an outstanding write";
        wq[q].data_out := wq[q].data_out - 1;
      endif;
    endalias;
    axi_pop(q);
  end;
endruleset;

-- CORE RESET: engines keep their commands, the AXI ports and the driver restart
rule "core reset"
  reset_left > 0
==>
begin
  reset_left := 0;
  after_reset := true;
  if copy.valid then
    copy.stale := true;
  endif;
  for e: engine_t do
    for s: slot_t do
      assert !cmd[e][STALE][s].valid "second set of stale commands";
      cmd[e][STALE][s] := cmd[e][CURRENT][s];
      clear_command(e, CURRENT, s);
    endfor;
  endfor;
  for q: queue_t do
    next_pos[q] := 0;
    for p: pos_t do
      clear_request(q, p);
    endfor;
    clear_memory(q);
  endfor;
  clear_core();
end;

rule "finished"
  forall q: queue_t do
    next_pos[q] = limit(q) & list[q].count = 0 & axi[q].count = 0 & wq[q].pend = 0 & !wq[q].idx_out
  endforall &
  chan_count = 0 & !quiet & !copy.valid &
  forall e: engine_t do forall h: epoch_t do forall s: slot_t do !cmd[e][h][s].valid endforall endforall endforall
==>
begin
end;

-- PROPERTIES
invariant "slot ownership"
  forall s: slot_t do
    slot[s].busy ->
      (req[slot[s].queue][slot[s].pos].state = R_FLIGHT &
       req[slot[s].queue][slot[s].pos].slot = s &
       req[slot[s].queue][slot[s].pos].gen = slot[s].gen)
  endforall &
  forall q: queue_t do forall p: pos_t do
    req[q][p].state = R_FLIGHT ->
      (slot[req[q][p].slot].busy & slot[req[q][p].slot].queue = q & slot[req[q][p].slot].pos = p)
  endforall endforall;

invariant "driver sees ring order and status"
  forall q: queue_t do
    fault[q] |
    forall p: pos_t do
      p < mem[q].index ->
        (!isundefined(mem[q].elem[p]) & mem[q].elem[p] = p &
         req[q][p].state = R_RETIRED &
         ((req[q][p].kind = K_MALFORMED & isundefined(mem[q].status[p])) |
          (req[q][p].kind != K_MALFORMED & !isundefined(mem[q].status[p]) &
           mem[q].status[p] = expected(req[q][p]))))
    endforall
  endforall;

invariant "final state written"
  forall q: queue_t do
    (next_pos[q] = limit(q) & list[q].count = 0 & axi[q].count = 0 & chan_count = 0 & wq[q].pend = 0 & !fault[q]) ->
      mem[q].index = limit(q)
  endforall;
