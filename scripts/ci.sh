#!/usr/bin/env bash
# every step logs to build/ci/NAME.log; the last line counts the steps
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
python=${PYTHON:-python3}
placed=build/flow/results/ihp-sg13g2/jinhua_corr/base/3_3_place_gp.odb
passed=0
failed=0
started=$SECONDS

finish() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    echo "PASS $name (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, ${seconds} s, build/ci/$name.log)"
    tail -n 40 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1 begin=$SECONDS
  shift
  "$@" >"build/ci/$name.log" 2>&1
  finish "$name" $? $((SECONDS - begin))
}

# the function checks take longest and start first. their bench, mutant and coverage builds
# must start together, which -j 6 did not allow, so the coverage build waited for the other two.
function_jobs=${CI_FUNCTION_JOBS:-10}
flow_cores=${CI_FLOW_CORES:-4}
signoff run signoff/jinhua_corr.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function \
  -j "$function_jobs" >build/ci/signoff_function.log 2>&1 &
function_job=$!

step model_tests "$python" -m pytest -q tests
step flow_to_global_placement make ci-place NUM_CORES="$flow_cores"
step signoff_early signoff run signoff/jinhua_corr.toml --early "$placed" --out build/signoff/ci_early -j "$flow_cores"

wait "$function_job"
finish signoff_function $? $((SECONDS - started))
grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" build/ci/signoff_function.log build/ci/signoff_early.log

echo "$passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
