#!/bin/sh
# Gate-level scan shift and four-state reset simulations in poppy, and their self-tests
#
# Exit status: 0 pass, 1 a miss found in the design, 2 a run that could not finish or be read.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
threads=${THREADS:-4}
sim_timeout=${SIM_TIMEOUT:-900}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_files="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
ram_models="tb/models/fakeram7_256x34.v tb/models/fakeram7_2048x39.v tb/models/fakeram_256x64.v"

usage() {
  echo "usage: $0 scan|reset|scan-selftest|reset-selftest NETLIST DIR (NETLIST may be 'rtl' for reset)"
  exit 2
}

cannot_run() {
  echo "$1" >&2
  [ -n "${summary:-}" ] && echo "$1" >> "$summary"
  exit 2
}

# The kit has models of its RVT cells only. The LVT and SLVT cells behave alike, so the run
# compiles renamed copies of the RVT models, made in the run folder.
cell_models() {
  mkdir -p "$1/cells"
  for file in $kit_files; do
    [ -f "$cells/$file" ] || cannot_run "no cell model $cells/$file"
    echo "-v $cells/$file"
  done
  for vt in L SL; do
    for file in $kit_files; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells/$file"
    done > "$1/cells/asap7_$vt.v"
    echo "-v $1/cells/asap7_$vt.v"
  done
  # Taps of a placed netlist have no model and no pins; each gets an empty module.
  for vt in R L SL; do
    echo "module TAPCELL_ASAP7_75t_$vt; endmodule"
  done > "$1/cells/asap7_taps.v"
  echo "-v $1/cells/asap7_taps.v"
}

# simulate DIR TOP FILELIST: the simulator's log in DIR/sim.log, its exit status in sim_status
simulate() {
  start=$(date +%s)
  timeout "$sim_timeout" poppy sim -f "$3" --top "$2" --seed 1 --threads "$threads" --build-threads "$threads" \
    -nospecify > "$1/sim.log" 2>&1
  sim_status=$?
  sim_seconds=$(($(date +%s) - start))
  [ "$sim_status" -eq 124 ] && cannot_run "simulation timed out after $sim_timeout s (see $1/sim.log)"
}

# judge LOG RESULT COUNT PASS_LINE FAIL_LINE [NOTE]: 0, 1 or 2 from the testbench's own lines.
# COUNT result lines must be there, and every other line must be one the testbench prints.
judge() {
  log=$1
  known="$2|$4|${6:-$2}|ERROR: tb/[a-z_]+\.sv:[0-9]+: .*|       Time: [0-9]+  Scope: [A-Za-z_.]+"
  unparsed=$(grep -v -E "^($known)$" "$log" | head -1)
  [ -n "$unparsed" ] && { echo "unparsed line in $log: $unparsed"; return 2; }
  lines=$(grep -c -E "^($2)$" "$log")
  [ "$lines" -eq "$3" ] || { echo "$log has $lines result lines, $3 expected"; return 2; }
  if [ "$sim_status" -eq 0 ] && grep -q -E "^$4$" "$log" && ! grep -q "^ERROR" "$log" \
     && ! grep -E "^($2)$" "$log" | grep -q -v "pass$"; then
    return 0
  fi
  if [ "$sim_status" -eq 1 ] && grep -q -E "^ERROR: tb/[a-z_]+\.sv:[0-9]+: $5$" "$log"; then
    return 1
  fi
  echo "simulator exit $sim_status without a readable verdict in $log"
  return 2
}

# trace NETLIST DIR: chain map and plusargs from the netlist
trace() {
  start=$(date +%s)
  python3 checks/scan_chains.py "$1" --map "$2/chains.tsv" --plusargs "$2/chains.args" \
    --members "$2/chain_members.tsv" > "$2/trace.log" 2>&1
  trace_status=$?
  trace_seconds=$(($(date +%s) - start))
  cat "$2/trace.log"
}

