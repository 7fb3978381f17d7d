#!/bin/bash
# Equivalence of the flow's last netlist against the RTL: eqcheck on a reference written by gatesyn.
# usage: tools/equivalence.sh TOP NETLIST STAGES OUTDIR RTL...
# With EQUIVALENCE_EXPECT=difference the run passes only if eqcheck finds the designs unequal (exit 1),
# which the self-test uses on a netlist with one gate changed. The self-test also runs the gates job on an
# ungated copy with the arms of one enable multiplexer swapped, which must be found unequal too.
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real
# folder, with its inputs one folder below.
set -Eeuo pipefail
trap 'echo "equivalence: a preparation step failed at line $LINENO"; exit 2' ERR
top=$1 netlist=$2 stages=$3 out=$4
shift 4
rtl=("$@")
root=$(pwd)
PLL_MODEL=${PLL_MODEL:-$(dirname "$PLL_LIB")/edec_pll.v}
SYNTHESIS_GATES=${SYNTHESIS_GATES:-'clockgate$_*'}
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/prepare"
mkdir -p "$out/in/stages" "$out/prepare"
for input in "$netlist" "$stages/ladder.txt" "$PLL_MODEL"; do
  [ -s "$input" ] || { echo "equivalence: $input is missing or empty"; exit 2; }
done
all_libs=$(for lib in $SLOW_LIBS $SRAM_LIBS $PLL_LIB; do realpath "$lib"; done)

# The PLL becomes ports on both sides, so that its clock can be named as a clock of the job and its
# input pins are compared as outputs. The hints get the same cut, or eqcheck leaves the ladder out.
cut_pll() {
  python3 "$root/tools/cut_macro.py" --model "$PLL_MODEL" --cell edec_pll --instance u_clocking.u_pll \
    --prefix macro_pll "$1" "$2"
}

# The level's defines, such as its lane count, go ahead of the RTL in a file of their own.
if [ -n "${RTL_DEFINES:-}" ]; then
  for define in $RTL_DEFINES; do echo "\`define ${define%%=*} ${define#*=}"; done > "$out/prepare/defines.sv"
  rtl=("$out/prepare/defines.sv" "${rtl[@]}")
fi

# Reference, with the scan outputs taken off: the RTL drives them 0 and the layout rewires them.
libs=()
for lib in $all_libs; do libs+=(--lib "$lib"); done
gatesyn ref --top "$top" "${libs[@]}" --names slang --remove-port scan_out -o "$out/prepare/ref.v" \
  --findings "$out/prepare/findings.txt" $(for file in "${rtl[@]}"; do realpath "$file"; done) \
  > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 2; }
cp "$out/prepare/ref.v.boxes" "$out/in/ref.v.boxes"

# The synchronizers whose reset is tied off are $adff cells in the reference; written as $dff they
# pair with the stages, where eqcheck 0.14.0 otherwise left their data open and ran out of time.
python3 "$root/tools/ref_plain_registers.py" "$out/prepare/ref.v" "$out/prepare/ref_plain.v"
cut_pll "$out/prepare/ref_plain.v" "$out/in/ref.v"

# Candidate: the netlist with the scan outputs taken off the same way
python3 "$root/tools/remove_ports.py" --port scan_out "$netlist" "$out/prepare/net.v"

# Spare cells have tied inputs and drive nothing but the scan chain, which is not shifted while
# scan_en is held at 0; they are dropped by name, and the chain is joined around each spare flop.
# The lockup latch only passes the chain from one clock tree to the other, so it becomes a wire.
python3 "$root/tools/equivalence_candidate.py" $(for lib in $all_libs; do echo --liberty "$lib"; done) \
  --spares '\.spare_[0-9]+_' --bypass 'scan_lockup_*' "$out/prepare/net.v" "$out/prepare/net_plain.v"
cut_pll "$out/prepare/net_plain.v" "$out/in/net.v"

# The stages end before synthesis puts in its clock gates, so the ladder pairs none of the gated
# registers and the flat job ends without an answer. The RTL is proved against a copy of the candidate
# in which those gates are enables again, and that copy against the candidate, register by register.
python3 "$root/tools/ungate_clocks.py" --gates "$SYNTHESIS_GATES" "$out/in/net.v" "$out/in/ungated.v"

