#!/usr/bin/env bash
set -u

build=${1:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}
here=$(cd "$(dirname "$0")" && pwd)

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

passed=0
failed=0
start=$(date +%s)

graph='ruleset edges: 0..7; reads0: 1..3; reads1: 0..3; reads2: 0..3 do'
one_graph() {
  echo "s/$graph/ruleset edges: $1..$1; reads0: $2..$2; reads1: $3..$3; reads2: $4..$4 do/"
}

# run NAME MODEL EXPECTED [SED_EDIT...]
# EXPECTED is "pass" or the error message the run must stop with.  Every
# edit must change the model, so a stale edit fails instead of passing.
run() {
  local name=$1 model=$here/$2 expected=$3
  shift 3
  local src=$build/$name.m
  if ! cp "$model" "$src"; then
    echo "$name: FAIL, $model cannot be read"
    failed=$((failed + 1))
    return
  fi
  for edit in "$@"; do
    sed -e "$edit" "$src" > "$src.new"
    if cmp -s "$src" "$src.new"; then
      echo "$name: FAIL, edit does not apply: $edit"
      failed=$((failed + 1))
      return
    fi
    mv "$src.new" "$src"
  done

  # a run that must fail is small, and one thread gives the same shortest
  # trace every time
  local n=$threads
  [ "$expected" = pass ] || n=1
  if ! rumur --threads "$n" --pack-state off ${rumur_flags:-} --output "$build/$name.c" "$src" \
       > "$build/$name.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       > "$build/$name.cc.log" 2>&1; then
    echo "$name: FAIL, model does not build (see $build/$name.rumur.log)"
    failed=$((failed + 1))
    return
  fi

  local t0=$(date +%s) rc
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  rc=$?
  local seconds=$(( $(date +%s) - t0 ))
  local summary
  summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

  local ok=no
  if [ $rc -eq 124 ]; then
    summary="stopped after $limit s"
  elif [ "$expected" = pass ]; then
    [ $rc -eq 0 ] && grep -q 'No error found' "$build/$name.log" && ok=yes
  else
    [ $rc -ne 0 ] && grep -qF "$expected" "$build/$name.log" && ok=yes
  fi

  if [ $ok = yes ]; then
    passed=$((passed + 1))
    printf '%-26s ok    %4d s  %s\n' "$name" "$seconds" "$summary"
  else
    failed=$((failed + 1))
    printf '%-26s FAIL  %4d s  %s (expected: %s)\n' "$name" "$seconds" "$summary" "$expected"
  fi
}

# the models as specified. The liveness pass would take hours over every
# graph, so it runs only on the graphs of the reserve case.
no_liveness='/^liveness /,$d'
run messages          rpl_messages.m pass "$no_liveness"
run messages_full     rpl_messages.m pass "$no_liveness" 's/  SPARE: 2;/  SPARE: 1;/'
run messages_progress rpl_messages.m pass \
  's/ruleset edges: 0..7; reads0: 1..3; reads1: 0..3; reads2: 0..3 do/ruleset edges: 3..3; reads0: 1..1; reads1: 1..2; reads2: 1..2 do/'
run pipeline          rpl_pipeline.m pass

# each rule that the models added, removed again on the graph of its trace
run fill_early        rpl_messages.m "fill of an ID that is not outstanding" \
  's/  FILL_AFTER_APPLY: true;/  FILL_AFTER_APPLY: false;/' "$(one_graph 0 1 0 2)"
run reserve_deadlock  rpl_messages.m "deadlock" \
  's/  READY_RESERVE: true;/  READY_RESERVE: false;/' "$(one_graph 3 1 1 1)"
run no_retry          rpl_messages.m "deadlock" \
  's/  RETRY: true;/  RETRY: false;/' "$(one_graph 3 1 1 1)"
# without deadlock detection, so that the liveness check is seen to fail
rumur_flags="--deadlock-detection off"
run reserve_held      rpl_messages.m 'liveness property "every micro-op issues and the queue drains" violated' \
  's/  RESERVED_PRODUCERS: true;/  RESERVED_PRODUCERS: false;/' "$(one_graph 3 1 2 2)"
# the case as first described, with the producer's fill still outstanding:
# the search stops at the state that leads to the deadlock
run reserve_two_fills rpl_messages.m 'invariant "producer parked behind its consumers" failed' \
  's/  READY_RESERVE: true;/  READY_RESERVE: false;/' \
  's/  AGE_TIES: true;/  AGE_TIES: false;/' \
  's/    load\[l\].state = L_ISSUED & (cache\[f\].busy | cache\[f\].gen < LOADS)/    load[l].state = L_ISSUED \& f = l \& (cache[f].busy | cache[f].gen < LOADS)/' \
  '$a invariant "producer parked behind its consumers" !(queue[1] = Q_RESERVED \& queue[2] = Q_RESERVED \& held[0].state = U_PARKED \& outstanding[0]);' \
  "$(one_graph 3 1 2 2)"
