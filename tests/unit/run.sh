#!/usr/bin/env bash
# =============================================================================
# run.sh : every unit testbench, with planted faults that must fail
# =============================================================================

# Run from the repository root. The build folder defaults to build/unit.

set -u
build=${1:-build/unit}
mkdir -p "$build"
passed=0
failed=0
failures=()

expect() {
  local outcome=$1 name=$2
  shift 2
  local log="$build/$name.log"
  "$@" > "$log" 2>&1
  local code=$?
  if { [ "$outcome" = pass ] && [ $code -eq 0 ]; } || { [ "$outcome" = fail ] && [ $code -ne 0 ]; }; then
    passed=$((passed + 1))
    echo "unit $name: $outcome as expected"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "unit $name: exit $code, expected $outcome, see $log"
  fi
}

# ----------------------------------------------------------------------------
# Control units
# ----------------------------------------------------------------------------

expect pass control bash tests/unit/control/run.sh "$build/control"

# A planted fault is applied to a copy of rtl/ and must be reported by the
# bench itself. A patch that does not apply, a copy that does not build or a
# run without a verdict returns 0, so that the step fails.
control_fault() {
  local fault=$1 bench=$2
  local copy=$build/faults/$fault
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl" || return 0
  patch --batch --forward --fuzz=0 -p1 -d "$copy" < "tests/cases/faults/$fault.patch" || return 0
  bash tests/unit/control/run.sh "$copy/build" "$copy/rtl" "$bench"
  case $? in
    1) return 1 ;;
    0) echo "$fault: not caught by $bench" ;;
    *) echo "$fault: $bench did not build or run to a verdict" ;;
  esac
  return 0
}

expect fail fault_parser_window_cover control_fault parser_window_cover parser_tb
expect fail fault_record_drop_count control_fault record_drop_count record_path_tb
expect fail fault_sequencer_search_ending control_fault sequencer_search_ending sequencer_tb
expect fail fault_sequencer_hop_count control_fault sequencer_hop_count sequencer_tb
expect fail fault_sequencer_skip_order control_fault sequencer_skip_order sequencer_tb

# ----------------------------------------------------------------------------
# Frame side
# ----------------------------------------------------------------------------

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

frame_build() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert +define+FUNCTIONAL \
    --top-module frame_tb -Mdir "$build/frame/obj" -o frame_tb \
    tests/unit/frame/frame_tb.sv rtl/input_ring.sv rtl/frame_loader.sv rtl/fft_engine.sv \
    rtl/quantizer.sv rtl/sram_512x64.sv rtl/sram_512x32.sv rtl/clock_gate.sv rtl/mult_iso.sv \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
}

# The bench exits 0 on BENCH FAIL, so its last line decides.
frame_case() {
  local vectors=$1
  shift
  python3 tests/unit/frame/make_vectors.py "$@" "$vectors" || return 1
  "$build/frame/obj/frame_tb" +vectors="$vectors" > "$vectors/bench.log" 2>&1 || return 1
  cat "$vectors/bench.log"
  grep -q '^BENCH PASS' "$vectors/bench.log" && ! grep -q 'BENCH FAIL\|%Error' "$vectors/bench.log"
}

mkdir -p "$build/frame"
expect pass frame_build frame_build
expect pass frame_tone frame_case "$build/frame/tone" tone
expect pass frame_stress frame_case "$build/frame/stress" stress
expect fail frame_tone_corrupt frame_case "$build/frame/tone_corrupt" tone --corrupt

# ----------------------------------------------------------------------------
# History side
# ----------------------------------------------------------------------------

expect pass history python3 tests/unit/history/check_history.py --build "$build/history"
expect fail history_injected python3 tests/unit/history/check_history.py --inject-error \
  --build "$build/history_injected"

# ----------------------------------------------------------------------------
# Floorplan plan
# ----------------------------------------------------------------------------

# A planted fault counts only when the command stops with its own message.
stops_with() {
  local pattern=$1
  shift
  local output code
  output=$("$@" 2>&1)
  code=$?
  echo "$output"
  if [ $code -ne 0 ] && grep -qE "$pattern" <<< "$output"; then
    return 1
  fi
  echo "exit $code without a line matching: $pattern"
  return 0
}

# flow/floorplan.tcl and the floorplan and utilization checks read the plan
# file; both readers must give the same values and reject every bad plan.
expect pass plan_readers python3 tests/unit/plan/check_plan.py flow/floorplan.plan
while read -r case pattern; do
  for reader in python tcl; do
    expect fail "plan_${reader}_$case" stops_with "floorplan_plan/$case.plan.*($pattern)" \
      python3 tests/unit/plan/check_plan.py --reader "$reader" "tests/cases/floorplan_plan/$case.plan"
  done
done <<'CASES'
missing   missing repair_allowance
repeated  not a known name and one number
unknown   not a known name and one number
word      not a known name and one number|is not a number
extra     not a known name and one number
negative  not a known name and one number|is not a number
exponent  not a known name and one number|is not a number
fraction  keepout_width 0.0 is not a fraction between 0 and 1
CASES

# A leading zero reads as octal in Tcl unless the reader takes it as decimal.
expect pass plan_leading_zero python3 tests/unit/plan/check_plan.py tests/cases/floorplan_plan/leading_zero.plan

