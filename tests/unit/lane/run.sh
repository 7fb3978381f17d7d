#!/bin/sh
# Lane unit tests: lint, the sample loop against its own vectors, and whole
# passes from the reference model through one lane. Work goes to build/lane.
set -eu
: "${SIMULATE:?set SIMULATE to the simulator command}"
cd "$(dirname "$0")/../../.."
out=${1:-build/lane/unit}
mkdir -p "$out"
failed=0

# the lane's sources: package, wrappers, entropy unit and the lane itself
rtl="rtl/edec_pkg.sv rtl/edec_clock_gate.sv rtl/edec_sram_256x34.sv rtl/edec_sram_2048x39.sv rtl/edec_sram_256x64.sv
     rtl/edec_bitreader.sv $(ls rtl/edec_symdec*.sv) $(ls rtl/edec_lane*.sv)"

run() {
    name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1 && grep -q '^PASS' "$out/$name.log"; then
        echo "pass  $name  $(grep '^RESULT' "$out/$name.log" || true)"
    else
        echo "FAIL  $name  (see $out/$name.log)"
        failed=1
    fi
}

# lint
if verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-MULTITOP tests/unit/lane/lint.vlt \
        $rtl tb/models/fakeram7_256x34.v tb/models/fakeram7_2048x39.v \
        tb/models/fakeram_256x64.v tests/unit/lane/icg_model.sv --top-module edec_lane \
        > "$out/lint.log" 2>&1; then
    echo "pass  lint"
else
    echo "FAIL  lint  (see $out/lint.log)"
    failed=1
fi

# sample loop
python3 tests/unit/lane/make_vectors.py --shape workload --seed 2 --out "$out/loop_workload" > /dev/null
run loop_workload $SIMULATE -f tests/unit/lane/loop.f --top tb_lane_loop +vectors="$out/loop_workload"
for seed in 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20; do
    python3 tests/unit/lane/make_vectors.py --seed $seed --out "$out/loop_$seed" > /dev/null
    run loop_$seed $SIMULATE -f tests/unit/lane/loop.f --top tb_lane_loop +vectors="$out/loop_$seed"
done

for token in 0x80000 0x200000 0x40001; do
    for seed in 3 8 12; do
        name=range_${seed}_$token
        python3 tests/unit/lane/make_vectors.py --seed $seed --fault-token $token --out "$out/$name" > /dev/null
        run $name $SIMULATE -f tests/unit/lane/loop.f --top tb_lane_loop +vectors="$out/$name"
    done
done

# whole passes
for case in small groups palette local locals faults leaves failed setup wide lz77 prefix prefix_lz77 workload \
        one_group header_cut; do
    python3 tests/unit/lane/make_lane_case.py --case $case --out "$out/case_$case" > /dev/null
    run $case $SIMULATE $rtl -f tests/unit/lane/lane.f --top tb_lane +case="$out/case_$case" +stall=40
done

# the reference model's cases, every section on this lane
for folder in tests/cases/*/; do
    case=$(basename "$folder")
    python3 tests/unit/lane/make_lane_case.py --from-case "$folder" --out "$out/model_$case" > /dev/null
    run model_$case $SIMULATE $rtl -f tests/unit/lane/lane.f --top tb_lane +case="$out/model_$case" +stall=40
done

# the merge unit taking a beat only now and then
run faults_stalled $SIMULATE $rtl -f tests/unit/lane/lane.f --top tb_lane +case="$out/case_faults" +stall=98

# one lane's rate on the workload: two groups of 256 x 64 samples, four-node paths
awk '/^RESULT/ { printf "lane_msps %.2f (%d samples in %d cycles at 850 MHz)\n", $5 * 850 / $7, $5, $7 }' \
    "$out/workload.log"

# the bench must catch a wrong expectation
cp -r "$out/case_small" "$out/case_broken"
sed -i '5s/^\(.\{46\}\)./\1f/' "$out/case_broken/expect.hex"
if $SIMULATE $rtl -f tests/unit/lane/lane.f --top tb_lane +case="$out/case_broken" > "$out/broken.log" 2>&1 \
        || ! grep -q '^PASS' "$out/broken.log"; then
    if grep -q 'FAIL' "$out/broken.log"; then
        echo "pass  broken expectation is caught"
    else
        echo "FAIL  broken expectation run did not report (see $out/broken.log)"
        failed=1
    fi
else
    echo "FAIL  broken expectation passed"
    failed=1
fi

exit $failed
