#!/usr/bin/env bash
# The AXI4-Lite path check on release 1.0.1's synthesized top, whose
# readies follow the valids through logic, must fail and name those paths;
# on ECO 1's synthesized top it must pass.
set -uo pipefail
cd "$(dirname "$0")/../.."
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
out=build/axi_paths
mkdir -p "$out"
failed=0

if python3 scripts/axi_paths.py build/mbf_top/synth.v "$liberty" "$out/released" > "$out/released.log" 2>&1; then
  echo "axi paths self-test: the released netlist passed"; failed=1
elif ! grep -q "combinational path from s_axi_awvalid to s_axi_awready" "$out/released.log" || \
     ! grep -q "combinational path from s_axi_arvalid to s_axi_arready" "$out/released.log"; then
  echo "axi paths self-test: the released netlist failed for another reason"; cat "$out/released.log"; failed=1
fi

if ! python3 scripts/axi_paths.py build/eco1/synth.v "$liberty" "$out/eco1" > "$out/eco1.log" 2>&1; then
  echo "axi paths: ECO 1's netlist failed"; cat "$out/eco1.log"; failed=1
fi

[ "$failed" -eq 0 ] && echo "axi paths: PASS on ECO 1's synthesized top, and the released top fails as it must"
exit "$failed"
