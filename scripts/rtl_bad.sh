#!/usr/bin/env bash
# runs the bench on broken copies of the RTL, as tests/cases/rtl_bad.txt lists them
set -u

cases=$1
build=$2
sim=${SIM_BENCH:?SIM_BENCH is not set}
source=.
rm -rf "$build"
mkdir -p "$build" || exit 1

# file list of a copy of the RTL
file_list() {
  python3 - "$1" <<'PY'
import json, sys
design = json.load(open("design.json"))
rtl = sys.argv[1]
print("tb/models/ICGx1_ASAP7_75t_R.sv")
print("\n".join(f.replace("rtl/", rtl + "/", 1) for f in design["files"]))
print("\n".join(design["bench"]["files"]))
PY
}

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
file_list $source/rtl > "$build/files.f" || exit 1

run() {
  local files=$1 plusargs=$2 log=$3
  $sim -f "$files" $(printf '+%s ' $plusargs | sed 's/++/+/g') +period_ns=$period > "$log" 2>&1
}

# each run that a case uses must pass on the unbroken copy, so that a failure is the variant's
passed=0
failed=0
number=0
declare -A seen
while IFS= read -r line; do
  case $line in ''|'#'*) continue ;; esac
  plusargs=$(echo ${line#*|})
  plusargs=$(echo ${plusargs%%|*})
  [ -n "${seen[$plusargs]:-}" ] && continue
  seen[$plusargs]=1
  number=$((number + 1))
  log=$build/reference_$number.log
  run "$build/files.f" "$plusargs" "$log"
  if [ $? -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    echo "ok    unbroken, $plusargs: BENCH PASS"
  else
    failed=$((failed + 1))
    echo "FAIL  unbroken, $plusargs: no BENCH PASS (see $log)"
  fi
done < "$cases"

# a case ends in BENCH FAIL with its text, or passes where the text is BENCH PASS (a variant shown to change nothing)
number=0
while IFS= read -r line; do
  case $line in ''|'#'*) continue ;; esac
  number=$((number + 1))
  variant=$(echo ${line%%|*})
  rest=${line#*|}
  plusargs=$(echo ${rest%%|*})
  expected=${rest#*|}
  expected=${expected# }
  copy=$build/$variant
  if [ ! -d $copy ]; then
    mkdir -p $copy
    cp -r $source/rtl $copy/
    patch -s -p1 -d $copy < tests/cases/rtl_bad/$variant.patch || { echo "FAIL  $variant: tests/cases/rtl_bad/$variant.patch does not apply"; failed=$((failed + 1)); continue; }
    file_list $copy/rtl > $copy/files.f || exit 1
  fi
  log=$build/case_$number.log
  run $copy/files.f "$plusargs" "$log"
  rc=$?
  if [ "$expected" = "BENCH PASS" ]; then
    if [ $rc -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      echo "ok    $variant, $plusargs: BENCH PASS as expected"
    else
      failed=$((failed + 1))
      echo "FAIL  $variant, $plusargs: expected BENCH PASS (see $log)"
    fi
  elif [ $rc -ne 0 ] && grep -q '^BENCH FAIL' "$log" && grep -qF "$expected" "$log"; then
    passed=$((passed + 1))
    echo "ok    $variant, $plusargs: $(grep -m1 '^BENCH FAIL' "$log" | cut -c1-150)"
  else
    failed=$((failed + 1))
    echo "FAIL  $variant, $plusargs: exit $rc, expected BENCH FAIL with \"$expected\" (see $log)"
  fi
done < "$cases"

echo "$passed of $number variant cases behaved as listed"
[ $number -gt 0 ] && [ $failed -eq 0 ]
