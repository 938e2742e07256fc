#!/usr/bin/env bash
# Continuous integration steps
#
# Each step runs whatever came before it. A failed step whose key stands in
# signoff/pending is reported as a listed miss and does not fail the run, as
# the sign-off command treats its own pending rows. Any other failure does.
set -u
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
passed=0
failed=0
listed=0
unlisted=()

# Run one step and judge it
step() {
  local key=$1
  shift
  local start=$SECONDS
  echo "ci: $key: $*"
  if "$@" > "$log/$key.log" 2>&1; then
    echo "ci: $key passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
    return
  fi
  tail -n 25 "$log/$key.log"
  failed=$((failed + 1))
  if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "ci: $key FAILED in $((SECONDS - start)) s, a listed miss: $(grep "^$key[[:space:]]" signoff/pending | sed "s/^$key[[:space:]]*//")"
    listed=$((listed + 1))
  else
    echo "ci: $key FAILED in $((SECONDS - start)) s"
    unlisted+=("$key")
  fi
}

# Lock, design description, bench and mutants
step signoff_function signoff run signoff/vmu.toml --only lock,design,bench,mutants --out build/signoff/ci_function -j 8

# Flow through global placement, with its checks in both modes
step flow_global make ci-flow

# Floorplan and scan targets on the placed design, and the checks on broken inputs
step floorplan_check make check-floorplan CHECK_STAGE=global
step check_self_tests make test-checks CHECK_STAGE=global

# Constraints and taps on the placed design
step signoff_early make early EARLY_STAGE=global

# Equivalence of the last netlist of that flow with the RTL
step equivalence make equiv

echo "ci: $listed of the failures are listed in signoff/pending"
if [ ${#unlisted[@]} -gt 0 ]; then
  echo "ci: unlisted failures: ${unlisted[*]}"
fi
echo "$passed passed, $failed failed"
test ${#unlisted[@]} -eq 0