rumur_flags=
run offer_order       rpl_messages.m "sent ahead of an older micro-op of its list pair" \
  's/       | !older_elsewhere(head_op(b, s)) \& free_lane())/       | free_lane())/' "$(one_graph 0 1 1 1)"
# the fill checked against the fill table alone, before the misses of its W1
run pipeline_fill_gap rpl_pipeline.m "a fill finds its ID not outstanding" \
  's/    if fill_in\[f\] & !(outstanding\[f\] | marked\[f\]) then/    if fill_in[f] \& !outstanding[f] then/'
# a fill in the cycle of the response that first names its ID
run pipeline_fill_same_cycle rpl_pipeline.m "a fill finds its ID not outstanding" \
  's/      if !cache\[f\].busy | cache\[f\].quiet < FILL_GAP then return false; endif;/      if !cache[f].busy \& !exists s: slot_t do answer_of(a, s) = f + 1 end then return false; endif;/'

# orders that the specification does not promise
run always_ready      rpl_messages.m "consumer sent ahead of its producer" \
  's/  CHECK_THREAD_ORDER: false;/  CHECK_THREAD_ORDER: true;/' "$(one_graph 1 1 0 0)"
run age_tie           rpl_messages.m "consumer sent ahead of its producer" \
  's/  CHECK_TIED_ORDER: false;/  CHECK_TIED_ORDER: true;/' "$(one_graph 1 1 0 0)"
run relink_stamp      rpl_messages.m "consumer sent ahead of its producer" \
  's/  CHECK_RELINKED_ORDER: false;/  CHECK_RELINKED_ORDER: true;/' "$(one_graph 1 3 0 3)"

# broken designs, so that every check is seen to fail
run data_early        rpl_messages.m "reissued before a fill in its mask returned" \
  's/    target := lowest_outstanding(store\[b\].cell\[h\].mask);/    target := FILLS;/' \
  "$(one_graph 1 3 0 0)"
run detach_keeps_list rpl_messages.m "a list is broken or out of stamp order" \
  's/^ *store\[b\].list\[f\].head := store\[b\].list\[f\].tail;//' "$(one_graph 0 1 0 2)"
run write_back_stamp  rpl_messages.m "a list is broken or out of stamp order" \
  's/  held\[i\].stamp := next_stamp();/  held[i].stamp := 0;/' "$(one_graph 0 1 1 1)"
run take_keeps_entry  rpl_messages.m "a parked micro-op is not held by exactly one entry" \
  's/^  free_cell(b, held\[i\].entry);//' "$(one_graph 0 1 0 2)"
run pick_unseen       rpl_messages.m "pick of an entry that the queue has not stopped" \
  's/  return held\[i\].state = U_LIVE & row\[i\].cancelled & no_slot(i) & !cancel_msg\[i\];/  return held[i].state = U_LIVE \& row[i].cancelled \& no_slot(i);/' \
  "$(one_graph 0 1 0 2)"
run pipeline_settle   rpl_pipeline.m "wake reaches a picked row" \
  's/  SETTLE: 2;/  SETTLE: 0;/'
run pipeline_grant    rpl_pipeline.m "a granted load finds no reserved slot" \
  's/      grant\[k\] := reserved(k) >= 2;/      grant[k] := reserved(k) >= 1;/'
run pipeline_order    rpl_pipeline.m "an entry that consumed a missed load is not cancelled" \
  's/            if next\[r\].slot\[s\] then/            if row[r].slot[s] then/'
run pipeline_twice    rpl_pipeline.m "a cancellation is reported twice" \
  's/              if !next\[r\].cancelled then/              if true then/'
run pipeline_column   rpl_pipeline.m "a slot is freed while a row still holds its column" \
  '/-- hit clear, miss select, miss clear/,/-- wake age and settle count/ s/          next\[r\].slot\[s\] := false;/          next[r].slot[s] := next[r].slot[s] \& !slot[s].hit;/'
run pipeline_fill_keeps_id rpl_pipeline.m 'invariant "the fill table holds an ID that has returned" failed' \
  's/    outstanding\[f\] := (outstanding\[f\] | marked\[f\]) & !fill_in\[f\];/    outstanding[f] := outstanding[f] \& !fill_in[f] | marked[f];/'

echo "model runs took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
