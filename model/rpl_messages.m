const
  OPS: 3;
  LOADS: 2;
  FILLS: 2;
  BANKS: 2;
  SPARE: 2;
  RESERVE: 2;
  LANES: 2;

  -- rules that the models added to the specification
  READY_RESERVE: true;
  RESERVED_PRODUCERS: true;
  FILL_AFTER_APPLY: true;
  RETRY: true;

  -- orders that the specification does not promise
  AGE_TIES: true;
  CHECK_TIED_ORDER: false;
  CHECK_RELINKED_ORDER: false;
  CHECK_THREAD_ORDER: false;

type
  op_t: 0..OPS-1;
  load_t: 0..LOADS-1;
  fill_t: 0..FILLS-1;
  bank_t: 0..BANKS-1;
  list_t: 0..FILLS;
  entry_t: 0..FILLS+SPARE;
  count_t: 0..FILLS+SPARE+1;
  ready_t: 1..SPARE;
  ready_len_t: 0..SPARE;
  gen_t: 0..LOADS;
  stamp_t: 0..OPS;
  source_t: 0..1;

  fill_set: array [fill_t] of boolean;
  gen_set: array [fill_t] of gen_t;

  queue_state: enum { Q_WAIT, Q_ISSUED, Q_STOPPED, Q_PARKED, Q_RESERVED, Q_DONE };
  unit_state: enum { U_LIVE, U_PICKED, U_PARKED, U_OFFERED, U_REFUSED };
  load_state: enum { L_IDLE, L_ISSUED, L_HIT, L_MISS };

  row_t: record
    slot: array [load_t] of boolean;
    cancelled: boolean;
    mask: fill_set;
    need: gen_set;
  end;

  held_t: record
    state: unit_state;
    bank: bank_t;
    entry: entry_t;
    mask: fill_set;
    need: gen_set;
    tied: boolean;
    relinked: boolean;
    pair_list: list_t;
    pair_gen: gen_t;
    stamp: stamp_t;
  end;

  cell_t: record
    used: boolean;
    op: op_t;
    next: entry_t;
    mask: fill_set;
  end;

  chain_t: record
    head: entry_t;
    tail: entry_t;
    count: count_t;
  end;

  detached_t: record
    head: entry_t;
    count: count_t;
  end;

  bank_store_t: record
    cell: array [entry_t] of cell_t;
    list: array [list_t] of chain_t;
    ready: array [ready_t] of detached_t;
    ready_len: ready_len_t;
    pending: 0..OPS;
  end;

  response_t: record
    valid: boolean;
    hit: boolean;
    fill: fill_t;
    gen: gen_t;
  end;

  load_rec: record
    state: load_state;
    fill: fill_t;
    gen: gen_t;
  end;

  fill_msg_t: record
    valid: boolean;
    gen: gen_t;
  end;

  cache_fill_t: record
    busy: boolean;
    gen: gen_t;
  end;

var
  -- dependency graph, fixed by the start state
  load_dep: array [op_t] of array [load_t] of boolean;
  op_dep: array [op_t] of array [op_t] of boolean;

  -- issue queue and data cache
  queue: array [op_t] of queue_state;
  woken_by_load: array [op_t] of array [load_t] of boolean;
  woken_by_op: array [op_t] of array [op_t] of boolean;
  load: array [load_t] of load_rec;
  cache: array [fill_t] of cache_fill_t;

  -- messages in flight
  response: array [load_t] of response_t;
  cancel_msg: array [op_t] of boolean;
  fill_msg: array [fill_t] of fill_msg_t;

  -- replay unit
  row: array [op_t] of row_t;
  held: array [op_t] of held_t;
  outstanding: fill_set;
  returned: gen_set;
  store: array [bank_t] of bank_store_t;
  next_bank: bank_t;
  picked: array [op_t] of op_t;
  picked_count: 0..OPS;

function load_written(l: load_t): boolean;
begin
  return load[l].state = L_HIT
    | load[l].state = L_MISS & returned[load[l].fill] >= load[l].gen;
end;

