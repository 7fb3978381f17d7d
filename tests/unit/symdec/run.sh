#!/bin/sh
# Symbol decoder unit test over random seeds: ./tests/unit/symdec/run.sh [first_seed] [count] [build_dir]
# SIMULATE is the simulator command of tools/tools.mk, taking -f, --top, --seed and plusargs.
set -u
: "${SIMULATE:?set SIMULATE to the simulator command}"
first=${1:-1}
count=${2:-20}
build=${3:-build/unit/symdec}
mkdir -p "$build"
failed=0
seed=$first
while [ "$seed" -lt $((first + count)) ]; do
  vectors="$build/seed$seed"
  # every fourth seed uses the code whose copies reach 1,024 back
  directed=""
  [ $((seed % 4)) -eq 0 ] && directed="--lz77"
  python3 tests/unit/symdec/make_vectors.py --seed "$seed" $directed --out "$vectors" > "$vectors.txt" 2>&1 || { echo "seed $seed: vector generation failed"; failed=1; }
  $SIMULATE -f tests/unit/symdec/symdec.f --top tb_symdec --seed "$seed" +vectors="$vectors" > "$vectors.log" 2>&1
  if [ $? -ne 0 ] || ! grep -q '^PASS' "$vectors.log"; then
    echo "seed $seed: FAIL ($(cat "$vectors.txt"))"
    failed=1
  else
    echo "$(cat "$vectors.txt") / $(grep '^symdec' "$vectors.log" | sed 's/^symdec [^:]*: //')"
  fi
  seed=$((seed + 1))
done
[ "$failed" -eq 0 ] && echo "symdec unit test: PASS" || { echo "symdec unit test: FAIL"; exit 1; }
