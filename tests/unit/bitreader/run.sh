#!/bin/sh
# Bit reader unit test over random seeds: ./tests/unit/bitreader/run.sh [first_seed] [count] [build_dir]
# SIMULATE is the simulator command of tools/tools.mk, taking -f, --top, --seed and plusargs.
set -u
: "${SIMULATE:?set SIMULATE to the simulator command}"
first=${1:-1}
count=${2:-5}
build=${3:-build/unit/bitreader}
mkdir -p "$build"
failed=0
seed=$first
while [ "$seed" -lt $((first + count)) ]; do
  log="$build/seed$seed.log"
  $SIMULATE -f tests/unit/bitreader/bitreader.f --top tb_bitreader --seed "$seed" > "$log" 2>&1
  if [ $? -ne 0 ] || ! grep -q '^PASS' "$log"; then
    echo "seed $seed: FAIL"
    failed=1
  else
    grep '^bitreader' "$log"
  fi
  seed=$((seed + 1))
done
[ "$failed" -eq 0 ] && echo "bitreader unit test: PASS" || { echo "bitreader unit test: FAIL"; exit 1; }