function can_issue(i: op_t): boolean;
begin
  return (forall l: load_t do !load_dep[i][l] | woken_by_load[i][l] | load_written(l) end)
    & (forall p: op_t do !op_dep[i][p] | woken_by_op[i][p] | queue[p] = Q_DONE end);
end;

function sources_written(i: op_t): boolean;
begin
  return (forall l: load_t do !load_dep[i][l] | load_written(l) end)
    & (forall p: op_t do !op_dep[i][p] | queue[p] = Q_DONE end);
end;

-- a producer in an ordinary entry can still be cancelled, so only one in
-- the reserve is sure to issue
function producer_held(p: op_t): boolean;
begin
  if RESERVED_PRODUCERS then
    return queue[p] = Q_RESERVED;
  else
    return queue[p] = Q_WAIT | queue[p] = Q_ISSUED | queue[p] = Q_RESERVED;
  endif;
end;

-- the issue queue sees loads only as written or still to come, and a load
-- always comes
function admissible(i: op_t): boolean;
begin
  return forall p: op_t do !op_dep[i][p] | queue[p] = Q_DONE | producer_held(p) end;
end;

function no_slot(i: op_t): boolean;
begin
  return forall l: load_t do !row[i].slot[l] end;
end;

function pickable(i: op_t): boolean;
begin
  return held[i].state = U_LIVE & row[i].cancelled & no_slot(i) & !cancel_msg[i];
end;

-- a producer that woke a consumer is older by at least one cycle, so only
-- saturated wake ages let the consumer be picked first
function producer_waits(i: op_t): boolean;
begin
  return exists p: op_t do
    op_dep[i][p] & woken_by_op[i][p] & held[p].state = U_LIVE
    & row[p].cancelled & no_slot(p)
  end;
end;

function room(b: bank_t): boolean;
var free: count_t;
begin
  free := 0;
  for e: entry_t do
    if !store[b].cell[e].used then free := free + 1; endif;
  end;
  return free > store[b].pending;
end;

function reserve_free(): boolean;
var n: 0..OPS;
begin
  n := 0;
  for i: op_t do
    if queue[i] = Q_RESERVED then n := n + 1; endif;
  end;
  return n < RESERVE;
end;

function relink_waiting(b: bank_t): boolean;
begin
  return exists i: op_t do held[i].state = U_REFUSED & held[i].bank = b end;
end;

function lowest_free(b: bank_t): entry_t;
begin
  for e: entry_t do
    if !store[b].cell[e].used then return e; endif;
  end;
  error "no free entry in a bank that accepted a park";
  return 0;
end;

function lowest_outstanding(m: fill_set): list_t;
begin
  for f: fill_t do
    if m[f] & outstanding[f] then return f; endif;
  end;
  return FILLS;
end;

function waiting_reissue(i: op_t): boolean;
begin
  return held[i].state = U_PARKED | held[i].state = U_OFFERED | held[i].state = U_REFUSED;
end;

function same_pair(i: op_t; j: op_t): boolean;
begin
  return held[i].pair_list = held[j].pair_list & held[i].pair_gen = held[j].pair_gen;
end;

function source_valid(b: bank_t; s: source_t): boolean;
begin
  if s = 0 then
    return store[b].ready_len > 0;
  else
    return store[b].list[FILLS].count > 0;
  endif;
end;

function source_head(b: bank_t; s: source_t): entry_t;
begin
  if s = 0 then
    return store[b].ready[1].head;
  else
    return store[b].list[FILLS].head;
  endif;
end;

function head_op(b: bank_t; s: source_t): op_t;
begin
  return store[b].cell[source_head(b, s)].op;
end;

function older_elsewhere(i: op_t): boolean;
begin
  return exists j: op_t do
    held[j].state = U_PARKED & held[j].bank != held[i].bank
    & same_pair(i, j) & held[j].stamp < held[i].stamp
  end;
end;

-- the lanes are alike here, so an offer is kept as a state of the micro-op
function free_lane(): boolean;
var n: 0..OPS;
begin
  n := 0;
  for i: op_t do
    if held[i].state = U_OFFERED then n := n + 1; endif;
  end;
  return n < LANES;
