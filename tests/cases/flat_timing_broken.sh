#!/usr/bin/env bash
# Bad inputs for scripts/flat_timing.tcl, each of which must make it fail:
# a missing SPEF, and an SDC with a line that matches nothing. Needs the
# final netlists and SPEF of both levels (make all).
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/flat_timing_selftest
mkdir -p "$out"
failed=0

if PARTITION_SPEF=$out/missing.spef MODE=func CORNER=slow REPORT=$out/missing.txt \
    sta -no_init -exit scripts/flat_timing.tcl > "$out/missing.log" 2>&1; then
  echo "flat timing self-test: a missing SPEF passed"; failed=1
elif ! grep -q "missing.spef not found" "$out/missing.log"; then
  echo "flat timing self-test: a missing SPEF failed for another reason"; cat "$out/missing.log"; failed=1
fi

{ cat constraints/mbf_top.sdc; echo 'set_false_path -from [get_pins no_such_cell/Q]'; } > "$out/broken.sdc"
if TOP_SDC=$out/broken.sdc MODE=func CORNER=slow REPORT=$out/broken.txt \
    sta -no_init -exit scripts/flat_timing.tcl > "$out/broken.log" 2>&1; then
  echo "flat timing self-test: an SDC line that matches nothing passed"; failed=1
elif ! grep -q "SDC lines that match nothing" "$out/broken.log"; then
  echo "flat timing self-test: the broken SDC failed for another reason"; tail -5 "$out/broken.log"; failed=1
fi

[ "$failed" -eq 0 ] && echo "flat timing self-test: PASS (both bad inputs failed)"
exit "$failed"
