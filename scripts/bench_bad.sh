#!/usr/bin/env bash
# runs each failing variant of tests/cases/bench_bad.txt and expects BENCH FAIL with its text
set -u

cases=$1
build=$2
sim=${SIM_BENCH:?SIM_BENCH is not set}
mkdir -p "$build" || exit 1

files=$build/files.f
python3 - > "$files" <<'PY' || exit 1
import json
design = json.load(open("design.json"))
print("tb/models/ICGx1_ASAP7_75t_R.sv")
print("\n".join(design["files"] + design["bench"]["files"]))
PY
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1

passed=0
failed=0
number=0
while IFS= read -r line; do
  case $line in ''|'#'*) continue ;; esac
  number=$((number + 1))
  plusargs=${line%%|*}
  expected=${line#*|}
  expected=${expected# }
  plusargs=$(echo $plusargs)
  log=$build/variant_$number.log
  $sim -f "$files" $(printf '+%s ' $plusargs | sed 's/++/+/g') +period_ns=$period > "$log" 2>&1
  rc=$?
  if [ $rc -ne 0 ] && grep -q '^BENCH FAIL' "$log" && grep -qF "$expected" "$log"; then
    passed=$((passed + 1))
    echo "ok    $plusargs: $(grep -m1 '^BENCH FAIL' "$log" | cut -c1-150)"
  else
    failed=$((failed + 1))
    echo "FAIL  $plusargs: exit $rc, expected BENCH FAIL with \"$expected\" (see $log)"
  fi
done < "$cases"

echo "$passed of $number failing variants failed as expected"
[ $number -gt 0 ] && [ $failed -eq 0 ]
