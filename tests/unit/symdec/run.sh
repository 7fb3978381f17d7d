#!/bin/sh
# Symbol decoder unit test over random seeds, then directed codes: ./tests/unit/symdec/run.sh [first_seed] [count] [build_dir]
# SIMULATE is the simulator command of tools/tools.mk, taking -f, --top, --seed and plusargs.
set -u
: "${SIMULATE:?set SIMULATE to the simulator command}"
first=${1:-1}
count=${2:-20}
build=${3:-build/unit/symdec}
mkdir -p "$build"
failed=0

# run NAME SEED GENERATOR_OPTIONS [-- PLUSARGS]
run() {
  vectors="$build/$1"
  seed=$2
  shift 2
  options=""
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    options="$options $1"
    shift
  done
  [ $# -gt 0 ] && shift
  python3 tests/unit/symdec/make_vectors.py --seed "$seed" $options --out "$vectors" > "$vectors.txt" 2>&1 || { echo "$vectors: vector generation failed"; failed=1; }
  $SIMULATE -f tests/unit/symdec/symdec.f --top tb_symdec --seed "$seed" +vectors="$vectors" "$@" > "$vectors.log" 2>&1
  if [ $? -ne 0 ] || ! grep -q '^PASS' "$vectors.log"; then
    echo "$vectors: FAIL ($(cat "$vectors.txt"))"
    failed=1
  else
    echo "$(cat "$vectors.txt") / $(grep '^symdec' "$vectors.log" | sed 's/^symdec [^:]*: //')"
  fi
}

seed=$first
while [ "$seed" -lt $((first + count)) ]; do
  # every fourth seed uses the code whose copies reach 1,024 back
  if [ $((seed % 4)) -eq 0 ]; then
    run "seed$seed" "$seed" --lz77
  else
    run "seed$seed" "$seed"
  fi
  seed=$((seed + 1))
done

# directed codes with the source at full rate and a start every 11 cycles
for directed in long wide ans_wide fault; do
  for seed in $first $((first + 1)); do
    run "${directed}_$seed" "$seed" --directed "$directed" -- +full_rate
  done
done

# the same values from a starved source, so that C7's and C8's takes wait for bits
for directed in wide ans_wide; do
  run "${directed}_slow_$first" "$first" --directed "$directed" -- +slow_source
done

[ "$failed" -eq 0 ] && echo "symdec unit test: PASS" || { echo "symdec unit test: FAIL"; exit 1; }