# The planned-die table comes from the same rule; the generator stops when
# the run's die or keep-out is not the rule's, the run used another
# allowance, or the report repeats a name. Case mesh_cut is a die of 437
# rows, which the rule now skips for the mesh strap on its top edge.
expect pass planned_die tclsh scripts/planned_die.tcl floorplan tests/cases/planned_die/floorplan.rpt \
  signoff/cotopaxi_unbd.limits.toml "$build/planned_die.rst"
while read -r case pattern; do
  expect fail "planned_die_$case" stops_with "$pattern" tclsh scripts/planned_die.tcl "$case" \
    "tests/cases/planned_die/$case.rpt" signoff/cotopaxi_unbd.limits.toml "$build/planned_die_$case.rst"
done <<'CASES'
wider_die      die_width 2517.6 from the rule, 2520.00 built
one_site       die_width 2517.6 from the rule, 2518.08 built
keepout        keepout_x 2014.08 from the rule, 2014.56 built
old_allowance  was sized with g = 0.2465
repeated       repeated.rpt:12: not a new name with numbers
mesh_cut       die_width 2551.68[0-9]* from the rule, 2545.92 built
CASES

# The stricter antenna check of the GDS must fail on two planted gates (one
# bare, one whose diode only Metal3 joins) and on a missing GDS, and pass on
# a gate whose diode Metal1 joins (scripts/checks.mk, check-antenna-test).
expect pass check_antenna make --no-print-directory check-antenna-test CHECKS_BUILD="$build/checks"

# ----------------------------------------------------------------------------
# Model detection
# ----------------------------------------------------------------------------

expect pass model_detection python3 tests/unit/model/check_detection.py

# The delayed burst must be the one check that fails.
detection_late() {
  local output code
  output=$(python3 tests/unit/model/check_detection.py --late-burst 2>&1)
  code=$?
  echo "$output"
  if [ $code -eq 1 ] && grep -q '^FAIL  burst 2 reported' <<< "$output" \
      && grep -qE '^[0-9]+ passed, 1 failed$' <<< "$output"; then
    return 1
  fi
  echo "the late burst was not reported as the only failure"
  return 0
}

expect fail model_detection_late detection_late

# ----------------------------------------------------------------------------
# Tracker bank
# ----------------------------------------------------------------------------

expect pass tracker_seed5 python3 tests/unit/tracker/run_bank.py --seed 5 --build "$build/tracker/seed5"
expect pass tracker_seed7 python3 tests/unit/tracker/run_bank.py --seed 7 --build "$build/tracker/seed7"
expect pass tracker_aligned python3 tests/unit/tracker/run_bank.py --seed 5 --aligned \
  --build "$build/tracker/aligned"

# The engine held off its multiplier for 3,000 cycles with eight events
# waiting: the input must wait instead of the engine being late.
expect pass tracker_engine_hold python3 tests/unit/tracker/run_bank.py --seed 5 --aligned \
  --engine-hold 6130 3000 --build "$build/tracker/engine_hold"

# Every burst with a falling drift, whose sign digits carry out of the top
# of each tracker's frequency word; the NCO words must match the model.
expect pass tracker_falling python3 tests/unit/tracker/run_bank.py --seed 5 --falling \
  --build "$build/tracker/falling"

# The same with every seed drift 2,048 units off. Four trackers learn the
# drift mid-search and a fifth unwraps its first correction by evident drift.
expect pass tracker_drift_off python3 tests/unit/tracker/run_bank.py --seed 5 --falling --drift-off 2048 \
  --build "$build/tracker/drift_off"

# Rising and falling drifts 2,048 units off, with drift steps of both signs
# learned mid-search on four trackers.
expect pass tracker_drift_learned python3 tests/unit/tracker/run_bank.py --seed 11 --drift-off 2048 \
  --build "$build/tracker/drift_learned"
expect fail tracker_flipped python3 tests/unit/tracker/run_bank.py --seed 5 --flip-model-bit \
  --build "$build/tracker/flipped"

# Burst 21000771 of the bit error rate harness at 12 dB Es/N0, seeded on the
# carrier: its coarse search ends on a saturated first correction whose sign
# differs from the drift estimate's, and no halved drift step may follow.
expect pass tracker_noisy_sign python3 tests/unit/tracker/run_bank.py --noisy-burst 21000771 \
  --build "$build/tracker/noisy_sign"

# Burst 41000914 of the same harness enters track about half a bin off, where
# a decided turn past 63 degrees folds to the wrong sign; the pair within the
# window must take over, and the slip it cannot prevent costs two bits.
expect pass tracker_noisy_fold python3 tests/unit/tracker/run_bank.py --noisy-burst 41000914 --errors-most 2 \
  --build "$build/tracker/noisy_fold"

# ----------------------------------------------------------------------------
# Tracker model bursts
# ----------------------------------------------------------------------------

# Every burst of the matrix, seed drifts 1,024 and 2,048 units off included,
# must decode within the first-record limit (tracker arithmetic, section
# 7.1.11). Inverted bits must fail it.
expect pass model_bursts python3 tests/unit/tracker/test_model_bursts.py
expect fail model_bursts_inverted python3 tests/unit/tracker/test_model_bursts.py --invert

echo
if ((failed)); then
  echo "unit steps failed: ${failures[*]}"
fi
echo "unit: $passed passed, $failed failed"
((failed == 0))
