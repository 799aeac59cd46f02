#!/bin/bash
# =============================================================================
# run.sh : build and run the control unit testbenches with Verilator
# =============================================================================

# Run from the repository root:
#     bash tests/unit/control/run.sh [BUILD [RTL [BENCH ...]]]
# BUILD defaults to build/control/unit, RTL to rtl and the benches to all
# three. The exit status is 1 when a bench reports a failure (BENCH FAIL or a
# failed assertion), and 2 when a bench does not build or a run ends without
# a verdict, which the planted faults of tests/unit/run.sh tell apart.

set -u
build=${1:-build/control/unit}
rtl=${2:-rtl}
shift $(($# < 2 ? $# : 2))
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(record_path_tb parser_tb sequencer_tb)
fi
mkdir -p "$build"
failed=0
broken=0

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------

run_bench() {
  local top=$1
  shift
  local files=("$@")
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$build/$top" -o "$top" "${files[@]}" \
      > "$build/$top.build.log" 2>&1; then
    echo "$top: build failed, see $build/$top.build.log"
    broken=1
    return
  fi
  local seed log code
  for seed in 1 2 3; do
    log=$build/$top.seed$seed.log
    timeout 600 "$build/$top/$top" +seed=$seed > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      echo "$top seed $seed: pass"
    elif grep -q "^BENCH FAIL\|%Error: .*Assertion failed" "$log"; then
      echo "$top seed $seed: FAIL, see $log"
      grep -m 1 "^BENCH FAIL\|%Error: .*Assertion failed" "$log"
      failed=1
    else
      echo "$top seed $seed: no verdict (exit $code), see $log"
      broken=1
    fi
  done
}

unit=tests/unit/control
cells=$unit/clock_gate_cell.sv

for top in "${benches[@]}"; do
  case $top in
    record_path_tb)
      run_bench record_path_tb $unit/record_path_tb.sv "$rtl/output_arbiter.sv" \
        "$rtl/output_fifo.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/clock_gate.sv" $cells
      ;;
    parser_tb)
      run_bench parser_tb $unit/parser_tb.sv "$rtl/stream_parser.sv" "$rtl/control_registers.sv" \
        "$rtl/clock_gate.sv" $cells
      ;;
    sequencer_tb)
      run_bench sequencer_tb $unit/sequencer_tb.sv "$rtl/hop_sequencer.sv" "$rtl/clock_gate.sv" \
        $cells
      ;;
    *)
      echo "$top: no such bench"
      broken=1
      ;;
  esac
done

if ((broken)); then
  exit 2
fi
exit $failed
