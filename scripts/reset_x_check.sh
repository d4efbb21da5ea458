#!/usr/bin/env bash
# Usage: scripts/reset_x_check.sh [SOURCE_ROOT]
set -euo pipefail

root=$(realpath "${1:-$(dirname "$0")/..}")
cd "$(dirname "$0")/.."
out=${RESET_X_OUT:-build/reset_x}
mkdir -p "$out"
ref=$PDK_ROOT/ihp-sg13g2/libs.ref

# RTL FILES
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/mbf_top.json'))['files']))")
sources=()
for file in $files; do
  [ -f "$root/$file" ] || { echo "reset_x_check: $root/$file not found" >&2; exit 1; }
  sources+=("$root/$file")
done

# RTL AS VERILOG
# Icarus cannot index the RTL's arrays with loop variables inside
# always_comb, so yosys elaborates the RTL (processes only, no synthesis).
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  -p "read_liberty -lib $ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib" \
  -p "read_liberty -lib $ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib" \
  -p "read_slang ${sources[*]}" \
  -p "hierarchy -top mbf_top; proc; chformal -remove; opt_clean" \
  -p "write_verilog -noattr $out/mbf_top_rtl.v" || { tail -20 "$out/yosys.log"; exit 1; }

# SIMULATION
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb -DFUNCTIONAL \
  tests/reset_x/reset_x_tb.sv "$out/mbf_top_rtl.v" \
  "$ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { grep -v 'ifnone' "$out/compile.log" | tail -20; exit 1; }
vvp -n "$out/reset_x.vvp" > "$out/sim.log" 2>&1 || true
grep '^RESET X' "$out/sim.log" | head -12 || true

if grep -q 'RESET X FAIL' "$out/sim.log" || ! grep -q '^RESET X PASS' "$out/sim.log"; then
  echo "reset_x_check: FAIL (see $out/sim.log)"
  exit 1
fi
echo "reset_x_check: PASS"
