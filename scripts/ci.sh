#!/bin/bash
# Runs what CI runs, from the repository root. Exits non-zero on the first
# failed step, after waiting for the function runs in the background.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci
status=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    echo "   pass"
    return 0
  fi
  echo "   FAIL (see $log/$name.log)"
  tail -40 "$log/$name.log"
  status=1
  return 1
}

# sign-off verdict of one run: PASS, OPEN and PARTIAL are accepted
signoff_step() {
  local name=$1
  shift
  local result=0
  step "$name" signoff run "$@" || result=1
  grep -E '^SIGNOFF ' "$log/$name.log" | tail -1
  return $result
}

step lint make lint
step model-cases make model-cases
step lanes1 make test-lanes1
step xcheck make xcheck

# function checks of both levels run beside the layout flow
signoff_step function-msr_slice signoff/msr_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci-function-msr_slice &
slice_job=$!
signoff_step function-msr_top signoff/msr_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci-function-msr_top &
top_job=$!

# the flow at full size through detailed routing and GDS at both levels
step flow make flow-route FLOW_THREADS=4
signoff_step early-msr_slice signoff/msr_slice.toml --early build/msr_slice/place.def -j 4 --out build/signoff/ci-early-msr_slice
signoff_step early-msr_top signoff/msr_top.toml --early build/msr_top/place.def -j 4 --out build/signoff/ci-early-msr_top
step floorplan make check-floorplan
step route python3 scripts/check_route.py build signoff/pending msr_slice msr_top
step constraints make constraint-coverage
step equivalence-msr_slice make msr_slice-equivalence EQUIV_STAGE=final
step equivalence-msr_top make msr_top-equivalence EQUIV_STAGE=final

wait $slice_job || status=1
wait $top_job || status=1
exit $status
