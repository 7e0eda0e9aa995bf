const
  ROWS: 3;
  SLOTS: 2;
  PORTS: 2;
  FILLS: 2;
  AGEMAX: 15;
  RESERVE: 2;

  -- a load holds its slot from issue (t) to the end of t+6; the response
  -- comes in t+4 and is applied in W1 of t+6
  RESPONSE_AGE: 4;
  APPLY_AGE: 6;

  -- cycles a newly cancelled row waits before the picker may take it
  SETTLE: 2;
  -- cycles from the last response that names a fill ID to its fill
  FILL_GAP: 1;
  -- cycles from a pick to its payload, after which the queue reuses the entry
  PAYLOAD_AGE: 2;

  -- choices of one issue port: none, or an entry that issues, as a load or
  -- not, waking nothing or one of the other entries
  PORT_CHOICES: 1 + ROWS * 2 * ROWS;

type
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  port_t: 0..PORTS-1;
  fill_t: 0..FILLS-1;
  age_t: 0..AGEMAX;
  settle_t: 0..SETTLE;
  shadow_t: 0..APPLY_AGE;
  gap_t: 0..FILL_GAP;
  choice_t: 0..PORT_CHOICES-1;
  answer_t: 0..FILLS;
  answers_t: 0..(FILLS+1)*(FILLS+1)-1;
  fills_t: 0..(1 << FILLS)-1;
  phase_t: 0..2;

  slot_state: enum { S_FREE, S_RESERVED, S_BUSY };
  queue_state: enum { Q_WAIT, Q_ISSUED, Q_STOPPED, Q_PICKED };

  slot_rec: record
    state: slot_state;
    port: port_t;
    age: shadow_t;
    answered: boolean;
    hit: boolean;
    fill: fill_t;
  end;

  row_rec: record
    slot: array [slot_t] of boolean;
    cancelled: boolean;
    mask: array [fill_t] of boolean;
    age: age_t;
    settle: settle_t;
    -- the load values the entry consumed, and whether one of them missed
    uses: array [slot_t] of boolean;
    bad: boolean;
  end;

  wake_rec: record
    valid: boolean;
    index: row_t;
    load: boolean;
    slot: slot_t;
    wakes: boolean;
    consumer: row_t;
    uses: array [slot_t] of boolean;
    bad: boolean;
  end;

  entry_rec: record
    state: queue_state;
    count: shadow_t;
  end;

  cache_rec: record
    busy: boolean;
    quiet: gap_t;
  end;

var
  row: array [row_t] of row_rec;
  wake: array [port_t] of wake_rec;
  slot: array [slot_t] of slot_rec;
  grant: array [port_t] of boolean;
  grant_last: array [port_t] of boolean;
  cancel_out: array [row_t] of boolean;
  pick_out: array [row_t] of boolean;
  outstanding: array [fill_t] of boolean;
  fill_in: array [fill_t] of boolean;
  entry: array [row_t] of entry_rec;
  cache: array [fill_t] of cache_rec;
  phase: phase_t;
  port_choice: array [port_t] of choice_t;

function other_row(e: row_t; which: 0..ROWS-2): row_t;
begin
  if which < e then return which; else return which + 1; endif;
end;

function choice_valid(c: choice_t): boolean;
begin
  return c > 0;
end;

function choice_index(c: choice_t): row_t;
begin
  return (c - 1) / (2 * ROWS);
end;

function choice_load(c: choice_t): boolean;
begin
  return ((c - 1) / ROWS) % 2 = 1;
end;

function choice_wakes(c: choice_t): boolean;
begin
  return (c - 1) % ROWS > 0;
end;

function choice_consumer(c: choice_t): row_t;
begin
  return other_row(choice_index(c), (c - 1) % ROWS - 1);
end;

function clean(r: row_t): boolean;
begin
  return !row[r].cancelled & !row[r].bad
    & (forall s: slot_t do !row[r].slot[s] & !row[r].uses[s] end)
    & (forall f: fill_t do !row[r].mask[f] end);
end;

