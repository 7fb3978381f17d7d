#!/bin/sh
# Every run of the top-level bench in poppy's four-state simulation, one after another
#
# usage: tools/bench_four_state.sh [OUT]; exit 0 when every run ends BENCH PASS, 1 otherwise, 2 when a run
# cannot be built or read. Each run's log is OUT/RUN.log. DESIGN_JSON names the design file (design.json by
# default), whose defines reach the simulator as -D.
set -u
cd "$(dirname "$0")/.." || exit 2
out=${1:-build/bench_four_state}
mkdir -p "$out"
design=${DESIGN_JSON:-design.json}

# defines, then sources in the order of the design description, the PLL and RAM models, the bench, the kit's cells
python3 - "$design" "$out/files.f" <<'PY' || { echo "four-state bench: cannot run, $design unreadable"; exit 2; }
import json, sys
design = json.load(open(sys.argv[1]))
defines = dict(design.get("defines") or {})
defines.update(design["bench"].get("defines") or {})
files = design["files"] + ["tb/models/edec_pll_model.sv", "tb/models/fakeram7_256x34.v",
                           "tb/models/fakeram7_2048x39.v", "tb/models/fakeram_256x64.v"] + design["bench"]["files"]
lines = [f"-D {name}" if value is None else f"-D {name}={value}" for name, value in defines.items()] + files
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
            asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v; do
    [ -f "$cells/$file" ] || { echo "four-state bench: cannot run, no cell model $cells/$file"; exit 2; }
    echo "-v $cells/$file" >> "$out/files.f"
done

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" | tr ' ' ',')
[ -n "$runs" ] || { echo "four-state bench: cannot run, no bench runs in $design"; exit 2; }

failed=0
total=0
for run in $runs; do
    name=$(echo "$run" | sed 's/^+//; s/,+/_/g; s/=/-/g')
    args=$(echo "$run" | tr ',' ' ')
    total=$((total + 1))
    timeout "${SIM_TIMEOUT:-1200}" poppy sim -f "$out/files.f" --top edec_tb --timescale 1ns/1ps --seed 1 \
      --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" $args +period_ns=$period > "$out/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && tail -1 "$out/$name.log" | grep -q "BENCH PASS"; then
        echo "PASS $run"
    else
        failed=$((failed + 1))
        echo "FAIL $run (exit $status): $(grep -m1 -E 'BENCH FAIL|Error|error' "$out/$name.log" | cut -c1-160)"
    fi
done
echo "four-state bench: $((total - failed)) of $total runs pass"
[ $failed -eq 0 ]
