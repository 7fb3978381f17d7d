#!/bin/sh
# Throughput of the workload run on the RTL against the goal for bench_lane_msps in the locked limits
#
# Exit status: 0 at or above the goal, 1 below it, 2 a run that could not finish or be read. DESIGN_JSON names
# the design file and LIMITS_TOML the limits (design.json and signoff/edec.limits.toml by default).
set -u
cd "$(dirname "$0")/.." || exit 2
out=${1:-build/faults/workload_throughput}
mkdir -p "$out"
design=${DESIGN_JSON:-design.json}
limits=${LIMITS_TOML:-signoff/edec.limits.toml}

# goal
goal=$(python3 - "$limits" <<'PY'
import sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
print(next(goal["min"] for goal in limits["goal"] if goal["figure"] == "bench_lane_msps"))
PY
) || { echo "throughput: cannot run, no bench_lane_msps goal in $limits"; exit 2; }

# defines, then sources in the order of the design description, the PLL and RAM models, the bench
python3 - "$design" "$out/files.f" <<'PY' || { echo "throughput: cannot run, $design unreadable"; exit 2; }
import json, sys
design = json.load(open(sys.argv[1]))
defines = dict(design.get("defines") or {})
defines.update(design["bench"].get("defines") or {})
files = design["files"] + ["tb/models/edec_pll_model.sv", "tb/models/fakeram7_256x34.v",
                           "tb/models/fakeram7_2048x39.v", "tb/models/fakeram_256x64.v"] + design["bench"]["files"]
lines = [f"-D {name}" if value is None else f"-D {name}={value}" for name, value in defines.items()] + files
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY

# kit cells that the RTL instantiates (clock gates and test muxes)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
            asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v; do
    [ -f "$cells/$file" ] || { echo "throughput: cannot run, no cell model $cells/$file"; exit 2; }
    echo "-v $cells/$file" >> "$out/files.f"
done

# the bench's own clock period, as the sign-off passes it
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
timeout "${SIM_TIMEOUT:-900}" poppy sim -f "$out/files.f" --top edec_tb --timescale 1ns/1ps --seed 1 \
  --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" +test=workload +period_ns=$period > "$out/sim.log" 2>&1
status=$?
lane=$(sed -n 's/^FIGURE lane_msps \([0-9.]*\).*/\1/p' "$out/sim.log" | tail -1)
total=$(sed -n 's/^FIGURE msps \([0-9.]*\).*/\1/p' "$out/sim.log" | tail -1)
last=$(tail -1 "$out/sim.log")

# A run that failed on the sample-loop bound alone, with every other check passed, is slow rather
# than broken, so it is judged here as a throughput failure.
failures=$(grep -c '^BENCH FAIL at' "$out/sim.log")
bound=$(grep -c '^BENCH FAIL at [0-9.]* ns: sample loop bound: ' "$out/sim.log")
if [ $status -eq 0 ] && [ "$last" = "BENCH FAIL workload" ] && [ "$bound" -gt 0 ] && [ "$bound" -eq "$failures" ] &&
   grep -q "^checks: [0-9]*, failures: $bound\$" "$out/sim.log" && [ -n "$lane" ]; then
    grep '^BENCH FAIL at' "$out/sim.log"
    echo "throughput: FAIL, lane_msps $lane (msps $total) with a lane over the sample-loop bound, goal at least $goal"
    exit 1
fi

if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "throughput: cannot run, the workload run did not pass (exit $status, see $out/sim.log)"
    tail -5 "$out/sim.log"
    exit 2
fi

[ -n "$lane" ] || { echo "throughput: cannot run, no FIGURE lane_msps in $out/sim.log"; exit 2; }
if python3 -c "import sys; sys.exit(0 if $lane >= $goal else 1)"; then
    echo "throughput: PASS, lane_msps $lane (msps $total) against a goal of at least $goal"
else
    echo "throughput: FAIL, lane_msps $lane (msps $total) against a goal of at least $goal"
    exit 1
fi
