#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
out=build/ctl_reset_paths
mkdir -p "$out"
failed=0

# CONTROL REGISTERS CLEARED AT ONCE
if ! tests/cases/patched_synth.sh ctl_reset_async tests/cases/ctl_reset_async.patch > "$out/async_synth.log" 2>&1; then
  echo "ctl reset paths self-test: the patched RTL did not synthesize"; cat "$out/async_synth.log"; exit 1
fi

# The register flops take the names of the top's nets that their outputs
# drive, so u_registers does not appear in the netlist.
registers='(enable|line_last|rx_start|rx_length|die_position|error_clear)(\[[0-9]+\])?'
python3 scripts/ctl_reset_paths.py build/patched/ctl_reset_async/synth.v "$liberty" "$out/async" > "$out/async.log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  echo "ctl reset paths self-test: the patched netlist passed"; failed=1
elif [ "$status" -ne 1 ] || ! grep -q "^ctl reset paths: FAIL" "$out/async.log"; then
  echo "ctl reset paths self-test: the patched netlist failed for another reason"; cat "$out/async.log"; failed=1
elif ! grep -Eq "^ctl reset paths: path from $registers to u_sequencer\." "$out/async.log"; then
  echo "ctl reset paths self-test: no path from u_registers to u_sequencer was named"; cat "$out/async.log"; failed=1
elif grep "^ctl reset paths: path from" "$out/async.log" | grep -Evq "^ctl reset paths: path from $registers to "; then
  echo "ctl reset paths self-test: a path from outside u_registers was named"
  grep "^ctl reset paths: path from" "$out/async.log" | grep -Ev "^ctl reset paths: path from $registers to "; failed=1
elif ! grep -q "^ctl reset paths: allowed path from request to u_table_port.u_request_sync.first_stage D" "$out/async.log"; then
  echo "ctl reset paths self-test: the request synchronizer was not recognized"; cat "$out/async.log"; failed=1
else
  head -n 2 "$out/async.log"
  grep -E "^ctl reset paths: path from $registers to u_sequencer\." "$out/async.log" | awk '{ split($6, name, "["); if (!(name[1] in shown)) { shown[name[1]] = 1; print } }'
  tail -n 1 "$out/async.log"
fi

# SYNTHESIZED TOP
if python3 scripts/ctl_reset_paths.py build/mbf_top/synth.v "$liberty" "$out/synth" > "$out/synth.log" 2>&1; then
  cat "$out/synth.log"
else
  echo "ctl reset paths: the synthesized top failed"; cat "$out/synth.log"; failed=1
fi

[ "$failed" -eq 0 ] && echo "ctl reset paths: PASS on the synthesized top, and the top with asynchronously cleared control registers fails as it must"
exit "$failed"
