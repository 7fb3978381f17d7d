#!/bin/sh
# Workload run on the RTL with the activity probe of checks/power_probe.py bound in
#
# Writes OUT/sim.log and OUT/power_activity.log (one line a core cycle). Exit status: 0 when the
# bench passed and the probe wrote its log, 2 otherwise. DESIGN_JSON names the design file (design.json by
# default), whose defines reach the simulator as -D.
set -u
cd "$(dirname "$0")/.." || exit 2
registers=${1:-build/flow/synth/registers.txt}
out=${2:-build/power_activity}
mkdir -p "$out"
design=${DESIGN_JSON:-design.json}

# probe from the register record
python3 checks/power_probe.py --registers "$registers" --out "$out" || { echo "power activity: cannot run, no probe"; exit 2; }

# defines, then sources in the order of the design description, the PLL and RAM models, the bench, the probe
python3 - "$design" "$out/files.f" <<'PY' || { echo "power activity: cannot run, $design unreadable"; exit 2; }
import json, sys
design = json.load(open(sys.argv[1]))
defines = dict(design.get("defines") or {})
defines.update(design["bench"].get("defines") or {})
files = design["files"] + ["tb/models/edec_pll_model.sv", "tb/models/fakeram7_256x34.v",
                           "tb/models/fakeram7_2048x39.v", "tb/models/fakeram_256x64.v"] + design["bench"]["files"]
lines = [f"-D {name}" if value is None else f"-D {name}={value}" for name, value in defines.items()] + files
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
echo "$out/probe.sv" >> "$out/files.f"

# kit cells that the RTL instantiates (clock gates and test muxes)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
            asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v; do
    [ -f "$cells/$file" ] || { echo "power activity: cannot run, no cell model $cells/$file"; exit 2; }
    echo "-v $cells/$file" >> "$out/files.f"
done

# the bench's clock period, as the sign-off passes it
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
rm -f "$out/power_activity.log"
timeout "${SIM_TIMEOUT:-1800}" poppy sim -f "$out/files.f" --top edec_tb --timescale 1ns/1ps --seed 1 \
  --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" +test=workload +period_ns=$period \
  +power_log="$out/power_activity.log" > "$out/sim.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! tail -1 "$out/sim.log" | grep -q "BENCH PASS"; then
    echo "power activity: cannot run, the workload run did not pass (exit $status, see $out/sim.log)"
    tail -5 "$out/sim.log"
    exit 2
fi
[ -s "$out/power_activity.log" ] || { echo "power activity: cannot run, the probe wrote no $out/power_activity.log"; exit 2; }
echo "power activity: $(wc -l < "$out/power_activity.log") core cycles logged in $out/power_activity.log"