end;

function parked_count(b: bank_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: op_t do
    if waiting_reissue(i) then
      if held[i].bank = b then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function chain_ok(b: bank_t; head: entry_t; count: count_t; tail: entry_t; check_tail: boolean): boolean;
var e: entry_t; i: op_t; last: stamp_t; first: boolean;
begin
  e := head;
  first := true;
  for k: 1..FILLS+SPARE+1 do
    if k <= count then
      if !store[b].cell[e].used | isundefined(store[b].cell[e].op) then
        return false;
      endif;
      i := store[b].cell[e].op;
      if held[i].state != U_PARKED then
        return false;
      endif;
      if !first then
        if held[i].stamp <= last then return false; endif;
      endif;
      last := held[i].stamp;
      first := false;
      if k < count | check_tail then e := store[b].cell[e].next; endif;
    endif;
  end;
  return !check_tail | e = tail;
end;

-- every written entry holds a waiting micro-op that points back at it, and
-- each bank holds its list tails besides its parks
function ownership_ok(): boolean;
var holders: array [op_t] of count_t; used: count_t; i: op_t;
begin
  for j: op_t do holders[j] := 0; end;
  for b: bank_t do
    used := 0;
    for e: entry_t do
      if store[b].cell[e].used then
        used := used + 1;
        if !isundefined(store[b].cell[e].op) then
          i := store[b].cell[e].op;
          if !waiting_reissue(i) then return false; endif;
          if held[i].bank != b | held[i].entry != e then return false; endif;
          holders[i] := holders[i] + 1;
        endif;
      endif;
    end;
    if used != FILLS + 1 + parked_count(b) then return false; endif;
  end;
  for j: op_t do
    if waiting_reissue(j) != (holders[j] = 1) then return false; endif;
  end;
  return true;
end;

function lists_ok(): boolean;
begin
  return forall b: bank_t do
    (forall l: list_t do
       chain_ok(b, store[b].list[l].head, store[b].list[l].count, store[b].list[l].tail, true)
     end)
    & (forall k: ready_t do
         k > store[b].ready_len
         | chain_ok(b, store[b].ready[k].head, store[b].ready[k].count, 0, false)
       end)
  end;
end;

-- entry numbers carry no meaning, so each bank is renumbered in list order
-- after every change. Stale links and masks of offered entries are dropped.
procedure compact(b: bank_t);
var
  map: array [entry_t] of entry_t;
  placed: array [entry_t] of boolean;
  copy: array [entry_t] of cell_t;
  n: count_t;
  e: entry_t;
begin
  for k: entry_t do placed[k] := false; end;
  n := 0;

  -- lists, then detached lists, then offered entries
  for l: list_t do
    e := store[b].list[l].head;
    for k: 0..FILLS+SPARE do
      if k <= store[b].list[l].count then
        if !placed[e] then map[e] := n; placed[e] := true; n := n + 1; endif;
        if k < store[b].list[l].count then e := store[b].cell[e].next; endif;
      endif;
    end;
  end;
  for r: ready_t do
    if r <= store[b].ready_len then
      e := store[b].ready[r].head;
      for k: 1..FILLS+SPARE+1 do
        if k <= store[b].ready[r].count then
          if !placed[e] then map[e] := n; placed[e] := true; n := n + 1; endif;
          if k < store[b].ready[r].count then
            e := store[b].cell[e].next;
          else
            undefine store[b].cell[e].next;
          endif;
        endif;
      end;
    endif;
  end;
  for i: op_t do
    if (held[i].state = U_OFFERED | held[i].state = U_REFUSED) & held[i].bank = b then
      e := held[i].entry;
      undefine store[b].cell[e].next;
      undefine store[b].cell[e].mask;
      if !placed[e] then map[e] := n; placed[e] := true; n := n + 1; endif;
    endif;
  end;

  copy := store[b].cell;
  for k: entry_t do
    undefine store[b].cell[k];
    store[b].cell[k].used := false;
  end;
  for k: entry_t do
    if placed[k] then
      store[b].cell[map[k]] := copy[k];
      if !isundefined(copy[k].next) then
        store[b].cell[map[k]].next := map[copy[k].next];
      endif;
    endif;
  end;
  for l: list_t do
    store[b].list[l].head := map[store[b].list[l].head];
    store[b].list[l].tail := map[store[b].list[l].tail];
  end;
  for r: ready_t do
    if r <= store[b].ready_len then
      store[b].ready[r].head := map[store[b].ready[r].head];
    endif;
  end;
  for i: op_t do
    if waiting_reissue(i) & held[i].bank = b then
      held[i].entry := map[held[i].entry];
    endif;
  end;
end;

-- storage changes only in parks, fills, reads and reissues, so it is
-- checked there rather than in every state
procedure check_storage();
begin
  if !ownership_ok() then
    error "a parked micro-op is not held by exactly one entry";
  endif;
  if !lists_ok() then
    error "a list is broken or out of stamp order";
  endif;
end;

procedure clear_row(i: op_t);
begin
  for l: load_t do row[i].slot[l] := false; end;
  row[i].cancelled := false;
  for f: fill_t do
    row[i].mask[f] := false;
    row[i].need[f] := 0;
  end;
end;

procedure free_cell(b: bank_t; e: entry_t);
begin
  undefine store[b].cell[e];
  store[b].cell[e].used := false;
end;

-- only the order of stamps matters, so they are kept as ranks
procedure renumber();
var rank: array [op_t] of stamp_t;
begin
  for i: op_t do
    if held[i].state = U_PARKED then
      rank[i] := 0;
      for j: op_t do
        if held[j].state = U_PARKED then
          if held[j].stamp < held[i].stamp then rank[i] := rank[i] + 1; endif;
        endif;
      end;
    endif;
  end;
  for i: op_t do
    if held[i].state = U_PARKED then held[i].stamp := rank[i]; endif;
  end;
end;

function next_stamp(): stamp_t;
var n: stamp_t;
begin
  n := 0;
  for i: op_t do
    if held[i].state = U_PARKED then n := n + 1; endif;
  end;
  return n;
end;

-- write-ahead: the payload goes into the list's reserved tail, and a free
-- entry becomes the new tail
procedure append(b: bank_t; l: list_t; i: op_t; m: fill_set);
var t: entry_t; n: entry_t;
begin
  t := store[b].list[l].tail;
  store[b].cell[t].op := i;
  store[b].cell[t].mask := m;
  held[i].stamp := next_stamp();
  held[i].state := U_PARKED;
  held[i].bank := b;
  held[i].entry := t;
  held[i].pair_list := l;
  if l = FILLS then
    held[i].pair_gen := 0;
  else
    held[i].pair_gen := returned[l];
  endif;
  n := lowest_free(b);
  store[b].cell[n].used := true;
  store[b].cell[t].next := n;
  store[b].list[l].tail := n;
  store[b].list[l].count := store[b].list[l].count + 1;
  renumber();
end;

-- a refused micro-op is written into the always-ready tail, and the entry
-- that held it becomes the new tail, so no free entry is needed
procedure relink(i: op_t);
var b: bank_t; t: entry_t; e: entry_t;
begin
  b := held[i].bank;
  e := held[i].entry;
  t := store[b].list[FILLS].tail;
  store[b].cell[t].op := i;
  for f: fill_t do store[b].cell[t].mask[f] := false; end;
  store[b].cell[t].next := e;
  undefine store[b].cell[e].op;
  undefine store[b].cell[e].mask;
  undefine store[b].cell[e].next;
  store[b].list[FILLS].tail := e;
  store[b].list[FILLS].count := store[b].list[FILLS].count + 1;
  held[i].stamp := next_stamp();
  held[i].state := U_PARKED;
  held[i].entry := t;
  held[i].pair_list := FILLS;
  held[i].pair_gen := 0;
  held[i].relinked := true;
  renumber();
end;

procedure advance(b: bank_t; s: source_t; h: entry_t);
begin
  if s = 0 then
    store[b].ready[1].count := store[b].ready[1].count - 1;
    if store[b].ready[1].count = 0 then
      for k: ready_t do
        if k < store[b].ready_len then
          store[b].ready[k] := store[b].ready[k + 1];
        endif;
      end;
      undefine store[b].ready[store[b].ready_len];
      store[b].ready_len := store[b].ready_len - 1;
    else
      store[b].ready[1].head := store[b].cell[h].next;
    endif;
  else
    store[b].list[FILLS].head := store[b].cell[h].next;
    store[b].list[FILLS].count := store[b].list[FILLS].count - 1;
  endif;
end;

procedure release(i: op_t);
begin
  undefine held[i];
  held[i].state := U_LIVE;
end;

procedure wake_consumers(i: op_t);
begin
  for c: op_t do
    if op_dep[c][i] & queue[c] = Q_WAIT then
      if held[c].state != U_LIVE then
        error "wake of an entry that has been picked";
      endif;
      woken_by_op[c][i] := true;
      for l: load_t do
        row[c].slot[l] := row[c].slot[l] | row[i].slot[l];
      end;
      for f: fill_t do
        if row[i].mask[f] then
          row[c].mask[f] := true;
          if row[i].need[f] > row[c].need[f] then
            row[c].need[f] := row[i].need[f];
          endif;
        endif;
      end;
      if row[i].cancelled & !row[c].cancelled then
        row[c].cancelled := true;
        cancel_msg[c] := true;
      endif;
    endif;
  end;
end;

-- an issued micro-op whose row is clean can no longer be cancelled
procedure finish_clean();
begin
  for i: op_t do
    if queue[i] = Q_ISSUED & held[i].state = U_LIVE & no_slot(i) & !row[i].cancelled
       & !cancel_msg[i] then
      queue[i] := Q_DONE;
    endif;
  end;
end;

procedure apply_response(l: load_t);
var f: fill_t;
begin
  if !response[l].hit then
    f := response[l].fill;
    outstanding[f] := true;
    for i: op_t do
      if row[i].slot[l] then
        if !row[i].cancelled then
          row[i].cancelled := true;
          cancel_msg[i] := true;
        endif;
        row[i].mask[f] := true;
        if response[l].gen > row[i].need[f] then
          row[i].need[f] := response[l].gen;
        endif;
      endif;
    end;
  endif;
  for i: op_t do row[i].slot[l] := false; end;
  undefine response[l];
  response[l].valid := false;
  finish_clean();
end;

procedure apply_fill(f: fill_t);
begin
  if !outstanding[f] then
    error "fill of an ID that is not outstanding";
  endif;
  if fill_msg[f].gen != returned[f] + 1 then
    error "fill returned out of generation order";
  endif;
  outstanding[f] := false;
  for b: bank_t do
    if store[b].list[f].count > 0 then
      if store[b].ready_len = SPARE then
        error "ready queue overflow";
      endif;
      store[b].ready_len := store[b].ready_len + 1;
      store[b].ready[store[b].ready_len].head := store[b].list[f].head;
      store[b].ready[store[b].ready_len].count := store[b].list[f].count;
      store[b].list[f].head := store[b].list[f].tail;
      store[b].list[f].count := 0;
    endif;
  end;
  returned[f] := fill_msg[f].gen;
  undefine fill_msg[f];
  fill_msg[f].valid := false;
  check_storage();
  for b: bank_t do compact(b); end;
end;

procedure reset_all();
begin
  for i: op_t do
    queue[i] := Q_WAIT;
    for l: load_t do woken_by_load[i][l] := false; end;
    for p: op_t do woken_by_op[i][p] := false; end;
    cancel_msg[i] := false;
    clear_row(i);
    release(i);
  end;
  for l: load_t do
    undefine load[l];
    load[l].state := L_IDLE;
    undefine response[l];
    response[l].valid := false;
  end;
  for f: fill_t do
    cache[f].busy := false;
    cache[f].gen := 0;
    undefine fill_msg[f];
    fill_msg[f].valid := false;
    outstanding[f] := false;
    returned[f] := 0;
  end;
  for b: bank_t do
    for e: entry_t do
      undefine store[b].cell[e];
      store[b].cell[e].used := e <= FILLS;
    end;
    for l: list_t do
      store[b].list[l].head := l;
      store[b].list[l].tail := l;
      store[b].list[l].count := 0;
    end;
    undefine store[b].ready;
    store[b].ready_len := 0;
    store[b].pending := 0;
  end;
  next_bank := 0;
  undefine picked;
  picked_count := 0;
end;

-- dependency graphs in topological order, which loses nothing because the
-- rules treat micro-ops alike; a graph and its copy with the loads swapped
-- give the same start state
ruleset edges: 0..7; reads0: 1..3; reads1: 0..3; reads2: 0..3 do
startstate "graph"
  var reads: array [op_t] of 0..3; swapped: array [op_t] of 0..3; swap: boolean;
  begin
    reads[0] := reads0;
    reads[1] := reads1;
    reads[2] := reads2;
    for c: op_t do
      swapped[c] := (reads[c] % 2) * 2 + reads[c] / 2;
    end;
    swap := swapped[0] < reads[0]
      | swapped[0] = reads[0] & swapped[1] < reads[1]
      | swapped[0] = reads[0] & swapped[1] = reads[1] & swapped[2] < reads[2];
    for c: op_t do
      for p: op_t do
        op_dep[c][p] := false;
      end;
      for l: load_t do
        if swap then
          load_dep[c][l] := (swapped[c] / (l + 1)) % 2 = 1;
        else
          load_dep[c][l] := (reads[c] / (l + 1)) % 2 = 1;
        endif;
      end;
    end;
    if edges % 2 = 1 then op_dep[1][0] := true; endif;
    if (edges / 2) % 2 = 1 then op_dep[2][0] := true; endif;
    if (edges / 4) % 2 = 1 then op_dep[2][1] := true; endif;

    -- a micro-op without producers is never cancelled; such a graph is
    -- replaced by one that is explored anyway
    for c: op_t do
      if !(exists l: load_t do load_dep[c][l] end) & !(exists p: op_t do op_dep[c][p] end) then
        load_dep[c][0] := true;
      endif;
    end;
    reset_all();
  end;
end;

-- issue queue

-- a wake is applied in the cycle after the issue, before any consumer can
-- issue, so it is applied at once; a load that no micro-op reads changes
-- nothing that is checked, so it does not issue
ruleset l: load_t do
  rule "issue load"
    load[l].state = L_IDLE & exists c: op_t do load_dep[c][l] end
  ==>
  begin
    load[l].state := L_ISSUED;
    for c: op_t do
      if load_dep[c][l] & queue[c] = Q_WAIT then
        woken_by_load[c][l] := true;
        row[c].slot[l] := true;
      endif;
    end;
  end;
end;

ruleset i: op_t do
  rule "issue"
    queue[i] = Q_WAIT & can_issue(i)
  ==>
  begin
    queue[i] := Q_ISSUED;
    wake_consumers(i);
    finish_clean();
  end;
end;

ruleset i: op_t do
  rule "cancel seen"
    cancel_msg[i]
  ==>
  begin
    cancel_msg[i] := false;
    switch queue[i]
      case Q_WAIT, Q_ISSUED:
        queue[i] := Q_STOPPED;
      else
        error "cancel of an entry that is not waiting or issued";
    endswitch;
  end;
end;

function takeable(i: op_t): boolean;
begin
  return reserve_free() & (!READY_RESERVE | admissible(i));
end;

procedure refuse(i: op_t);
begin
  if queue[i] != Q_PARKED | held[i].state != U_OFFERED then
    error "refusal of a micro-op that is not offered";
  endif;
  held[i].state := U_REFUSED;
  if store[held[i].bank].pending = 0 then
    relink(i);
    check_storage();
    compact(held[i].bank);
  endif;
end;

procedure take(i: op_t; q: queue_state);
var b: bank_t;
begin
  if queue[i] != Q_PARKED then
    error "reissue of a micro-op that is not parked";
  endif;
  for f: fill_t do
    if held[i].mask[f] & returned[f] < held[i].need[f] then
      error "reissued before a fill in its mask returned";
    endif;
  end;
  b := held[i].bank;
  queue[i] := q;
  free_cell(b, held[i].entry);
  release(i);
  check_storage();
  compact(b);
end;

-- the ordinary entries are full of younger micro-ops that wait for these,
-- so a reissued micro-op can enter the reserve only
ruleset i: op_t do
  rule "take into the reserve"
    held[i].state = U_OFFERED & reserve_free() & (!READY_RESERVE | admissible(i))
  ==>
  begin
    take(i, Q_RESERVED);
  end;

  rule "refuse"
    RETRY & held[i].state = U_OFFERED & !takeable(i)
  ==>
  begin
    refuse(i);
  end;
end;

ruleset i: op_t do
  rule "reissued micro-op issues"
    queue[i] = Q_RESERVED & sources_written(i)
  ==>
  begin
    queue[i] := Q_DONE;
    wake_consumers(i);
  end;
end;

-- data cache

ruleset l: load_t; f: fill_t do
  rule "miss"
    load[l].state = L_ISSUED & (cache[f].busy | cache[f].gen < LOADS)
    & (!FILL_AFTER_APPLY | !fill_msg[f].valid)
  ==>
  begin
    if !cache[f].busy then
      cache[f].busy := true;
      cache[f].gen := cache[f].gen + 1;
    endif;
    load[l].state := L_MISS;
    load[l].fill := f;
    load[l].gen := cache[f].gen;
    response[l].valid := true;
    response[l].hit := false;
    response[l].fill := f;
    response[l].gen := cache[f].gen;
    if FILL_AFTER_APPLY then apply_response(l); endif;
  end;
end;

ruleset l: load_t do
  rule "hit"
    load[l].state = L_ISSUED
  ==>
  begin
    load[l].state := L_HIT;
    response[l].valid := true;
    response[l].hit := true;
    if FILL_AFTER_APPLY then apply_response(l); endif;
  end;
end;

ruleset f: fill_t do
  rule "fill"
    cache[f].busy & !fill_msg[f].valid
    & (!FILL_AFTER_APPLY
       | forall l: load_t do
           !(response[l].valid & !response[l].hit & response[l].fill = f)
         end)
  ==>
  begin
    cache[f].busy := false;
    fill_msg[f].valid := true;
    fill_msg[f].gen := cache[f].gen;
    if FILL_AFTER_APPLY then apply_fill(f); endif;
  end;
end;

-- without FILL_AFTER_APPLY a fill can overtake the response that named it;
-- a response that names a reused fill ID still comes after that fill
ruleset l: load_t do
  rule "apply response"
    response[l].valid
    & (response[l].hit | !fill_msg[response[l].fill].valid
       | fill_msg[response[l].fill].gen >= response[l].gen)
  ==>
  begin
    apply_response(l);
  end;
end;

ruleset f: fill_t do
  rule "apply fill"
    fill_msg[f].valid
  ==>
  begin
    apply_fill(f);
  end;
end;

-- replay unit

procedure check_send_order(i: op_t);
begin
  for j: op_t do
    if j != i & held[j].state = U_PARKED then
      if same_pair(i, j) & held[j].stamp < held[i].stamp then
        error "sent ahead of an older micro-op of its list pair";
      endif;
    endif;
  end;
  for p: op_t do
    if op_dep[i][p] & woken_by_op[i][p] & held[p].state = U_PARKED then
      if (CHECK_THREAD_ORDER | same_pair(i, p))
         & (CHECK_TIED_ORDER | !held[p].tied & !held[i].tied)
         & (CHECK_RELINKED_ORDER | !held[p].relinked & !held[i].relinked) then
        error "consumer sent ahead of its producer";
      endif;
    endif;
  end;
end;

-- parks alternate between the banks, and a full bank is passed over
function accepts(b: bank_t): boolean;
begin
  return room(b) & !relink_waiting(b);
end;

function bank_choice(b: bank_t): boolean;
begin
  return accepts(b) & (b = next_bank | !accepts(next_bank));
end;

function other_bank(b: bank_t): bank_t;
begin
  for o: bank_t do
    if o != b then return o; endif;
  end;
  return b;
end;

ruleset i: op_t; b: bank_t do
  rule "pick"
    pickable(i) & bank_choice(b) & (AGE_TIES | !producer_waits(i))
  ==>
  begin
    next_bank := other_bank(b);
    held[i].state := U_PICKED;
    held[i].bank := b;
    held[i].mask := row[i].mask;
    held[i].need := row[i].need;
    held[i].tied := producer_waits(i);
    held[i].relinked := false;
    store[b].pending := store[b].pending + 1;
    picked[picked_count] := i;
    picked_count := picked_count + 1;
    clear_row(i);
  end;
end;

-- the queue answers each pick with its payload two cycles later, and the
-- park is written in the next cycle, so parks follow the order of picks
rule "park"
  picked_count > 0
==>
var i: op_t; b: bank_t; target: list_t; stored: fill_set;
begin
  i := picked[0];
  if queue[i] != Q_STOPPED then
    error "pick of an entry that the queue has not stopped";
  endif;
  if held[i].state != U_PICKED then
    error "payload of an entry that was not picked";
  endif;
  queue[i] := Q_PARKED;
  b := held[i].bank;
  target := lowest_outstanding(held[i].mask);
  for f: fill_t do
    stored[f] := held[i].mask[f] & outstanding[f] & f != target;
  end;
  store[b].pending := store[b].pending - 1;
  for k: op_t do
    if k + 1 < picked_count then picked[k] := picked[k + 1]; endif;
  end;
  picked_count := picked_count - 1;
  undefine picked[picked_count];
  append(b, target, i, stored);
  check_storage();
  compact(b);
end;

-- a relink waits for the parks of picks made before the refusal
ruleset i: op_t do
  rule "relink refused micro-op"
    held[i].state = U_REFUSED & store[held[i].bank].pending = 0
  ==>
  begin
    relink(i);
    check_storage();
    compact(held[i].bank);
  end;
end;

ruleset b: bank_t; s: source_t do
  rule "reissue read"
    source_valid(b, s)
    & (lowest_outstanding(store[b].cell[source_head(b, s)].mask) != FILLS
       | !older_elsewhere(head_op(b, s)) & free_lane())
  ==>
  var h: entry_t; i: op_t; target: list_t; stored: fill_set;
  begin
    h := source_head(b, s);
    if !store[b].cell[h].used | isundefined(store[b].cell[h].op) then
      error "list walk reached an entry that holds no micro-op";
    endif;
    i := store[b].cell[h].op;
    if held[i].state != U_PARKED | held[i].bank != b | held[i].entry != h then
      error "list walk reached a micro-op parked elsewhere";
    endif;
    target := lowest_outstanding(store[b].cell[h].mask);
    for f: fill_t do
      stored[f] := store[b].cell[h].mask[f] & outstanding[f] & f != target;
    end;
    advance(b, s, h);
    if target != FILLS then
      free_cell(b, h);
      held[i].relinked := true;
      append(b, target, i, stored);
    else
      check_send_order(i);
      held[i].state := U_OFFERED;
      undefine held[i].stamp;
      renumber();
      if RETRY & !takeable(i) then
        refuse(i);
      endif;
    endif;
    check_storage();
    compact(b);
  end;
end;

rule "start again"
  (forall i: op_t do queue[i] = Q_DONE end)
  & (forall l: load_t do
       (load_written(l) | load[l].state = L_IDLE) & !response[l].valid
     end)
  & (forall f: fill_t do !fill_msg[f].valid & !cache[f].busy end)
==>
begin
  reset_all();
end;

invariant "the queue and the unit agree on parked micro-ops"
  forall i: op_t do
    (queue[i] = Q_PARKED) = waiting_reissue(i)
  end;

liveness "every micro-op issues and the queue drains"
  forall i: op_t do queue[i] = Q_DONE end;
