#!/bin/sh
# Setup unit testbench: writes the cases, runs each with and without bit reader stalls,
# then checks that a corrupted expectation is caught.
set -u
: "${SIMULATE:?set SIMULATE to the simulator command}"
export PYTHONDONTWRITEBYTECODE=1
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/setup}
random_cases=${RANDOM_CASES:-20}
mkdir -p "$out"
rm -rf "$out/cases"
python3 "$root/tests/unit/setup/make_cases.py" "$out/cases" "$random_cases" || exit 1
cd "$root"
failures=0
runs=0
for name in $(cat "$out/cases/list.txt"); do
  for stall in 0 25; do
    runs=$((runs + 1))
    log="$out/cases/$name/run_stall$stall.log"
    if $SIMULATE -f tests/unit/setup/setup.f --top tb_setup --seed 1 +case="$out/cases/$name" +stall=$stall > "$log" 2>&1 \
        && grep -q "^PASS" "$log"; then
      grep "^PASS" "$log"
    else
      echo "FAIL $name stall $stall (see $log)"
      failures=$((failures + 1))
    fi
  done
done

# a pass after a failed pass and after a good one
for pair in "table_too_big full_table" "ended_early prefix_many" "bad_predictor coded_map" "prefix_lz77 lz77"; do
  set -- $pair
  runs=$((runs + 1))
  log="$out/cases/$2/run_after_$1.log"
  if $SIMULATE -f tests/unit/setup/setup.f --top tb_setup --seed 1 +first="$out/cases/$1" +case="$out/cases/$2" > "$log" 2>&1 \
      && grep -q "^PASS" "$log"; then
    echo "$(grep "^PASS" "$log") after $1"
  else
    echo "FAIL $2 after $1 (see $log)"
    failures=$((failures + 1))
  fi
done

# the bench must fail on a wrong table entry
log="$out/cases/main_l7/run_corrupt.log"
if $SIMULATE -f tests/unit/setup/setup.f --top tb_setup --seed 1 +case="$out/cases/main_l7" +corrupt=1 > "$log" 2>&1; then
  echo "FAIL the corrupted expectation passed"
  failures=$((failures + 1))
else
  echo "PASS corrupted expectation is caught"
fi

echo "setup unit: $runs runs, $failures failed"
[ "$failures" -eq 0 ]
