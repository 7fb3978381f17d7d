#!/bin/bash
# Equivalence of the flow's last netlist against the RTL: eqcheck on a reference written by gatesyn.
# usage: tools/equivalence.sh TOP NETLIST STAGES OUTDIR RTL...
# With EQUIVALENCE_EXPECT=difference the run passes only if eqcheck finds the designs unequal (exit 1),
# which the self-test uses on a netlist with one gate changed.
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real
# folder, with its inputs one folder below.
set -euo pipefail
top=$1 netlist=$2 stages=$3 out=$4
shift 4
rtl=("$@")
root=$(pwd)
PLL_MODEL=${PLL_MODEL:-$(dirname "$PLL_LIB")/edec_pll.v}
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/prepare"
mkdir -p "$out/in/stages" "$out/prepare"
for input in "$netlist" "$stages/ladder.txt" "$PLL_MODEL"; do
  [ -s "$input" ] || { echo "equivalence: $input is missing or empty"; exit 1; }
done

# The PLL becomes ports on both sides, so that its clock can be named as a clock of the job and its
# input pins are compared as outputs. The hints get the same cut, or eqcheck leaves the ladder out.
cut_pll() {
  python3 "$root/tools/cut_macro.py" --model "$PLL_MODEL" --cell edec_pll --instance u_clocking.u_pll \
    --prefix macro_pll "$1" "$2"
}

# Reference, with the scan outputs taken off: the RTL drives them 0 and the layout rewires them.
libs=()
for lib in $SLOW_LIBS $SRAM_LIBS $PLL_LIB; do libs+=(--lib "$(realpath "$lib")"); done
gatesyn ref --top "$top" "${libs[@]}" --names slang --remove-port scan_out -o "$out/prepare/ref.v" \
  --findings "$out/prepare/findings.txt" $(for file in "${rtl[@]}"; do realpath "$file"; done) \
  > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }
cp "$out/prepare/ref.v.boxes" "$out/in/ref.v.boxes"

# The synchronizers whose reset is tied off are $adff cells in the reference; written as $dff they
# pair with the stages, where eqcheck 0.14.0 otherwise left their data open and ran out of time.
python3 "$root/tools/ref_plain_registers.py" "$out/prepare/ref.v" "$out/prepare/ref_plain.v"
cut_pll "$out/prepare/ref_plain.v" "$out/in/ref.v"

# Candidate: the netlist with the scan outputs taken off the same way
python3 "$root/tools/remove_ports.py" --port scan_out "$netlist" "$out/prepare/net.v"
cut_pll "$out/prepare/net.v" "$out/in/net.v"

# stages as hints
for file in "$(realpath "$stages")"/*; do
  case "$file" in
    *.v) cut_pll "$file" "$out/in/stages/$(basename "$file")" ;;
    *) cp "$file" "$out/in/stages/" ;;
  esac
done

# Keys that the synthesis hints ask of the job, such as clock_gates for a netlist with gates of its own
needs=$(sed -n 's/^# the job needs //p' "$stages/hints.lec" 2>/dev/null || true)

# The reference reads past the end of some arrays (x in the findings): dont_care lets the netlist
# take any value there, as synthesis may.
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
golden_x: dont_care
coarse_cells: true
clock: [ref_clk, scan_clk, macro_pll_clk_out]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIVALENCE_WALL:-600}
report_json: report.json
log_file: eqcheck.log
$needs
JOB

cd "$out"
rm -rf eqcheck.work.*
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep -v "search is at work" run.log | tail -8
echo "equivalence: eqcheck exit $status"

if [ "${EQUIVALENCE_EXPECT:-equal}" = difference ]; then
  if [ "$status" -eq 1 ]; then
    echo "equivalence: the changed netlist was found unequal, as it must be"
    exit 0
  fi
  echo "equivalence: the changed netlist was not found unequal (eqcheck exit $status)"
  exit 1
fi
exit $status
