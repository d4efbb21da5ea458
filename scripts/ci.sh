#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 25 "$LOGS/$name.log"
    fi
}

# A verdict line of SIGNOFF FAIL or ERROR fails the step even where the exit code would not.
signoff_step() {
    local log=$1
    shift
    signoff "$@" | tee "$log.verdict"
    local status=${PIPESTATUS[0]}
    grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log.verdict" && [ "$status" -eq 0 ]
}

# MODEL AND UNIT TESTS
step model_tests python3 -m pytest -q model/tests
step lanes tests/lanes/run.sh

# FUNCTION AT BOTH LEVELS
step signoff_function_partition signoff_step "$LOGS/function_partition" run signoff/mbf_partition.toml \
    --only lock,design,bench,mutants -j "$THREADS" --out build/signoff/ci-function-mbf_partition
step signoff_function_top signoff_step "$LOGS/function_top" run signoff/mbf_top.toml \
    --only lock,design,bench,mutants -j "$THREADS" --out build/signoff/ci-function-mbf_top

# FLOW THROUGH GLOBAL PLACEMENT OF THE PARTITION
step flow_partition make ci-flow THREADS="$THREADS"
step floorplan_check make check-floorplan LEVEL=mbf_partition STAGE=ci
step floorplan_check_selftest make check-floorplan-selftest

# CONSTRAINTS BEFORE ROUTING
step early_partition signoff_step "$LOGS/early_partition" run signoff/mbf_partition.toml \
    --early build/mbf_partition/ci/3_1_global_place.odb -j "$THREADS" --out build/signoff/ci-early-mbf_partition
step synth_top make synth LEVEL=mbf_top THREADS="$THREADS"
step early_top signoff_step "$LOGS/early_top" run signoff/mbf_top.toml \
    --early build/mbf_top/synth.v -j "$THREADS" --out build/signoff/ci-early-mbf_top

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
