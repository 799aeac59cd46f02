#!/usr/bin/env bash
# =============================================================================
# ci_steps.sh : continuous integration steps with a pass count
# =============================================================================

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== step $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== step $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== step $name FAILED"
  fi
}

# front end
step lock       signoff lock
step sources    make --no-print-directory bench-sources
step xprop      make --no-print-directory check-xprop
step bench      signoff run signoff/cotopaxi_unbd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench
step cases      make --no-print-directory cases-check
step unit       make --no-print-directory unit

# flow through global placement, early sign-off, floorplan targets
step flow       make --no-print-directory ci-flow

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
