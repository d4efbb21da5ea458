#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# Each step leaves its log and a result file, so that steps can run side by side.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$LOGS/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee "$LOGS/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $LOGS/$name.log" | tee "$LOGS/$name.result"
        tail -n 25 "$LOGS/$name.log"
    fi
}

# A verdict of SIGNOFF FAIL or ERROR fails the step, and so does a missing verdict.
signoff_step() {
    local log=$1
    shift
    signoff "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log" && [ "$status" -eq 0 ]
}

# FUNCTION AT BOTH LEVELS, IN THE BACKGROUND
step signoff_function_partition signoff_step "$LOGS/function_partition.verdict" run signoff/mbf_partition.toml \
    --only lock,design,bench,mutants,coverage -j "$THREADS" --out build/signoff/ci-function-mbf_partition &
step signoff_function_top signoff_step "$LOGS/function_top.verdict" run signoff/mbf_top.toml \
    --only lock,design,bench,mutants,coverage -j "$THREADS" --out build/signoff/ci-function-mbf_top &

# MODEL AND PARTITION TESTS
step model_tests python3 -m pytest -q model/tests
step lanes tests/lanes/run.sh
step window_check env THREADS="$THREADS" scripts/window_check.sh

# BAD INPUT OF THE ANTENNA CHECK AND THE CONGESTION MAP
step antenna_selftest make antenna-selftest
step congestion_map_selftest tests/cases/congestion_map_broken.sh

# FLOW THROUGH PLACEMENT OF THE PARTITION
step flow_partition make ci-flow THREADS="$THREADS"
step floorplan_check make check-floorplan LEVEL=mbf_partition THREADS="$THREADS"
step floorplan_check_selftest make check-floorplan-selftest THREADS="$THREADS"

# CONSTRAINTS BEFORE ROUTING
step early_partition signoff_step "$LOGS/early_partition.verdict" run signoff/mbf_partition.toml \
    --early build/mbf_partition/3_place.odb -j "$THREADS" --out build/signoff/ci-early-mbf_partition
step synth_top make synth LEVEL=mbf_top THREADS="$THREADS"
step axi_paths make axi-paths
step ctl_reset_paths make ctl-reset-paths
step early_top signoff_step "$LOGS/early_top.verdict" run signoff/mbf_top.toml \
    --early build/mbf_top/synth.v -j "$THREADS" --out build/signoff/ci-early-mbf_top

wait

passed=$(cat "$LOGS"/*.result | grep -c '^PASS')
failed=$(cat "$LOGS"/*.result | grep -c '^FAIL')
grep -h '^FAIL' "$LOGS"/*.result || true
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