# shift_run NETLIST DIR PLUSARGS: the shift testbench, with its verdict written to the summary
shift_run() {
  list="$2/scan.f"
  {
    cell_models "$2"
    for file in $ram_models; do echo "-v $file"; done
    echo "tb/models/edec_pll_model.sv"
    echo "$1"
    echo "tb/scan_shift_tb.sv"
    echo "-f $3"
  } > "$list"
  simulate "$2" scan_shift_tb "$list"
  judge "$2/sim.log" "scan chain [0-9]+: length [0-9]+, inversion [01], [0-9]+ bits checked, [0-9]+ mismatches, [0-9]+ unknown: (pass|FAIL)" \
    16 "SCAN SHIFT PASS: 16 chains, [0-9]+ shifts" "SCAN SHIFT FAIL: [0-9]+ of 16 chains" >> "$summary"
  verdict=$?
  grep -E "^scan chain [0-9]+:|^SCAN SHIFT|^ERROR: tb/.*SCAN SHIFT" "$2/sim.log" >> "$summary"
  return $verdict
}

begin() {
  mkdir -p "$2" || exit 2
  summary="$2/summary.txt"
  : > "$summary"
  if [ "$1" != rtl ]; then
    [ -f "$1" ] || cannot_run "no netlist $1"
    echo "netlist $1, sha256 $(sha256sum "$1" | cut -c1-16), $(date -u '+%Y-%m-%d %H:%M UTC'), $threads threads" >> "$summary"
  else
    echo "RTL of ${DESIGN_JSON:-design.json}, $(date -u '+%Y-%m-%d %H:%M UTC'), $threads threads" >> "$summary"
  fi
  command -v poppy > /dev/null || cannot_run "no simulator (poppy) on PATH"
}

finish() {
  case $1 in
    0) word=PASS ;;
    1) word=MISS ;;
    *) word=ERROR ;;
  esac
  echo "$2: $word, $3 (summary in $summary)" | tee -a "$summary"
  exit "$1"
}

scan() {
  begin "$1" "$2"
  trace "$1" "$2"
  cat "$2/trace.log" >> "$summary"
  case $trace_status in
    0) ;;
    1) finish 1 "scan shift" "the chain trace failed in $trace_seconds s, no simulation" ;;
    *) cannot_run "the chain trace could not read $1 (see $2/trace.log)" ;;
  esac
  shift_run "$1" "$2" "$2/chains.args"
  verdict=$?
  finish $verdict "scan shift" "trace $trace_seconds s, simulation $sim_seconds s"
}

reset() {
  begin "$1" "$2"
  design=$1
  if [ "$1" = rtl ]; then
    # the level's defines, such as its lane count, come first
    design=$(python3 - "${DESIGN_JSON:-design.json}" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
defines = design.get("defines") or {}
print("\n".join([f"+define+{name}={value}" for name, value in defines.items()] + design["files"]))
PY
) || cannot_run "no RTL file list in ${DESIGN_JSON:-design.json}"
  fi
  list="$2/reset.f"
  {
    cell_models "$2"
    for file in $ram_models; do echo "-v $file"; done
    echo "tb/models/edec_pll_model.sv"
    echo "$design"
    echo "tb/reset_x_tb.sv"
  } > "$list"
  simulate "$2" reset_x_tb "$list"
  judge "$2/sim.log" "reset-x [a-z_]+(\[[0-9]\])?: [0-9]+ check points, [0-9]+ unknown; [0-9]+ reference-edge samples, [0-9]+ unknown: (pass|FAIL)" \
    10 "RESET X PASS: 10 control outputs known through [0-9.]+ us after rst_n release" "RESET X FAIL: [0-9]+ of 10 control outputs, [0-9]+ sequence errors" \
    "reset-x: check point '[^']*' at [0-9.]+ ns, [0-9]+ core clock edges in the [0-9]+ ns before" >> "$summary"
  verdict=$?
  grep -E "^reset-x|^RESET X|^ERROR: tb/" "$2/sim.log" | grep -v "^ERROR: tb/.*check point" >> "$summary"
  finish $verdict "reset x ($1)" "simulation $sim_seconds s"
}

