#!/usr/bin/env bash
# Bad input for the chain tracer of scripts/scan_shift_sim.sh: the routed
# top with the first lockup latch's output left open must fail the trace
# of chain 8. Needs build/mbf_top/final.v and build/mbf_partition/final.v.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/scan_lockup_selftest
mkdir -p "$out"
for file in build/mbf_top/final.v build/mbf_partition/final.v; do
  [ -f "$file" ] || { echo "scan lockup self-test: $file not found"; exit 1; }
done
sed -E 's/\.Q\(scan_lockup8_0_q\)/.Q()/' build/mbf_top/final.v > "$out/broken.v"
if cmp -s build/mbf_top/final.v "$out/broken.v"; then
  echo "scan lockup self-test: no latch scan_lockup8_0 to break"; exit 1
fi
if python3 tests/scan/trace_chains.py mbf_top "$out/chains.svh" "$out/broken.v" build/mbf_partition/final.v > "$out/trace.log" 2>&1; then
  echo "scan lockup self-test: FAIL (the broken chain traced)"; exit 1
fi
grep -q "chain from scan_in\[8\]" "$out/trace.log" || { echo "scan lockup self-test: failed for another reason"; cat "$out/trace.log"; exit 1; }
echo "scan lockup self-test: PASS ($(tail -n 1 "$out/trace.log"))"