# stages as hints
for file in "$(realpath "$stages")"/*; do
  case "$file" in
    *.v) cut_pll "$file" "$out/in/stages/$(basename "$file")" ;;
    *) cp "$file" "$out/in/stages/" ;;
  esac
done

# Keys that the synthesis hints ask of the job, such as clock_gates for a netlist with gates of its own
needs=$(sed -n 's/^# the job needs //p' "$stages/hints.lec" 2>/dev/null || true)
liberty="[$(for lib in $all_libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]"

# gates job: an ungated copy against the candidate, with each library gate taken as an enable
gates_job() {
  cat > "$out/$1.yaml" <<JOB
input_paths:
  - ['in/$2', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $liberty
registers: paired
clock: [ref_clk, scan_clk, macro_pll_clk_out]
constants: {scan_en: 0}
control_rule: off
clock_gates: as_enables
threads: ${THREADS:-4}
budget_wall_s: ${EQUIVALENCE_WALL:-600}
report_json: $1_report.json
log_file: $1_eqcheck.log
JOB
}
gates_job gates ungated.v

# RTL job: the reference against the ungated copy. The reference reads past the end of some arrays
# (x in the findings): dont_care lets the netlist take any value there, as synthesis may.
cat > "$out/rtl.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/ungated.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $liberty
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
report_json: rtl_report.json
log_file: rtl_eqcheck.log
$needs
JOB

trap - ERR
cd "$out"
run_job() {
  local name=$1 start status
  rm -rf eqcheck.work.*
  start=$(date +%s)
  eqcheck --config "$name.yaml" > "$name.log" 2>&1 && status=0 || status=$?
  grep -v "search is at work" "$name.log" | tail -4
  echo "equivalence: $name job, exit $status after $(($(date +%s) - start)) s"
  return $status
}

run_job gates && gates=0 || gates=$?
if [ "$gates" -ne 0 ]; then
  # Without the gates job the RTL job says nothing of the netlist itself.
  echo "equivalence: the ungated copy does not stand for the netlist, so no answer"
  status=2
else
  run_job rtl && status=0 || status=$?
fi

# On a netlist that differs from the RTL the ladder of stages stalls and the job ends without an
# answer. The same job without the stages finds such a difference, with a trace, or ends unanswered.
if [ "$status" -eq 2 ] && [ "$gates" -eq 0 ]; then
  sed -e '/^hints:/d' -e 's/^report_json: rtl_report.json/report_json: search_report.json/' \
    -e 's/^log_file: rtl_eqcheck.log/log_file: search_eqcheck.log/' rtl.yaml > search.yaml
  run_job search && search=0 || search=$?
  if [ "$search" -le 1 ]; then
    status=$search
  fi
fi
echo "equivalence: exit $status (0 equivalent, 1 not equivalent, 2 no answer)"

if [ "${EQUIVALENCE_EXPECT:-equal}" = difference ]; then
  if [ "$status" -ne 1 ]; then
    echo "equivalence: the changed netlist was not found unequal (exit $status)"
    exit 1
  fi
  echo "equivalence: the changed netlist was found unequal, as it must be"

  # the gates job on an ungated copy with the arms of its first enable multiplexer swapped
  python3 - in/ungated.v in/ungated_fault.v <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(ungated_data_0_mux \(\.A1\()(\w+)(\), \.A2\([^()]*\), \.B1\()(\w+)(\))",
                      lambda match: match.group(1) + match.group(4) + match.group(3) + match.group(2) + match.group(5),
                      text, count=1)
if count != 1:
    sys.exit("equivalence: no multiplexer ungated_data_0_mux to change")
open(sys.argv[2], "w").write(text)
PY
  gates_job gates_fault ungated_fault.v
  run_job gates_fault && fault=0 || fault=$?
  if [ "$fault" -ne 1 ]; then
    echo "equivalence: the ungated copy with one multiplexer changed was not found unequal (exit $fault)"
    exit 1
  fi
  echo "equivalence: the ungated copy with one multiplexer changed was found unequal, as it must be"
  exit 0
fi
exit $status
