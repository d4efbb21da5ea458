#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
out=build/axi_paths
mkdir -p "$out"
failed=0

# COMBINATIONAL READIES
if ! tests/cases/patched_synth.sh axi_comb_ready tests/cases/axi_comb_ready.patch > "$out/comb_ready_synth.log" 2>&1; then
  echo "axi paths self-test: the patched RTL did not synthesize"; cat "$out/comb_ready_synth.log"; exit 1
fi

python3 scripts/axi_paths.py build/patched/axi_comb_ready/synth.v "$liberty" "$out/comb_ready" > "$out/comb_ready.log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  echo "axi paths self-test: the patched netlist passed"; failed=1
elif ! grep -q "^axi paths: FAIL" "$out/comb_ready.log" || \
     ! grep -q "combinational path from s_axi_awvalid to s_axi_awready" "$out/comb_ready.log" || \
     ! grep -q "combinational path from s_axi_arvalid to s_axi_arready" "$out/comb_ready.log"; then
  echo "axi paths self-test: the patched netlist failed for another reason"; cat "$out/comb_ready.log"; failed=1
else
  grep "^axi paths: combinational path\|^axi paths: FAIL" "$out/comb_ready.log"
fi

# SYNTHESIZED TOP
if python3 scripts/axi_paths.py build/mbf_top/synth.v "$liberty" "$out/synth" > "$out/synth.log" 2>&1; then
  tail -n 1 "$out/synth.log"
else
  echo "axi paths: the synthesized top failed"; cat "$out/synth.log"; failed=1
fi

[ "$failed" -eq 0 ] && echo "axi paths: PASS on the synthesized top, and the top with combinational readies fails as it must"
exit "$failed"
