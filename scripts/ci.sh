#!/usr/bin/env bash
# Continuous integration steps
#
# Every step checks release 1.5, whose RTL and testbench are patched copies. The sign-off function
# checks run on cores 8 to 14 beside the layout steps on cores 0 to 7.
# A failed step whose key stands in signoff/pending is reported as a listed miss and does not
# fail the run, as the sign-off command treats its own pending rows. Any other failure does.
set -u
cd "$(dirname "$0")/.."

log=build/ci
rm -rf "$log"
mkdir -p "$log"

# Run one step and record its verdict
step() {
  local key=$1
  shift
  local start=$SECONDS
  echo "ci: $key: $*"
  if "$@" > "$log/$key.log" 2>&1; then
    echo "ci: $key passed in $((SECONDS - start)) s"
    echo passed > "$log/$key.status"
    return 0
  fi
  tail -n 25 "$log/$key.log"
  echo "ci: $key FAILED in $((SECONDS - start)) s"
  echo failed > "$log/$key.status"
  return 1
}

# Patched copy of the RTL and testbench of release 1.5, which every later step reads
steps=(sources)
if ! step sources make flush-sources; then
  echo "ci: no sources, nothing else ran"
  echo "0 passed, 1 failed"
  exit 1
fi
copy=ECO_SOURCE_STEP=

# Lock, design description, bench, coverage and mutants on release 1.5
# Then both benches with their probes, each kill, port and reissue case alone, the unit benches, the bench's own bad inputs,
# and the twelve runs in the four-state simulator
{
  step signoff_function taskset -c 8-14 signoff run signoff/vmu_flush.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_function -j 7
  step bench_probes make flush-bench $copy BENCH_CPUS=8-14
  step case_runs make flush-case-runs BENCH_CPUS=8-14
  step bench_units make flush-units BENCH_CPUS=8-14
  step bench_cases make flush-cases $copy BENCH_CPUS=8-14 BENCH_JOBS=7
  step bench_four_state make flush-poppy BENCH_CPUS=8-14
} &
function_job=$!

# Flow through global placement of release 1.5, with its checks in both modes, then the checks that
# need it
steps+=(signoff_function bench_probes case_runs bench_units bench_cases bench_four_state flow_global)
if step flow_global make flush-ci-ci-flow CPUS=0-7; then
  steps+=(floorplan_check check_self_tests signoff_early equivalence)
  step floorplan_check make flush-ci-check-floorplan CHECK_STAGE=global CPUS=0-7
  step check_self_tests make flush-ci-test-checks CHECK_STAGE=global CPUS=0-7
  step signoff_early make flush-ci-early EARLY_STAGE=global CPUS=0-7
  step equivalence make flush-ci-equiv CPUS=0-7
fi

# The page check and register-file cases, the repair cases of 1.3 on the 1.2 RTL, the reissue cases on
# the 1.3 RTL and the flush cases on the 1.4 RTL, on the layout's cores once the flow steps are done
steps+=(page_check_cases repair_cases reissue_cases flush_cases)
step page_check_cases make test-eco-bench test-eco-regfile $copy ECO_DIR=build/vmu_flush ECO_SRC=build/vmu_flush/src \
  BENCH_CPUS=0-7 BENCH_JOBS=8
step repair_cases make test-kill-cases test-port-cases BENCH_CPUS=0-7 BENCH_JOBS=8
step reissue_cases make test-reissue-on-fix BENCH_CPUS=0-7
step flush_cases make test-flush-on-drain BENCH_CPUS=0-7
wait $function_job

# Tally the verdicts, misses listed in signoff/pending aside
passed=0
failed=0
listed=0
unlisted=()
for key in "${steps[@]}"; do
  if [ "$(cat "$log/$key.status" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
    continue
  fi
  failed=$((failed + 1))
  if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "ci: $key is a listed miss: $(grep "^$key[[:space:]]" signoff/pending | sed "s/^$key[[:space:]]*//")"
    listed=$((listed + 1))
  else
    unlisted+=("$key")
  fi
done
[ "$(cat "$log/flow_global.status")" = passed ] || echo "ci: the steps after the flow did not run"
echo "ci: $listed of the failures are listed in signoff/pending"
if [ ${#unlisted[@]} -gt 0 ]; then
  echo "ci: unlisted failures: ${unlisted[*]}"
fi
echo "$passed passed, $failed failed"
test ${#unlisted[@]} -eq 0