# mutate DIR NAME OPTION...: a bad copy of the netlist in DIR/NAME.v
mutate() {
  directory=$1
  name=$2
  shift 2
  python3 tests/netlist_mutant.py "$@" "$directory/$name.v" > "$directory/$name.mutant.log" 2>&1 \
    || cannot_run "no bad netlist $name: $(cat "$directory/$name.mutant.log")"
  tee -a "$selftest_summary" < "$directory/$name.mutant.log"
}

# caught NAME STATUS PATTERN FILE: a bad input counts as caught on a miss (exit 1) with the expected text
caught() {
  if [ "$2" -eq 1 ] && grep -q -E "$3" "$4"; then
    echo "self-test $1: caught" | tee -a "$selftest_summary"
  else
    echo "self-test $1: NOT CAUGHT (exit $2, see $4)" | tee -a "$selftest_summary"
    selftest_failures=$((selftest_failures + 1))
  fi
}

scan_selftest() {
  mkdir -p "$2" || exit 2
  selftest_summary="$2/summary.txt"
  : > "$selftest_summary"
  selftest_failures=0

  # one SI pin moved onto another flop's scan input net: the trace must find the cut
  mutate "$2" moved_si --move-scan-input "$1"
  (scan "$2/moved_si.v" "$2/moved_si")
  caught "moved scan input" $? "^scan chains: FAIL" "$2/moved_si/summary.txt"

  # one scan flop without clock: the trace passes and the simulation must see unknown bits
  mutate "$2" open_clock --open-scan-clock "$1"
  (scan "$2/open_clock.v" "$2/open_clock")
  caught "open scan clock" $? "^ERROR: tb/.*SCAN SHIFT FAIL" "$2/open_clock/summary.txt"
  if ! grep -q "every chain complete" "$2/open_clock/summary.txt"; then
    echo "self-test open scan clock: the chain trace should have passed" | tee -a "$selftest_summary"
    selftest_failures=$((selftest_failures + 1))
  fi

  # the good netlist against a map that makes chain 5 one flop longer
  (
    begin "$1" "$2/long_map"
    trace "$1" "$2/long_map"
    [ "$trace_status" -eq 0 ] || cannot_run "the chain trace failed on $1"
    awk -F= '$1 == "+scan_length_5" { print $1 "=" $2 + 1; next } { print }' "$2/long_map/chains.args" \
      > "$2/long_map/long.args"
    grep -q "^+scan_length_5=" "$2/long_map/long.args" || cannot_run "no chain 5 in the map"
    shift_run "$1" "$2/long_map" "$2/long_map/long.args"
    finish $? "scan shift with chain 5 one flop longer in the map" "simulation $sim_seconds s"
  )
  caught "map one flop too long" $? "^scan chain 5: .*FAIL$" "$2/long_map/summary.txt"

  if [ "$selftest_failures" -ne 0 ]; then
    echo "scan self-test: FAIL, $selftest_failures of 3 bad inputs not caught" | tee -a "$selftest_summary"
    exit 1
  fi
  echo "scan self-test: PASS, 3 of 3 bad inputs caught" | tee -a "$selftest_summary"
}

reset_selftest() {
  mkdir -p "$2" || exit 2
  selftest_summary="$2/summary.txt"
  : > "$selftest_summary"
  selftest_failures=0

  # the cell that drives reg_ack with its inputs open: reg_ack must be seen unknown
  mutate "$2" open_reg_ack --open-driver reg_ack "$1"
  (reset "$2/open_reg_ack.v" "$2/open_reg_ack")
  caught "open reg_ack driver" $? "^reset-x reg_ack: .*FAIL$" "$2/open_reg_ack/summary.txt"

  if [ "$selftest_failures" -ne 0 ]; then
    echo "reset x self-test: FAIL, the bad input was not caught" | tee -a "$selftest_summary"
    exit 1
  fi
  echo "reset x self-test: PASS, 1 of 1 bad inputs caught" | tee -a "$selftest_summary"
}

[ $# -eq 3 ] || usage
case $1 in
  scan) scan "$2" "$3" ;;
  reset) reset "$2" "$3" ;;
  scan-selftest) scan_selftest "$2" "$3" ;;
  reset-selftest) reset_selftest "$2" "$3" ;;
  *) usage ;;
esac
