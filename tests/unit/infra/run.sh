#!/bin/sh
# Unit tests of the top-level infrastructure: lint, each testbench, and each testbench again
# with a deliberately wrong expectation, which must fail.
#
# SIMULATE names the simulator hook (default tools/simulate), taking -f, --top, --seed and plusargs.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/infra}
simulate=${SIMULATE:-$root/tools/simulate}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"
cd "$root"
failures=0

if [ ! -x "$simulate" ]; then
  echo "no simulator hook at $simulate"
  exit 1
fi

# Lint of the top with everything below it, for both lane counts. Errors anywhere fail, and so
# do warnings in the files of the top-level infrastructure.
rtl="rtl/edec_pkg.sv $(ls rtl/*.sv | grep -v edec_pkg.sv)"
infra="edec\.sv|edec_ingest|edec_merge|edec_regs|edec_clocking|edec_sync2|edec_reset_sync|edec_reset_mux|edec_clock_mux|edec_clock_gate|edec_sram_"
for lanes in 4 3; do
  log="$build/lint_$lanes.log"
  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module edec \
    -GLANES=$lanes $rtl views/edec_pll/edec_pll.v tb/models/fakeram7_256x34.v \
    tb/models/fakeram7_2048x39.v tb/models/fakeram_256x64.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
    $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v > "$log" 2>&1
  if ! grep -q "^%" "$log" && ! [ -s "$log" ]; then
    echo "lint LANES=$lanes: pass"
  elif grep "^%" "$log" | grep -v "%Error: Exiting" | grep -q "^%Error" \
       || grep "^%Warning" "$log" | grep -E "rtl/($infra)" | grep -q .; then
    echo "lint LANES=$lanes: FAIL (see $log)"
    failures=$((failures + 1))
  else
    echo "lint LANES=$lanes: pass for the infrastructure, warnings elsewhere in $log"
  fi
done

kit_cells="-v $cells/asap7sc7p5t_AO_RVT_TT_201020.v
-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
models="tb/models/edec_pll_model.sv tb/models/fakeram7_256x34.v tb/models/fakeram7_2048x39.v
tb/models/fakeram_256x64.v"

# run NAME TOP FILES...: the bench must print "NAME PASS", and fail with +inject_fault
run() {
  name=$1
  top=$2
  shift 2
  list="$build/$top.f"
  printf '%s\n' "$@" | tr ' ' '\n' | sed '/^$/d' \
    | awk '$0 == "-v" { getline file; print "-v " file; next } { print }' > "$list"
  log="$build/$top.log"
  if "$simulate" -f "$list" --top "$top" --seed 1 > "$log" 2>&1 && grep -q "$name PASS" "$log"; then
    echo "$top: pass"
  else
    echo "$top: FAIL (see $log)"
    failures=$((failures + 1))
  fi
  if "$simulate" -f "$list" --top "$top" --seed 1 +inject_fault > "$log.fault" 2>&1; then
    echo "$top: the injected fault was not caught"
    failures=$((failures + 1))
  fi
}

run tb_regs tb_regs rtl/edec_pkg.sv rtl/edec_sync2.sv rtl/edec_regs.sv tests/unit/infra/tb_regs.sv
run tb_ingest tb_ingest rtl/edec_pkg.sv rtl/edec_ingest.sv tests/unit/infra/tb_ingest.sv
run tb_ingest tb_ingest_3 rtl/edec_pkg.sv rtl/edec_ingest.sv tests/unit/infra/tb_ingest.sv \
  tests/unit/infra/tb_ingest_3.sv
run tb_merge tb_merge rtl/edec_pkg.sv rtl/edec_clock_gate.sv rtl/edec_sram_256x64.sv tb/models/fakeram_256x64.v \
  rtl/edec_merge.sv tests/unit/infra/tb_merge.sv "$kit_cells"
run tb_clocking tb_clocking rtl/edec_sync2.sv rtl/edec_reset_mux.sv rtl/edec_reset_sync.sv rtl/edec_clock_mux.sv \
  rtl/edec_clocking.sv tb/models/edec_pll_model.sv tests/unit/infra/tb_clocking.sv "$kit_cells"
run tb_top_smoke tb_top_smoke $rtl $models "$kit_cells" tests/unit/infra/tb_top_smoke.sv

if [ "$failures" -ne 0 ]; then
  echo "infra unit tests: $failures failed"
  exit 1
fi
echo "infra unit tests: all passed"