function reserved(k: port_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot[s].state = S_RESERVED then
      if slot[s].port = k then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function answer_of(a: answers_t; s: slot_t): answer_t;
begin
  if s = 0 then
    return a % (FILLS + 1);
  else
    return a / (FILLS + 1);
  endif;
end;

function port_legal(k: port_t; c: choice_t): boolean;
var e: row_t;
begin
  if !choice_valid(c) then return true; endif;
  e := choice_index(c);
  if entry[e].state != Q_WAIT then return false; endif;
  if choice_load(c) & !grant_last[k] then return false; endif;
  if choice_wakes(c) then
    if entry[choice_consumer(c)].state != Q_WAIT then return false; endif;
  endif;
  return true;
end;

-- an entry woken in a cycle does not issue in it, and issues on one port
function ports_legal(c0: choice_t; c1: choice_t): boolean;
begin
  if choice_valid(c0) & choice_valid(c1) then
    if choice_index(c0) = choice_index(c1) then return false; endif;
    if choice_wakes(c0) then
      if choice_consumer(c0) = choice_index(c1) then return false; endif;
    endif;
    if choice_wakes(c1) then
      if choice_consumer(c1) = choice_index(c0) then return false; endif;
    endif;
  endif;
  return true;
end;

-- a response comes exactly four cycles after each load
function cache_legal(a: answers_t; fl: fills_t): boolean;
begin
  for s: slot_t do
    if !(slot[s].state = S_BUSY & slot[s].age = RESPONSE_AGE) & answer_of(a, s) != 0 then
      return false;
    endif;
  end;
  for f: fill_t do
    if (fl / (1 << f)) % 2 = 1 then
      if !cache[f].busy | cache[f].quiet < FILL_GAP then return false; endif;
    endif;
  end;
  return true;
end;

procedure reset_all();
begin
  for r: row_t do
    for s: slot_t do
      row[r].slot[s] := false;
      row[r].uses[s] := false;
    end;
    row[r].cancelled := false;
    for f: fill_t do row[r].mask[f] := false; end;
    row[r].age := 0;
    row[r].settle := 0;
    row[r].bad := false;
    cancel_out[r] := false;
    pick_out[r] := false;
    entry[r].state := Q_WAIT;
    entry[r].count := 0;
  end;
  for k: port_t do
    undefine wake[k];
    wake[k].valid := false;
    grant[k] := false;
    grant_last[k] := false;
  end;
  for s: slot_t do
    undefine slot[s];
    slot[s].state := S_FREE;
  end;
  for f: fill_t do
    outstanding[f] := false;
    fill_in[f] := false;
    cache[f].busy := false;
    cache[f].quiet := 0;
  end;
end;

startstate "reset"
begin
  reset_all();
  phase := 0;
  undefine port_choice;
end;

ruleset c: choice_t do
  rule "port 0"
    phase = 0 & port_legal(0, c)
  ==>
  begin
    port_choice[0] := c;
    phase := 1;
  end;
end;

ruleset c: choice_t do
  rule "port 1"
    phase = 1 & port_legal(1, c) & ports_legal(port_choice[0], c)
  ==>
  begin
    port_choice[1] := c;
    phase := 2;
  end;
end;

ruleset a: answers_t; fl: fills_t do
rule "clock"
  phase = 2 & cache_legal(a, fl)
==>
var
  next: array [row_t] of row_rec;
  woken: array [row_t] of boolean;
  newly: array [row_t] of boolean;
  grew: array [row_t] of boolean;
  clearing: array [row_t] of boolean;
  chosen: array [row_t] of boolean;
  candidate: array [row_t] of boolean;
  in_wake: array [port_t] of wake_rec;
  marked: array [fill_t] of boolean;
  released: array [slot_t] of boolean;
  p: row_t;
  e: row_t;
  c: choice_t;
  answer: answer_t;
  best: row_t;
  found: boolean;
  taken: boolean;
  c0: choice_t;
  c1: choice_t;
begin
  c0 := port_choice[0];
  c1 := port_choice[1];
  undefine port_choice;
  phase := 0;

  -- W1 reads the rows as registered at the start of the cycle
  for r: row_t do
    next[r] := row[r];
    woken[r] := false;
    newly[r] := false;
    grew[r] := false;
    clearing[r] := pick_out[r];
  end;

  -- inheritance
  for k: port_t do
    if wake[k].valid then
      if wake[k].wakes then
        p := wake[k].index;
        e := wake[k].consumer;
        if entry[e].state = Q_PICKED | clearing[e] then
          error "wake reaches a picked row";
        endif;
        woken[e] := true;
        for s: slot_t do
          next[e].slot[s] := next[e].slot[s] | row[p].slot[s];
          next[e].uses[s] := next[e].uses[s] | wake[k].uses[s];
        end;
        for f: fill_t do
          if row[p].mask[f] & !next[e].mask[f] then
            next[e].mask[f] := true;
            grew[e] := true;
          endif;
        end;
        if row[p].cancelled & !next[e].cancelled then
          next[e].cancelled := true;
          newly[e] := true;
        endif;
        if wake[k].load then
          next[e].slot[wake[k].slot] := true;
          next[e].uses[wake[k].slot] := true;
        endif;
        next[e].bad := next[e].bad | wake[k].bad;
      endif;
    endif;
  end;

  -- hit clear, miss select, miss clear
  for f: fill_t do marked[f] := false; end;
  for s: slot_t do
    if slot[s].state = S_BUSY then
      if slot[s].age = APPLY_AGE then
        if !slot[s].answered then
          error "a load reaches W1 without a response";
        endif;
        if !slot[s].hit then
          marked[slot[s].fill] := true;
          for r: row_t do
            if next[r].slot[s] then
              if !next[r].cancelled then
                next[r].cancelled := true;
                newly[r] := true;
              endif;
              if !next[r].mask[slot[s].fill] then
                next[r].mask[slot[s].fill] := true;
                grew[r] := true;
              endif;
            endif;
            if next[r].uses[s] then next[r].bad := true; endif;
          end;
        endif;
      endif;
    endif;
  end;
  for s: slot_t do
    if slot[s].state = S_BUSY then
      if slot[s].age = APPLY_AGE then
        for r: row_t do
          next[r].slot[s] := false;
          next[r].uses[s] := false;
        end;
      endif;
    endif;
  end;

  -- wake age and settle count
  for r: row_t do
    if woken[r] then
      next[r].age := 0;
    elsif next[r].cancelled | exists s: slot_t do next[r].slot[s] end then
      if row[r].age < AGEMAX then next[r].age := row[r].age + 1; endif;
    else
      next[r].age := 0;
    endif;
    if newly[r] | grew[r] then
      next[r].settle := SETTLE;
    elsif row[r].settle > 0 then
      next[r].settle := row[r].settle - 1;
    endif;
  end;

  for r: row_t do
    if next[r].bad & !next[r].cancelled then
      error "an entry that consumed a missed load is not cancelled";
    endif;
  end;

  -- W0: the wakes of this cycle, with what each producer has consumed
  for k: port_t do
    if k = 0 then c := c0; else c := c1; endif;
    undefine in_wake[k];
    in_wake[k].valid := choice_valid(c);
    if choice_valid(c) then
      e := choice_index(c);
      in_wake[k].index := e;
      in_wake[k].load := choice_load(c);
      in_wake[k].wakes := choice_wakes(c);
      if choice_wakes(c) then
        in_wake[k].consumer := choice_consumer(c);
      endif;
      in_wake[k].uses := next[e].uses;
      in_wake[k].bad := next[e].bad;
    endif;
  end;

  -- the row of this cycle's pick is cleared after W1, so the clear wins
  for r: row_t do
    if clearing[r] then
      for s: slot_t do
        next[r].slot[s] := false;
        next[r].uses[s] := false;
      end;
      next[r].cancelled := false;
      for f: fill_t do next[r].mask[f] := false; end;
      next[r].age := 0;
      next[r].settle := 0;
      next[r].bad := false;
    endif;
  end;

  -- picker: up to two rows, oldest first, from the registered rows
  for r: row_t do
    chosen[r] := false;
  end;
  for n: 0..1 do
    for r: row_t do
      candidate[r] := row[r].cancelled & row[r].settle = 0 & !clearing[r] & !chosen[r]
        & forall s: slot_t do !row[r].slot[s] end;
    end;
    found := false;
    for r: row_t do
      if candidate[r] then
        if !found then
          found := true;
          best := r;
        elsif row[r].age > row[best].age then
          best := r;
        endif;
      endif;
    end;
    if found then
      chosen[best] := true;
    endif;
  end;

  -- slot tracker: release, responses, then this cycle's loads
  for s: slot_t do
    released[s] := false;
    if slot[s].state = S_BUSY then
      if slot[s].age = APPLY_AGE then
        for r: row_t do
          if next[r].slot[s] then
            error "a slot is freed while a row still holds its column";
          endif;
        end;
        undefine slot[s];
        slot[s].state := S_FREE;
        released[s] := true;
      else
        if slot[s].age = RESPONSE_AGE then
          answer := answer_of(a, s);
          slot[s].answered := true;
          slot[s].hit := answer = 0;
          if answer > 0 then
            slot[s].fill := answer - 1;
          endif;
        endif;
        slot[s].age := slot[s].age + 1;
      endif;
    endif;
  end;

  for k: port_t do
    if k = 0 then c := c0; else c := c1; endif;
    if choice_valid(c) & choice_load(c) then
      taken := false;
      for s: slot_t do
        if !taken & slot[s].state = S_RESERVED then
          if slot[s].port = k then
            taken := true;
            undefine slot[s];
            slot[s].state := S_BUSY;
            slot[s].port := k;
            slot[s].age := 1;
            slot[s].answered := false;
            in_wake[k].slot := s;
          endif;
        endif;
      end;
      if !taken then
        error "a granted load finds no reserved slot";
      endif;
    endif;
  end;

  -- a slot released in this cycle is reserved from the next one
  for k: port_t do
    for s: slot_t do
      if slot[s].state = S_FREE & !released[s] & reserved(k) < RESERVE then
        slot[s].state := S_RESERVED;
        slot[s].port := k;
      endif;
    end;
  end;

  for k: port_t do
    grant_last[k] := grant[k];
    if grant[k] then
      grant[k] := reserved(k) >= 2;
    else
      grant[k] := reserved(k) >= 1;
    endif;
  end;

  -- last cycle's fill counts the misses of this W1 too, and clears its ID
  -- even when one of them names it, since they belong to the generation that
  -- the fill returns
  for f: fill_t do
    if fill_in[f] & !(outstanding[f] | marked[f]) then
      error "a fill finds its ID not outstanding";
    endif;
    outstanding[f] := (outstanding[f] | marked[f]) & !fill_in[f];
  end;

  -- data cache: fills of this cycle, then responses, which may reuse an ID
  for f: fill_t do
    fill_in[f] := (fl / (1 << f)) % 2 = 1;
    if fill_in[f] then cache[f].busy := false; endif;
    if cache[f].quiet < FILL_GAP then cache[f].quiet := cache[f].quiet + 1; endif;
  end;
  for s: slot_t do
    answer := answer_of(a, s);
    if answer > 0 then
      cache[answer - 1].busy := true;
      cache[answer - 1].quiet := 1;
    endif;
  end;

  -- issue queue: issues, cancellations and picks shown in this cycle
  for r: row_t do
    if entry[r].state = Q_ISSUED | entry[r].state = Q_PICKED then
      entry[r].count := entry[r].count + 1;
    endif;
  end;
  for k: port_t do
    if k = 0 then c := c0; else c := c1; endif;
    if choice_valid(c) then
      entry[choice_index(c)].state := Q_ISSUED;
      entry[choice_index(c)].count := 0;
    endif;
  end;
  for r: row_t do
    if cancel_out[r] then
      if entry[r].state = Q_STOPPED | entry[r].state = Q_PICKED then
        error "a cancellation is reported twice";
      endif;
      entry[r].state := Q_STOPPED;
      entry[r].count := 0;
    endif;
    if clearing[r] then
      if entry[r].state != Q_STOPPED then
        error "a pick of an entry whose cancellation has not appeared";
      endif;
      entry[r].state := Q_PICKED;
      entry[r].count := 0;
    endif;
  end;

  -- registers take their new values
  for r: row_t do
    row[r] := next[r];
    cancel_out[r] := newly[r];
    pick_out[r] := chosen[r];
  end;
  for k: port_t do
    wake[k] := in_wake[k];
  end;

  -- an entry leaves the queue after its issue is final or its payload is sent
  for r: row_t do
    if entry[r].state = Q_ISSUED & entry[r].count = APPLY_AGE
       | entry[r].state = Q_PICKED & entry[r].count = PAYLOAD_AGE then
      if !clean(r) then
        error "an entry leaves the queue while its row is not clean";
      endif;
      entry[r].state := Q_WAIT;
      entry[r].count := 0;
    endif;
  end;
end;
end;

invariant "a free or reserved slot's column is clear in every row"
  forall s: slot_t do
    slot[s].state = S_BUSY | forall r: row_t do !row[r].slot[s] & !row[r].uses[s] end
  end;

invariant "each port holds at most its reserve"
  forall k: port_t do reserved(k) <= RESERVE end;

invariant "the fill table holds an ID that has returned"
  forall f: fill_t do !outstanding[f] | cache[f].busy | fill_in[f] end;
