#!/bin/bash
# Equivalence of the flow's last netlist against the RTL: eqcheck on a reference written by gatesyn.
# usage: tools/equivalence.sh TOP NETLIST STAGES OUTDIR RTL...
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real
# folder, with its inputs one folder below.
set -euo pipefail
top=$1 netlist=$2 stages=$3 out=$4
shift 4
rtl=("$@")
root=$(pwd)
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in"
mkdir -p "$out/in"

# Reference, with the scan outputs taken off: the RTL drives them 0 and the layout rewires them.
libs=()
for lib in $SLOW_LIBS $SRAM_LIBS $PLL_LIB; do libs+=(--lib "$(realpath "$lib")"); done
gatesyn ref --top "$top" "${libs[@]}" --names flat --remove-port scan_out -o "$out/in/ref.v" --findings "$out/in/findings.txt" \
  $(for file in "${rtl[@]}"; do realpath "$file"; done) > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }

# Candidate: the netlist with the scan outputs taken off the same way
python3 "$root/tools/remove_ports.py" --port scan_out "$netlist" "$out/in/net.v"
cp -r "$(realpath "$stages")" "$out/in/stages"

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(for lib in $SLOW_LIBS $SRAM_LIBS $PLL_LIB; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')]
mode: replace
reset: {rst_n: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
golden_x: free
coarse_cells: true
clock: [ref_clk, scan_clk]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIVALENCE_WALL:-1200}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$out"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -15 run.log
exit $status
