#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks on the built
# databases. make signoff builds both levels first and then runs this.
# Every step runs even after another has failed; the summary lists each,
# and the script fails if any step failed or gave no verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
LOGS=build/signoff/logs
rm -rf "$LOGS"
mkdir -p "$LOGS"

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$LOGS/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee "$LOGS/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $LOGS/$name.log" | tee "$LOGS/$name.result"
        tail -n 40 "$LOGS/$name.log"
    fi
}

# Each level is judged at the release bars, where the mutant check counts
# the main bench alone and nothing may stand open. SIGNOFF PASS passes.
signoff_level() {
    local level=$1
    signoff run "signoff/$level.toml" --release -j "$THREADS" --out "build/signoff/$level" | tee "$LOGS/$level.verdict"
    local status=${PIPESTATUS[0]}
    grep -q '^SIGNOFF PASS' "$LOGS/$level.verdict" && [ "$status" -eq 0 ]
}

# The partition is judged first: the top's levels check reads the
# partition's verdict (build/signoff/mbf_partition/report.json), so the two
# must not run side by side. The project's checks run meanwhile.
{
    step signoff_mbf_partition signoff_level mbf_partition
    step signoff_mbf_top signoff_level mbf_top
} &

# The project's own checks
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
step axi_paths python3 scripts/axi_paths.py build/mbf_top/final.v "$liberty" build/axi_paths/final
step ctl_reset_paths python3 scripts/ctl_reset_paths.py build/mbf_top/final.v "$liberty" build/ctl_reset_paths/final
step scan_shift_top scripts/scan_shift_sim.sh build/mbf_top/final.v mbf_top build/mbf_partition/final.v
step scan_shift_partition scripts/scan_shift_sim.sh build/mbf_partition/final.v mbf_partition
step reset_x scripts/reset_x_check.sh
step flat_timing sta -no_init -exit scripts/flat_timing.tcl
step clock_targets env DATABASE=build/mbf_top/final.odb SPEF_SLOW=build/mbf_top/final_slow.spef SPEF_FAST=build/mbf_top/final_fast.spef openroad -no_init -exit scripts/clock_targets.tcl
step clock_table env DATABASE=build/mbf_top/final.odb SPEF_SLOW=build/mbf_top/final_slow.spef SPEF_FAST=build/mbf_top/final_fast.spef TABLE=build/mbf_top/reports/clock_table.csv \
    openroad -no_init -exit scripts/clock_table.tcl
step flat_timing_selftest tests/cases/flat_timing_broken.sh
step scan_lockup_selftest tests/cases/scan_lockup_broken.sh

# Stricter antenna deck on the merged GDS
step antenna_strict scripts/antenna_strict.sh build/mbf_top/final.gds mbf_top build/signoff/antenna_strict

wait

passed=$(cat "$LOGS"/*.result | grep -c '^PASS')
failed=$(cat "$LOGS"/*.result | grep -c '^FAIL')
grep -h '^FAIL' "$LOGS"/*.result || true
for level in mbf_partition mbf_top; do
    tail -n 1 "$LOGS/$level.verdict" 2>/dev/null || echo "no verdict for $level"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
